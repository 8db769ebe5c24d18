Whole sign-off runs
===================

Both runs are `make signoff SIGNOFF_ARGS=--record` on the routed block of route-4: every flow stage checked against its stamp, the hand-off views, the project's own checks, and `signoff run signoff/occlusion_filler.toml` with every check, in modes func and shift, at the slow, typical and fast corners.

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
