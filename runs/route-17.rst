Route-17: candidates requested during their block's search
==========================================================

At a fetch latency of 100 cycles the block verified one candidate every 12.3 cycles instead of 9, because candidate_queue offered a request only for blocks whose search had ended, so at most eight candidates were ever requested ahead of verification.
Commit 61e3460 commits each candidate as it is pushed while the budget left holds a full block, and decides a block whose verdicts all arrive before its commit in the cycle after that commit (doc/plan.rst, "Budget", "Patch port and buffers" and "Fill decision and output").
The bench now runs the workload at latency 100 and times every busy row, and fails on the RTL before the change (runs/bench.rst).
No constraint, floorplan or flow setting changed with the RTL.

Route-17 is the block built by ``make signoff SIGNOFF_ARGS=--record`` as one call, in a fresh clone of commit 61e3460 with an empty build folder on a new machine, at FLOW_THREADS=8 and SIGNOFF_THREADS=8.
The call took 1 h 2 min.
Sign-off passed as signoff-18 (SIGNOFF PASS, 29 passed), but the project's stage-balance check failed: V1's worst path read 73.9% of V5's (3.672 against 4.966 ns).
V5's worst paths, the best-so-far compare into best_sad, have 2.3 ns of slack, so no timing repair shortens them, while V1 had come out 0.3 ns faster than on route-16.

The eco stage now holds the stages to the balance target as well (commit 917eb88, flow/scripts/eco_balance.tcl).
Each extraction times the five verify stages as the check does, a stage under 77% of the slowest counts as a violation, and a round sizes up each cell on the paths above the lowest stage's worst delay / 0.77 by one step, registers and clock gates aside.
A trial on route-17's final database with its own parasitics sized 16 cells on the 7 V5 paths above the limit and gave V5 4.558 ns before rerouting.
The clone was brought to 917eb88 and ``make signoff SIGNOFF_ARGS=--record`` ran the eco stage and every stage after it again in the same build folder; signoff-19 ended in SIGNOFF PASS (29 passed) and renewed runs/signoff.csv, and every own check passed.
The clone was then brought to 9bc9a18, which adds only records and documents, and ``make signoff SIGNOFF_ARGS=--release`` reused every stage and ran sign-off again as signoff-20, which ended in SIGNOFF PASS (30 passed, its record check holding 19 items to runs/signoff.csv) with every own check passing; 9bc9a18 is release 1.4.

Result
------

The eco stage at 917eb88 was clean after two of its six rounds. The last two lines below are signoff-20's, with --release.

.. code-block:: text

   eco round 0: setup WNS -0.187 ns, TNS -0.454 ns, hold WNS +0.101 ns slow, -0.063 ns fast, 30 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock, 1 balance violations: fails
   eco: 20 cells on paths above 4.822391836505807 ns sized up
   eco round 1: setup WNS +0.138 ns, TNS +0.000 ns, hold WNS +0.186 ns slow, +0.041 ns fast, 2 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock, 0 balance violations: fails
   eco round 2: setup WNS +0.136 ns, TNS +0.000 ns, hold WNS +0.183 ns slow, +0.051 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock, 0 balance violations: clean
   SIGNOFF PASS occlusion_filler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS occlusion_filler: 30 passed; not applicable: frozen, rebuilt, levels, faults

The stage balance table on the routed block:

.. code-block:: text

   stage  endpoints  delay_ns   share  slack_ns  worst path
   V1           646     3.670   81.6%     3.380  g_lane[2].u_verify_lane.rd_frac[4]_reg/Q -> g_lane[2].u_verify_lane.v1_horizontal_b[8]_reg/D
   V2           262     3.903   86.8%     3.254  g_lane[2].u_verify_lane.rd_frac[2]_reg/Q -> g_lane[2].u_verify_lane.v2_pel_a[7]_reg/D
   V3            78     4.181   93.0%     2.869  g_lane[7].u_verify_lane.v2_pel_a[2]_reg/Q -> g_slot[0].u_sad_accumulator.v3_pair_sum[34]_reg/D
   V4            28     4.268   94.9%     2.824  g_slot[1].u_sad_accumulator.v3_pair_sum[1]_reg/Q -> g_slot[1].u_sad_accumulator.v4_row_sum[9]_reg/D
   V5            53     4.497  100.0%     2.763  g_slot[0].u_sad_accumulator.v4_row_sum[1]_reg/Q -> u_verdict_stage.best_sad[3]_reg/D

=================================  ==============  ==============  ==============
Figure                             route-16        signoff-18      signoff-19
=================================  ==============  ==============  ==============
Setup WNS, func, slow (ns)         +0.243          +0.270          +0.278
Setup WNS, shift, slow (ns)        +3.390          +3.225          +3.226
Hold WNS, fast (ns)                +0.051          +0.050          +0.050
Hold WNS, typical (ns)             +0.099          +0.103          +0.103
Hold WNS, slow (ns)                +0.170          +0.183          +0.183
Stage balance                      77.1%           73.9% (fails)   81.6%
Registers                          5,689           5,722           5,722
Cell area (um2)                    752,259         755,282         755,376
Logic cells                        29,109          29,249          29,249
Power, typical (mW)                45.10           45.26           45.47
Static IR drop                     0.17%           0.19%           0.19%
Clock-pin slew, typical (ps)       82.5            111.4           111.4
Port register spread, slow (ns)    0.295           0.360           0.360
core_clk insertion, slow (ns)      2.306           2.340           2.339
core_clk skew, slow (ns)           0.468           0.655           0.655
Wire length (m)                    2.506           2.552           2.552
=================================  ==============  ==============  ==============

The power figures of signoff-18 come from the earlier workload at fetch latency 40 and those of signoff-19 from the workload at latency 100 with its six added rows.
The workload's figures in signoff-19 are 9.00 cycles a candidate and 72.00 a block, the worst over its busy rows.
The clock tree's skew at the slow corner rose from 0.468 to 0.655 ns and the clock-pin slew from 82.5 to 111.4 ps, both within sign-off's bars (the port registers' spread of 0.360 ns against 0.5 ns, and 150 ps); the clock tree settings did not change, and the cause was not looked into.
The scan chains hold 781 flops in chains 0, 1, 3 and 5, 780 in chains 2, 4 and 6 and 274 in chain 7, the verify latency is 6 cycles for all 470 candidates of its bench run, and the most loaded verify register drives 15 loads.

The eco rounds, balance tables, chain lengths, clock summaries and the sign-off lines are in excerpts/route-17.txt, and the hand-off reports of ``make views`` in excerpts/handoff-route-17.txt.

Not checked
-----------

``make mutant-proofs`` ran on the RTL of this run outside ``make signoff`` and failed only on its status_reload entry, as before; sign-off's draw leaves the same three survivors (1, 18 and 102), which it proves.
``make rtl-compare`` proves every unit equal to the RTL of 85a69b1 with the new ports idle (runs/rtl-compare-2.rst); the new behaviour itself rests on the bench.
The kit's density deck alone on route-17's GDS gave nearly route-16's figures (runs/density-1.rst); the kit's extra DRC rules, run alone to their end on it, marked nothing (runs/drc-full-2.rst).
