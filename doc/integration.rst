Occlusion filler integration
============================

The occlusion filler is delivered as a flat hard block for IHP SG13G2: one rectangle with its signal pins on all four edges, its supply on vertical TopMetal1 stripes, and eight SRAM macros inside.
It runs on two clocks, core_clk at 120 MHz and ring_clk at 25 MHz, which are asynchronous to each other.
You place it from its LEF abstract, time it at chip level from its Liberty views and the port budgets below, and feed its supply from TopMetal2, which the block leaves to the chip.
The behaviour at the ports is specified in the interface description (doc/interface.rst), and the structure behind it in the plan (doc/plan.rst).

The pin map in this guide is that of the present floorplan (flow/scripts/pins.tcl).
The measured figures come from run route-19 (runs/route-19.rst), the block of release 1.6, with a diode at every SRAM input that logic drives and beside every cell input that an SRAM output drives, and from its sign-off run signoff-24, in which the project's own checks ran too.

Outline
-------

The block's origin is its lower-left corner, at (0, 0) in the abstract, and the pin map below is given for the block placed unrotated (north up).

.. list-table:: Outline
   :header-rows: 1

   * - Box
     - West (um)
     - South (um)
     - East (um)
     - North (um)
   * - Die
     - 0
     - 0
     - 2375.04
     - 1202.04
   * - Core
     - 10.08
     - 11.34
     - 2364.96
     - 1190.70

The die measures 2,375.04 x 1,202.04 um (2,854,893 um2), and the outline is fixed.

Pins
----

The pins form groups, and each group is placed along its edge in the order of the tables on a fixed pitch, centred in its span.
The pitch is a whole number of routing tracks, so every pin lies on a track.
Pins on the west and east edges are on Metal3, on its 0.42 um horizontal tracks, and pins on the north and south edges are on Metal2, on its 0.48 um vertical tracks.
Each pin is a rectangle 0.2 um wide that reaches 0.8 um into the block from the die edge.

Positions are those of the pin centre along the edge: y on the west and east edges, x on the north and south edges.
A bus occupies consecutive pins, bit 0 first, so its bit k is at the first pin plus k times the pitch.
Positions rise from south to north on the west and east edges, and from west to east on the north and south edges.
The pitch of a single pin is that of its group.

The budget columns give the SDC's external delay (-max) in each mode, in ns, for the clock of the Clock column.
Every budget counts from that clock's mean arrival at the block's registers, not from the clock pin (see "Clocks").
For an input it is the time that the chip may take, from its own launching edge to the block's pin.
For an output it is the time that the chip needs, from the block's pin to its own capturing edge, setup included.
Every -min delay is 0, so the chip must hold an input until the clock has reached the block's registers, and an output may change right after that.
In shift mode every clock runs at 40 ns, and each port that switches is given 10 ns of it.
Every input is assumed to be driven by sg13g2_buf_4 and every port to see 10 fF.

.. list-table:: Pins on the west edge
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - First pin (um)
     - Pitch (um)
     - Clock
     - Func (ns)
     - Shift (ns)
   * - vec_in_data[31:0]
     - in
     - Metal3
     - 973.98
     - 4.20
     - core_clk
     - 3.3
     - 10.0
   * - vec_in_valid
     - in
     - Metal3
     - 1108.38
     - 4.20
     - core_clk
     - 3.3
     - 10.0
   * - vec_in_row_start
     - in
     - Metal3
     - 1112.58
     - 4.20
     - core_clk
     - 3.3
     - 10.0
   * - vec_in_ready
     - out
     - Metal3
     - 1116.78
     - 4.20
     - core_clk
     - 3.3
     - 10.0
   * - ring_in_data[7:0]
     - in
     - Metal3
     - 1123.92
     - 5.46
     - ring_clk
     - 16.0
     - 10.0
   * - ring_in_valid
     - in
     - Metal3
     - 1167.60
     - 5.46
     - ring_clk
     - 16.0
     - 10.0

.. list-table:: Pins on the east edge
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - First pin (um)
     - Pitch (um)
     - Clock
     - Func (ns)
     - Shift (ns)
   * - vec_out_data[31:0]
     - out
     - Metal3
     - 36.54
     - 7.98
     - core_clk
     - 3.8
     - 10.0
   * - vec_out_valid
     - out
     - Metal3
     - 291.90
     - 7.98
     - core_clk
     - 3.8
     - 10.0
   * - ring_out_data[7:0]
     - out
     - Metal3
     - 303.24
     - 9.66
     - ring_clk
     - 16.0
     - 10.0
   * - ring_out_valid
     - out
     - Metal3
     - 380.52
     - 9.66
     - ring_clk
     - 16.0
     - 10.0

