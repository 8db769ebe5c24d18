Whole sign-off runs
===================

Each run is `make signoff SIGNOFF_ARGS=--record`: every flow stage checked against its stamp, the hand-off views, the project's own checks, and `signoff run signoff/occlusion_filler.toml` with every check, in modes func and shift, at the slow, typical and fast corners.
signoff-1 and signoff-2 ran on the routed block of route-4, signoff-3 and signoff-4 on that of route-6, and signoff-5 on that of route-7.

signoff-1 (stopped)
-------------------

The first run stopped before its own checks had all run, because the balance check failed and the target then gave up; the Makefile now runs every own check and sign-off, and fails at the end.
The second attempt ran sign-off and was stopped in DRC when its routing check showed 9,514 minimum-area markers on Metal2 to Metal4 with the note that no wire had a patch.
The eco stage had extracted the block and then written it: extraction drops the detailed router's patches.
The stage now passes an unchanged block on as the file it came from, and the final stage and sign-off ran again (signoff-2).

What signoff-1 measured before it stopped, apart from the routing markers, is in excerpts/signoff-1.txt: the checks of function, logic, layout and timing, and IR drop, all on the block without patches.
The rows of signoff/pending that named a missing routed database failed there as "nothing fails under the pending row", and the list was rewritten from the run's failures.

signoff-2
---------

The same block with the router's patches, after the pending list was rewritten.
Every check but drc finished; drc was still running after more than 40 minutes when the session's time ran out, so the run has no verdict line, no report.json and no row in runs/signoff.csv.
The failing items of slack and electrical are the same as in signoff-1 to the picosecond, so the patches change no timing figure.
The routing check now finds only the 6 Metal5 shorts; the minimum-area markers and the Metal2 spacing marker of signoff-1 are gone.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, mutants, gatesim
   PASS  structure, equiv, rtl, crossings
   PASS  placement, macros, grid, antenna, power, ir, parasitics, corners
   PASS  sdc, constrained, exceptions
   OPEN  slack        setup func slow -0.151 ns (3 endpoints); hold func -0.183 ns slow, -0.136 ns fast; hold shift -1.331 ns (70 endpoints)
   OPEN  electrical   19 slew pins at the slow corner (worst 3.887 ns against 2.507); 9 scan ports without a buffer
   OPEN  clocks       clock-pin slew 170 ps at the typical corner (limit 150) at 4 read registers of bank 3
   OPEN  routing      6 Metal5 shorts
   OPEN  lvs          the same shorts, as 4 groups of joined nets
   stopped  drc      unfinished after more than 40 minutes, when the session's time ran out

IR drop, with the workload's activity at the typical corner and both rails fed over their TopMetal1 pins (78 VDD and 79 VSS stripes): VDD 0.19% (2.25 mV), VSS 0.18% (2.13 mV).
Power: 40.4 mW, of which 31.8 mW internal, 8.5 mW switching and 0.013 mW leakage.

Causes and the fixes that follow, in the order of the next work:

- The 6 Metal5 shorts: 5 involve nets from tie cells to SRAM BIST and mask pins, which the flow places wherever the placer puts the tie cells, so their nets cross the macros on Metal5 where the supply-via pads leave the fewest tracks. Tie cells placed beside their SRAM pins remove those nets from Metal5.
- The hold misses in shift mode are functional paths between the two clocks. The flow's constraints cut their hold as crossings, while shift mode, with scan_en free, times them as related clocks with trees of different insertion delay. Shift mode is the shift: holding scan_en at 1 there leaves the chains, none of which crosses a clock domain, and the flow then repairs their hold as before.
- The setup and hold misses at the SRAM inputs, the slew limits and the unbuffered scan ports are what the eco stage repairs once its detailed route works (runs/eco-1.rst); the scan ports can also be buffered when the chains are stitched.
- Stage balance: V1's worst path crosses from a clone of lane 15's fraction register to lane 14; cloning by location should keep each lane's loads on its own clones.

signoff-3
---------

The first whole run on route-6, in which `make signoff` rebuilt the eco stage, the final block and the views, and ran the own checks beside sign-off (62 minutes in all, 20 of them for sign-off).
Every check of sign-off passed on the block; six failed only because their rows in signoff/pending had nothing left to cover.

