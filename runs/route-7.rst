Route-7 and signoff-5: the rebuild from a clean checkout
========================================================

Route-7 is the block built by ``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=11 CHECKS_THREADS=4 FLOW_THREADS=8`` in a fresh clone of commit f110c77 with an empty build folder.
It carries the moved verify split and the verdict anchor (runs/balance-2.rst), the fixed outline, the pins on fixed pitches, a diode at every input port, and the eco stage that repeats its round.
Two fixes went into the clone while the run was under way, each as a commit of its own, and the clone was brought up to it by a fast-forward pull:

- 99ddcda, before the eco stage began: the stage counts fan-out without antenna diodes, as sign-off does.
  A test round on route-6's block had left a net at 8 loads and 2 diodes, and the stage would have failed a block that sign-off passes.
- 62023d7, after the first ``make signoff`` stopped in the eco stage: a resized cell that was placed FIRM is freed for legalization.
  The round had upsized the read register of SRAM bank 3 for a capacitance miss, and the wider cell left its row.

``make signoff`` was then started again in the same build folder.
Every stage up to detailed route kept its stamp, because none of their inputs had changed, and the eco stage and everything after it ran anew.
So the result equals a clean run of 62023d7, but that run was not made as one piece.
The tools' lines are in excerpts/route-7.txt.

The flow
--------

Synthesis kept the 128 fraction registers, and the fixed outline gave 53.86% utilization as sized (1,495,873 um2 of cells and macros in the 2,777,251 um2 core).
Global route had no overflow, with setup +0.069 ns and hold +0.028 ns after its repair, and detailed route ended with no violation.
The eco stage needed one round:

.. code-block:: text

   eco round 0: setup WNS -0.336 ns, TNS -0.490 ns, hold WNS +0.127 ns slow, -0.101 ns fast, 2 slew, 2 capacitance, 0 fanout, 0 router violations: fails
   eco round 1: setup WNS +0.094 ns, TNS +0.000 ns, hold WNS +0.162 ns slow, +0.045 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router violations: clean

Round 0's setup miss was the A_MEN pin of SRAM bank 1 in the flow's own mode, which gives the SRAM clock pins 0.2 ns more uncertainty than sign-off.

Sign-off
--------

