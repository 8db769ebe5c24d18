# Sultana-OCF occlusion filler

The occlusion filler is the stage of a 100 Hz TV frame-rate converter that sits between the motion estimator and the frame interpolator.
It takes the 8x8-block vector field of a 1366x768 panel one row at a time, finds every block labelled as covering or uncovering, searches along the foreground motion for background vectors, verifies each candidate by a one-sided match error on luma patches from the frame store, and sends the row on five row starts later with each labelled block refilled.
It is a flat IHP SG13G2 block at 120 MHz with about 30,000 cells and eight SRAM macros.

![Placed block](runs/placed.png)

The picture shows the placed block of run place-4 (registers coloured by unit, congestion of a trial global route in red): the four window banks in the west, the four patch buffers along the north edge in two facing pairs with the verify lanes between them, and the control logic in the south band.

## Status

The block is **not signed off**.
The RTL, the reference model and the testbench are complete at full size (LANES = 16, eight SRAM macros), and the bench, coverage and mutant checks of `signoff` pass.
The flow places the block on the designed floorplan with scan, inferred clock gates and register cloning, and meets setup with margin at placement; the clock tree builds.
Global routing still overflows over the window banks and two of the patch buffers (runs/route-1.rst), so there is no routed database, GDS or hand-off view yet, and no whole `signoff run` has been made.
Every check that waits for a routed database is listed in signoff/pending.
RTL freeze has not been declared.

The figures below come from the runs named beside them (runs/README.rst). The RTL has not changed since commit bd587c2, on which every run was made; after place-4 the flow scripts widened the cloning scope to every patch_buffer register and changed the placement report and picture, and the committed flow was run again through global placement by the CI command.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock | core_clk 120 MHz, ring_clk 25 MHz | placed, slow corner: setup slack +0.056 ns, no failing endpoint | place-4 |
| Setup and hold, both clocks, every mode, with OCV | no negative slack after routing | not measured: no routed database | |
| Verify latency | at most 10 cycles, fixed | 6 cycles, fixed (netlist count; bench: all 470 candidates) | checks latency on synth-1 |
| Stage balance | every stage at least 75% of the slowest | 86.3% (V3 4.78 ns against V2 5.54 ns), estimated parasitics after the clock tree | checks balance on cts-1 |
| Verify fan-out after cloning | at most 32 loads | 32 (fraction clones) | checks fanout on cts-1 |
| Static IR drop | at most 3% per rail | not measured: no routed database | |
| Throughput | 9 cycles a candidate, 72 a block | 9.00 and 72.00 | bench workload |
| Cells | about 30,000 (ceiling 60,000) | 29,878 logic cells and 8,773 synthesis buffers | synth-1 |
| Starting utilization | 54% | 54.3% of a 2,354.88 x 1,179.36 um core | placed-check on place-4 |
| Coverage | 90% of lines and branches | 99.84% and 98.39% | bench record |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | bench record |

## Using the repository

You need the installed `signoff` command (version 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, and Python 3 with numpy and pytest.
`signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `final` | One flow stage each; a stage reruns only when the content of its inputs changes |
| `make views` | GDS, LEF abstract, Liberty for each corner, final netlist, SPEF and SDC from the routed database |
| `make checks` | The project's own checks (four-state RTL run, scan shift, verify latency, stage balance, fan-out) |
| `make signoff` | Every stage from a clean checkout to GDS, the views, the own checks and the whole `signoff run` |
| `make cases` | Regenerates the bench cases in tests/cases/ from the reference model |

The block is flat, so there is no hierarchy to time flat.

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

- Global routing overflows by 2,473 after the clock tree, in the tiles over the east window column and patch buffers A0 and B0 (runs/route-1.rst). The global router counts no capacity on Metal5 over a macro when Metal5 is the top routing layer, although the macros obstruct only Metal1 to Metal4. Wider gaps, the patch request pins moved into lane channel 0 and a band above the patch buffers were tried and not kept (runs/place.rst, place-5 and place-6).
- Everything after global routing: detailed routing, antennas, fill, GDS, the hand-off views, the whole `signoff run`, the IR drop and the RTL freeze.
- Three mutants survive: two stop the row scan from leaving a state that then drives nothing different from idle, and one reloads a status count in a cycle where no verdict can arrive. Assertion runs of a scratch copy through all twelve cases support this; it is not proved.
- The mid-frame ring reset case sends six-byte frames, whose payload after the release is too short to form a false frame, so it shows only that a node does not keep its byte count across the reset.
- The RTL instantiates no clock gate: gates written through a wrapper raced their data in zero-delay simulation, so synthesis infers them (runs/bench.rst).
- The worst-case row time of 10,650 cycles is a bound from the reference model with per-block costs measured in RTL simulation; the longest row measured was 10,057 cycles.
- The flow's stage stamps hash the project's files, the tool versions and the command, but not the flow's own scripts or platform files, so a changed installation needs `make clean`.
- The block is flat, so there is no hierarchy to time flat.
