Route-8: the rebuild with delay-cell recovery, and the eco stage's clock-gate paths
===================================================================================

Route-8 is the block built by ``make signoff SIGNOFF_ARGS="--record --release" SIGNOFF_THREADS=11 CHECKS_THREADS=4 FLOW_THREADS=8`` in a fresh clone of commit 467770d with an empty build folder, meant as the release run.
It carries the eco stage's delay-cell recovery (runs/recover.rst).
The tools' lines are in excerpts/route-8.txt.

Up to detailed route
--------------------

Synthesis kept the 128 fraction registers, and the fixed outline gave 53.86% utilization as sized.
The stages placed 304 ports, held the 25 verdict registers around (1473.9, 351.5) um, added 85 leaf buffers for far registers and 203 diodes at the input ports, and hold repair put in 1,010 delay cells after the clock tree and 155 after global route.
Global route had no overflow (24.26% of the capacity used), and detailed route ended with no violation after its antenna rounds.
The block is not the same as route-7's, although none of these stages' inputs changed between the two commits: route-7 had 84 leaf buffers, and the router's iterations differ.
The cause was not looked for.

The eco stage of 467770d
------------------------

.. code-block:: text

   eco round 0: setup WNS -0.479 ns, TNS -0.943 ns, hold WNS +0.047 ns slow, -0.137 ns fast, 8 slew, 0 capacitance, 0 fanout, 0 router violations: fails
   eco: recovery tried 1165 delay cells: 365 removed, 44 loads moved off 43 more, 757 kept for hold, 0 for setup, 0 for fanout
   eco: 199 new or changed cells, 365 removed, 812 nets touched, 621 wires removed
   eco round 1: setup WNS -0.473 ns, TNS -3.458 ns, hold WNS +0.141 ns slow, +0.044 ns fast, 3 slew, 0 capacitance, 0 fanout, 0 router violations: fails

Round 0's setup miss was the A_MEN pin of SRAM bank 1 in the flow's mode, which round 1 repaired.
After round 1 the worst paths ran from scan_en into the SCE pins of eight sg13g2_slgcp_1 clock gates, at -0.47 ns, through nine buffers, seven of them sg13g2_buf_1, one driving 0.18 pF with a 1.15 ns slew.
The flow's mode times scan_en at the functional period; sign-off times these paths only in shift mode, at 40 ns, so sign-off would pass them.
The misses were not there after round 0, so round 1's changes made them; its recovery judged setup with the changed nets timed without wire.
Round 2's repair_timing resized two of the buffers and then read +0.102 ns, because it times the nets of the cells it changes without their wires; the path was unchanged in fact, and the round was stopped by hand during its reroute.

Two commits followed:

- 2c90df0: every buffer weaker than sg13g2_buf_4 on a clock-gate enable path short of the setup margin becomes one. On round 1's block and its extraction, nine buffers changed and the worst of those paths went from -0.473 ns to +2.234 ns.
  In the flow this ran after repair_timing, which would have hidden the paths from it, and it was replaced before it ran.
- e7d3214: the strengthening runs before repair_timing, on the extracted wires, and the recovery keeps a change only with 0.53 ns of setup through the driver (0.5 ns for the wire that its estimate leaves out).

The clone was brought to e7d3214 by a fast-forward pull, and ``make signoff`` was started again in the same build folder.
Every stage up to detailed route kept its stamp, because none of their inputs had changed, and the eco stage and everything after it ran anew.
So this result equals a clean run of e7d3214 from the routed block on, but that run was not made as one piece.

The eco stage of e7d3214
------------------------

.. code-block:: text

   eco round 0: setup WNS -0.479 ns, TNS -0.943 ns, hold WNS +0.047 ns slow, -0.137 ns fast, 8 slew, 0 capacitance, 0 fanout, 0 router violations: fails
   eco: recovery tried 1165 delay cells: 363 removed, 44 loads moved off 43 more, 757 kept for hold, 2 for setup, 0 for fanout
   eco: 0 buffers on clock-gate enable paths strengthened; setup WNS -0.479 ns
   eco: 199 new or changed cells, 363 removed, 810 nets touched, 619 wires removed
   eco round 1: setup WNS -0.486 ns, TNS -3.561 ns, hold WNS +0.141 ns slow, +0.042 ns fast, 3 slew, 0 capacitance, 0 fanout, 0 router violations: fails
   eco: 9 buffers on clock-gate enable paths strengthened; setup WNS 0.101 ns
   eco: 15 new or changed cells, 0 removed, 21 nets touched, 15 wires removed
   eco round 2: setup WNS +0.101 ns, TNS +0.000 ns, hold WNS +0.140 ns slow, +0.050 ns fast, 3 slew, 0 capacitance, 0 fanout, 0 router violations: fails