``signoff run`` ended in SIGNOFF PASS: 29 checks passed and frozen, rebuilt, levels, faults and record were not applicable (record wrote runs/signoff.csv).
The own checks passed except stage balance, so ``make signoff`` exited with status 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (route-6)
     - signoff-5 (route-7)
   * - Setup slack, func, slow corner
     - +0.150 ns
     - +0.094 ns
   * - Setup slack, shift, slow corner
     - +1.207 ns
     - +2.907 ns
   * - Hold slack, fast corner
     - +0.048 ns
     - +0.045 ns
   * - Clock-pin slew at typical (limit 150 ps)
     - 147.5 ps
     - 122.6 ps
   * - Port skew, core_clk, func, slow corner
     - 0.256 ns
     - 0.190 ns
   * - Clock skew, core_clk, slow corner (sign-off's figure)
     - 0.505 ns
     - 0.743 ns
   * - Insertion delay, core_clk, slow corner (mean)
     - 2.52 ns
     - 2.67 ns
   * - Static IR drop (VDD)
     - 0.20%
     - 0.19%
   * - Power, typical corner, workload
     - 45.9 mW
     - 42.2 mW
   * - Logic cells (buffers and ties aside)
     - 29,163
     - 28,718
   * - Cells from synthesis
     - 37,731
     - 37,209
   * - Standard-cell area
     - 763,244 um2
     - 753,128 um2
   * - Utilization, routed
     - 60.6%
     - 60.2%
   * - Coverage, lines and branches
     - 99.84%, 98.39%
     - 99.84%, 98.59%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC (main rule set), router, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Stage balance, lowest share
     - 70.3%
     - 73.3%

The thin margins of signoff-4 stayed positive: hold at the fast corner fell by 3 ps and setup by 56 ps, and the clock-pin slew improved by 25 ps.

Stage balance
-------------

.. code-block:: text

   stage  endpoints  delay_ns   share  slack_ns  worst path
   V1           646     3.948   73.3%     3.045  g_lane[0].u_verify_lane.rd_frac[0]_reg/Q -> g_lane[0].u_verify_lane.v1_horizontal_a[9]_reg/D
   V2           262     4.002   74.3%     3.150  g_lane[0].u_verify_lane.rd_frac[6]_reg/Q -> g_lane[0].u_verify_lane.v2_pel_b[7]_reg/D
   V3            78     4.716   87.6%     2.615  g_lane[0].u_verify_lane.v2_pel_a[5]_reg/Q -> g_slot[0].u_sad_accumulator.v3_pair_sum[7]_reg/D
   V4            28     4.221   78.4%     2.781  g_slot[1].u_sad_accumulator.v3_pair_sum[1]_reg/Q -> g_slot[1].u_sad_accumulator.v4_row_sum[9]_reg/D
   V5            53     5.385  100.0%     1.831  g_slot[0].u_sad_accumulator.v4_row_sum[1]_reg/Q -> u_verdict_stage.v5_best_valid_reg/D

The check fails at 73.3% against 75%, with V5 the slowest stage.
The clock-tree database of this run read 75.6% (V1 3.895 ns, V5 5.152 ns).
The worst V5 path begins with 0.770 ns in a hold buffer:

.. code-block:: text

   0.471    3.182 v g_slot[0].u_sad_accumulator.v4_row_sum[1]_reg/Q (sg13g2_sdfrbpq_1)
   0.770    3.952 v hold15297/X (sg13g2_dlygate4sd3_1)
   0.259    4.211 v _41999_/Y (sg13g2_xnor2_1)
   ...
   0.140    8.566 ^ _61402_/Y (sg13g2_nand2_2)

The hold repair after the clock tree put the buffer on the output of v4_row_sum[1] for the accumulate path into v5_sad, whose register is clocked later, and the XOR behind it also starts the best-SAD compare.
The buffer's delay therefore falls on V5's longest path as well.
Without it V5's worst path would be about 4.62 ns, V3 (4.716 ns) would be the slowest stage, and V1 would stand at about 83.7%; this is read off the path, not run.
A delay at the data pin of v5_sad alone would keep the hold repair off the compare; the flow has no such step yet.
A scripted trial on a copy of the routed block tried to take the buffer out and put delay only where hold then needed it, but remove_buffers refused the delay cell (RSZ-0097, not a buffer), so nothing changed and the trial was stopped before its reroute finished.
The same trial's timing, with the buffer still in place, read every hold path from v4_row_sum[1] at the fast corner at +0.222 ns or more, so the buffer may no longer be needed on the routed block; that was not shown, since the paths through the buffer and those beside it were not told apart.

A timing probe on a copy of route-7's routed block then took the delay cells out by editing the netlist in the database, with the eco stage's extracted SPEFs (capacitance scaled by 1.12 and 0.88) and the functional constraints loaded.
Of the block's 1,341 delay cells, 56 are driven by verify registers.
Each of them was taken out in turn and kept out when every hold path through its former loads still had at least 0.05 ns at both the fast and the slow corner; 31 of the 56 stayed out.
The stage delays, measured as the balance check does on the same parasitics, were then:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-7 as routed (ns)
     - 31 delay cells out (ns)
   * - V1
     - 4.059
     - 4.059
   * - V2
     - 4.123
     - 4.123
   * - V3
     - 4.927
     - 4.927
   * - V4
     - 4.352
     - 4.352
   * - V5
     - 5.516
     - 4.939
   * - Lowest share
     - 73.6%
     - 82.2%

Hold stayed at +0.045 ns (fast) and +0.162 ns (slow), and setup at +0.094 ns.
The moved loads were timed on the parasitics of their new net without the wire to them, so the figures are optimistic until the block is rerouted and extracted, which was not done.
The hold repair after the clock tree works on estimated parasitics, and on the routed block more than half of these cells are no longer needed; a step in the eco stage that takes out such cells, judged on the extraction at both corners, is the next fix for the stage balance.

A trial with a 60% slew margin (repair to 1.0 ns at the slow corner, against 2.0 ns now), which would have sped up the weak drivers on long wires that several stage paths show, stopped in detailed placement of the place stage (DPL-0033): repair widened 14 read registers of SRAM bank 3, which are placed FIRM beside their pins, and they left their rows.
It was not taken further.

What was not run
----------------

The extra DRC rule set and density were not checked, as in signoff-4.
``make mutant-proofs`` was not part of this run, and it fails (README, open items).
The release bars (``signoff run --release``) were not run.
