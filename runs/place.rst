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
