Recover-1 and recover-2: delay-cell recovery in the eco stage
==============================================================

Route-7's stage-balance miss came from hold repair: 0.77 ns of V5's worst path was a delay cell on the output of v4_row_sum[1] (runs/route-7.rst).
These two trials ran the eco stage's first round, with the new recovery step, on route-7's routed block (5_route.odb after its eco round 1), at 6 threads in a scratch folder, and then extracted the rerouted block and ran the stage-balance check on it.
Both blocks were rerouted, antenna-repaired, filled and extracted as in the flow; neither went on to sign-off.
The tools' lines are in excerpts/recover.txt.

Recover-1: whole cells only (commit 1e8af04)
--------------------------------------------

Each of the block's 1,341 sg13g2_dlygate cells was taken out in turn, its loads joined to its input net, and kept out if every path through that net's driver kept 0.05 ns of hold at the fast and the slow corner and setup did not fall below 0.03 ns.

.. code-block:: text

   eco round 0: setup WNS +0.094 ns, TNS +0.000 ns, hold WNS +0.162 ns slow, +0.045 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router violations: clean
   eco: recovered 358 of 1341 delay cells; kept 983 for hold, 0 for setup, 0 for fanout
   eco: 26 new or changed cells, 358 removed, 388 nets touched, 362 wires removed
   eco round 1: setup WNS +0.042 ns, TNS +0.000 ns, hold WNS +0.161 ns slow, +0.041 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router violations: clean

The stage-balance check on the rerouted block:

.. code-block:: text

   stage  endpoints  delay_ns   share  slack_ns  worst path
   V1           646     3.929   71.8%     3.083  g_lane[0].u_verify_lane.rd_frac[0]_reg/Q -> g_lane[0].u_verify_lane.v1_horizontal_a[9]_reg/D
   V2           262     3.999   73.1%     3.157  g_lane[0].u_verify_lane.rd_frac[6]_reg/Q -> g_lane[0].u_verify_lane.v2_pel_b[7]_reg/D
   V3            78     4.716   86.2%     2.615  g_lane[0].u_verify_lane.v2_pel_a[5]_reg/Q -> g_slot[0].u_sad_accumulator.v3_pair_sum[7]_reg/D
   V4            28     4.220   77.2%     2.781  g_slot[1].u_sad_accumulator.v3_pair_sum[1]_reg/Q -> g_slot[1].u_sad_accumulator.v4_row_sum[9]_reg/D
   V5            53     5.470  100.0%     1.854  g_slot[0].u_sad_accumulator.v4_row_sum[0]_reg/Q -> u_verdict_stage.v5_best_valid_reg/D

The balance got worse (71.8%), because V5's worst path moved to the next bit and kept its delay cell:

.. code-block:: text

   0.368    3.077 ^ g_slot[0].u_sad_accumulator.v4_row_sum[0]_reg/Q (sg13g2_sdfrbpq_1)
   0.710    3.786 ^ hold15114/X (sg13g2_dlygate4sd3_1)
   0.322    4.108 v _41995_/Y (sg13g2_nand2_1)

At the fast corner, the hold path through hold15114 into v5_sad[0] had 0.310 ns of slack with the cell's 0.272 ns in it, so the cell could not go: v5_sad's clock arrives about 0.3 ns after v4_row_sum's.
The paths through its other load, _41995_, into v5_sad[1] and the best-SAD compare had 0.425 ns, so that load needed no delay.
The 0.052 ns of setup lost (to +0.042 ns, at u_block_search.test_repeat_reg) came with the reroute; it is positive in the flow's mode and was not traced further.

Recover-2: loads moved off a cell that must stay (commit 467770d)
------------------------------------------------------------------

Where a cell cannot go whole, each of its loads is moved to the input net in turn, under the same hold, setup and fan-out tests, and the cell goes once no load is left on it.
Timed on route-7's extraction without a reroute, the step took out 358 cells and moved 52 loads off 51 more, with hold at +0.044 ns (fast) and +0.161 ns (slow) and setup at +0.094 ns; the stage delays, measured as the balance check measures them on that extraction, were V1 4.055, V2 4.123, V3 4.927, V4 4.352 and V5 4.912 ns, a lowest share of 82.3%.

Rerouted and extracted, the block stayed clean after the one round:

.. code-block:: text

   eco: recovery tried 1341 delay cells: 358 removed, 52 loads moved off 51 more, 932 kept for hold, 0 for setup, 0 for fanout
   eco: 27 new or changed cells, 358 removed, 485 nets touched, 458 wires removed
   eco round 1: setup WNS +0.027 ns, TNS +0.000 ns, hold WNS +0.161 ns slow, +0.018 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router violations: clean

and the stage-balance check passed:

.. code-block:: text

   stage  endpoints  delay_ns   share  slack_ns  worst path
   V1           646     3.930   82.1%     3.082  g_lane[0].u_verify_lane.rd_frac[0]_reg/Q -> g_lane[0].u_verify_lane.v1_horizontal_a[9]_reg/D
   V2           262     4.002   83.6%     3.145  g_lane[0].u_verify_lane.rd_frac[6]_reg/Q -> g_lane[0].u_verify_lane.v2_pel_b[7]_reg/D
   V3            78     4.715   98.5%     2.616  g_lane[0].u_verify_lane.v2_pel_a[5]_reg/Q -> g_slot[0].u_sad_accumulator.v3_pair_sum[7]_reg/D
   V4            28     4.221   88.2%     2.780  g_slot[1].u_sad_accumulator.v3_pair_sum[1]_reg/Q -> g_slot[1].u_sad_accumulator.v4_row_sum[9]_reg/D
   V5            53     4.785  100.0%     1.911  g_slot[0].u_sad_accumulator.v5_sad[0]_reg/Q -> u_verdict_stage.v5_best_valid_reg/D
   balance: PASS (54 s)

V5's worst path now starts at v5_sad[0], with no delay cell on it, and V3 (4.715 ns) comes next.
The round's margins are thinner than route-7's: setup +0.027 ns at u_block_search.test_repeat_reg (as in recover-1, with the reroute), and hold +0.018 ns at the fast corner at the A_DIN[32] pin of patch buffer slot 0, which the flow's mode times with 0.2 ns more hold uncertainty at the SRAM clock pins than sign-off does.
This block was not run through sign-off; the clean rebuild route-8 carries the same step (runs/route-8.rst).
