Route-18: the last block within a lowered budget requested during its search
============================================================================

Under a lowered BUDGET at a fetch latency of 100 cycles, the last block that fitted in the budget lost the rate: a block whose search started with fewer than eight candidates left could still be dropped, so candidate_queue held its candidates until the search ended, and under BUDGET 100 a row read 9.384 cycles a candidate (runs/bench.rst).
Commit eef3a8b commits such a candidate tentatively as it is pushed while it fits in the budget left, so its request leaves at once; the block's end confirms the held entries or drops the block, whose requested entries are cancelled as at a row start, and a held verdict counts in STATUS_ROW only once its block is confirmed (doc/plan.rst, "Budget").
No constraint, floorplan or flow setting changed with the RTL.

Route-18 was built in a fresh clone with an empty build folder, at FLOW_THREADS=8 and SIGNOFF_THREADS=8.
``make final views`` at eef3a8b ran synthesis through detailed route, and its eco stage then left one slew miss through four rounds: a hold delay cell, sg13g2_dlygate4sd3_1, which has no larger size, drove an SRAM A_DIN pin 280 um away at 0.65 ns against the pin's 0.60 ns, and neither the stage's driver sizing nor repair_design could mend it.
The run was stopped in its fifth round.
Commit fb8a039 gives such a load pin an sg13g2_buf_4 placed at the pin, and af1109d shares the pin-location helper with the delay-cell recovery.
``make final views`` at af1109d in the same build folder kept every stage before the eco stage, whose inputs had not changed, and ran the eco stage again from its first round; it was clean after two of its six rounds.
``make signoff SIGNOFF_ARGS=--record`` at af1109d then reused every stage and ran sign-off as signoff-21, which ended in SIGNOFF PASS (29 passed) and renewed runs/signoff.csv, with every own check passing.
The clone was then brought to 8aa9bcb, which adds only records and documents, and ``make signoff SIGNOFF_ARGS=--release`` reused every stage and ran sign-off again as signoff-22, which ended in SIGNOFF PASS (30 passed, its record check holding 19 items to runs/signoff.csv) with every own check passing; 8aa9bcb is release 1.5.
The test command of the README, run by .ci/run with an empty HOME in a fresh clone of 8aa9bcb at four threads, passed in 9 min 10 s.

Result
------

.. code-block:: text

   eco round 0: setup WNS -0.121 ns, TNS -0.121 ns, hold WNS +0.111 ns slow, -0.087 ns fast, 44 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock, 3 balance violations: fails
   eco: 14 drivers of slew or capacitance misses sized up, 16 load pins buffered
   eco round 1: setup WNS +0.014 ns, TNS +0.000 ns, hold WNS +0.200 ns slow, +0.001 ns fast, 3 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock, 1 balance violations: fails
   eco: 1 drivers of slew or capacitance misses sized up, 1 load pins buffered
   eco round 2: setup WNS +0.190 ns, TNS +0.000 ns, hold WNS +0.200 ns slow, +0.051 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock, 0 balance violations: clean
   SIGNOFF PASS occlusion_filler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS occlusion_filler: 30 passed; not applicable: frozen, rebuilt, levels, faults

The stage balance table on the routed block:

.. code-block:: text

   stage  endpoints  delay_ns   share  slack_ns  worst path
   V1           646     4.289   84.8%     2.665  g_lane[0].u_verify_lane.rd_frac[1]_reg/Q -> g_lane[0].u_verify_lane.v1_horizontal_a[7]_reg/D
   V2           262     4.046   80.0%     3.250  g_lane[1].u_verify_lane.rd_frac[6]_reg/Q -> g_lane[1].u_verify_lane.v2_pel_b[7]_reg/D
   V3            78     4.040   79.8%     3.049  g_lane[14].u_verify_lane.v2_pel_b[2]_reg/Q -> g_slot[1].u_sad_accumulator.v3_pair_sum[35]_reg/D
   V4            28     3.971   78.5%     3.264  g_slot[1].u_sad_accumulator.v3_pair_sum[10]_reg/Q -> g_slot[1].u_sad_accumulator.v4_row_sum[9]_reg/D
   V5            53     5.060  100.0%     2.270  g_slot[0].u_sad_accumulator.v4_row_sum[1]_reg/Q -> u_verdict_stage.best_sad[6]_reg/D

=================================  ==============  ==============
Figure                             signoff-19      signoff-21
=================================  ==============  ==============
Setup WNS, func, slow (ns)         +0.278          +0.190
Setup WNS, shift, slow (ns)        +3.226          +3.311
Hold WNS, fast (ns)                +0.050          +0.052
Hold WNS, typical (ns)             +0.103          +0.106
Hold WNS, slow (ns)                +0.183          +0.200
Stage balance                      81.6%           78.5%
Registers                          5,722           5,750
Clock gates                        152             155
Cell area (um2)                    755,376         763,371
Logic cells                        29,249          29,395
Cells with synthesis buffers       37,928          38,073
Placed cells                       39,637          40,018
Power, typical (mW)                45.47           45.34
Static IR drop                     0.19%           0.19%
Clock-pin slew, typical (ps)       111.4           94.3
Port register spread, slow (ns)    0.360           0.351
core_clk insertion, slow (ns)      2.339           2.354
core_clk skew, slow (ns)           0.655           0.616
Wire length (m)                    2.552           2.540
=================================  ==============  ==============

The RTL adds the queue's open pointer and held bits and fill_decision's held count, 28 registers behind three more clock gates (155 in all, 56.4% of the registers, ``make clock-gates`` at af1109d), and synthesis used 54.17% of the core, against 54.06% before.
The power figures of both runs come from the workload, which in signoff-21 has two more rows; its figures are 9.00 cycles a candidate and 72.00 a block, the worst over its busy rows, and the bench's cycle count is 125,388.
V5's worst delay rose from 4.497 to 5.060 ns, and the eco stage's balance step sized up 19 cells on its paths in two rounds to bring V4 within 77%; the check reads 78.5% against its bar of 75%.
The scan chains hold 785 flops in chains 0, 1, 3 and 5, 784 in chains 2, 4 and 6 and 274 in chain 7, the verify latency is 6 cycles for all 470 candidates of its bench run, and the most loaded verify register drives 15 loads.
Sign-off's mutant draw caught 28 of 30 and 19 of 20 in control logic, leaving the survivors 1 (rtl/candidate_queue.sv, line 218), 18 and 102 (rtl/block_search.sv, line 379), the three that ``make mutant-proofs`` holds.

The last two lines above are signoff-22's, with --release, which read every figure of signoff-21 again.
The eco rounds, balance tables, chain lengths and the sign-off lines are in excerpts/route-18.txt, and the hand-off reports of ``make views`` in excerpts/handoff-route-18.txt.

Not checked
-----------

``make mutant-proofs`` ran at 46b3391, with the RTL of this run, outside ``make signoff`` and failed only on its status_reload entry, as before (322 s).
``make rtl-compare`` proves every unit equal to the RTL of 85a69b1 with the new ports idle (runs/rtl-compare-3.rst); the new behaviour itself rests on the bench.
The kit's density deck and its extra DRC rules were not run on route-18's GDS.
The setup margin at the slow corner fell from +0.278 to +0.190 ns, and the cause was not looked into beyond the eco rounds above.
