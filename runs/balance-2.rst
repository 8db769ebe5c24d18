Balance-2 and balance-3: the verify split moved
===============================================

Balance-1 (runs/route-6.rst) kept each lane's fraction registers apart in synthesis and showed the split itself unbalanced: V1 at 3.556 ns and V4's row sum less the best SAD, a five-operand sum, at 5.365 ns.
These two trials were run to the clock tree on the fixed outline, with the balance check on 4_cts.odb (estimated parasitics, slow corner, propagated clocks).
Neither was routed.

Balance-2: the RTL change
-------------------------

Two pieces of work moved in the RTL.
The compare against the best SAD went from V4 to V5, where it sits beside the threshold compare of the same form, so V4 keeps only the row sum.
The rounding constant of the vertical pass went from V2 to V1, as a bias of 2 on each weighted row (the two vertical weights sum to 4, so the result is unchanged bit for bit).
The synthesis script keeps the 128 fraction registers and asserts their count.
The bench passed on the changed RTL (16 of 16 items, 9 cycles a candidate).

.. code-block:: text

   stage  endpoints  delay_ns   share  slack_ns  worst path
   V1           646     3.679   76.2%     3.532  g_lane[8].u_verify_lane.rd_frac[0]_reg/Q -> g_lane[8].u_verify_lane.v1_horizontal_a[9]_reg/D
   V2           262     4.209   87.2%     3.180  g_lane[12].u_verify_lane.rd_frac[3]_reg/Q -> g_lane[12].u_verify_lane.v2_pel_a[6]_reg/D
   V3            78     4.136   85.7%     2.847  g_lane[10].u_verify_lane.v2_pel_b[3]_reg/Q -> g_slot[1].u_sad_accumulator.v3_pair_sum[17]_reg/D
   V4            28     4.826  100.0%     2.123  g_slot[0].u_sad_accumulator.v3_pair_sum[1]_reg/Q -> g_slot[0].u_sad_accumulator.v4_row_sum[9]_reg/D
   V5            53     3.994   82.8%     3.155  g_slot[0].u_sad_accumulator.v5_sad[1]_reg/Q -> u_verdict_stage.v5_best_valid_reg/D

The check passed at 76.2%, under the 80% aimed for at this stage.
V4's worst path had 3.4 ns of logic and then a two-input XOR driving 0.071 pF into a placement buffer (1.4 ns together).
The placer had put the verdict stage beside slot 1 (1799, 500 um), and slot 0's V4 and V5 logic with it, so slot 0's row sum ran from its lane channel round the patch buffers into V4 registers about 1.2 mm away.

Balance-3: the verdict held between the slots
---------------------------------------------

An inclusive placement region for the verdict registers stopped global placement at its first iteration (GPL-0304, the region's target density adjusted to zero).
The flow therefore fixes the 25 verdict registers midway between the two lane channels, just south of the patch buffers' halo, for global placement only (flow/scripts/place_verdict.tcl), and frees them after it.
Both accumulators' V4 and V5 logic then sat between the slots, and V4's worst path fell to 4.474 ns.

.. code-block:: text

   stage  endpoints  delay_ns   share  slack_ns  worst path
   V1           646     4.122   79.0%     2.759  g_lane[7].u_verify_lane.rd_frac[4]_reg/Q -> g_lane[7].u_verify_lane.v1_horizontal_b[9]_reg/D
   V2           262     4.656   89.3%     2.229  g_lane[0].u_verify_lane.rd_frac[3]_reg/Q -> g_lane[0].u_verify_lane.v2_pel_a[4]_reg/D
   V3            78     4.529   86.8%     2.814  g_lane[0].u_verify_lane.v2_pel_a[5]_reg/Q -> g_slot[0].u_sad_accumulator.v3_pair_sum[8]_reg/D
   V4            28     4.474   85.8%     2.334  g_slot[1].u_sad_accumulator.v3_pair_sum[1]_reg/Q -> g_slot[1].u_sad_accumulator.v4_row_sum[9]_reg/D
   V5            53     5.214  100.0%     2.061  g_slot[0].u_sad_accumulator.v4_row_sum[1]_reg/Q -> u_verdict_stage.v5_best_valid_reg/D

V5 is now the slowest stage, and 0.74 ns of its worst path is a hold buffer (sg13g2_dlygate4sd3_1) that the repair after the tree put on the output of v4_row_sum[1], which also feeds the short accumulate path into v5_sad.
The lane stages moved by up to 0.45 ns between the two trials with no change to the lanes, through their wires (a fraction register driving 0.095 pF in balance-3), so a single trial reads the split to about half a nanosecond.

.. list-table::
   :header-rows: 1

   * - Stage
     - balance-1 (ns)
     - balance-2 (ns)
     - balance-3 (ns)
   * - V1
     - 3.556
     - 3.679
     - 4.122
   * - V2
     - 4.471
     - 4.209
     - 4.656
   * - V3
     - 4.680
     - 4.136
     - 4.529
   * - V4
     - 5.365
     - 4.826
     - 4.474
   * - V5
     - 4.052
     - 3.994
     - 5.214
   * - Lowest share
     - 66.3%
     - 76.2%
     - 79.0%

The rebuild keeps both changes.
The balance check judges the routed block at the slow corner with extracted parasitics, against 75%.
