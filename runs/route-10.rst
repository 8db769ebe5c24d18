Route-10: the release rebuild
=============================

Route-10 is the block built by ``make signoff SIGNOFF_ARGS="--record --release" SIGNOFF_THREADS=11 CHECKS_THREADS=4 FLOW_THREADS=8`` in a fresh clone of commit 262b39b with an empty build folder.
(A first start from df37cad was stopped in synthesis after three minutes, when 262b39b kept the eco stage's repair_design off nets that pass the fanout limit only by their antenna diodes; runs/route-9.rst, eco-3.)
The tools' lines are in excerpts/route-10.txt.

The flow
--------

Synthesis gave the same netlist as route-7 to route-9, apart from the source paths in its attributes.
The fixed outline gave 53.86% utilization as sized; global placement fixed the 25 verdict registers around (1473.9, 351.5) um and cloned 7 verify registers; the clock tree got 90 leaf buffers for far registers on trunk nets and 203 diodes went to the input ports.
Hold repair put in 942 delay cells after the clock tree and 218 after global route; global route had no overflow (24.48% of the capacity used) and detailed route ended with no violation after its iterations.

The block differs again from route-7's, route-8's and route-9's (84, 85 and 80 leaf buffers there).
The difference enters in the floorplan step: two runs of it in a scratch folder from route-9's synthesized database wrote databases that differ in 2,328 bytes, although every instance, place, net, connection, object id and property dumped from both agrees, and global placement from route-8's and route-9's floorplan databases repeated each run's own placement at another thread count (README, open items).
The cause was found after the release: flow/scripts/scan_insert.tcl and flow/scripts/clone_registers.tcl destroyed cells in the order of their handles' text, which holds memory addresses (README, open items).

The eco stage, first pass (262b39b)
-----------------------------------

.. code-block:: text

   eco round 0: setup WNS -0.282 ns, TNS -0.282 ns, hold WNS +0.145 ns slow, -0.120 ns fast, 7 slew, 0 capacitance, 0 fanout, 0 router violations: fails
   eco: recovery tried 1160 delay cells: 320 removed, 38 loads moved off 36 more, 803 kept for hold, 1 for setup, 0 for fanout
   eco: 4 drivers of slew or capacitance misses sized up
   eco: 4 nets over the fanout limit only by antenna diodes kept from repair_design
   eco: 6 buffers on failing paths strengthened; setup WNS 0.199 ns
   eco: 92 new or changed cells, 320 removed, 560 nets touched, 0 wires removed
   eco round 1: setup WNS +0.210 ns, TNS +0.000 ns, hold WNS +0.146 ns slow, +0.034 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router violations: clean

The round's count of removed wires read 0 because, in this OpenROAD build, hold repair leaves the nets that it changes without wires: a probe session that repeated the round on route-10's block up to legalization counted no signal net without a wire until hold repair, and 918 after it.
Detailed routing routes every net without a wire, and the extraction after the round found every signal net routed and no router violation.

The views were built, and the own checks passed on that block (four-state, scan shift through all eight chains, verify latency of 6 cycles, stage balance at 75.2%, fan-out of 15 at most, and the abstract check).
``signoff run`` refused ``--record`` and ``--release`` together (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so sign-off did not run in that call.

Signoff-6: the record run of the first pass
-------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the same clone kept every stage's stamp and ran the checks and sign-off again.
Signoff-6 ended in SIGNOFF FAIL on one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 267 s
           fail slew/func/typ_1p20V_25C: 202.37 ps (at most 150), u_candidate_queue.issue_pointer[0]_reg/CLK; 1 of 5703 pins over
           fail slew/shift/typ_1p20V_25C: 202.37 ps (at most 150), u_candidate_queue.issue_pointer[0]_reg/CLK; 1 of 5703 pins over

Every other check passed: setup +0.326 ns and hold +0.034 ns (fast), both modes, DRC, LVS, IR drop 0.18%, routing, antennas, equivalence and the bench.
The failing register hung 1,165 um from the sg13g2_buf_16 that drives clknet_4_14_0__30123_, a net of the small gated tree of clock gate _30123_, together with three registers near the buffer; the eco stage did not change that net.
The next farthest register clock pins were 888, 826, 814 and 809 um from their buffer (issue_pointer[4], [2], [3] and [1], on clknet_4_2_0__30123_), and passed.
The flow had no measure of it: the flow times the slow and fast corners against the Liberty slew limits, and sign-off's 150 ps bar is at the typical corner.

The fix (81b0a25) is a scripted step of the eco stage (flow/scripts/eco_clock.tcl): each round counts register clock pins more than 800 um (Manhattan) from their clock driver, below the farthest that passed, as a violation in its verdict, and gives them a leaf buffer (sg13g2_buf_4) at the centre of each group of such pins within 200 um of one another.
On route-10 that takes the five pins above, on two nets; a reach of 500 um would have taken 58 pins on 14 nets, all within the limit.
The clock tree builder, which leaves such registers on upper nets, was not changed, since that would rebuild everything after placement.

The eco stage, second pass (81b0a25)
------------------------------------

The clone was brought to 81b0a25 by a fast-forward pull, and ``make signoff SIGNOFF_ARGS=--record`` was started again in the same build folder.
81b0a25 changes only the eco stage's scripts and its list of inputs, so every stage up to detailed route kept its stamp, and the eco stage and everything after it ran anew.
The block therefore equals a clean run of 81b0a25 only as far as the stages are repeatable from their inputs, which they are from the floorplan database on (see above); that run was not made as one piece.

.. code-block:: text

   eco round 0: setup WNS -0.282 ns, TNS -0.282 ns, hold WNS +0.145 ns slow, -0.120 ns fast, 7 slew, 0 capacitance, 0 fanout, 0 router, 5 far clock violations: fails
   eco: recovery tried 1160 delay cells: 320 removed, 38 loads moved off 36 more, 803 kept for hold, 1 for setup, 0 for fanout
   eco: 2 leaf buffers for 5 far register clock pins
   eco: 4 drivers of slew or capacitance misses sized up
   eco: 4 nets over the fanout limit only by antenna diodes kept from repair_design
   eco: 6 buffers on failing paths strengthened; setup WNS 0.199 ns
   eco: 106 new or changed cells, 320 removed, 578 nets touched, 482 wires removed
   eco round 1: setup WNS +0.208 ns, TNS +0.000 ns, hold WNS +0.074 ns slow, -0.046 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock violations: fails
   eco: 7 new or changed cells, 0 removed, 14 nets touched, 0 wires removed
   eco round 2: setup WNS +0.208 ns, TNS +0.000 ns, hold WNS +0.164 ns slow, +0.051 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock violations: clean

Round 1's hold miss (-0.046 ns at the fast corner) was the scan input of u_candidate_queue.issue_pointer[3]_reg, whose clock the new leaf buffer made later; round 2 put in 7 delay cells.

The own checks
--------------

All passed on the final block (build/checks/checks.log):

.. code-block:: text

   scan-shift: chain lengths 0: 776, 1: 776, 2: 775, 3: 776, 4: 775, 5: 776, 6: 775, 7: 274
   latency: bench, last read to verdict_valid: 6 cycles for 470 candidates
   stage  endpoints  delay_ns   share  slack_ns  worst path
   V1           646     4.585   88.7%     2.284  g_lane[0].u_verify_lane.rd_frac[0]_reg/Q -> g_lane[0].u_verify_lane.v1_horizontal_a[6]_reg/D
   V2           262     3.887   75.2%     3.458  g_lane[10].u_verify_lane.rd_frac[6]_reg/Q -> g_lane[10].u_verify_lane.v2_pel_b[7]_reg/D
   V3            78     4.179   80.9%     2.934  g_lane[11].u_verify_lane.v2_pel_a[3]_reg/Q -> g_slot[1].u_sad_accumulator.v3_pair_sum[16]_reg/D
   V4            28     4.600   89.0%     2.364  g_slot[1].u_sad_accumulator.v3_pair_sum[1]_reg/Q -> g_slot[1].u_sad_accumulator.v4_row_sum[9]_reg/D
   V5            53     5.169  100.0%     2.089  g_slot[1].u_sad_accumulator.v4_valid_reg/Q -> u_verdict_stage.v5_best_valid_reg/D
   fanout: 1507 registers checked, the most loaded drives 15

Stage balance passes at 75.2%, with little margin.
On the first pass's final block, V5's worst path was read at the slow corner: 1.39 ns of its 5.17 ns is one sg13g2_nand3b_1 (_42165_) driving 0.105 pF at a 1.44 ns slew, which no repair touches since the path has +2.09 ns of slack.
Balance is not tuned by sizing, so that cell stays; the figure depends on such a cell, and eco-3 on route-9's block read 82.7%.

Signoff-7 and signoff-8
-----------------------

Signoff-7 is that ``make signoff SIGNOFF_ARGS=--record`` on the second pass: SIGNOFF PASS, 29 checks passed, and frozen, rebuilt, levels, faults and record not applicable; it wrote runs/signoff.csv, committed as f70e5c8.
The own checks passed beside it, so ``make signoff`` exited with status 0.

Signoff-8 is ``make signoff SIGNOFF_ARGS=--release`` in the same clone, brought to f70e5c8 (which adds only that record): every stage kept its stamp, the own checks ran again and passed, and ``signoff run --release`` ended in SIGNOFF PASS with 30 checks passed, the record check among them (19 of 19 figures within 2% of the record), and frozen, rebuilt, levels and faults not applicable.
Signoff-9 is the same call at 87976b2, the commit tagged v1.0, which changes only the README, doc/ and runs/ from f70e5c8: SIGNOFF PASS with 30 checks passed, the record check among them, and the own checks passing.
The release run leaves out the kit's extra DRC rules above 10,000 cells and does not check density; it notes the three surviving mutants (README, open items).

.. list-table:: Route-10 before and after the clock-reach fix, and the thin margins of signoff-4
   :header-rows: 1

   * - Figure
     - signoff-4 (route-6)
     - signoff-6 (first pass)
     - signoff-7 and signoff-8 (second pass)
   * - Setup slack, func, slow
     - +0.150 ns
     - +0.326 ns
     - +0.326 ns
   * - Hold slack, fast (both modes)
     - +0.048 ns
     - +0.034 ns
     - +0.052 ns
   * - Hold slack, slow (both modes)
     - +0.187 ns
     - +0.146 ns
     - +0.164 ns
   * - Clock-pin slew at typical (limit 150 ps)
     - 147.5 ps
     - 202.4 ps (fails)
     - 98.0 ps
   * - Port-register skew from the mean, slow
     -
     - 0.343 ns
     - 0.342 ns
   * - Static IR drop
     -
     - 0.175%
     - 0.175% (2.11 mV)
   * - Power, typical, workload
     -
     - 41.83 mW
     - 41.83 mW
   * - Placed cells; standard-cell area
     -
     - 38,515; 746,156 um2
     - 38,541; 746,522 um2
   * - Stage balance (own check)
     -
     - 75.2%
     - 75.2%

What was not run
----------------

No ``make signoff`` ran from an empty build folder at 81b0a25, f70e5c8 or 87976b2 as one piece: the stages up to detailed route ran at 262b39b, whose stage inputs are the same.
A fresh build of the same commit places a different block (README, open items), so its figures would differ from this record.
