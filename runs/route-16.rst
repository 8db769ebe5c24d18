Route-16: clock gates written in the RTL
========================================

The requirements ask for clock gates behind wrappers, and until route-15 the RTL had none: synthesis inferred 161 gates from the registers' enables.
Every unit now gates its register groups through the clock_gate wrapper of sg13g2_slgcp_1, with scan_en on each gate's test enable, and synthesis infers none (doc/plan.rst, "Scan and clock gating").
The RTL gives 151 gates and 56.0% of the registers behind one, against 161 and 59.0% before; registers with a nonzero reset value stay on the free-running clock (runs/bench.rst, "Clock gates in the RTL").
The verify pipeline did not change, and no constraint, flow setting or floorplan changed with the RTL.

Route-16 is the block built by ``make signoff SIGNOFF_ARGS=--record`` as one call, in a fresh clone of commit cb36c72 with an empty build folder, at FLOW_THREADS=8 and SIGNOFF_THREADS=8.
The call took 1 h 13 min, and signoff-15 ended it in SIGNOFF PASS (29 passed), with every own check passing.
The clone was then brought to 256e21c, whose bench adds the repeated-vector searches of the edges case, and ``make signoff SIGNOFF_ARGS=--record`` reused every stage and ran sign-off again as signoff-16, which renewed runs/signoff.csv.
The own checks passed beside both.
The clone was then brought to f6ba3ce, which adds only records and documents, and ``make signoff SIGNOFF_ARGS=--release`` reused every stage and ran sign-off again as signoff-17, which ended in SIGNOFF PASS (30 passed, its record check holding 19 items to runs/signoff.csv) with every own check passing; f6ba3ce is release 1.3.

Result
------

The eco stage was clean after two of its six rounds, as on route-15. The last two lines below are signoff-17's, with --release.

.. code-block:: text

   eco round 0: setup WNS +0.106 ns, TNS +0.000 ns, hold WNS +0.173 ns slow, -0.088 ns fast, 29 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock violations: fails
   eco round 1: setup WNS +0.103 ns, TNS +0.000 ns, hold WNS +0.170 ns slow, +0.044 ns fast, 0 slew, 0 capacitance, 0 fanout, 2 router, 0 far clock violations: fails
   eco round 2: setup WNS +0.103 ns, TNS +0.000 ns, hold WNS +0.170 ns slow, +0.051 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock violations: clean
   SIGNOFF PASS occlusion_filler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS occlusion_filler: 30 passed; not applicable: frozen, rebuilt, levels, faults

The eco stage judges setup in the flow's mode, which gives the SRAM clock pins 0.2 ns more uncertainty, so its +0.103 ns reads +0.243 ns in sign-off.
The worst setup path after global route ran from block_search's right_distance register to a window bank's address pin, launched from the gated clock of that register group (the gate and its tree add 0.65 ns to the launch), and the same group was gated by synthesis before.

=================================  ==============  ==============
Figure                             route-15        route-16
=================================  ==============  ==============
Setup WNS, func, slow (ns)         +0.438          +0.243
Setup WNS, shift, slow (ns)        +3.441          +3.390
Hold WNS, fast (ns)                +0.048          +0.051
Hold WNS, typical (ns)             +0.101          +0.099
Hold WNS, slow (ns)                +0.196          +0.170
Stage balance                      77.8% (V1, V2)  77.1% (V1, V5)
Clock gates                        161             151
Registers behind a gate            59.0%           56.0%
Cell area (um2)                    757,243         752,259
Logic cells                        28,718          29,109
Power, typical (mW)                45.72           45.10
Static IR drop                     0.22%           0.17%
Clock-pin slew, typical (ps)       103.8           82.5
Port register spread, slow (ns)    0.391           0.295
core_clk insertion, slow (ns)      2.562           2.306
core_clk skew, slow (ns)           0.631           0.468
Wire length (m)                    2.567           2.506
=================================  ==============  ==============

The stage balance table on the routed block:

.. code-block:: text

   stage  endpoints  delay_ns   share  slack_ns  worst path
   V1           646     3.974   77.1%     3.081  g_lane[2].u_verify_lane.rd_frac[4]_reg/Q -> g_lane[2].u_verify_lane.v1_horizontal_b[9]_reg/D
   V2           262     4.223   81.9%     3.000  g_lane[5].u_verify_lane.rd_frac[7]_reg/Q -> g_lane[5].u_verify_lane.v2_pel_b[7]_reg/D
   V3            78     4.348   84.4%     2.953  g_lane[12].u_verify_lane.v2_pel_b[2]_reg/Q -> g_slot[1].u_sad_accumulator.v3_pair_sum[25]_reg/D
   V4            28     4.000   77.6%     3.159  g_slot[0].u_sad_accumulator.v3_pair_sum[10]_reg/Q -> g_slot[0].u_sad_accumulator.v4_row_sum[9]_reg/D
   V5            53     5.155  100.0%     1.828  g_slot[0].u_sad_accumulator.v4_row_sum[0]_reg/Q -> u_verdict_stage.best_sad[10]_reg/D

V5 is now the slowest stage, through the best-so-far compare into best_sad, and V1 stays 2.1 points above the 75% bar.
The scan chains hold 776 flops in chains 0 to 5, 775 in chain 6 and 274 in chain 7, the verify latency is 6 cycles for all 470 candidates of the bench, and the most loaded verify register drives 15 loads.

The eco rounds, balance table, chain lengths, clock summaries and the sign-off lines are in excerpts/route-16.txt, and the hand-off reports of `make views` in excerpts/handoff-route-16.txt.

Not checked
-----------

``make mutant-proofs`` ran on the RTL of this run outside ``make signoff`` and failed only on its status_reload entry, as before (runs/bench.rst).
The kit's extra DRC rules were not run by sign-off, as in every earlier run.
The kit's density deck alone was run again on route-16's GDS and gave nearly route-15's figures (runs/density-1.rst); the kit's filler and the full DRC record (runs/drc-full-1.rst) were run on route-15's layout only.
