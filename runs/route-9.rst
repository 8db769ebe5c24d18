Route-9: a second rebuild, stopped in the eco stage on the reset tree
=====================================================================

Route-9 was started by ``make signoff SIGNOFF_ARGS="--record --release" SIGNOFF_THREADS=11 CHECKS_THREADS=4 FLOW_THREADS=8`` in a fresh clone of commit e7d3214 with an empty build folder, beside route-8's eco stage.
During its detailed route the top-level make was stopped by mistake; the route stage itself ran on to its end and wrote its stamp.
The clone was then brought to 1cfc961, which changes only the eco stage's inputs, and ``make signoff`` was started again in the same build folder, so the eco stage ran as in a clean run of 1cfc961.
The tools' lines are in excerpts/route-9.txt.

The block before the eco stage differs again from route-7's and route-8's (80 leaf buffers after the clock tree, against 84 and 85); global route had no overflow (24.48% of the capacity used) and detailed route ended with no violation.

.. code-block:: text

   eco round 0: setup WNS -0.565 ns, TNS -2.311 ns, hold WNS +0.015 ns slow, -0.098 ns fast, 11 slew, 1 capacitance, 0 fanout, 0 router violations: fails
   eco: recovery tried 1302 delay cells: 352 removed, 60 loads moved off 52 more, 895 kept for hold, 3 for setup, 0 for fanout
   eco: 5 drivers of slew or capacitance misses sized up
   eco: 10 buffers on clock-gate enable paths strengthened; setup WNS -0.257 ns
   eco: 195 new or changed cells, 352 removed, 814 nets touched, 636 wires removed
   eco round 1: setup WNS -1.294 ns, TNS -13.206 ns, hold WNS +0.194 ns slow, +0.043 ns fast, 1 slew, 0 capacitance, 0 fanout, 0 router violations: fails

Round 1 mended the clock-gate paths and ten of the eleven slew misses, and left recovery checks on the core reset tree at -1.29 ns: the path from u_core_reset_sync.second_stage_reg to u_patch_buffer.slot_frac[4]_reg/RESET_B runs through sixteen buffers, eleven of them sg13g2_buf_1, one driving 0.22 pF with a 1.37 ns slew.
Which of round 1's changes (352 delay cells out, 60 loads moved, hold and setup repair, 195 new or changed cells) slowed the tree was not traced.
The second round's strengthening looked only at clock-gate enable paths and changed nothing there, so the run was stopped in its second round.

The strengthening now takes every path short of the setup margin, not only those into clock-gate enables (commit a60a485).
On route-9's round-1 block and its extraction it changed 20 buffers and read setup at +0.122 ns, from -1.294 ns; that was timed, not rerouted.

What was not run
----------------

The eco stage did not end, so route-9 has no 5_route.odb, views, own checks or sign-off run.

Eco-3: route-9's block through the eco stage of 262b39b
--------------------------------------------------------

The reset tree that round 1 slowed was split by repair_design: the driver place12508 (sg13g2_buf_16) had eight loads and three antenna diodes, which repair_design counts as a fanout miss, while sign-off and the eco stage's own verdict leave the diodes aside.
It inserted sg13g2_buf_1 fanout buffers (fanout16028 to fanout16030), which it timed without wires; routed, fanout16030 drove 0.22 pF.
All three fanout misses of round 0 on this block (place12125, place12508, wire14305) were over the limit only by diodes.
Commit 262b39b keeps repair_design off such nets for the round.

Eco-3 ran ``flow/scripts/eco_rounds.py --rounds 4 --recover`` of 262b39b on route-9's ``5_3_fillcell.odb`` in a scratch folder, at 6 threads, with the settings of the eco stage (setup margin 0.03 ns, hold margin 0.05 ns).

.. code-block:: text

   eco round 0: setup WNS -0.565 ns, TNS -2.311 ns, hold WNS +0.015 ns slow, -0.098 ns fast, 11 slew, 1 capacitance, 0 fanout, 0 router violations: fails
   eco: recovery tried 1302 delay cells: 352 removed, 60 loads moved off 52 more, 895 kept for hold, 3 for setup, 0 for fanout
   eco: 3 nets over the fanout limit only by antenna diodes kept from repair_design
   eco: 14 buffers on failing paths strengthened; setup WNS -0.095 ns
   eco round 1: setup WNS +0.277 ns, TNS +0.000 ns, hold WNS +0.193 ns slow, +0.043 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router violations: clean

The project's balance check (checks/balance.tcl) on the resulting ``5_route.odb``, with parasitics it extracted with the kit's rules, at the slow corner with propagated clocks, passed:

.. code-block:: text

   stage  endpoints  delay_ns   share  slack_ns  worst path
   V1           646     3.800   82.7%     3.466  g_lane[2].u_verify_lane.rd_frac[0]_reg/Q -> g_lane[2].u_verify_lane.v1_horizontal_a[9]_reg/D
   V5            53     4.596  100.0%     2.133  g_slot[0].u_sad_accumulator.v5_sad[1]_reg/Q -> u_verdict_stage.v5_best_valid_reg/D

Eco-3's block was not taken through the final stage, the views or sign-off; its figures are the eco stage's own extraction in the flow's mode and the balance check's.
