Route-14: the clean build of release 1.1
========================================

Route-14 is the block built by ``make signoff SIGNOFF_ARGS=--record`` as one call, in a fresh clone of commit a732e6d with an empty build folder, at the default thread counts (FLOW_THREADS=8, SIGNOFF_THREADS=8).
It is the first routed run of the eco stage of commit 479546c, which places the delay cell that it gives an endpoint at the endpoint's pin, and of a732e6d, which allows six eco rounds instead of four.
Every stage from synthesis to the views ran in that call, and signoff-11 ended it in SIGNOFF PASS (29 passed) and wrote runs/signoff.csv, committed as 11b2255.
The clone was then brought to 11b2255, and ``make signoff SIGNOFF_ARGS=--release`` reused every stage, since no stage's inputs had changed, and ran sign-off again as signoff-12, which ended in SIGNOFF PASS (30 passed).
The own checks passed beside both runs.

Eco stage
---------

Route-13 at d37d3da needed all four rounds, because the delay cells that its first round moved to SRAM A_DIN pins were placed at the macros' origins.
With the cells at their pins, round 1 left 4 slew misses instead of 20, and round 2 was clean.

.. code-block:: text

   eco round 0: setup WNS +0.228 ns, hold WNS +0.081 ns slow, -0.113 ns fast, 21 slew, 0 router, 3 far clock violations: fails
   eco round 1: setup WNS +0.236 ns, hold WNS -0.004 ns slow, -0.074 ns fast, 4 slew, 1 router, 0 far clock violations: fails
   eco round 2: setup WNS +0.238 ns, hold WNS +0.196 ns slow, +0.048 ns fast, 0 slew, 0 router, 0 far clock violations: clean

Before and after
----------------

========================  =====================  ================================
Figure                    route-13 (signoff-10)  route-14 (signoff-12)
========================  =====================  ================================
Eco rounds                4 of 4                 2 of 6
Setup slack, func, slow   +0.452 ns              +0.438 ns
Setup slack, shift, slow  +3.441 ns              +3.441 ns
Hold slack, fast          +0.052 ns              +0.048 ns
Hold slack, slow          +0.196 ns              +0.196 ns
Clock slew                103.4 ps               103.8 ps
Port register skew        0.391 ns               0.391 ns
Static IR drop            0.22%                  0.22% (2.65 mV)
Power, typical            45.73 mW               45.72 mW
Cell area                 757,519 um2            757,243 um2
Stage balance             77.8%                  77.8% (V1 3.775 ns, V2 4.850 ns)
Verify latency            6 cycles               6 cycles
Verify fan-out            15                     15
========================  =====================  ================================

The stage balance table, the scan chain lengths and the sign-off lines of both runs are in excerpts/route-14.txt.

Not checked
-----------

The kit's extra DRC rules and density were not run at the block, as in every earlier run.
Fast-corner hold is the thinnest margin at +0.048 ns, and V1 is 0.14 ns from falling under 75% of V2.
The 3 ns window and the two-endpoint limit of the eco stage's move of delay cells were not tuned.
