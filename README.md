# Sultana-OCF occlusion filler

The occlusion filler is the stage of a 100 Hz TV frame-rate converter that sits between the motion estimator and the frame interpolator.
It takes the 8x8-block vector field of a 1366x768 panel one row at a time, finds every block labelled as covering or uncovering, searches along the foreground motion for background vectors, verifies each candidate by a one-sided match error on luma patches from the frame store, and sends the row on five row starts later with each labelled block refilled.
It is a flat IHP SG13G2 block at 120 MHz with about 30,000 cells and eight SRAM macros.

![Routed block](runs/layout.png)

The picture shows the routed block of run route-6 (runs/layout.png, rendered from the GDS by flow/scripts/save_layout_picture.py with the kit's layer colours): the four window banks in two columns in the west, the four patch buffers along the north edge in two facing pairs with the verify lanes between them, and the control logic in the south band; the vertical stripes are the TopMetal1 supply pins.

## Status

The block is **not signed off**: every check of `signoff` passes, and one of the project's own checks does not.
`make signoff` builds the full-size block from RTL to GDS (scan, inferred clock gates, register cloning, clock trees, global and detailed route, the scripted ECO, fill and the hand-off views) and runs the whole `signoff run` in both modes at every corner beside the project's own checks.
On route-6, run signoff-4 ends in SIGNOFF PASS with nothing on the pending list but the project's own stage-balance row (runs/signoff.rst): setup, hold, slew, capacitance, fanout, clocks, crossings, routing, antennas, the grid, IR drop, DRC and LVS all pass.
The stage-balance check fails: V5's worst delay is 70.3% of V1's on the routed block, against 75% (signoff/pending, runs/route-6.rst).
The other own checks pass: the four-state run, the scan shift through all eight chains, the verify latency of 6 cycles, and the verify fan-out of at most 32 loads.

DRC runs the kit's main rule set; the extra rule set is left out, as sign-off's release run leaves it out above 10,000 cells, because two of its decks had not finished after 78 minutes on route-4 (runs/drc-r4.rst).

RTL freeze: the RTL is frozen at commit bd587c2, on which every run in runs/ was made; from here on an RTL change needs a reason from a report, a review or a failing test.
The outline is fixed with it: a die of 2,375.04 x 1,202.04 um (2,854,893 um2) around a core of 2,354.88 x 1,179.36 um, which the 54% starting utilization gave at the floorplan.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock | core_clk 120 MHz, ring_clk 25 MHz | met at 8.333 ns and 40 ns; worst setup slack +0.150 ns (func, slow corner) | signoff-4 |
| Setup and hold, both clocks, every mode, with OCV | no negative slack | setup +0.150 ns (func, slow), +1.207 ns (shift, slow); hold +0.048 ns (fast), +0.187 ns (slow) in both modes | signoff-4 |
| Clock slew at the clock pins | at most 150 ps at typical | 147.5 ps | signoff-4 |
| Skew at the port registers | sign-off's bar with macros: 3% of the period or 500 ps from the mean | 0.256 ns; tree skew 0.505 ns, insertion 2.52 ns at the slow corner | signoff-4 |
| Verify latency | at most 10 cycles, fixed | 6 cycles, fixed, for all 470 candidates of the bench | checks latency on route-6 |
| Stage balance | every stage within 25% of the slowest | **70.3%** (V5 4.481 ns against V1 6.379 ns), extracted routed block | checks balance on route-6 |
| Verify fan-out after cloning | at most 32 loads, clones equivalent | 29 loads at most; equivalence passes | checks fanout on route-6; signoff-4 equiv |
| Static IR drop | at most 3% per rail | 0.20% (2.46 mV), fed over the TopMetal1 pins (78 VDD, 79 VSS) | signoff-4 |
| Throughput | 9 cycles a candidate, 72 a block | 9.00 and 72.00 | signoff-4 bench |
| Cells | about 30,000 (ceiling 60,000) | 29,163 logic cells, 37,731 with synthesis buffers | signoff-4 |
| Starting utilization | 54% | 54.6% of a 2,354.88 x 1,179.36 um core; 60.6% routed | placed-check on route-6; signoff-4 |
| Coverage | 90% of lines and branches | 99.84% and 98.39% | signoff-4 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff-4 |
| Global route | no overflow | 0 | route-6 |
| Detailed route | no violation | 0 after the eco stage (4 Metal5 shorts before it) | route-6; signoff-4 routing |
| DRC | clean | 0 markers (main rule set) | signoff-4 |
| LVS | clean | clean | signoff-4 |
| Power | (reported) | 45.9 mW at the typical corner with the workload's activity | signoff-4 |

## Using the repository

You need the installed `signoff` command (version 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout with its Python module, and Python 3 with numpy and pytest.
`signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final` | One flow stage each; a stage reruns only when the content of its inputs changes |
| `make views` | From the routed block, into build/views/: GDS, LEF abstract, Liberty for the slow, typical and fast corners (a session each), final netlist, SPEF, an SDC for each mode, and setup, hold and clock reports for each mode and corner in build/views/reports/ (a session each) |
| `make abstract` | Holds the LEF abstract and the Liberty views in build/views/ to the pin map of the integration notes (doc/integration.rst); part of `make checks` |
| `make handoff` | Copies the latency, balance and fan-out logs of `make checks` into build/views/reports/ |
| `make clock-gates` | Counts the registers behind a clock gate in each unit of the synthesized netlist |
| `make checks` | The project's own checks on the routed block: four-state RTL run, scan shift through every chain, verify latency, stage balance, fan-out, and the abstract check |
| `make signoff` | Every stage from a clean checkout to GDS, the views, and the whole `signoff run` with the own checks running beside it (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make layout-picture` | Renders the routed GDS to build/flow/layout.png (runs/layout.png is a copy) |
| `make cases` | Regenerates the bench cases in tests/cases/ from the reference model |

The flow's stages, in order: synthesis with clock gating; core sizing for 54%, macros, pins, grid and scan flops; global placement with tie cells moved to their SRAM pins, register cloning and chain stitching; repair and legalization; clock tree with leaf buffers for far registers and repair after it; global route with repair and antenna repair; detailed route (at most 20 iterations, two antenna rounds) and fill cells; the eco stage, which extracts the routed block in a session of its own, repairs what still fails on that extraction at both corners, reroutes the touched nets and the nets that the router's last report names, repairs antennas, and extracts the result again to report it; then fill, the final report and the GDS.
A stage's stamp includes its command and so its thread count: calling a stage with another `FLOW_THREADS` value (8 by default) runs it again, and every stage after it.

The block is flat, so there is no hierarchy to time flat.
Utilization, clock skew and insertion delay at the port registers are measured by sign-off's placement and clocks checks; the project's placed-check holds the placed block to the 54% utilization.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module a file |
| model/ | Bit-exact reference model |
| tb/ | Self-checking testbench, driven by the cases in tests/cases/ |
| tests/ | Case generator, model tests and the generated cases |
| constraints/ | Timing constraints for the functional and shift modes |
| flow/ | Flow settings by stage and the project's hook scripts |
| checks/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and the open items |
| doc/ | Specification (plan.rst), interface, integration notes (integration.rst), design review |
| runs/ | Table of runs, records and report excerpts |

## Open items

- Stage balance (signoff/pending): V5 is 70.3% of V1 on route-6 (72.3% on route-4). Synthesis computes each slot's interpolation weights once and shares them between the slot's eight lanes, so V1's worst path runs from a lane's copy of a fraction register through the shared weight logic (a two-input NOR with six loads and four of the smallest buffers) into a lane's adder; copying the fraction registers per lane, the fix of route-6, did not shorten it. The path has 0.89 ns of slack, so timing repair leaves it. A trial that kept each lane's fraction registers apart in synthesis, run to the clock tree, brought V1 from 6.417 ns to 3.556 ns, so that V1 became the short stage (66.3% of V4's 5.365 ns, runs/route-6.rst). Balance therefore needs the verify pipeline's split moved in the RTL, with the weights per lane; neither change is made.
- The eco stage runs one round. On route-4 one round left fast-corner hold at -0.047 ns and two rounds were needed (runs/eco-2.rst); on route-6 one round sufficed for sign-off.
- The eco stage's repair times the nets it creates without wires, since estimating them would replace the extracted parasitics, so its figures are only known after the reporting extraction that ends the stage.
- DRC leaves out the kit's extra rule set (see Status). Density was not checked.
- The global router counts no Metal5 capacity over a macro when Metal5 is its top layer; the flow gives it TopMetal1 with no capacity instead (flow/scripts/fastroute.tcl, runs/route-3.rst), and sign-off's routing check confirms that no signal is above Metal5.
- The flow's constraints give the SRAM clock pins 0.2 ns more setup and hold uncertainty than sign-off's, because signoff-2 read the SRAM inputs that much worse than the flow's estimate after global route; the eco stage, which works on extracted parasitics, uses the same margin.
- Three mutants survive: two stop the row scan from leaving a state that then drives nothing different from idle, and one reloads a status count in a cycle where no verdict can arrive. Assertion runs of a scratch copy through all twelve cases support this; it is not proved.
- The mid-frame ring reset case sends six-byte frames, whose payload after the release is too short to form a false frame, so it shows only that a node does not keep its byte count across the reset.
- The RTL instantiates no clock gate, though the requirements ask for clock gates behind a wrapper: gates written through a wrapper raced their data in zero-delay simulation, so synthesis infers them (runs/bench.rst).
- The worst-case row time of 10,650 cycles is a bound from the reference model with per-block costs measured in RTL simulation; the longest row measured was 10,057 cycles.
- The flow's stage stamps hash the project's files that each stage lists, the tool versions and the command, but not the installed flow's own scripts or platform files, so a changed installation needs `make clean`.
- Shift mode assumes that the tester pulses one clock at a time in capture, so it has no hold check between registers of different clocks (constraints/occlusion_filler.sdc, doc/plan.rst); the test program must keep to that.