The recovery's wider setup test kept only two more cells, and the clock-gate misses came back after round 1 all the same, so the recovery was not their cause.
Round 1 also put in 185 hold buffers, 6 buffers from repair_design and repairs at 5 setup endpoints; which of these loaded the scan_en paths was not traced.
Round 2 strengthened the nine buffers on those paths, and its extraction read setup at +0.101 ns and hold at +0.050 ns (fast) and +0.140 ns (slow).
Three slew misses stayed from round 1 on: the A_DIN[21] and A_DIN[22] pins of SRAM bank 0 and A_DIN[22] of bank 2, at 0.65, 0.62 and 0.60 ns against the SRAMs' limit of 0.60 ns, each driven by an sg13g2_a21oi_1 over a long wire.
repair_design counted them in rounds 2 and 3 and changed nothing that mended them; round 3 changed no cell.
Commit 1cfc961 sizes up the driver of each slew or capacitance miss by one step, on the extracted wires, before repair_design; on round 2's block and extraction it sized up the three drivers and left no slew or capacitance miss, which was timed, not rerouted.
The run was stopped in round 3.

The eco stage of 1cfc961, on route-8's round-2 block
----------------------------------------------------

Route-8's block after round 2 was then taken through the eco stage of 1cfc961 in a scratch folder (``eco_rounds.py --rounds 2``, without recovery, 6 threads), and the stage-balance check was run on the result:

.. code-block:: text

   eco round 0: setup WNS +0.101 ns, TNS +0.000 ns, hold WNS +0.140 ns slow, +0.050 ns fast, 3 slew, 0 capacitance, 0 fanout, 0 router violations: fails
   eco: 3 drivers of slew or capacitance misses sized up
   eco round 1: setup WNS +0.101 ns, TNS +0.000 ns, hold WNS +0.140 ns slow, +0.048 ns fast, 1 slew, 0 capacitance, 0 fanout, 0 router violations: fails
   eco: 1 drivers of slew or capacitance misses sized up
   eco round 2: setup WNS +0.101 ns, TNS +0.000 ns, hold WNS +0.141 ns slow, +0.050 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router violations: clean

   stage  endpoints  delay_ns   share  slack_ns  worst path
   V1           646     3.768   84.1%     3.424  g_lane[12].u_verify_lane.rd_frac[0]_reg/Q -> g_lane[12].u_verify_lane.v1_horizontal_a[9]_reg/D
   V2           262     4.215   94.0%     3.113  g_lane[2].u_verify_lane.rd_frac[6]_reg/Q -> g_lane[2].u_verify_lane.v2_pel_b[6]_reg/D
   V3            78     4.257   94.9%     2.850  g_lane[15].u_verify_lane.v2_pel_a[2]_reg/Q -> g_slot[1].u_sad_accumulator.v3_pair_sum[34]_reg/D
   V4            28     4.240   94.6%     2.841  g_slot[1].u_sad_accumulator.v3_pair_sum[1]_reg/Q -> g_slot[1].u_sad_accumulator.v4_row_sum[9]_reg/D
   V5            53     4.483  100.0%     2.324  g_slot[0].u_sad_accumulator.v5_sad[1]_reg/Q -> u_verdict_stage.v5_best_valid_reg/D
   balance: PASS (52 s)

The first round mended the three misses, and its reroute left a new one at A_DIN[21] of bank 2 (0.60 ns, 0.01 ns over), which the second round mended; a driver close to the limit can thus cost a round each time a reroute moves it over.
The block was clean after the two rounds, and its stages passed the balance check at 84.1%.
This block was made in pieces (two commits of the eco stage and a scratch folder), and final, views and sign-off were not run on it.

What was not run
----------------

Sign-off, the views and the own checks other than stage balance were not run on route-8.
The release bars (``signoff run --release``) were not reached.