.. code-block:: text

   FAIL  electrical   fail pending/*: nothing fails under the pending row occlusion_filler:electrical: remove the row
   FAIL  slack        fail pending/*: nothing fails under the pending row occlusion_filler:slack: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row occlusion_filler:clocks: remove the row
   FAIL  routing      fail pending/*: nothing fails under the pending row occlusion_filler:routing: remove the row
   FAIL  lvs          fail pending/*: nothing fails under the pending row occlusion_filler:lvs: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row occlusion_filler:drc: remove the row
   SIGNOFF FAIL occlusion_filler (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical

Of the own checks, four-state, scan-shift (8 chains, 783, 782 x 6 and 274 flops), latency (6 cycles) and fanout (at most 29 loads) passed, and balance failed at 70.3%.
The pending list was cut to the stage-balance row and the run repeated as signoff-4.

signoff-4
---------

The same block and views, with signoff/pending holding only the project's own stage-balance row; 21 minutes in all, the decks included.
Sign-off gives its verdict SIGNOFF PASS: every one of its 29 judged checks passes (excerpts/signoff-4.txt).
The block is still not signed off, because the project's stage-balance check fails.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, mutants, gatesim, structure, equiv, rtl, crossings
   PASS  placement, macros, grid, antenna, routing, power, ir, parasitics, corners
   PASS  slack, clocks, electrical, sdc, constrained, exceptions, drc, lvs, goals
   SIGNOFF PASS occlusion_filler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks: four-state, scan-shift, latency, fanout PASS; balance FAIL (V5 70.3% of V1)

=============================================  ===================================
Figure                                         signoff-4
=============================================  ===================================
Setup slack, func, slow / typical / fast       +0.150 / +2.727 / +3.155 ns
Setup slack, shift, slow                       +1.207 ns
Hold slack, slow / typical / fast (both modes) +0.187 / +0.114 / +0.048 ns
Clock-pin slew at typical                      147.5 ps (limit 150)
Clock insertion, core_clk, slow                2.52 ns; tree skew 0.505 ns; port-register skew 0.256 ns
Static IR drop                                 0.20% (2.46 mV)
Power, typical, workload activity              45.9 mW (36.0 internal, 9.9 switching, 0.014 leakage)
DRC (main rule set), router check, LVS         0 markers, 0 violations, clean
Cells                                          29,163 logic cells; 37,731 with synthesis buffers
=============================================  ===================================

DRC ran the kit's main rules; the extra rule set was left out as the configuration says (runs/drc-r4.rst), and density was not checked.
Compared with signoff-2, the fixes of route-5 and route-6 and the eco stage removed every failure that sign-off had listed: the Metal5 shorts (tie nets no longer cross the macros, and the eco stage rerouted the last four), the setup and hold misses at the SRAM inputs (flow margin at the SRAM clock pins, and the eco stage's repair on extracted parasitics), the shift-mode hold misses between the clocks (capture one clock at a time), the slew limits, the unbuffered scan ports and the clock-pin slew (leaf buffers for far registers).


signoff-5
---------

Signoff-5 is the sign-off part of ``make signoff`` on route-7, the rebuild from a clean checkout; runs/route-7.rst records it with the flow, and runs/signoff.csv was written by it.
It ended in SIGNOFF PASS with 29 checks passed, while the project's own stage-balance check failed at 73.3%.

=============================================  ===================================
Setup slack, func, slow / typical / fast       +0.094 / +2.529 / +3.005 ns
Setup slack, shift, slow                       +2.907 ns
Hold slack, slow / typical / fast (both modes) +0.162 / +0.097 / +0.045 ns
Clock-pin slew at typical                      122.6 ps (limit 150)
Clock insertion, core_clk, slow                2.67 ns; skew 0.743 ns; port-register skew 0.190 ns
Static IR drop                                 0.19% (2.22 mV)
Power, typical, workload activity              42.2 mW (33.3 internal, 8.9 switching, 0.014 leakage)
DRC (main rule set), router check, LVS         0 markers, 0 violations, clean
Cells                                          28,718 logic cells; 37,209 with synthesis buffers
=============================================  ===================================