The patch request sits above the window and the queue, and the patch response above the two lane channels: bits 0 to 71 (frame a) over lane channel 0 and bits 72 to 143 (frame b) over lane channel 1.

.. list-table:: Pins on the north edge
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - First pin (um)
     - Pitch (um)
     - Clock
     - Func (ns)
     - Shift (ns)
   * - patch_req_data[47:0]
     - out
     - Metal2
     - 41.28
     - 9.60
     - core_clk
     - 4.2
     - 10.0
   * - patch_req_valid
     - out
     - Metal2
     - 502.08
     - 9.60
     - core_clk
     - 4.2
     - 10.0
   * - patch_req_ready
     - in
     - Metal2
     - 511.68
     - 9.60
     - core_clk
     - 4.2
     - 10.0
   * - patch_rsp_valid
     - in
     - Metal2
     - 842.88
     - 4.80
     - core_clk
     - 4.2
     - 10.0
   * - patch_rsp_credit
     - out
     - Metal2
     - 847.68
     - 4.80
     - core_clk
     - 4.2
     - 10.0
   * - patch_rsp_data[71:0]
     - in
     - Metal2
     - 852.48
     - 4.80
     - core_clk
     - 4.2
     - 10.0
   * - patch_rsp_data[143:72]
     - in
     - Metal2
     - 1759.20
     - 4.80
     - core_clk
     - 4.2
     - 10.0

Each chain's scan_in and scan_out pair sits under its eighth of the core, and the clocks, resets and test controls sit in the middle of the south edge.
The scan ports of chains 0 to 6 keep a quarter of the period in functional operation (2.083 ns of 8.333 ns), so that they are timed there too.
The resets have no budget but a bound of 8.0 ns from the pin to every register they reach, with no hold check, and scan_mode and scan_en are held constant where the table says so.

.. list-table:: Pins on the south edge
   :header-rows: 1

   * - Port
     - Direction
     - Layer
     - First pin (um)
     - Pitch (um)
     - Clock
     - Func (ns)
     - Shift (ns)
   * - scan_in[0]
     - in
     - Metal2
     - 152.64
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_out[0]
     - out
     - Metal2
     - 162.24
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_in[1]
     - in
     - Metal2
     - 446.88
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_out[1]
     - out
     - Metal2
     - 456.48
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_in[2]
     - in
     - Metal2
     - 741.12
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_out[2]
     - out
     - Metal2
     - 750.72
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_in[3]
     - in
     - Metal2
     - 1035.36
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_out[3]
     - out
     - Metal2
     - 1044.96
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - ring_rst_n
     - in
     - Metal2
     - 1163.52
     - 9.60
     - none
     - bound 8.0
     - bound 8.0
   * - ring_clk
     - in
     - Metal2
     - 1173.12
     - 9.60
     - ring_clk
     - period 40
     - period 40
   * - scan_mode
     - in
     - Metal2
     - 1182.72
     - 9.60
     - none
     - held 0
     - held 1
   * - scan_en
     - in
     - Metal2
     - 1192.32
     - 9.60
     - core_clk
     - held 0
     - 10.0
   * - core_clk
     - in
     - Metal2
     - 1201.92
     - 9.60
     - core_clk
     - period 8.333
     - period 40
   * - core_rst_n
     - in
     - Metal2
     - 1211.52
     - 9.60
     - none
     - bound 8.0
     - bound 8.0
   * - scan_in[4]
     - in
     - Metal2
     - 1330.08
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_out[4]
     - out
     - Metal2
     - 1339.68
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_in[5]
     - in
     - Metal2
     - 1624.32
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_out[5]
     - out
     - Metal2
     - 1633.92
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_in[6]
     - in
     - Metal2
     - 1918.56
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_out[6]
     - out
     - Metal2
     - 1928.16
     - 9.60
     - core_clk
     - 2.083
     - 10.0
   * - scan_in[7]
     - in
     - Metal2
     - 2212.80
     - 9.60
     - ring_clk
     - 10.0
     - 10.0
   * - scan_out[7]
     - out
     - Metal2
     - 2222.40
     - 9.60
     - ring_clk
     - 10.0
     - 10.0

