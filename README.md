# Sultana-OCF occlusion filler

The occlusion filler is the stage of a 100 Hz TV frame-rate converter that sits between the motion estimator and the frame interpolator.
It takes the 8x8-block vector field of a 1366x768 panel one row at a time, finds every block labelled as covering or uncovering, searches along the foreground motion for background vectors, verifies each candidate by a one-sided match error on luma patches from the frame store, and sends the row on five row starts later with each labelled block refilled.
It is a flat IHP SG13G2 block at 120 MHz with about 30,000 cells and eight SRAM macros.

![Routed block](runs/layout.png)

The picture shows the routed block of run route-19 (runs/layout.png, rendered from the GDS by flow/scripts/save_layout_picture.py with the kit's layer colours): the four window banks in two columns in the west, the four patch buffers along the north edge in two facing pairs with the verify lanes between them, and the control logic in the south band; the vertical stripes are the TopMetal1 supply pins.

## Status

The block is **signed off**: `make signoff` at 16adbc2 (signoff-24) reused every stage of route-19 and ended in SIGNOFF PASS (30 passed, its record check holding 19 figures to runs/signoff.csv), and every own check passed in the same run, `make antenna-gds` on the GDS included, with signoff/pending empty (runs/route-19.rst).
Release 1.6 (commit 9e34965) is the release run on that build: `make signoff SIGNOFF_ARGS=--release` (signoff-25) reused every stage and ended in SIGNOFF PASS (30 passed), again with every own check passing.
The hand-off is route-19's GDS, LEF abstract, Liberty views, netlist, SPEF, SDC and reports, which `make views` builds (see Hand-off views).
`make signoff` builds the full-size block from RTL to GDS (scan, the RTL's clock gates, register cloning, clock trees, global and detailed route, the eco stage, fill and the hand-off views) and runs the whole `signoff run` in both modes at every corner beside the project's own checks.
`signoff run` takes `--record` and `--release` only in runs of their own, so a release is a second call of `make signoff` that reuses every stage of the first.
Route-19 took synthesis through placement from a build of fa36293 from an empty build folder and ran the clock tree through the views at d43be54, at FLOW_THREADS=8; both commits give every stage the inputs it has at 16adbc2, where `make signoff` reused every stage. Its eco stage was clean after two of its six rounds.

Sign-off's antenna check (check_antennas) counts neither an SRAM's own metal nor its gates, so `make antenna-gds` stands in for it at the SRAM pins: it runs the kit's antenna deck on the GDS, changed so that a diode or driver counts only from the metal layer that joins it to the gate, and lets a metal ratio of up to 220 stand against the limit of 200, as sign-off's guidance for the kit allows.
The clock-tree stage places a diode at every SRAM input that a cell drives and beside every cell that an SRAM output drives, and the eco stage places one again wherever repair has parted a pin from its diode.
On route-19's GDS no net at an SRAM pin is above 200, and one standard-cell net reads 202.1, which stands within 220 and is listed under Open items.

DRC in sign-off runs the kit's main rule set and leaves the extra rule set out, as sign-off's release run does above 10,000 cells. Run alone to its end (about two hours), the extra rule set marked nothing on route-17's GDS, nor on route-16's or route-15's (runs/drc-full-2.rst); it was not run on route-18's or route-19's.

The floorplan and global placement scripts destroy cells in name order, so a build repeats: the clean builds route-12 and route-13 in different clones wrote byte-identical databases from synthesis through detailed route and fill, and route-15 repeated route-14's figures on a new machine.

The RTL was frozen at commit bd587c2. After freeze it changed four times: in commit a04fdce, on the stage-balance reports of route-6 and balance-1, the verify split moved (runs/balance-2.rst); and in commits 7dd77f5 to cb36c72 every clock gate moved from synthesis into the RTL, as the requirements ask, with each gated register loading under its old condition (runs/route-16.rst); the bench, gate-level simulation and sign-off's equivalence of RTL and netlist passed, and `make rtl-compare` proves every unit and the top sequentially equivalent to the RTL of 85a69b1 in the functional mode (runs/rtl-compare-1.rst); and in commit 61e3460 a block's candidates are committed as they are pushed while the budget left holds a full block, so that their requests leave during the search, and a block whose verdicts all precede its commit is decided after that commit (runs/route-17.rst), with every changed unit proved equal to its base while its new ports are idle (runs/rtl-compare-2.rst); and in commit eef3a8b a candidate of a block that the budget can still drop is committed tentatively while it fits in the budget left, so that its request leaves during the search too, and the block's end confirms or cancels it (runs/route-18.rst), again with every changed unit proved equal to its base while its new ports are idle (runs/rtl-compare-3.rst). The figures below come from route-19, the RTL of eef3a8b, and signoff-24 (`make signoff` at 16adbc2), except where a row names another run.
The outline is fixed in the flow's settings: a die of 2,375.04 x 1,202.04 um (2,854,893 um2) around a core of 2,354.88 x 1,179.36 um, which the 54% starting utilization gave at freeze.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock | core_clk 120 MHz, ring_clk 25 MHz | met at 8.333 ns and 40 ns; worst setup slack +0.261 ns (func, slow corner) | signoff-24 |
| Setup and hold, both clocks, every mode, with OCV | no negative slack | setup +0.261 ns (func, slow), +3.301 ns (shift, slow); hold +0.053 ns (fast), +0.106 ns (typical), +0.203 ns (slow) in both modes | signoff-24 |
| Clock slew at the clock pins | at most 150 ps at typical | 89.3 ps | signoff-24 |
| Skew at the port registers | sign-off's bar with macros: 3% of the period or 500 ps from the mean | 0.401 ns; skew 0.670 ns, insertion 2.37 ns at the slow corner | signoff-24 |
| Clock gating | throughout, gates behind wrappers | 155 gates, all through the clock_gate wrapper; 56.4% of the registers behind a gate | `make clock-gates` at 16adbc2 on route-19's synthesized netlist |
| Verify latency | at most 10 cycles, fixed | 6 cycles, fixed, for all 470 candidates of the latency check's bench run | signoff-24 checks latency |
| Stage balance | every stage within 25% of the slowest | 78.5% (V4 3.965 ns against V5 5.050 ns) | signoff-24 checks balance |
| Verify fan-out after cloning | at most 32 loads, clones equivalent | 15 loads at most; equivalence passes | signoff-24 checks fanout; signoff-24 equiv |
| Static IR drop | at most 3% per rail | 0.18% (2.21 mV), fed over the TopMetal1 pins (78 VDD, 79 VSS) | signoff-24 |
| Throughput | 9 cycles a candidate, 72 a block | 9.00 and 72.00 in the worst busy row of the workload at a fetch latency of 100 cycles, two of its rows under BUDGET 100 | signoff-24 bench |
| Cells | about 30,000 (ceiling 60,000) | 29,395 logic cells, 38,073 with synthesis buffers, 40,889 placed | signoff-24 |
| Starting utilization | 54% | 54.17% of the fixed 2,354.88 x 1,179.36 um core on the synthesized netlist; 60.8% routed | route-19; signoff-24 |
| Coverage | 90% of lines and branches | 99.86% and 99.06% | signoff-24 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff-24 |
| Global route | no overflow | 0 | route-19 |
| Detailed route | no violation | 0 after detailed route and after the eco stage | route-19; signoff-24 routing |
| DRC | clean | 0 markers (main rule set) | signoff-24 |
| Antennas | the kit's antenna rules, no waiver (metal ratio 200) | sign-off's antenna check: 0 violations; on the GDS with the SRAMs' own metal and gates: no net at an SRAM pin above 200, one standard-cell net at 202.1, which stands within 220 | signoff-24 antenna; signoff-24 checks antenna-gds |
| LVS | clean | clean | signoff-24 |
| Power | (reported) | 45.4 mW at the typical corner with the workload's activity | signoff-24 |

## Release 1.6

Release 1.6 is commit 9e34965, the block of route-19.
Its RTL is that of release 1.5 (eef3a8b): a block's candidates are requested during its search while they fit in the budget left, those of a block that the budget can still drop tentatively, and the block's end confirms them or drops the block, whose requested candidates (up to seven) are cancelled and whose verdicts are discarded; STATUS_ROW counts a held verdict only once its block is confirmed. The block verifies one candidate every nine cycles at a fetch latency of 100 cycles, which the interface promises, also in the last blocks of a row under a lowered BUDGET.
Over release 1.5 it adds the diodes at the SRAM pins in the clock-tree and eco stages, the GDS antenna check in `make checks`, and labelled blocks in the core_reset case's rows before the first frame start after power-on and after each core reset, which must pass through unfilled (runs/bench.rst, "Rows before the first frame start"). Constraints, floorplan and the other flow settings are those of release 1.5.
It replaces release 1.5 (commit 8aa9bcb, route-18), whose GDS breaks the antenna ratio of 200 at two window-bank address inputs (237.5 and 220.6, `make antenna-gds` on a build of its inputs, runs/route-19.rst), and the earlier releases 1.4 (commit 9bc9a18, route-17), 1.3 (commit f6ba3ce, route-16), 1.2 (commit 77c70cb, route-15), 1.1 (commit 11b2255, route-14) and 1.0 (commit 87976b2, route-10).
The hand-off views (below) are built by `make views`; none is committed.
The open items and weaknesses below stand for the release.

## Using the repository

You need the installed `signoff` command (version 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout with its Python module, and Python 3 with numpy and pytest. `make mutant-proofs` also needs SymbiYosys with yices.
`signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.
The integration notes (doc/integration.rst) give what the chip needs to place, feed, clock and test the block, and the abstract check holds the views to their pin map.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final` | One flow stage each; a stage reruns only when the content of its inputs changes |
| `make views` | From the routed block, into build/views/: GDS, LEF abstract, Liberty for the slow, typical and fast corners (a session each), final netlist, SPEF, an SDC for each mode, and setup, hold and clock reports for each mode and corner in build/views/reports/ (a session each) |
| `make abstract` | Holds the LEF abstract and the Liberty views in build/views/ to the pin map of the integration notes (doc/integration.rst); part of `make checks` |
| `make handoff` | Copies the latency, balance and fan-out logs of `make checks` into build/views/reports/ |
| `make clock-gates` | Counts the registers behind a clock gate in each unit of the synthesized netlist |
| `make mutant-proofs` | Proves the surviving mutants equal to the design, beside controls that must differ; fails while one proof rests on an unproved assumption |
| `make rtl-compare` | Proves each unit's RTL sequentially equivalent to that of an earlier commit (RTL_COMPARE_BASE, 85a69b1 by default) in the functional mode, with the ports that a unit gained since then idle |
| `make checks` | The project's own checks on the routed block: four-state RTL run, scan shift through every chain, verify latency, stage balance, fan-out, the abstract check, and the antenna ratios on the GDS with the SRAMs' own metal and gates (`make antenna-gds`, 30 to 60 minutes) |
| `make signoff` | Every stage from a clean checkout to GDS, the views, and the whole `signoff run` with the own checks running beside it (`SIGNOFF_ARGS=--record` renews runs/signoff.csv; `SIGNOFF_ARGS=--release` applies the release bars and holds the figures to that record, in a call of its own) |
| `make layout-picture` | Renders the routed GDS to build/flow/layout.png (runs/layout.png is a copy) |
| `make cases` | Regenerates the bench cases in tests/cases/ from the reference model |

The flow's stages, in order: synthesis with the RTL's clock gates and each lane's fraction registers kept; the fixed outline, macros, pins on fixed pitches, grid and scan flops; global placement with the verdict registers held between the two slots, then tie cells moved to their SRAM pins, register cloning and chain stitching; repair and legalization; clock tree with leaf buffers for far registers, a diode at every input port, at every SRAM input that a cell drives and beside every cell that an SRAM output drives, and repair after it; global route with repair and antenna repair; detailed route (at most 20 iterations, two antenna rounds) and fill cells; the eco stage; then fill, the final report and the GDS.
The eco stage extracts the routed and filled block in an OpenROAD session of its own and prints its figures on one line, `eco round 0:`, with setup WNS and TNS, hold WNS at each corner, the slew, capacitance, fan-out (antenna diodes aside, as sign-off counts) and router violation counts, the register clock pins far from their clock driver, the verify stages whose worst register-to-register delay is under 77% of the slowest stage's (balance), and the SRAM inputs and SRAM-driven cell inputs with no diode within 60 um of their place (bare pins).
While any slack is negative or any count is above zero, the next round repairs on that extraction's SPEF with the setup and hold margins (first, while every wire is still extracted, sizing up the driver of each slew or capacitance miss by one step and strengthening to sg13g2_buf_4 every weaker buffer on a path short of the setup margin, since repair_design and repair_timing time the nets of the cells they change without their wires and read such long-wire misses as mended when they were not), sizes up by one step every cell on a verify path above the lowest stage's worst delay / 0.77 while the stages are out of balance, places a diode at each bare pin, legalizes only new and changed cells, reroutes the touched nets and those that the last router report names, repairs antennas and fills, and its block is then extracted and printed as `eco round N:`.
The first round runs even on a clean block, and before repairing it takes out the delay cells that hold repair put in after the clock tree and after global route, against estimated wires and the flow's wider margin at the SRAM clock pins, where the extracted block does not need them (flow/scripts/eco_recover.tcl): each delay cell in turn has its loads joined to its input net, or else, load by load, each load that does not need the delay, or else, on a path within 3 ns of the setup limit, it goes and each of the at most two register or macro pins that need its delay gets a delay cell of its own, so that the delay stays off the longer paths through its loads; a change stays only if hold through that net's driver keeps the 0.05 ns margin at both corners, setup through it (and at the endpoints that take a delay cell of their own) keeps 0.53 ns (0.5 ns for the wire that the estimate leaves out), and the net stays within the fanout limit of 8.
5_route.odb is written only from a block that an extraction finds clean, and the stage fails with no 5_route.odb if a block still fails after `ECO_ROUNDS` rounds (6 by default; 0 only reports).
The stage judges setup in the flow's own mode, which gives the SRAM clock pins 0.2 ns more uncertainty than sign-off, so it can repair a block that sign-off would pass.
A stage's stamp includes its command and so its thread count: calling a stage with another `FLOW_THREADS` value (8 by default) runs it again, and every stage after it.

The block is flat, so there is no hierarchy to time flat.
Utilization, clock skew and insertion delay at the port registers are measured by sign-off's placement and clocks checks; the project's placed-check holds the placed block to the frozen die and core and to the 54% utilization.

## Hand-off views

`make views` builds them from the routed block into build/views/, and `make signoff` builds them on the way to sign-off; none is committed.

| File | Content |
| --- | --- |
| occlusion_filler.gds | Layout of the routed and filled block, with the SRAM macros |
| occlusion_filler.lef | Abstract: outline, pins and obstructions (Metal1 to TopMetal1 obstructed, nothing on TopMetal2) |
| occlusion_filler_slow.lib, _typ.lib, _fast.lib | Timing models of the block at each corner, each written in a session with only its corner loaded |
| occlusion_filler.v | Netlist of the routed block |
| occlusion_filler.spef | Parasitics of the routed block, extracted with the kit's rules |
| occlusion_filler_func.sdc, _shift.sdc | Constraints of the functional and the shift mode, as read after the clock tree |
| reports/timing_MODE_CORNER.rpt | Setup and hold in each mode at each corner |
| reports/clocks_CORNER.rpt | Clock arrival at the register clock pins at each corner |
| reports/latency_*.log, balance.log, fanout.log | The verify latency, stage balance and fan-out checks, copied by `make handoff` |

The integration notes (doc/integration.rst) describe the pin map, supplies, clocks, row timing, test and antennas, and `make abstract` holds the LEF and Liberty views to their pin map.
Excerpts of route-19's hand-off reports are in runs/excerpts/handoff-route-19.txt (route-18's in handoff-route-18.txt, route-17's in handoff-route-17.txt, route-16's in handoff-route-16.txt, route-15's in handoff-route-15.txt, route-10's in handoff-route-10.txt).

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

- Stage balance depends on the eco stage's balance step. Route-17 came out of the eco stage at 73.9% (V1 3.672 ns against V5 4.966 ns) and failed the check, because V5's worst paths, the best-so-far compare into best_sad, have 2.3 ns of slack and no timing repair shortens them; the eco stage now sizes up the cells on the paths above the lowest stage's worst delay / 0.77 (flow/scripts/eco_balance.tcl), and the routed block reads 81.6%; route-19 reads 78.5%, with V5 at 5.050 ns and V4 at 3.965 ns (signoff-24). The step only makes the slow stage faster, by one cell size a round, and the 77% aim leaves 2 points for the differences between the eco stage's extraction and the final one; a block whose fastest stage falls further would need more rounds. Earlier blocks passed with little margin: 77.1% on route-16, the block of release 1.3, and 75.2% on route-10, the block of release 1.0 (V2 3.887 ns against V5 5.169 ns), against 75%. It moves with the placement, and two sources of that were found: slow edges of weak cells on long wires (1.39 ns of route-10's V5 path in one sg13g2_nand3b_1 at a 1.44 ns slew) and hold delay cells on a path that a short path shares (0.68 ns of route-12's V5 path, 72.0%). Since release 1.0 the constraints limit every edge to 1.0 ns and the eco stage moves such delay cells to the endpoints that need them; route-13 then read 77.8% after its second eco round, with V2 the slowest stage through a buffer tree of one lane's rd_frac[2] (1.1 ns), which no step shortens. Both changes are in release 1.1, whose block route-14 also reads 77.8%, and there V1 (3.775 ns) stays within 0.14 ns of failing against V2. Route-16, with the RTL's clock gates, reads 77.1%, with V5 (5.155 ns, the best-so-far compare into best_sad) the slowest stage and V1 (3.974 ns) within 0.11 ns of failing.
- Release 1.0 was not made as one uninterrupted `make signoff` from an empty build folder: the stages up to detailed route ran at 262b39b, the eco stage and everything after it again at 81b0a25 in the same build folder, and the release bars at f70e5c8 (runs/route-10.rst). `make signoff` of route-7 was also restarted once at the eco stage after a fix, and route-8's twice. Since two builds of one commit place different blocks (next item), a fresh build would give other figures than the record in runs/signoff.csv, and `signoff run --release` on it would hold them to that record; that was not tried. Release 1.1 was made as one such call (route-14) and a second call with --release that reused every stage (runs/route-14.rst). Release 1.6's block, route-19, was not built in one call either: it took synthesis through placement from a build of fa36293 from an empty build folder and ran the clock tree through the views at d43be54, and `make signoff` at 16adbc2 (signoff-24) reused every stage, since each stage's stamp, a hash of its inputs' content, its tools and its command, was unchanged; a build of the head from an empty folder was not run.
- The eco stage's estimates leave out the wires of the nets that a round changes. repair_timing and repair_design read long-wire misses as mended on route-8 and left them for the next extraction; the stage now sizes up drivers of slew and capacitance misses and strengthens the buffers of failing paths on the extracted wires first, but a miss that needs more than a larger cell still depends on those estimates. The recovery allows 0.5 ns of setup for the same reason.
- Release 1.0's flow does not build one block in two runs. Its floorplan step (flow/scripts/scan_insert.tcl) and its global placement step (flow/scripts/clone_registers.tcl) destroyed cells in the order of the text of their database handles, which holds memory addresses, so route-7 to route-10 placed, routed and repaired four different blocks from the same inputs. Since release 1.0 both scripts destroy in name order, and two clean builds in different clones (route-12 at af33a21 and route-13 at d37d3da, whose stage inputs agree up to the eco stage) wrote byte-identical databases from synthesis through detailed route and fill. Route-15 ran route-14's stage inputs again on a new machine, the eco stage and the stages after it included, and printed the same eco rounds and wrote the same sign-off record; the two blocks' databases were not compared byte for byte, since route-14's were on the replaced machine.
- The flow's mode times the scan_en paths into the clock gates' enables at the functional period, while sign-off times them only in shift mode at 40 ns; the eco stage strengthens them to meet the flow's mode, which costs area that sign-off does not ask for. Each round of the eco stage can also slow a high-fanout tree (scan_en on route-8, the core reset on route-9) in ways its own estimates do not show, so the stage may need several rounds.
- The eco stage's verdict leaves out antenna violations that remain after a round's last antenna pass; sign-off's antenna check judges them, and `make antenna-gds` (see Status) judges the SRAM pins, which that check cannot see. On route-19 one standard-cell net, two gates at (1796.3, 427.7) um, reads 202.1 from Metal2 up, above the limit of 200 by the deck's measure, and stands within 220 (runs/route-19.rst); sign-off's antenna check passes it. The eco stage counts a diode as beside its SRAM pin within 60 um of its place, since legalization moved some that far; only the GDS check judges whether that is near enough, and it has judged route-19's GDS alone. `make antenna-gds` takes about 20 minutes at four threads (1,062 s in signoff-24). An eco round takes 10 to 40 minutes at 8 threads, with its extraction about 10 more.
- The frame gap after a reset is counted from core reset release, and only the core_reset case holds labelled rows before the first frame start (after power-on and after each of its two core resets); the prologue rows of the other cases are background rows, which come out the same whether framed or not.
- The eco stage's repair times the nets it creates without wires, since estimating them would replace the extracted parasitics, so its figures are only known after the reporting extraction that ends the stage.
- The eco stage's clock-reach step (flow/scripts/eco_clock.tcl) stands in for sign-off's clock-pin slew bar of 150 ps at the typical corner, which the flow does not time: it buffers register clock pins over 800 um from their clock driver, set from route-10, where a pin 1,165 um away failed at 202.4 ps and one 888 um away passed. A pin nearer than 800 um on a weak or loaded net could still fail sign-off. The clock tree builder, which leaves such registers on upper nets of small gated trees, was not changed.
- Hold repair in this OpenROAD build leaves the nets it changes without wires, so an eco round's count of removed wires can read 0 (route-10); detailed routing routes every net without a wire, and the extraction after each round found every signal net routed.
- The eco stage's move of a delay cell to its endpoints (flow/scripts/eco_recover.tcl) times the new cells without wires, like the rest of the stage, and checks hold through the driver and setup at the endpoints; on route-13 it placed the cells for SRAM pins at the macros' origins, and since 479546c it places them at the pins (route-14, clean after two eco rounds). The 3 ns window and the limit of two endpoints were set from route-12's block, not tuned.
- The edge limit of 1.0 ns makes repair size up fixed read registers beside the macros; each is given the width of the widest scan flop (flow/scripts/read_registers.tcl) so that this stays legal. Every stage after the floorplan changed with the limit; route-13 and route-14 were built with it, and route-14 is the block of release 1.1.
- Sign-off's DRC leaves out the kit's extra rule set (see Status); it was run alone to its end on route-17's GDS and marked nothing, and was not run on route-18's or route-19's, and it is not part of `make signoff`, since it takes about two hours (runs/drc-full-2.rst). Sign-off checks the SRAM macros as black boxes; the kit's main rule set on the GDS with the kit's SRAM layout merged marks 16 offgrid Metal1 pin corners (1 nm off the 5 nm grid) inside the kit's cell RM_IHPSG13_1P_BLDRV, which the chip's DRC will meet too, and nothing in the block's own layout.
- The block carries no fill and misses the kit's density rules. Sign-off does not check density; the kit's density deck run alone on route-16's GDS, and again on route-17's with nearly the same figures (runs/density-1.rst) but not on route-18's or route-19's, finds Activ at 29.7% and Metal1 to Metal5 at 9.1% to 27.8% against a global minimum of 35%, TopMetal1 at 14.3% against 25%, and up to 15 windows of 800 x 800 um per metal layer below 25%. The kit's filler works only inside a seal ring, so the chip's fill run fills the block's area; one pass of it on a copy of route-15's block with a seal ring drawn around the die left every one of those layers below its minimum (Metal5 20.2%). That fill is not in the block's extraction, so its effect on timing is not known. OpenROAD's density_fill with the flow platform's rules, run on a copy of the final database, would add 0.1% to 18.4% of the die per metal layer and leave each below its minimum too (an estimate from the fill's area, not run through the deck), so the flow's fill stage stays off (doc/integration.rst, "Fill and density").
- The global router counts no Metal5 capacity over a macro when Metal5 is its top layer; the flow gives it TopMetal1 with no capacity instead (flow/scripts/fastroute.tcl, runs/route-3.rst), and sign-off's routing check confirms that no signal is above Metal5.
- The flow's constraints give the SRAM clock pins 0.2 ns more setup and hold uncertainty than sign-off's, because signoff-2 read the SRAM inputs that much worse than the flow's estimate after global route; the eco stage, which works on extracted parasitics, uses the same margin.
- Three mutants survive sign-off's draw on the RTL of eef3a8b (signoff-21), as on the RTL of 61e3460 (signoff-19) and the RTL with clock gates (signoff-16), and `make mutant-proofs` proves each equal to the design. Mutants 18 and 102 (rtl/block_search.sv, line 379; line 378 in signoff-19's draw, line 377 in signoff-16's, and 17 and 102 at line 376 in the draw before the clock gates) keep the row scan in its scan state after a row without a labelled block, and `make mutant-proofs` proves both equal to the design. It first proves three lemmas: from a row start to the next processing start the search reads no bank and decides no block (abc pdr), every verdict in that time is cancelled (abc pdr), and under the interface's spacing of at least 384 cycles between row starts, processing starts exactly once in each row period, 3 to 12 cycles after its row start and never in a row-start cycle (k-induction of depth 14 with yices, with 18 invariants proved as assertions; the window banks' read data is left free). The mutants' proofs then use a merged miter, in which the mutated copy reads the design's registers except the scan state and each of its own registers is asserted to load the same value as its twin; they pass k-induction of depth 2 with six invariants, and a cover shows the stuck scan state meeting a row start. Controls must differ and do: mutant 18 without the third lemma, and mutant 97 of the earlier draw, which the bench killed. The proofs read each register behind a clock gate as an enable register on clk with the gate's enable, tie every test enable low (the functional mode), and stop on any other use of a gate output or any other clock. Mutant 1 (rtl/candidate_queue.sv, line 218; line 173 in signoff-19's draw, line 166 in signoff-16's) leaves one queue entry's vector out of the core reset, and `make mutant-proofs` proves it equal to the design as well. After a reset every queue pointer is zero and the tail moves only by a push, which writes the entry, so only reads while nothing uses the vector can see the kept value. The proof compares the queue's request and verdict outputs only in cycles where their readers use them, and two-copy proofs show that patch_request and fill_decision ignore those inputs otherwise (readers request_reader and verdict_reader). Its neighbour rules are proved as lemmas: every verdict belongs to a request taken since the reset (patch_request, patch_buffer, both accumulators and verdict_stage, under the interface's rule that responses arrive in request order, nine rows a request, and that the fetch unit drops them at a core reset), requests are taken only while one is available and never beside the drop of the block being requested, and pushes only with room (patch_request, block_search and candidate_queue together, which also prove that the held entries of a block the budget can still drop lie between the queue's open and commit pointers), and block_search never commits beside a drop or a push, nor drops beside a push; since the queue's drop depends on those held entries, mutant 1's proof runs with block_search driving the queue, whose queue_free goes back to the search from the unmutated copy, and its cover reaches a push while the kept vector differs (step 51) rather than a push into that entry, which lies beyond the cover's time; the row-start lemma also needs that no commit comes late while the search is idle. The control, the same mutant without the verdict lemma, differs at step 21. Two facts rest on reading the top rather than on a check: that the request fields reach only patch_request and the verdict fields only fill_decision, and that the helper file checks/mutant_equivalence/sad_slots.sv joins the two accumulators as the top does. Mutant 95 of the earlier draw (rtl/fill_decision.sv, then line 249) reloads the candidate count of STATUS_ROW at a row start that ends no processing. The RTL with clock gates no longer draws it, since the status registers now share one gate, and `make mutant-proofs` holds the same change restated on that gate (status_reload), which stays open. It is equal to the design only if no verdict is taken after a row's processing has ended, which holds only if the search finds no more labelled blocks in the row than the input counted, since the search does not stop when fill_decision ends the row. A lemma on the patch path or the response order therefore cannot close it alone, and the count needs a model of the window banks' label bits. In a scratch folder outside the check, a lemma for the patch path (no verdict without a request, under the rule that responses arrive in request order) was proved by k-induction, lemmas relating the stored labels to the row counts were undecided or refuted within 600 s each, and the bookkeeping half was written as a k-induction of depth 3 with yices over the count, whose base case passes and whose induction still fails on states that the invariants of the row-start lemma would exclude. Lemmas for the write-back addresses, the SRAM model and the label count were not attempted. On the RTL before the clock gates, a search for a legal input sequence that kills it found none, and a Verilator co-simulation of the design and the mutant side by side, outside the repository, compared every output and the STATUS_ROW candidate count in every cycle over 2,140 randomized legal runs (3.8 billion core cycles, 2.72 million row starts, 1.14 million rows overrunning into the next, 5.19 million verdicts taken, 105,000 core and 235,000 ring resets in mid-traffic, row spacing from 384 cycles, rows of 0 to 260 entries, labelled density from 0 to 100%, patch latency up to 2,000 cycles, and random configuration writes); the harness caught the same stuck condition placed on st_row_time. Bounded model checks of the candidate queue, patch path, accumulators, verdict stage and both copies of fill_decision, with the row schedule and the search reduced to their interface contract, found no difference to depth 60 (yices and abc bmc3) with at most three candidates a block; with eight, yices was undecided at step 66 after 60 minutes, and abc pdr was undecided at 60 minutes in both settings. These runs rest on the same assumed search contract and are no proof, and the full design from reset, whose first processed row comes at least 1,536 cycles after reset, was not model-checked. A proof that rests on an unproved assumption fails the check, so `make mutant-proofs` fails on mutant 95, and it is not part of `make signoff`.
- Setup margin is +0.261 ns on route-19 (signoff-24), against +0.190 ns on route-18, +0.278 ns on route-17, +0.438 ns on route-15 and +0.243 ns on route-16, and the hold margin at the fast corner stays thin at +0.053 ns; the changes between routes were not looked into beyond the eco rounds. On route-16 the worst setup path after global route ran from block_search's right_distance register, whose gated clock and its tree add 0.65 ns to the launch, to a window bank's address pin; the clock tree builder's handling of gated trees was not changed. Route-17's, route-18's and route-19's clock trees have more skew than route-16's at the same settings (0.655, 0.616 and 0.670 against 0.468 ns at the slow corner, port registers within 0.360, 0.351 and 0.401 ns of the mean against sign-off's 0.5 ns), and the cause was not looked into.
- Full rate at a fetch latency of 100 cycles rests on a margin of about 9 cycles: the derivation (doc/plan.rst, "Patch port and buffers") gives full rate up to about 109 cycles, and the workload case with the fetch model's latency raised by plusarg to 110, outside the bench's cases, ran at 9.19 cycles a candidate on 61e3460 (not repeated on eef3a8b). A dropped block's requested candidates, up to seven, take the patch port's time like any other, so a row whose budget runs out verifies fewer candidates in that time; the later blocks of such a row take the fallback and need no requests. Rows whose search is slower than verification (the bench's worst_row, fallback, short_long and overrun cases read 9.16 to 18.59 cycles a candidate in their busy rows) run below the rate at any latency, and only the workload case is held to it.
- A block whose verdicts all arrive before its search ends is decided one cycle after its commit. The bench's fallback and worst_row cases take that path at their own latencies, and at fetch latencies of 1 and 5 cycles forced by plusarg (outside the bench's cases) the edges, fallback, random_mix, worst_row and budget cases passed on 61e3460; the bench does not assert how often it is taken. The same holds for a block within the last eight of the budget whose verdicts all arrive before its end: the budget case's two rows at a fetch latency of 4 take that path for a block that fits and for one that is dropped (a probe in a scratch copy of the RTL showed the last verdict 24 cycles ahead of the end), but the bench cannot see the timing at the ports, so a later change of the search timing could move them off it. A block of that kind cut off by a row start, and a dropped block with seven candidates requested, are not in the bench.
- Registers with a nonzero reset value (the configuration registers of ring_node, config_sync and row_control, 175 in all) stay on the free-running clock with their enables, because two-state simulation starts the synchronized reset low without an edge and a gated register then missed its reset value in the bench. The RTL's gates cover 56.4% of the registers, against 59.0% when synthesis inferred them; the verify pipeline, loaded every cycle, has none (doc/plan.rst, "Scan and clock gating").
- The worst-case row time of 10,650 cycles is a bound from the reference model with per-block costs measured in RTL simulation; the longest row measured was 10,057 cycles.
- The flow's stage stamps hash the project's files that each stage lists, the tool versions and the command, but not the installed flow's own scripts or platform files, so a changed installation needs `make clean`.
- Shift mode assumes that the tester pulses one clock at a time in capture, so it has no hold check between registers of different clocks (constraints/occlusion_filler.sdc, doc/plan.rst); the test program must keep to that.

