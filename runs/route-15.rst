Route-15: release 1.1's block rebuilt on a new machine
=====================================================

Route-15 is the block built by ``make signoff SIGNOFF_ARGS=--record`` as one call, in a fresh clone of commit 363d030 with an empty build folder, on a machine that held none of the earlier builds, at the default thread counts (FLOW_THREADS=8, SIGNOFF_THREADS=8).
No file that a stage reads changed between a732e6d, the commit of route-14, and 363d030, so the run shows whether the flow repeats its block from committed files alone.
The call took 1 h 15 min, and signoff-13 ended it in SIGNOFF PASS (29 passed).
The own checks passed beside it.
The clone was then brought to 77c70cb, which adds only records and documents, and ``make signoff SIGNOFF_ARGS=--release`` reused every stage and ran sign-off again as signoff-14, which ended in SIGNOFF PASS (30 passed, its record check holding 19 items to runs/signoff.csv) with every own check passing; 77c70cb is release 1.2.

Result
------

The eco stage printed the same three rounds as route-14, clean after the second.
Signoff-13 wrote runs/signoff.csv with ``--record`` and left it byte for byte as signoff-11 had written it for route-14, so every figure that sign-off records is the same: setup +0.438 ns, hold +0.048 ns fast, cell area 757,243 um2, wire length 2.567 m and power 45.72 mW.
The stage balance table, the scan chain lengths, the verify latency and fan-out are also the same lines as route-14's.

.. code-block:: text

   eco round 2: setup WNS +0.238 ns, TNS +0.000 ns, hold WNS +0.196 ns slow, +0.048 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock violations: clean
   V2           262     4.850  100.0%     2.393  g_lane[0].u_verify_lane.rd_frac[2]_reg/Q -> g_lane[0].u_verify_lane.v2_pel_a[7]_reg/D
   SIGNOFF PASS occlusion_filler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The views' clock reports (build/views/reports/clocks_CORNER.rpt) give the insertion delay and skew by corner that the integration notes now quote.

================  ========================  ========================
Clock, corner     Insertion delay (ns)      Skew (ns)
================  ========================  ========================
core_clk, slow    2.562                     0.631
core_clk, typ     1.637                     0.388
core_clk, fast    1.131                     0.263
ring_clk, slow    1.154                     0.107
ring_clk, typ     0.737                     0.070
ring_clk, fast    0.496                     0.054
================  ========================  ========================

The eco rounds, balance table, chain lengths, clock summaries and the sign-off lines of signoff-13 and signoff-14 are in excerpts/route-15.txt, and the hand-off reports of `make views` in excerpts/handoff-route-15.txt.

Not checked
-----------

The routed databases of route-14 and route-15 were not compared directly, because route-14's build folder was on the replaced machine; the comparison rests on the recorded figures and the printed lines above.
The kit's extra DRC rules and density were not run at the block, as in every earlier run.
