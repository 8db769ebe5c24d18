Route-11 to route-13: one clean build after release 1.0
=======================================================

Route-13 is the block built by ``make signoff SIGNOFF_ARGS=--record`` as one call, in a fresh clone of commit d37d3da with an empty build folder, at the default thread counts (FLOW_THREADS=8).
Route-11 and route-12 are the two starts before it, each stopped where it showed a fault; their fixes are the commits between.
The tools' lines are in excerpts/route-13.txt.

Route-11: fixed read registers and the edge limit (58469c2)
-----------------------------------------------------------

Commit 58469c2 limits every edge to 1.0 ns (``set_max_transition`` in the constraints).
On route-10's final block, 126 nets switched in 1.0 to 1.8 ns at the slow corner, most of them weak cells (sg13g2_sdfrbpq_1, sg13g2_buf_1, sg13g2_nor2_1) on long wires, on paths with slack to spare; V5's worst path was one of them (1.39 ns through one sg13g2_nand3b_1).

Route-11 stopped in detailed placement after 15 minutes:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (2).
    u_patch_buffer.slot\[1\].buffer_b.read_data\[0\]_reg
    u_vector_window.banks\[3\].bank_memory.read_data\[15\]_reg
   [ERROR DPL-0033] detailed placement checks failed.

Under the new limit, repair after global placement sized four of the 384 fixed read registers up to sg13g2_sdfrbpq_2, 0.48 um wider.
A read register on a macro's west side was anchored with its east edge on the halo, so the wider cell reached into the halo.
Commit af33a21 gives every read register the width of the widest scan flop (flow/scripts/read_registers.tcl), so that a register can be sized up where it stands.

Route-12: stage balance on the routed block (af33a21)
-----------------------------------------------------

Route-12 ran to the eco stage and was stopped in its second round, because the stage-balance check, run on the side at each stage, stayed under 75%:

.. list-table:: Route-12, worst register-to-register delay by stage, slow corner (ns)
   :header-rows: 1

   * - Database
     - V1
     - V2
     - V3
     - V4
     - V5
     - Lowest share
   * - 4_cts, estimated wires
     - 3.772
     - 5.194
     - 4.345
     - 4.293
     - 5.125
     - 72.6%
   * - 5_3_fillcell, extracted
     - 3.766
     - 4.851
     - 4.169
     - 4.221
     - 5.281
     - 71.3%
   * - after eco round 1, extracted
     - 3.776
     - 4.850
     - 4.169
     - 4.221
     - 5.248
     - 72.0%

V5's worst path ran from g_slot[0].u_sad_accumulator.v4_row_sum[0]_reg through hold16488, an sg13g2_dlygate4sd3_1 at the register's output (0.68 ns), to u_verdict_stage.verdict_best_reg.
The eco stage's recovery kept that cell for hold: without it, v5_sad[0]_reg would miss hold at the fast corner, and both paths share the first gate behind the cell, so no load could be moved off it.
Hold repair after the clock tree had put the delay where the long path to the verdict also takes it.

Commit d37d3da adds a third step to the recovery (flow/scripts/eco_recover.tcl): a delay cell kept for hold on a path within 3 ns of the setup limit goes, and each endpoint that needs its delay gets a delay cell of its own, where at most two register or macro pins do.
The move stays only if hold through the driver keeps its margin at both corners, and setup through the driver and at those endpoints keeps the setup margin and 0.5 ns more.
On route-12's block after its first round, the step moved 74 cells and took V5 to 4.755 ns (with the eco stage's corner-scaled parasitics), and stage balance to 76.5%.
The stage split, the latency and the short stages are unchanged: the step takes delay off the longest paths and adds none to a short stage.

Route-13: the flow
------------------

Route-13's databases are byte-identical to route-12's from synthesis through detailed route and fill (1_synth, 2_floorplan, 3_3_place_gp, 3_place, 4_cts, 5_1_grt, 5_2_route and 5_3_fillcell), although the two ran in different clones at different commits, whose stage inputs are the same up to the eco stage.
This is the first test of the flow's repeatability after global placement.

The fixed outline gave 53.86% utilization as sized; global placement fixed the 25 verdict registers around (1473.9, 351.5) um and cloned 7 verify registers; the clock tree got 75 leaf buffers for far registers on trunk nets, and 203 diodes went to the input ports.
Hold repair put in 1,082 delay cells after the clock tree and 70 after global route; global route had no overflow (24.35% of the capacity used) and detailed route ended with no violation after 54 minutes.

Route-13: the eco stage
-----------------------

.. code-block:: text

   eco round 0: setup WNS +0.228 ns, TNS +0.000 ns, hold WNS +0.081 ns slow, -0.113 ns fast, 21 slew, 0 capacitance, 0 fanout, 0 router, 3 far clock violations: fails
   eco: recovery tried 1152 delay cells: 316 removed, 65 loads moved off 55 more, 84 moved to their endpoints, 697 kept for hold, 0 for setup, 0 for fanout
   eco: 200 new or changed cells, 400 removed, 887 nets touched, 696 wires removed
   eco round 1: setup WNS +0.177 ns, TNS +0.000 ns, hold WNS +0.005 ns slow, -0.070 ns fast, 20 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock violations: fails
   eco: 35 new or changed cells, 0 removed, 71 nets touched, 37 wires removed
   eco round 2: setup WNS +0.253 ns, TNS +0.000 ns, hold WNS +0.196 ns slow, +0.045 ns fast, 11 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock violations: fails
   eco: 13 new or changed cells, 0 removed, 28 nets touched, 24 wires removed
   eco round 3: setup WNS +0.254 ns, TNS +0.000 ns, hold WNS +0.196 ns slow, +0.052 ns fast, 1 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock violations: fails
   eco: 1 new or changed cells, 0 removed, 2 nets touched, 2 wires removed
   eco round 4: setup WNS +0.254 ns, TNS +0.000 ns, hold WNS +0.196 ns slow, +0.052 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock violations: clean

