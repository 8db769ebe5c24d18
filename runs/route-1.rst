route-1: first global route after the clock tree
================================================

The clock tree of place-4 built without trouble: 8-sink clusters, sg13g2_buf_16 at the root and sinks, and 702 hold buffers from the repair after it, with no setup violation at placement parasitics.
With propagated clocks and placement parasitics, setup slack after the repair that follows the tree is +0.286 ns at the slow corner and hold slack +0.018 ns at the fast corner, with no negative total.
Global routing then failed:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Metal2          150128         84130           56.04%             0 /  2 / 77
   Metal3          298257        167554           56.18%             2 /  1 / 1134
   Metal4          387686        145738           37.59%             1 /  2 / 668
   Metal5          479398        112158           23.40%             3 /  1 / 594
   Total          1315469        509580           38.74%             6 /  6 / 2473
   [ERROR GRT-0116] Global routing finished with congestion.

Only 39% of the routing resource is used, so the overflow is local.
Sorting the 2,387 congested tiles by place puts nearly all of them over the east column of the window banks (x 300 to 500 um), over patch buffer A0 and the 40 um gap west of it (x 500 to 800 um, y 800 to 1,100 um), and over patch buffer B0.
The nets in those tiles are mostly clock-tree nets and repair buffers' nets that cross from the south band and the lane channels to the north-west corner, where the patch request logic sits beside its pins.
The macros' LEF obstructs Metal1 to Metal4 only, so the architecture's rule that signals may cross macros on Metal5 holds for the layout, but the global router blocks the top routing layer above a Metal4 obstruction when Metal5 is the top routing layer, and gives Metal5 over the macros no capacity.
Every net that the placement leaves on both sides of a macro then counts as overflow there.
The clock tree added 2,100 clock nets and the hold repair 702 buffers, which raised the overflow of place-4 from 1,151 to 2,473.

A second global route (route-2) allowed the congestion, so that the detailed router, which sees the real obstructions, could take the crossings on Metal5.
The layer adjustments meant for it (0.3, 0.25, 0.1 and 0.1) were passed on the command line and did not reach the router: the resource table is unchanged.
The lasting fix lies in the floorplan: the patch request pins above the window pull logic into a corner that is reachable only past the macros, and the 40 um gaps between the window, A0 and B0 are the only north-south passages on that side.

route-2 was still in the incremental global routes of its repair steps after an hour, with the overflow unchanged, when the session's work had to be committed; no detailed route was started.
Detailed routing on guides that the global router has overflowed is unlikely to pay for its hours, so the next run changes the floorplan first and is judged again at global route.