The project's abstract check (`make abstract`) reads these tables and holds the LEF abstract and the Liberty views to them.

Supplies
--------

The block has one supply, VDD at 1.2 V nominal, and one ground, VSS.
The SRAM periphery and arrays run from VDD too.
Both are brought out as vertical TopMetal1 stripes over the whole height of the core, which are the block's supply pins.
The stripes of the two nets alternate, 15 um apart.

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Use
     - Layer
     - Stripes
     - West edge of the first (um)
     - Pitch (um)
     - Width (um)
   * - VDD
     - power
     - TopMetal1
     - 78
     - 37.58
     - 30.00
     - 2.20
   * - VSS
     - ground
     - TopMetal1
     - 79
     - 22.58
     - 30.00
     - 2.20

The VDD stripes run from y = 11.12 to 1,190.92 um and the VSS stripes from y = 10.71 to 1,191.33 um (to 1,190.92 um over the patch buffers).
Feed every stripe from your TopMetal2 grid, with TopVia2 arrays spread along its length.
The block's static drop was measured with the stripes fed over their whole length, as 0.18% (2.21 mV) with the workload's activity at the typical corner, at 45.4 mW or about 38 mA (signoff-24).
The chip's drop and the block's drop share the limit of 3%, so your grid may drop at most 2.81% (33.7 mV at 1.2 V) from the supply to the stripes.
A grid that feeds the stripes at fewer points than their whole length raises the block's own share above the measured figure.

TopMetal2 and TopVia2 are left to the chip, and the block has no pin or obstruction on them.
The abstract obstructs the whole die on Metal1 to Metal5 and on TopMetal1, so your router crosses the block only on TopMetal2, and reaches the signal pins from outside the die edge.

Clocks
------

core_clk and ring_clk are asynchronous to each other in functional operation, and every signal that crosses between them goes through the configuration crossing (doc/plan.rst, "Configuration ring and crossings").
Their phase is free.
ring_clk must run at a tenth to a half of core_clk's frequency (12 to 60 MHz at 120 MHz), and a clock may stop only while its own reset is asserted.
In shift mode both clocks are driven in phase from the tester's shift clock at 40 ns.

Each clock pin drives its own tree inside the block.
The insertion delay is the mean clock arrival at the block's registers, from the clock pin, with SRAM clock pins and clock gates left out.
The skew is the spread of that arrival over the registers.
The port budgets count from the insertion delay, so give each clock pin the insertion delay of its corner when you balance the chip's tree, and the chip's registers will meet the block's at the same edge.

.. list-table:: Insertion delay and skew at the registers
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay (ns)
     - Skew (ns)
     - Run
   * - core_clk
     - slow
     - 2.369
     - 0.670
     - route-19
   * - core_clk
     - typical
     - 1.513
     - 0.431
     - route-19
   * - core_clk
     - fast
     - 1.042
     - 0.301
     - route-19
   * - ring_clk
     - slow
     - 1.135
     - 0.085
     - route-19
   * - ring_clk
     - typical
     - 0.724
     - 0.049
     - route-19
   * - ring_clk
     - fast
     - 0.490
     - 0.043
     - route-19

The figures come from the views of route-19 (build/views/reports/clocks_CORNER.rpt, written by `make views`), with each corner in a session of its own; sign-off's clocks check read the same mean arrivals.
At the slow corner in signoff-24 the registers on port paths lay within 0.401 ns of the mean arrival.

The clock pins are timed with sg13g2_buf_4 driving them, and the clock-pin slew inside the block reached 89.3 ps at the typical corner in signoff-24, against 150 ps.
Drive each clock pin at least as strongly, so that its slew at the pin is no worse.

Resets
~~~~~~

Each clock domain has its own reset, active low, and each can be asserted while the other domain runs.
Both are asserted asynchronously and released synchronously inside the block, through a two-stage synchronizer of their own clock, so you may release them at any time relative to the clock.
Keep each reset pin free of glitches, because a pulse on it resets its domain.

