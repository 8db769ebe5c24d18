Runs
====

Each row is one run of the flow or of sign-off that decided something.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, hold at the fast corner; before the clock tree, clocks are ideal and hold figures mean little.
Area is the standard-cell area without fill; the eight macros add 919,289 um2.
The records beside this table give the cause and the fix; excerpts/ holds the tools' own lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - synthesis
     -
     -
     -
     -
     -
     - 581,553
     - synth-1.rst
   * - place-1
     - detailed placement
     - +0.29
     - 0
     - -0.058
     - 10,003 (trial global route)
     -
     -
     - place.rst
   * - place-2
     - detailed placement
     - +0.25
     - 0
     - -0.049
     - 5,657 (trial global route)
     -
     -
     - place.rst
   * - place-4
     - detailed placement
     - +0.056
     - 0
     - -0.178
     - 1,151 (trial global route)
     -
     -
     - place.rst
   * - cts-1
     - clock tree and repair
     - +0.286
     - 0
     - +0.018
     -
     -
     -
     - route-1.rst
   * - route-1
     - global route (failed)
     -
     -
     -
     - 2,473
     -
     -
     - route-1.rst
   * - route-2
     - global route with congestion allowed (stopped)
     -
     -
     -
     - 2,473
     -
     -
     - route-1.rst
   * - place-6
     - detailed placement, trial global route
     -
     -
     -
     - 1,488 (trial global route)
     -
     -
     - place.rst
   * - cts-2
     - clock tree and repair (place-4 floorplan, flow from synthesis)
     - +0.021
     - 0
     - +0.050
     -
     -
     -
     - route-3.rst
   * - route-3
     - global route and repair; detailed route stopped at iteration 10
     - +0.27
     - 0
     - no violating endpoint
     - 0
     - 853 (router)
     -
     - route-3.rst
   * - route-4
     - clock tree, global route, detailed route and fill (one-cut SRAM supply vias)
     - +0.14 (global route)
     - 0
     - no violating endpoint (global route)
     - 0
     - 14 (router, after two antenna rounds)
     -
     - route-4.rst
   * - eco-1
     - ECO on the routed block (not applied)
     - +0.254 (extracted)
     - 0
     - -0.242 (extracted)
     -
     -
     -
     - eco-1.rst
   * - signoff-1
     - whole sign-off run, stopped in DRC
     - -0.151
     - -0.229
     - -0.183 (func), -1.331 (shift)
     -
     - 7 (router check) and 9,514 minimum-area markers from dropped patches
     -
     - signoff.rst
   * - signoff-2
     - whole sign-off run (make signoff), stopped in DRC
     - -0.151
     - -0.229
     - -0.183 (func), -1.331 (shift)
     - 0
     - 6 Metal5 shorts (router check); DRC not finished
     -
     - signoff.rst
   * - drc-r4
     - the kit's DRC on route-4's GDS (stopped in the extra rule set)
     -
     -
     -
     -
     - M1.b 403, NW.b1 1,218
     -
     - drc-r4.rst
   * - eco-2
     - the eco stage applied to route-4's block, two rounds (scratch copy)
     - +0.027 (extracted, flow mode)
     - 0
     - +0.047 (extracted, fast)
     -
     - 0 (router)
     -
     - eco-2.rst
   * - route-5
     - fixes of signoff-2; stopped at detailed route iteration 3
     -
     -
     -
     - 0
     - 68 (router, iteration 3)
     -
     - route-5.rst
   * - route-6
     - floorplan to GDS with the eco stage applied (one round)
     - -0.050 (extracted, flow mode, after the eco stage)
     - -0.050
     - +0.048 (extracted, fast)
     - 0
     - 4 shorts before the eco stage, 0 after
     - 763,244
     - route-6.rst
   * - signoff-3
     - whole sign-off run (make signoff) on route-6
     - +0.150
     - 0
     - +0.048
     - 0
     - 0 (DRC and router check)
     - 763,244
     - signoff.rst
   * - signoff-4
     - whole sign-off run (make signoff) on route-6, pending list cut to the stage balance
     - +0.150
     - 0
     - +0.048
     - 0
     - 0 (DRC main rule set and router check); SIGNOFF PASS
     - 763,244
     - signoff.rst
   * - balance-1
     - trial to the clock tree with each lane's fraction registers kept in synthesis (not committed)
     -
     -
     -
     -
     -
     -
     - route-6.rst
   * - balance-2
     - trial to the clock tree: verify split moved in the RTL, fixed outline; balance 76.2%
     -
     -
     -
     -
     -
     -
     - balance-2.rst
   * - balance-3
     - trial to the clock tree: as balance-2 with the verdict registers held between the slots; balance 79.0%
     -
     -
     -
     -
     -
     -
     - balance-2.rst
   * - route-7
     - clean checkout to GDS by make signoff (f110c77 to 62023d7), the eco stage clean after one round; balance 73.3%
     - +0.094 (extracted, flow mode, after the eco stage)
     - 0
     - +0.045 (extracted, fast)
     - 0
     - 0 after detailed route and after the eco stage
     - 753,128
     - route-7.rst
   * - signoff-5
     - whole sign-off run (make signoff) on route-7; SIGNOFF PASS, own stage-balance check fails
     - +0.094
     - 0
     - +0.045
     - 0
     - 0 (DRC main rule set and router check)
     - 753,128
     - route-7.rst
   * - recover-1
     - trial: eco round with whole delay cells recovered, on route-7's routed block, rerouted and extracted; balance 71.8%
     - +0.042 (extracted, flow mode)
     - 0
     - +0.041 (extracted, fast)
     -
     - 0
     -
     - recover.rst
   * - recover-2
     - trial: as recover-1, with loads moved off delay cells that must stay; balance 82.1%
     - +0.027 (extracted, flow mode)
     - 0
     - +0.018 (extracted, fast)
     -
     - 0
     -
     - recover.rst
   * - route-8
     - clean checkout of 467770d by make signoff, the eco stage again at e7d3214; stopped in eco round 3 on three SRAM A_DIN slew misses, no sign-off
     - +0.101 (extracted, flow mode, after eco round 2)
     - 0
     - +0.050 (extracted, fast)
     - 0
     - 0 after detailed route and after each eco round
     -
     - route-8.rst
   * - route-9
     - clean checkout of e7d3214 to detailed route, the eco stage at 1cfc961; stopped in eco round 2 on recovery checks of the core reset tree (-1.29 ns), no sign-off
     - -1.294 (extracted, flow mode, after eco round 1)
     - -13.2
     - +0.043 (extracted, fast)
     - 0
     - 0 after detailed route and after eco round 1
     -
     - route-9.rst
   * - eco-3
     - route-9's routed block through the eco stage of 262b39b in a scratch folder: clean after one round; stage balance 82.7% (V1 3.800 ns, V5 4.596 ns); no sign-off
     - +0.277 (extracted, flow mode)
     - 0
     - +0.043 (extracted, fast)
     - 0
     - 0 after eco round 1
     -
     - route-9.rst
   * - route-10
     - clean checkout of 262b39b through the views; eco clean after one round; own checks pass (balance 75.2%)
     - +0.210 (extracted, flow mode, after eco round 1)
     - 0
     - +0.034 (extracted, fast)
     - 0
     - 0 after detailed route and after eco round 1
     - 746,156
     - route-10.rst
   * - signoff-6
     - sign-off of route-10's first pass (--record): SIGNOFF FAIL on one clock-pin slew, 202.4 ps at typical against 150 ps
     - +0.326
     - 0
     - +0.034
     -
     - 0
     - 746,156
     - route-10.rst
   * - signoff-7
     - route-10 with the eco stage of 81b0a25 (clean after two rounds), sign-off with --record: SIGNOFF PASS; own checks pass (balance 75.2%)
     - +0.326
     - 0
     - +0.052
     -
     - 0
     - 746,522
     - route-10.rst
   * - signoff-8
     - the same block, sign-off with --release at f70e5c8: SIGNOFF PASS, figures within 2% of the record; own checks pass; release 1.0
     - +0.326
     - 0
     - +0.052
     -
     - 0
     - 746,522
     - route-10.rst
   * - signoff-9
     - the same block, sign-off with --release at 87976b2 (tag v1.0): SIGNOFF PASS, figures within 2% of the record; own checks pass
     - +0.326
     - 0
     - +0.052
     -
     - 0
     - 746,522
     - route-10.rst
   * - route-11
     - clean checkout of 58469c2 (edges limited to 1.0 ns) by make signoff; stopped in detailed placement (DPL-0033), two fixed read registers sized up into a macro halo
     -
     -
     -
     -
     -
     -
     - route-13.rst
   * - route-12
     - clean checkout of af33a21 by make signoff; stopped in eco round 2, stage balance 72.6% at the clock tree and 72.0% after eco round 1, a hold delay cell on V5's worst path
     - +0.270 (extracted, flow mode, after eco round 1)
     - 0
     - -0.010 (extracted, fast)
     - 0
     - 0 after detailed route and after eco round 1
     -
     - route-13.rst
   * - route-13
     - clean checkout of d37d3da by make signoff, databases byte-identical to route-12's through detailed route and fill; eco clean after four rounds (slew misses at SRAM A_DIN pins until round 4); own checks pass (balance 77.8%)
     - +0.254 (extracted, flow mode, after eco round 4)
     - 0
     - +0.052 (extracted, fast)
     - 0
     - 0 after detailed route and after each eco round
     -
     - route-13.rst
   * - signoff-10
     - route-13, sign-off with --record at d37d3da in the same make signoff call: SIGNOFF PASS; own checks pass (balance 77.8%); no --release run
     - +0.452
     - 0
     - +0.052
     -
     - 0
     - 757,519
     - route-13.rst
   * - route-14
     - clean checkout of a732e6d (eco stage with delay cells placed at their endpoints' pins, six rounds allowed) by make signoff; eco clean after two rounds; own checks pass (balance 77.8%)
     - +0.238 (extracted, flow mode, after eco round 2)
     - 0
     - +0.048 (extracted, fast)
     - 0
     - 0 after detailed route and after each eco round
     -
     - route-14.rst
   * - signoff-11
     - route-14, sign-off with --record at a732e6d in the same make signoff call: SIGNOFF PASS, 29 passed; own checks pass
     - +0.438
     - 0
     - +0.048
     -
     - 0
     - 757,243
     - route-14.rst
   * - signoff-12
     - route-14, make signoff SIGNOFF_ARGS=--release at 11b2255 (the record commit) in the same build folder, every stage reused: SIGNOFF PASS, 30 passed; own checks pass
     - +0.438
     - 0
     - +0.048
     -
     - 0
     - 757,243
     - route-14.rst
   * - route-15
     - make signoff SIGNOFF_ARGS=--record at 363d030 from an empty build folder on a new machine: the same block as route-14, signoff-13 SIGNOFF PASS (29 passed) with runs/signoff.csv unchanged; own checks pass
     - +0.438
     - 0
     - +0.048
     -
     - 0
     - 757,243
     - route-15.rst
   * - density-1
     - the kit's density deck alone on route-15's GDS, then on a scratch copy filled by the kit's filler inside a drawn seal ring: below the global minimum on Activ, Metal1 to Metal5 and TopMetal1 both times (Metal5 9.25%, then 20.15%, against 35%); the deck alone again on route-16's GDS: Metal5 9.11%
     -
     -
     -
     -
     -
     -
     - density-1.rst
   * - signoff-14
     - route-15, make signoff SIGNOFF_ARGS=--release at 77c70cb (release 1.2) in route-15's build folder, every stage reused: SIGNOFF PASS, 30 passed; own checks pass
     - +0.438
     - 0
     - +0.048
     -
     - 0
     - 757,243
     - route-15.rst
   * - drc-full-1
     - the kit's main and extra rule sets, run alone on route-15's GDS with the kit's SRAM layout merged: main set 16 offgrid markers, all inside the kit's SRAM cell RM_IHPSG13_1P_BLDRV; extra set stopped unfinished after 97 minutes
     -
     -
     -
     -
     - 16
     -
     - drc-full-1.rst
   * - route-16
     - make signoff SIGNOFF_ARGS=--record at cb36c72 from an empty build folder, with every clock gate written in the RTL through the clock_gate wrapper: eco stage clean after two rounds, signoff-15 SIGNOFF PASS (29 passed); own checks pass, stage balance 77.1%
     - +0.243
     - 0
     - +0.051
     - 0
     - 0
     - 752,259
     - route-16.rst
   * - signoff-16
     - route-16, make signoff SIGNOFF_ARGS=--record at 256e21c (the edges case's repeated vectors) in route-16's build folder, every stage reused: SIGNOFF PASS, 29 passed, runs/signoff.csv renewed; mutants 28 of 30 and 19 of 20; own checks pass
     - +0.243
     - 0
     - +0.051
     -
     - 0
     - 752,259
     - route-16.rst
   * - signoff-17
     - route-16, make signoff SIGNOFF_ARGS=--release at f6ba3ce (release 1.3) in route-16's build folder, every stage reused: SIGNOFF PASS, 30 passed; own checks pass
     - +0.243
     - 0
     - +0.051
     -
     - 0
     - 752,259
     - route-16.rst
   * - drc-full-2
     - the kit's extra rule set (sg13g2_maximal) run alone to its end on the merged GDS of route-15 (7,748 s), route-16 (6,960 s) and route-17 (6,805 s): 292 rules, no marker on any
     -
     -
     -
     -
     - 0
     -
     - drc-full-2.rst
   * - rtl-compare-1
     - make rtl-compare: every unit and the top of the gated RTL proved sequentially equivalent to the RTL of 85a69b1 without gates, in the functional mode
     -
     -
     -
     -
     -
     -
     - rtl-compare-1.rst
   * - route-17
     - make signoff SIGNOFF_ARGS=--record at 61e3460 from an empty build folder, with a block's candidates requested during its search: eco stage clean after two rounds, signoff-18 SIGNOFF PASS (29 passed); stage balance fails at 73.9% (V1 3.672 against V5 4.966 ns)
     - +0.270
     - 0
     - +0.050
     - 0
     - 0
     - 755,282
     - route-17.rst
   * - signoff-19
     - route-17, make signoff SIGNOFF_ARGS=--record at 917eb88 in route-17's build folder, the eco stage and every later stage run again with the stage-balance step: eco stage clean after two rounds (20 cells sized up for balance), SIGNOFF PASS, 29 passed, runs/signoff.csv renewed; own checks pass, stage balance 81.6%; workload 9.00 cycles a candidate and 72.00 a block at fetch latency 100
     - +0.278
     - 0
     - +0.050
     -
     - 0
     - 755,376
     - route-17.rst
   * - rtl-compare-2
     - make rtl-compare with the units changed at 61e3460 held to 85a69b1 while their new ports are idle: all thirteen proved
     -
     -
     -
     -
     -
     -
     - rtl-compare-2.rst
   * - signoff-20
     - route-17, make signoff SIGNOFF_ARGS=--release at 9bc9a18 (release 1.4) in route-17's build folder, every stage reused: SIGNOFF PASS, 30 passed; own checks pass
     - +0.278
     - 0
     - +0.050
     -
     - 0
     - 755,376
     - route-17.rst
   * - rtl-compare-3
     - make rtl-compare with the units changed at eef3a8b held to 85a69b1 while their new ports are idle: all thirteen proved
     -
     -
     -
     -
     -
     -
     - rtl-compare-3.rst
   * - route-18
     - make final views at eef3a8b from an empty build folder, with tentative requests near the end of the budget: one slew miss at an SRAM A_DIN pin left by the eco stage through four rounds, stopped; make final views at af1109d in the same build folder, eco stage again from its first round with the load-pin buffer, clean after two rounds
     - +0.190
     - 0
     - +0.051
     - 0
     - 0
     -
     - route-18.rst
   * - signoff-21
     - route-18, make signoff SIGNOFF_ARGS=--record at af1109d, every stage reused: SIGNOFF PASS, 29 passed, runs/signoff.csv renewed; own checks pass, stage balance 78.5%; workload 9.00 cycles a candidate and 72.00 a block at fetch latency 100, with two rows under BUDGET 100
     - +0.190
     - 0
     - +0.052
     -
     - 0
     - 763,371
     - route-18.rst
   * - signoff-22
     - route-18, make signoff SIGNOFF_ARGS=--release at 8aa9bcb (release 1.5) in route-18's build folder, every stage reused: SIGNOFF PASS, 30 passed; own checks pass
     - +0.190
     - 0
     - +0.052
     -
     - 0
     - 763,371
     - route-18.rst
   * - route-19
     - make final views from the clock tree at d43be54, synthesis through placement reused from a build of fa36293 from an empty build folder, with a diode at every SRAM input that a cell drives and beside every cell that an SRAM output drives: eco stage clean after two rounds, 86 diodes placed again where repair had parted them
     - +0.261
     - 0
     - +0.050
     - 0
     - 0
     -
     - route-19.rst
   * - signoff-23
     - route-19, make signoff SIGNOFF_ARGS=--record at 5072203, every stage reused: SIGNOFF PASS, 29 passed, runs/signoff.csv renewed; own checks pass except the GDS antenna check, which could not write its report, and was run again alone (route-19.rst)
     - +0.261
     - 0
     - +0.053
     -
     - 0
     - 768,025
     - route-19.rst
   * - signoff-24
     - route-19, make signoff at 16adbc2, every stage reused: SIGNOFF PASS, 30 passed, record check holding 19 figures to runs/signoff.csv; every own check passes in the same run, the GDS antenna check included (route-19.rst)
     - +0.261
     - 0
     - +0.053
     -
     - 0
     - 768,025
     - route-19.rst
   * - signoff-25
     - route-19, make signoff SIGNOFF_ARGS=--release at 9e34965 (release 1.6), every stage reused: SIGNOFF PASS, 30 passed; every own check passes in the same run, the GDS antenna check included (route-19.rst)
     - +0.261
     - 0
     - +0.053
     -
     - 0
     - 768,025
     - route-19.rst
