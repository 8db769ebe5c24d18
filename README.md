# Sultana-OCF occlusion filler

The occlusion filler is the stage of a 100 Hz TV frame-rate converter that sits between the motion estimator and the frame interpolator.
It takes the 8x8-block vector field of a 1366x768 panel one row at a time, finds every block labelled as covering or uncovering, searches along the foreground motion for background vectors, verifies each candidate by a one-sided match error on luma patches from the frame store, and sends the row on five row starts later with each labelled block refilled.
It is a flat IHP SG13G2 block at 120 MHz with about 30,000 cells and eight SRAM macros.

![Placed block](runs/placed.png)

The picture shows the placed block of run place-3: the four window banks in the west, the four patch buffers along the north edge in two facing pairs with the verify lanes between them, and the control logic in the south band.

## Status

FILL_STATUS

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
FILL_TABLE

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

FILL_OPEN
