# Sultana-OCF occlusion filler

The occlusion filler is the stage of a 100 Hz TV frame-rate converter that sits between the motion estimator and the frame interpolator.
It takes the 8x8-block vector field of a 1366x768 panel one row at a time, finds every block labelled as covering or uncovering, searches along the foreground motion for background vectors, verifies each candidate by a one-sided match error on luma patches from the frame store, and sends the row on five row starts later with each labelled block refilled.
It is a flat IHP SG13G2 block at 120 MHz with about 30,000 cells and eight SRAM macros.

![Routed block](runs/layout.png)

The picture shows the routed block of run route-4 (runs/layout.png, rendered from the GDS by flow/scripts/save_layout_picture.py with the kit's layer colours): the four window banks in two columns in the west, the four patch buffers along the north edge in two facing pairs with the verify lanes between them, and the control logic in the south band; the vertical stripes are the TopMetal1 supply pins.

## Status

The block is **not signed off**.
The flow builds the full-size block from RTL to GDS: scan, inferred clock gates, register cloning, clock trees, global route with no overflow, detailed route and fill, the hand-off views, and a whole `signoff run` in both modes at every corner (runs/signoff.rst), in which every check but DRC finished; DRC was still running when the session's time ran out.
That run is not clean. The open items, each with its figure and cause, are in signoff/pending and below: a few setup and hold misses on SRAM inputs, hold misses in shift mode on the paths between the two clocks, slew limits, unbuffered scan ports, 6 Metal5 shorts left by the detailed router, which LVS sees too, and the stage balance at 72.3% against 75%.
Equivalence, RTL comparison, crossings, gate simulation, coverage, mutants, placement, macros, grid, antennas and IR drop pass.
The eco stage that is meant to repair them on the routed database stops in the detailed router (DRT-1010, runs/eco-1.rst) and is switched off (ECO_APPLY = 0) until that is solved.

RTL freeze: the RTL is frozen at commit bd587c2, on which every run in runs/ was made; from here on an RTL change needs a reason from a report, a review or a failing test.
The outline is fixed with it: a die of 2,375.04 x 1,202.04 um (2,854,893 um2) around a core of 2,354.88 x 1,179.36 um, which the 54% starting utilization gave at the floorplan.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock | core_clk 120 MHz, ring_clk 25 MHz | routed, func, slow corner: worst setup slack -0.151 ns (3 of 11,925 endpoints) | signoff-2 |
| Setup and hold, both clocks, every mode, with OCV | no negative slack | not met: setup -0.151 ns (func, slow); hold -0.183 ns (func, slow), -0.136 ns (func, fast), -1.331 ns (shift, slow) | signoff-2 |
| Verify latency | at most 10 cycles, fixed | 6 cycles, fixed, for all 470 candidates of the bench | checks latency on route-4 |
| Stage balance | every stage within 25% of the slowest | **72.3%** (V5 4.317 ns against V1 5.971 ns), extracted routed block | checks balance on route-4 |
| Verify fan-out after cloning | at most 32 loads, clones equivalent | 32 loads at most; equivalence passes | checks fanout on route-4; signoff-2 equiv |
| Static IR drop | at most 3% per rail | VDD 0.19% (2.25 mV), VSS 0.18% (2.13 mV), fed over the TopMetal1 pins | signoff-2 |
| Throughput | 9 cycles a candidate, 72 a block | 9.00 and 72.00 | bench workload |
| Cells | about 30,000 (ceiling 60,000) | 29,878 logic cells and 8,773 synthesis buffers | synth-1 |
| Starting utilization | 54% | 54.3% of a 2,354.88 x 1,179.36 um core | placed-check |
| Coverage | 90% of lines and branches | 99.84% and 98.39% | bench record; the coverage check passes again in signoff-2 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | bench record; signoff-2 passes with the same three survivors |
| Global route | no overflow | 0 | route-4 |
| Detailed route | no violation | 6 Metal5 shorts, 5 of them on tie-cell nets to SRAM BIST and mask pins | signoff-2 |
| DRC | clean | not judged: stopped unfinished | signoff-2 |
| LVS | clean | 10 of 11 items pass; the 6 shorts join 4 groups of nets | signoff-2 |
| Power | (reported) | 40.4 mW at the typical corner with the workload's activity | signoff-2 |

## Using the repository

You need the installed `signoff` command (version 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout with its Python module, and Python 3 with numpy and pytest.
`signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final` | One flow stage each; a stage reruns only when the content of its inputs changes |
| `make views` | From the routed block, into build/views/: GDS, LEF abstract, Liberty for the slow, typical and fast corners (a session each), final netlist, SPEF, and an SDC for each mode |
| `make checks` | The project's own checks on the routed block: four-state RTL run, scan shift through every chain, verify latency, stage balance, fan-out |
| `make signoff` | Every stage from a clean checkout to GDS, the views, the own checks and the whole `signoff run` (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make layout-picture` | Renders the routed GDS to build/flow/layout.png (runs/layout.png is a copy) |
| `make cases` | Regenerates the bench cases in tests/cases/ from the reference model |

The flow's stages, in order: synthesis with clock gating; core sizing for 54%, macros, pins, grid and scan flops; global placement with register cloning and chain stitching; repair and legalization; clock tree with repair after it; global route with repair and antenna repair; detailed route (at most 20 iterations, two antenna rounds) and fill cells; the eco stage, which extracts the routed block, repairs what still fails and reroutes the nets that the router's last report names; then fill, the final report and the GDS.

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
| doc/ | Specification (plan.rst), interface, design review |
| runs/ | Table of runs, records and report excerpts |

## Open items

- The eco stage does not reroute: after its repairs the detailed router stops with DRT-1010 (a non-orthogonal wire) on the edited nets (runs/eco-1.rst), so ECO_APPLY = 0 passes the routed block on unchanged. Its analysis extracted the block in the same session, which drops the router's patches: the first whole sign-off run read 9,514 Metal2 to Metal4 minimum-area markers from that, and the stage now passes the routed file on as it is. Whether the dropped patches also cause DRT-1010 is not known yet.
- Timing (signoff/pending): setup misses by 0.151 ns on 3 paths from block_search into bank 1's A_MEN; hold misses on SRAM data inputs by up to 0.183 ns; in shift mode 70 functional paths between core_clk and ring_clk miss hold by up to 1.331 ns, because the flow's constraints never time their hold while shift mode treats the clocks as related.
- Slew: 19 pins over at the slow corner (worst 3.887 ns against 2.507 on a net to two inferred clock gates that also carries an antenna diode); the clock-pin slew reaches 170 ps at 4 read registers of bank 3 at the typical corner (limit 150).
- scan_in[7] and scan_out[0-7] meet logic with no buffer, because the chains are stitched after the flow buffers the ports.
- The detailed router leaves 6 Metal5 shorts over the SRAMs after 20 iterations and two antenna rounds (runs/route-4.rst); 5 of them are on nets from tie cells to SRAM BIST and mask pins, which cross the macros on Metal5. LVS sees them as 4 groups of joined nets.
- Stage balance: V5 is 72.3% of V1 on the routed block; V1's worst path runs from a clone of lane 15's fraction register to a register of lane 14.
- The global router counts no Metal5 capacity over a macro when Metal5 is its top layer; the flow gives it TopMetal1 with no capacity instead (flow/scripts/fastroute.tcl, runs/route-3.rst), and sign-off's routing check confirms that no signal is above Metal5.
- Three mutants survive: two stop the row scan from leaving a state that then drives nothing different from idle, and one reloads a status count in a cycle where no verdict can arrive. Assertion runs of a scratch copy through all twelve cases support this; it is not proved.
- The mid-frame ring reset case sends six-byte frames, whose payload after the release is too short to form a false frame, so it shows only that a node does not keep its byte count across the reset.
- The RTL instantiates no clock gate, though the requirements ask for clock gates behind a wrapper: gates written through a wrapper raced their data in zero-delay simulation, so synthesis infers them (runs/bench.rst).
- The worst-case row time of 10,650 cycles is a bound from the reference model with per-block costs measured in RTL simulation; the longest row measured was 10,057 cycles.
- The flow's stage stamps hash the project's files that each stage lists, the tool versions and the command, but not the installed flow's own scripts or platform files, so a changed installation needs `make clean`.
- flow/scripts/route_layers.tcl names a check_routed.tcl that does not exist; sign-off's routing check is what confirms the layers. The comment is corrected with the next change to the route stage, whose stamp it is part of.
