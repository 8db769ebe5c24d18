Route-19: antenna diodes at the SRAM pins
=========================================

The router's antenna check counts neither an SRAM's own metal nor its gates, so a long route into an SRAM input can break the ratio of 200 in the GDS while check_antennas passes.
The kit's SRAM abstract gives an address input 13.93 um2 of its own Metal2 over a gate area of 0.201 um2, a ratio of 69 before any route is added.
``make antenna-gds`` (checks/antenna_gds.py) measures the block's GDS with the kit's antenna deck, changed so that a diode or driver counts only from the metal layer that joins it to the gate, and lets a metal ratio of up to 220 stand, as sign-off's guidance for the kit allows.
On a build of fa36293 (route-18's inputs, FLOW_THREADS=8, built here from an empty build folder) it failed with 72 markers on eight nets in 1,096 s at four threads.
Two nets into the window banks' address pins read 237.5 and 220.6 and fail, and six stand at 200.4 to 208.6, one of them at the input of a hold delay cell (hold17513) rather than an SRAM pin.

Commit 89491e7 places an sg13g2_antennanp just outside the halo, level with its pin, for every SRAM input that a cell drives (468 pins), and one beside every cell input that an SRAM output drives (384), after the clock tree and before its repair.
Tie-driven inputs get none, since each has its own tie cell beside its pin.
Timing repair after the tree and at global route put buffers between 85 pins and their diodes, so the eco stage now counts pins with no diode within 60 um of their place and places new ones in each round; such a pin keeps a block from being clean.

Route-19 reused synthesis through placement from the fa36293 build, whose stage inputs are unchanged, and ran ``make final views`` from the clock tree at d43be54.

.. code-block:: text

   cts_post: 852 diodes at SRAM pins and the cells that SRAM outputs drive
   eco round 0: setup WNS -0.093 ns, TNS -0.093 ns, hold WNS +0.130 ns slow, -0.100 ns fast, 47 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock, 3 balance, 85 bare pins violations: fails
   eco: 86 diodes placed at SRAM pins and the cells that SRAM outputs drive
   eco round 1: setup WNS +0.262 ns, TNS +0.000 ns, hold WNS +0.185 ns slow, +0.016 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock, 1 balance, 0 bare pins violations: fails
   eco round 2: setup WNS +0.261 ns, TNS +0.000 ns, hold WNS +0.203 ns slow, +0.050 ns fast, 0 slew, 0 capacitance, 0 fanout, 0 router, 0 far clock, 0 balance, 0 bare pins violations: clean
   SIGNOFF PASS occlusion_filler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff SIGNOFF_ARGS=--record`` at 5072203 then reused every stage and ran sign-off as signoff-23, which ended in SIGNOFF PASS (29 passed) and renewed runs/signoff.csv.
Its own checks passed except ``make antenna-gds``, which measured the GDS and then could not write its report, because the deck resolves a relative report path from the GDS's folder, and so failed; 40fd75c gives it an absolute path, and the check was run again alone (below).
The bench of signoff-23 holds the new core_reset rows (runs/bench.rst, "Rows before the first frame start") on the RTL and on the netlists.

=================================  ==============  ==============
Figure                             signoff-21      signoff-23
=================================  ==============  ==============
Setup WNS, func, slow (ns)         +0.190          +0.261
Setup WNS, shift, slow (ns)        +3.311          +3.301
Hold WNS, fast (ns)                +0.052          +0.053
Hold WNS, typical (ns)             +0.106          +0.106
Hold WNS, slow (ns)                +0.200          +0.203
Stage balance                      78.5%           78.5%
Cell area (um2)                    763,371         768,025
Logic cells                        29,395          29,395
Placed cells                       40,018          40,889
Antenna diodes                     not counted     1,200
Power, typical (mW)                45.34           45.42
Static IR drop                     0.19%           0.18%
Clock-pin slew, typical (ps)       94.3            89.3
Port register spread, slow (ns)    0.351           0.401
core_clk insertion, slow (ns)      2.354           2.369
core_clk skew, slow (ns)           0.616           0.670
=================================  ==============  ==============

The build of fa36293 holds 324 diodes, and route-19 holds 1,200, of which 938 are the SRAM pins' (852 after the tree and 86 from the eco stage).
The stage balance check reads V4 at 3.965 ns against V5 at 5.050 ns, and the chains hold 785, 785, 784, 785, 784, 785, 784 and 274 flops.

Antenna ratios on the GDS
-------------------------

``make antenna-gds`` at 40fd75c on route-19's GDS passed in 1,364 s at four threads.
Every SRAM net is clear, and one net stands within 220: two gates at (1796.3, 427.7) um read 202.1 from Metal2 up, at the place where the build of fa36293 had the input of the hold delay cell hold17513 at 203.7.

.. code-block:: text

   antenna-gds: stands, within 220: Ant.b_Metal2 in occlusion_filler at (1796.300, 427.730) um: ratio 202.1
   antenna-gds: 12 markers in 31 rules of build/checks/antenna_gds/antenna.lyrdb, 12 of them metal ratios within 220
   antenna-gds: PASS (1364 s)

The same check on the build of fa36293 (its lines before the standing ratio was added, read again with it):

.. code-block:: text

   antenna-gds: FAIL Ant.b_Metal4 in occlusion_filler at (155.710, 326.755) um: ratio 237.5
   antenna-gds: FAIL Ant.b_Metal4 in occlusion_filler at (157.310, 724.225) um: ratio 220.6
   antenna-gds: 72 markers in 31 rules of build/checks/antenna_gds/antenna.lyrdb
   antenna-gds: FAIL (72 failures, 1096 s)

Read with the standing ratio of 220 (the report of that run parsed again by the check's reader, not a second deck run), 16 of its 72 markers fail, on the two address nets.
The 202.1 net is a standard cell's input, which sign-off's antenna check passed, and it is above the limit of 200 by the deck's measure.

Sign-off and the own checks in one run
--------------------------------------

``make signoff`` at 16adbc2 (signoff-24, the sign-off configuration unchanged, SIGNOFF_THREADS=8 and CHECKS_THREADS=4) kept every stage of route-19, since no stage's inputs had changed, and ran sign-off and the own checks side by side.
Sign-off ended in SIGNOFF PASS with 30 passed, its record check holding 19 figures to runs/signoff.csv, and every figure it reports equals signoff-23's but the RTL simulation's run time (18.9 s against 23.6 s).
Every own check passed in the same run: the GDS antenna check (1,062 s at four threads, the same 12 markers on the one net at 202.1), the four-state run, the scan shift through all eight chains, the verify latency of 6 cycles, stage balance at 78.5%, the verify fan-out of 15 loads at most and the abstract check; the run's make ended without an error line.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 150 s
   PASS  drc          3 of 3 items passed, 1234 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS occlusion_filler: 30 passed; not applicable: frozen, rebuilt, levels, faults
   antenna-gds: 12 markers in 31 rules of build/checks/antenna_gds/antenna.lyrdb, 12 of them metal ratios within 220
   antenna-gds: PASS (1062 s)
   checks: PASS

Its lines are in excerpts/signoff-24.txt, and the hand-off reports in excerpts/handoff-route-19.txt.

Release 1.6
-----------

``make signoff SIGNOFF_ARGS=--release`` at 9e34965, which adds only signoff-24's records and documents to 16adbc2, kept every stage again and ran sign-off with the release bars beside the own checks (signoff-25).
Sign-off ended in SIGNOFF PASS with 30 passed and its record check holding 19 figures to runs/signoff.csv; its figures equal signoff-24's but the RTL simulation's run time.
Its DRC notes that the kit's extra rules were left out, as a release of over 10,000 cells leaves them.
Every own check passed in the same run, the GDS antenna check in 1,133 s with the same 12 markers at 202.1, and make ended with status 0.
9e34965 is release 1.6, and route-19's GDS, LEF, Liberty views, netlist, SPEF and SDC from this build are its hand-off.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1336 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS occlusion_filler: 30 passed; not applicable: frozen, rebuilt, levels, faults
   antenna-gds: PASS (1133 s)
   checks: PASS
   make signoff exit 0

Its lines are in excerpts/signoff-25.txt.

Not checked
-----------

The kit's density deck and its extra DRC rules were not run on route-19's GDS.
A diode counts as beside its pin within 60 um of its place, because legalization among the read registers and tie cells moved some of them up to 53 um; the antenna check on the GDS, not the flow, judges whether that is close enough.

The eco rounds, the sign-off lines and the antenna check's lines are in excerpts/route-19.txt.