Round 1 left 20 slew misses, 18 of them at the A_DIN pins of the window banks (up to 0.99 ns against the macros' 0.60 ns).
The new step had put the delay cell for each SRAM endpoint at the macro's origin, its lower-left corner, up to 400 um from the pin, so each cell drove a long wire.
Commit 479546c places the cell at the endpoint's pin; on route-12's block after its first round, the 74 cells then start within 0.5 um of their pins.
That commit has not been through a full routed run; its first eco round on route-13's routed block was run in a scratch folder at 4 threads.
On route-13 the repair of rounds 2 to 4 buffered those nets, and round 4, the last that ECO_ROUNDS allows, found the block clean.
In that scratch run (flow/scripts/eco_rounds.py with one round, at 479546c, on a copy of route-13's 5_3_fillcell.odb), round 1 ended with 4 slew misses instead of 20, one router violation, and hold at -0.074 ns (fast) and -0.004 ns (slow), so the stage would still need more rounds:

.. code-block:: text

   eco round 1: setup WNS +0.236 ns, TNS +0.000 ns, hold WNS -0.004 ns slow, -0.074 ns fast, 4 slew, 0 capacitance, 0 fanout, 1 router, 0 far clock violations: fails

Stage balance, measured by the project's check on the block after round 2 (extracted here with the kit's rules, slow corner), passes at 77.8%:

.. code-block:: text

   stage  endpoints  delay_ns   share  slack_ns  worst path
   V1           646     3.775   77.8%     3.291  g_lane[0].u_verify_lane.rd_frac[0]_reg/Q -> g_lane[0].u_verify_lane.v1_horizontal_a[9]_reg/D
   V2           262     4.850  100.0%     2.393  g_lane[0].u_verify_lane.rd_frac[2]_reg/Q -> g_lane[0].u_verify_lane.v2_pel_a[7]_reg/D
   V3            78     4.169   85.9%     2.906  g_lane[15].u_verify_lane.v2_pel_a[2]_reg/Q -> g_slot[1].u_sad_accumulator.v3_pair_sum[34]_reg/D
   V4            28     4.220   87.0%     2.939  g_slot[1].u_sad_accumulator.v3_pair_sum[1]_reg/Q -> g_slot[1].u_sad_accumulator.v4_row_sum[9]_reg/D
   V5            53     4.569   94.2%     2.496  g_slot[0].u_sad_accumulator.v5_sad[1]_reg/Q -> u_verdict_stage.verdict_best_reg/D

V2 is now the slowest stage: 1.1 ns of its worst path is the buffer tree of lane 0's rd_frac[2] (an sg13g2_buf_2 driving 0.095 pF, then two sg13g2_buf_1), estimated at the clock tree.

.. list-table:: Route-12 and route-13 against route-10
   :header-rows: 1

   * - Figure
     - route-10 (release 1.0, signoff-7)
     - route-12 (after eco round 1)
     - route-13 (after eco round 2)
   * - Setup WNS, flow mode, extracted
     - +0.208 ns
     - +0.270 ns
     - +0.253 ns
   * - Hold WNS, fast, extracted
     - +0.051 ns
     - -0.010 ns
     - +0.045 ns
   * - Slew misses in the eco verdict
     - 0
     - 4 (limit 1.0 ns)
     - 11
   * - Stage balance (own check)
     - 75.2% (final block)
     - 72.0%
     - 77.8%
   * - V5 worst delay
     - 5.169 ns
     - 5.248 ns
     - 4.569 ns

Signoff-10
----------

``make signoff SIGNOFF_ARGS=--record`` went on from the eco stage through the final block, the views, the own checks and ``signoff run`` in the same call, and ended in SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record not applicable), which wrote runs/signoff.csv.
Every own check passed on the final block: four-state, scan shift (chains of 776, 776, 775, 776, 775, 776, 775 and 274 flops), verify latency of 6 cycles for 470 candidates, stage balance at 77.8% (the figures above, unchanged from round 2), fan-out of 15 at most, and the abstract check.

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns 0.451827
   hold_slack_func_fast_1p32V_m40C_ns 0.051574
   hold_slack_func_slow_1p08V_125C_ns 0.195866
   setup_slack_shift_slow_1p08V_125C_ns 3.440809
   clock_slew_ps 103.37
   port_skew_ns 0.3913255746914719
   clock_skew_ns 0.6302639999999999
   ir_drop_pct 0.22074999999999997
   power_mw 45.73468146009801
   placed_cells 39290
   cell_area_um2 757519.2576
   utilisation_pct 60.37654838103269
   SIGNOFF PASS occlusion_filler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What was not run
----------------

Route-13 is the first block built and signed off by one ``make signoff`` call from an empty build folder, at d37d3da.
``signoff run --release`` was not run on it, so it is not a release; release 1.0 (route-10) stays the released block.
Commit 479546c, which places the endpoint delay cells at their pins, came after route-13 and has not been through a routed run; the flow at the head of main is therefore not the one that built route-13.
