route-3: global route with Metal5 counted over the macros
========================================================

Diagnosis
---------

route-1 and the floorplan trials place-5 and place-6 overflowed over the SRAMs.
Four global routes of the route-1 clock-tree database (place-4 floorplan), each with five congestion iterations, located the cause (excerpts/route-3_grt.txt):

.. code-block:: text

   top layer Metal5                               Metal5 resources 591,233   overflow 2,087
   top layer Metal5, SRAM grid vias removed       Metal5 resources 605,918   overflow   499
   top layer TopMetal1                            Metal5 resources 746,872   overflow     0
   top layer TopMetal1, TopMetal1 capacity 0      Metal5 resources 746,872   overflow     6

The SRAMs' LEF obstructs Metal1 to Metal4 only, yet with Metal5 as its top layer the global router counts no Metal5 capacity over them: the 155,639 resources that return with TopMetal1 on top are the macros' share of the core.
The stacked vias of the SRAM grid take some Metal5 tracks over the macros, but removing them changed the resources by 2.5% only.
The floorplan trials could therefore only move the crossings from one macro to another.

Fix
---

flow/scripts/fastroute.tcl gives the global router TopMetal1 as its top layer with an adjustment of 1.0, so that it counts Metal5 over the macros and writes no TopMetal1 guide.
flow/scripts/route_layers.tcl (PRE_DETAIL_ROUTE_TCL) sets the block's routing layers back to Metal2-Metal5 for the detailed router; sign-off's routing check allows no signal above Metal5.
The floorplan is place-4's, unchanged.

Run
---

The flow ran from synthesis with eight threads.
After the clock tree, the repair that follows it left a setup slack of +0.021 ns with placement parasitics and inserted 710 hold buffers, most of them on SRAM data inputs, whose hold requirement reached -0.655 ns before repair.
Global routing then finished with no overflow, the repair at global route found no setup violation and fixed 161 hold endpoints, and antenna repair went from 495 violations to none.

.. code-block:: text

   global route overflow          0 (Metal2 49%, Metal3 46%, Metal4 29%, Metal5 17% used)
   setup (slow), after repair     worst slack +0.27 ns, TNS 0
   hold (fast), after repair      no violating endpoint
   left for the ECO               1 slew (bank 2 A_DIN[11], 0.69 ns against 0.60), 2 fan-outs of 9

Detailed routing
----------------

Detailed routing from this database was stopped after ten iterations, at 853 violations and falling by 3 to 8% an iteration (excerpts/route-3_drt.txt).
1,042 of the 1,053 markers of the fifth iteration lie on Metal5, most over the east window column (banks 2 and 3) and over B0 and A1; 239 of them short a signal to VDD or VSS, the rest are signals shorted where the router jogged on Metal5.
Each SRAM Metal4 supply pin is 2.81 um tall, and the stacked via from every TopMetal1 stripe down to it left a Metal5 pad as tall as the pin.
VDD and VSS pins alternate every 5.62 um, and their stripes alternate every 15 um, so a straight Metal5 track over a macro misses the pads of both nets only in about 40% of the height; the global router, which counts each gcell alone, saw more room than the detailed router found.
route-4 builds those vias with one cut, which keeps the pads 1.26 um tall.
