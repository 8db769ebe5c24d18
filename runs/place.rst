Placement runs
==============

Every placement ran on the designed floorplan with scan flops swapped in, the verify registers cloned to 32 loads, eight chains stitched, inferred clock gates, 5% derates and 0.25 ns setup uncertainty.
The target for this stage was a worst setup slack of -0.42 ns or better at the slow corner.

place-1
-------

The first placement met setup with margin, but its fan-out check found the verdict tag register driving 913 loads through buffers, and the stage-balance check read V1 and V2 at 6.9 and 6.5 ns against 4.7 ns for V3 and V4.

.. code-block:: text

   setup (slow): WNS 0.290 ns, TNS 0.000 ns
   fanout: FAIL u_verdict_stage v5_tag (verdict_tag[2]) drives 913 loads
   balance: FAIL V1 6.89 ns, V2 6.51, V3 4.66 (68%), V4 4.72 (69%), V5 5.20 ns

The tag told the candidate queue which entry a verdict belonged to, and every entry's fields were read through a mux on it.
Verdicts return in request order, so the queue now reads the oldest entry awaiting a verdict, and the tag went away along the whole path.
The slot's fractions reached all eight lanes of the slot straight from patch_buffer, so the interpolation stages carried the broadcast.
Each lane now copies them into its own registers a cycle after the slot loads them.

place-2
-------

.. code-block:: text

   setup (slow): WNS 0.248 ns, TNS 0.000 ns

Synthesis merges the eight lanes' copies of the fractions into one register per slot, and the cloning step then splits it again by location (clones.txt lists 2 to 4 copies of each bit, 25 to 30 loads each).
A trial global route of the first placement overflowed by 10,003, and of this one by 5,657, reading -6.87 ns of setup slack with global-route parasitics on the paths from the SRAM data outputs to registers that the placer had pulled away from the macros.
The flow now fixes each SRAM read register just outside the halo, level with its data pin.

place-4
-------

.. code-block:: text

   setup (slow): WNS 0.056 ns, TNS 0.000 ns
   hold (fast): WNS -0.178 ns, TNS -1.174 ns
   setup endpoints: 28862 timed, 0 failing

The window now stands 102 um (27 rows) above the south edge, so that the search channel opens to the south band as well as to the north, and the read registers are fixed beside the macro pins.
A trial global route of this placement overflows by 1,151, 95% of it over the SRAMs, and reads -2.33 ns with global-route wiring, from verdict_stage's best SAD to the slot accumulator in the other lane channel.

excerpts/place-4_timing.txt lists the worst path of each unit.
The worst setup paths are scan_en into the fraction clones (0.056 ns), the window bank addresses from block_search (0.43 ns) and row_control's processing window (0.63 ns); all are above the target.
The stage-balance and fan-out checks were not run again on this placement.

place-5 and place-6: floorplan trials after route-1
---------------------------------------------------

Two floorplan changes were tried against the crossings of route-1 and judged at global route with the same 30 congestion iterations as place-4's trial (1,151).
place-5 widened the gaps between the window and A0 and between B0 and A1 from 40 to 100 um and moved the patch request pins from above the window to the west third of lane channel 0, beside the issue queue.
The congestion then sat over A0 and B0 as before.
Each patch response row has to reach both lane channels, and each channel is walled by two macros from the north edge down, so the rows of frame a, whose pins stand above lane channel 0, can reach slot 1's buffers only over B0 and A1 or round the south end of the channels.
place-6 added a 102 um band along the north edge above the patch buffers for those nets.

.. code-block:: text

   place-4 (as committed)              1,119 tiles, overflow 1,151
   place-6 (gaps 100 um, north band)   1,479 tiles, overflow 1,488
     over B0 (x 1,200 to 1,400 um)     46, down from the largest share
     over the window and A0            most of the rest

The north band took the crossings off B0, but the window column and A0 took more, and the total rose, so neither change was kept.
The remaining crossing nets run between the search channel, the south band and the north-west corner.
The next trial keeps the north band and moves the window's read registers and the logic they feed to one side of the window, so that no net has to cross its east column, and is judged again at global route before any detailed routing.