=============  ========  ====================================================================================
Reset          Clock     Behaviour
=============  ========  ====================================================================================
core_rst_n     core_clk  While low, no vector, request or credit moves: vec_in_ready, vec_out_valid, patch_req_valid and patch_rsp_credit are low. The logic leaves reset two core_clk cycles after the pin rises. The fetch unit must reset with the same pin and start again at 18 credits. The status registers keep their last values until the core's first status set arrives, within 1 us at the rated clocks, and then read 0.
ring_rst_n     ring_clk  While low, the ring forwards nothing (ring_out_valid and ring_out_data are 0), and the core keeps its last configuration. After release the registers hold their reset values, which reach the core within 1 us at the rated clocks. The status registers read 0 until the next status set arrives, within 1 us at the rated clocks. That first set can describe a row older than the last one that ended during the reset, and the newest follows.
=============  ========  ====================================================================================

With scan_mode high the synchronizers are bypassed, so that the tester drives every register's reset directly.

Row timing and the patch port
-----------------------------

The block sends each row on exactly five row starts after it arrived.
Output row r leaves when input row start r+5 arrives: if vec_in_row_start is high in core cycle c, vec_out_valid is high in cycles c+8 to c+178 and carries columns 0 to 170 of row r.
The east output has no back-pressure, so the frame interpolator must take every entry.
After core reset the first output row leaves at the sixth row start.

Row starts must be at least 384 core cycles apart.
In normal operation they come every 12,000 core cycles or more, and a row that cannot be processed in its row period leaves with its undecided blocks unchanged and counted as overruns.

The fetch unit on the north port binds frame n when it accepts a request, and advances n at the fifth row start of each new frame, when processing of that frame's row 0 begins.
It keeps the older frames until then, because the last four rows of a frame are processed while the next frame's rows 0 to 3 arrive.
It starts with 18 credits after core reset, spends one for each response row it sends, and gets one back in every cycle in which patch_rsp_credit is high.
It resets with core_rst_n, drops its queued requests and any partly sent response, and starts again at 18 credits.
With a fetch latency of at most 100 core cycles from an accepted request to its first response row, the block verifies one candidate every nine cycles while its search finds candidates faster than that.
The interface description gives the full rules ("Filled output", "Patch request" and "Patch response").

Test
----

The block has full scan in eight chains of sg13g2_sdfrbpq_1 flip-flops.
No chain crosses between the clocks, and none ends on a synchronizer's first stage.

=====  ========  =====  ===========  ============
Chain  Clock     Flops  Scan input   Scan output
=====  ========  =====  ===========  ============
0-6    core_clk  784-5  scan_in[k]   scan_out[k]
7      ring_clk  274    scan_in[7]   scan_out[7]
=====  ========  =====  ===========  ============

The lengths are those of route-19 (785 flops in chains 0, 1, 3 and 5, 784 in chains 2, 4 and 6), and the chains are stitched again by location on every build.
Scan test sets scan_mode high, which bypasses the reset synchronizers, and scan_mode changes only while both clocks are stopped.
scan_en selects shift and drives the test enable of every clock gate.
Shift runs at 25 MHz (40 ns) on both clocks together.
In capture the tester must pulse one clock at a time, because shift mode has no hold check between registers of different clocks.
In functional operation scan_en and scan_mode are held low.

Antennas
--------

The flow places an sg13g2_antennanp diode beside the first cell of the net of every input port, clocks and resets included, before global routing.
The chip's wire into a block input therefore meets a diode inside the block, and the block's gates are protected against it.
The abstract carries no antenna figures, so your antenna checker sees neither these diodes nor the block's gates.

Each SRAM input that logic drives has a diode just outside the macro's halo, and each cell input that an SRAM output drives has one beside its cell.
`make antenna-gds` measures the antenna ratios on the block's GDS with the SRAMs' own metal and gates, counting a diode or driver only from the metal layer that joins it to the gate.

Every output is driven by a buffer inside the block.
The chip must check the antenna rule on its own wiring, and in particular at the inputs of the gates that it drives from the block's outputs, where the block's driver is not visible to it.

Fill and density
----------------

The block carries no metal or active fill, because the kit's filler fills only inside the chip's seal ring.
Your fill run therefore fills the block's area too, and that fill is not in the block's extraction or its Liberty views, so its effect on the block's timing is not known (the thinnest margin is hold at the fast corner, +0.053 ns on route-19).
The kit's density rules, run alone on the block, find it below the global minimum of 35% on Activ and on Metal1 to Metal5, and below 25% on TopMetal1 (runs/density-1.rst).
With a seal ring drawn around a copy of route-15's block, whose layers differ from route-16's by at most 0.15 points, one pass of the kit's filler left it below those minima, as the table shows, and left 1 to 15 windows of 800 x 800 um below 25% on each metal layer.

==========  ========================  ==================================  =======
Layer       Block alone (route-16)    After the kit's fill (route-15)     Minimum
==========  ========================  ==================================  =======
Activ       29.65%                    32.25%                              35%
Metal1      27.80%                    28.10%                              35%
Metal2      16.65%                    22.15%                              35%
Metal3      20.23%                    23.10%                              35%
Metal4      19.30%                    25.00%                              35%
Metal5       9.11%                    20.15%                              35%
TopMetal1   14.28%                    14.24%                              25%
==========  ========================  ==================================  =======

The flow's own fill (OpenROAD's density_fill with the platform's rules) would, by an estimate from its area, still leave the block below the same minima (runs/density-1.rst), so the block is delivered without it.
Plan the chip's fill with this in mind: the global figures are judged over the whole chip, but the windows over the block need more fill than one pass of the kit's filler gives.

What sign-off covered
---------------------

The block was checked alone by the project's sign-off on route-19 (signoff-24, SIGNOFF PASS): function, logic equivalence, the crossings, placement, the grid, antennas, routing, IR drop, power, setup and hold in both modes at the slow, typical and fast corners, slew, capacitance and fanout, the clocks, the constraints, DRC and LVS all passed.
The project's own checks passed in the same run: the antenna ratios on the GDS with the SRAMs' own metal and gates (one standard-cell net at 202.1, within the 220 that may stand against the limit of 200), the four-state run, the scan shift through all eight chains, the verify latency of 6 cycles, stage balance at 78.5%, the verify fan-out of 15 loads at most, and the abstract check (runs/route-19.rst).

=========================================  ==============================================================
Left out                                   Reason
=========================================  ==============================================================
The kit's extra DRC rule set               Left out as a release run leaves it out above 10,000 cells; run alone to its end on route-17's GDS, it marked nothing; not run on route-18's or route-19's
The inside of the SRAM macros              Checked by sign-off as black boxes; the kit's main rule set on the merged GDS marks 16 offgrid Metal1 pin corners in the kit's cell RM_IHPSG13_1P_BLDRV, and nothing else
Density                                    Not checked by sign-off; the kit's density deck run alone fails at the block (see Fill and density)
Timing of the block inside the chip        Sign-off times the block alone against its port budgets, and the chip times it from its Liberty views
The Liberty views against the layout       Not compared by sign-off
=========================================  ==============================================================

The Liberty views are written from the nominal extraction at every corner, while sign-off and the hand-off reports scale wire capacitance by 1.12 at the slow corner and 0.88 at the fast one.

Views
-----

`make views` builds the hand-off views from the routed block into build/views/, running the flow's stages first where their inputs have changed.
Each Liberty view is written in a session with only its own corner loaded, from the functional constraints without the input driving cell, and its arcs include the block's clock insertion delay.

=========================================  =====================================================================
File                                       Contents
=========================================  =====================================================================
occlusion_filler.lef                       Abstract: outline, pins, supply stripes and obstructions
occlusion_filler.gds                       Layout
occlusion_filler.v                         Netlist of the routed block
occlusion_filler.spef                      Extracted parasitics, nominal
occlusion_filler_slow.lib                  Timing model at 1.08 V and 125 C
occlusion_filler_typ.lib                   Timing model at 1.20 V and 25 C
occlusion_filler_fast.lib                  Timing model at 1.32 V and -40 C
occlusion_filler_func.sdc                  Constraints of the functional mode, as read after the clock tree
occlusion_filler_shift.sdc                 Constraints of the shift mode, as read after the clock tree
reports/timing_MODE_CORNER.rpt             Setup and hold for each mode (func, shift) and corner (slow, typ, fast)
reports/clocks_CORNER.rpt                  Insertion delay and skew at the registers for each corner
reports/\*.log                              Logs of the project's latency, balance and fanout checks, copied by `make handoff` after `make checks`
=========================================  =====================================================================

Run `make abstract` after `make views` to hold the abstract and the Liberty views to the pin map of this guide.
The timing reports read the routed block with its extraction scaled to each corner, and the committed constraints in one session for each mode and corner.
