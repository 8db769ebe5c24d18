Occlusion filler
================

The occlusion filler sits between the motion estimator and the frame interpolator of a 100 Hz frame-rate converter.
It receives the 8x8-block vector field of a 1366x768 panel, 171 blocks a row and 96 rows a frame, one row at a time.
Every block that the estimator labels as covering or uncovering gets a background vector: the filler searches along the foreground motion for background candidates, verifies each one by a one-sided match error on luma patches from the frame store, and writes the best one back.
Each row leaves exactly five row starts after it arrived, because the interpolator's line timing is built on that delay.

The block is flat, on IHP SG13G2, clocked at 120 MHz, with eight SRAM macros.
The port-level behaviour is specified in the interface description (doc/interface.rst), which you need beside this guide when you build a testbench or a neighbouring unit.

.. contents::
   :local:
   :depth: 1

Normal operation
----------------

A row enters on the west port as 171 vector entries after a one-cycle row start.
It is written into the vector window, four single-port banks that hold the last ten rows.
At the fifth row start after its own, row r has rows r-5 to r+3 around it in the window, and its processing begins.

Processing scans row r in column order.
For each labelled block the search unit steps along the block's own vector and collects up to eight background candidates into a 16-entry queue.
At the same time it walks the row for the fallback vector.
The patch request unit sends each committed candidate north to the fetch unit, which returns two 9x9 luma patches, one from each frame of the pair in which the background is visible.
The rows of the patches land in a pair of patch buffers, and the verify pipeline interpolates both patches to the candidate's quarter-pel position and sums the absolute differences over the 8x8 block.
The fill decision takes the passing candidate with the lowest SAD, or else the fallback, and writes the result back into the window in place.
At row start r+5 row r leaves on the east port, 171 consecutive entries from a fixed cycle after the row start.

The configuration registers sit on the chip's daisy-chained register ring, which runs on its own 25 MHz clock.
The ring side sends the whole configuration set to the core continuously, and the core side sends the status back the same way.

Units
~~~~~

================  ==========================================================================
Unit              Job
================  ==========================================================================
occlusion_filler  Top: units, wrappers, reset synchronizers, scan ports
row_control       Frame start, row number, row slots, processing and output schedule, budget
vector_window     Four window_bank wrappers (512x32), addressing, arbitration, input buffer
block_search      Row scan, label test, direction, steps, candidate test, fallback walk
candidate_queue   16-entry register queue of candidates
patch_request     Patch origins and fractions, request register
patch_buffer      Four buffer_ram wrappers (512x64), ninth-pel registers, credits, read order
verify_lane       One pel column: horizontal and vertical interpolation of both frames, difference
sad_accumulator   One per slot: adder tree over its lanes, accumulation over the block
verdict_stage     Threshold and best-so-far compares, registered verdict
fill_decision     Per-block decision, write-back, row status
vector_output     Output row read and emission
ring_node         Ring protocol and configuration registers (ring_clk)
config_sync       Configuration to core_clk and status back, each under a four-phase handshake
reset_sync        Reset synchronizer with scan bypass
bit_sync          Two-stage synchronizer
clock_gate        Wrapper of the kit's clock gate with test enable
================  ==========================================================================

Clocks and modes
----------------

=========  ========  =======  ==========================================================
Clock      Period    Source   Use
=========  ========  =======  ==========================================================
core_clk   8.333 ns  pin      Everything but the ring
ring_clk   40 ns     pin      ring_node and the ring half of config_sync
=========  ========  =======  ==========================================================

The two clocks are asynchronous.
Every signal that crosses between them goes through config_sync.

The block has two modes.
In the functional mode both clocks run at speed with scan_en and scan_mode low.
In the shift mode both clocks run at 40 ns with scan_mode high, and scan_en is free.
The tester drives both clocks from its shift clock in phase, so shift mode times them as related clocks.
No scan chain crosses between them, and in capture the tester pulses one clock at a time, so the paths from registers of one clock to registers of the other are timed for setup only.
Timing is signed off at the slow corner (1.08 V, 125 C) for setup and hold, and at the fast corner (1.32 V, -40 C) for hold, with 5% on-chip variation on cells and nets, 0.25 ns setup and 0.05 ns hold uncertainty.

Resets
------

Each clock domain has its own reset pin, asserted asynchronously and released through a two-stage synchronizer of its own clock.
With scan_mode high the synchronizers are bypassed, so that the tester controls the resets directly.

A core reset alone clears the window's row tags, the queue, the patch buffers' state, the verify pipeline's control and the row schedule.
While it is asserted no vector, request or credit moves: vec_in_ready, vec_out_valid, patch_req_valid and patch_rsp_credit are low.
The fetch unit across the channel resets with the same pin and starts again at 18 credits.
After release the block counts the frame gap from the release, so rows pass through unfilled until the first row start that follows a gap of at least FRAME_GAP cycles.
No output leaves for a row that started before the reset.
The core uses the configuration reset values until the ring side's next set arrives, within 1 us at the rated clocks.

A ring reset alone clears the ring registers to their reset values and stops the ring: nothing is forwarded while it is asserted.
The core keeps its last configuration meanwhile.
After release the reset values are sent to the core and take effect at the next row start, and the node ignores frame contents until it has seen an idle cycle on ring_in.

Row schedule
------------

===============  ==============================================================
Row period       What happens to row r
===============  ==============================================================
r                Row r is written into the window
r+1 to r+3       Row r is a lower neighbour of the rows being processed
r+4              Row r is processed (scan, search, verify, fill)
r+5              Row r leaves on the east port; rows above it are still searched
r+10             Row r's slot is overwritten by row r+10
===============  ==============================================================

The slot of a row comes from a counter that advances modulo 10 at every row start, whatever the frame, so a slot is reused exactly ten row starts later.
The row number (0 to 95) is kept beside the slot and serves only the picture-edge tests.
Each slot also keeps how many columns its row wrote; because entries arrive in column order, columns past that count read as unlabelled zero vectors.

Bank map
~~~~~~~~

A block in column c of the row in slot s is held in bank c mod 4 at word 43s + floor(c/4).
Ten slots use 430 of the 512 words of each bank.
Four consecutive columns lie in four different banks at the same word, which lets the fallback walk and the row scan read four columns in one cycle.

Bank access
~~~~~~~~~~~

Each bank is single-ported.
The output read has the highest priority, because its timing is fixed and it has no back-pressure.
Then come the fill write-back, the search reads and last the input write.
An input entry that cannot be written waits in the two-entry buffer behind the west port, and vec_in_ready falls.
Every entry of that buffer carries its slot and column, so a stalled entry still lands in its own row when a row start arrives meanwhile.

Frames
~~~~~~

The input carries no frame marker.
A row start that follows a gap of at least FRAME_GAP cycles is a frame start, and its row is row 0.
Rows before the first frame start after core reset, rows numbered above 95 and every row while ENABLE is 0 pass through unfilled.

Search
------

For a labelled block at p with its own vector v as the foreground vector, the step d is v quantized to one of the eight neighbouring blocks (doc/interface.rst, "Search").
A covering block steps along +d, where the foreground moves to, and an uncovering block along -d.
A visited block is a candidate if it is unlabelled, lies at least DISTANCE from v in the sum of absolute component differences, and differs from every candidate already collected for the block.
The search stops at eight candidates, after STEPS steps, at the picture edge and at the window's rows.

The search unit scans row r one bank word at a time, four columns a cycle, and stops at each labelled block.
A step read is issued at most every second cycle.
The step address comes from position registers, so the registered bank data does not sit on the address loop; the label test, the background distance and the de-duplication against up to seven collected vectors take the following cycles, and after the eighth candidate at most one step read is wasted.
A step is issued only while the queue has room for every step still in flight.
The fallback walk reads one bank word of the row (four columns) in every cycle that the step loop leaves free, outward from the block, and stops once the nearest passing block on each side is known.
A whole-row walk is 42 reads, because the block's own word is already held from the scan.

=================================================  ==============
Work                                               Core cycles
=================================================  ==============
Row with no labelled block (scan only)             about 46
Block with a zero vector, whole-row walk           about 51
Block with eight step reads and a whole-row walk   about 59
Moving the scan to the next word                   about 3
=================================================  ==============

These figures come from directed RTL simulations of the search unit, outside the bench.

Only a search along a row can collect eight candidates.
A vertical or diagonal search stops after five rows up or three rows down, at the edge of the window, so a row can hold at most 171 x 5 = 855 candidates.

Budget
~~~~~~

A row verifies at most BUDGET candidates, 1,100 after reset.
A block is verified only if all its candidates fit in what is left of the budget; otherwise that block and every later block of the row take the fallback.
Because of the geometry above, the reset value is not reached by any input, and the budget bounds the row time only when you program it lower.
While the budget left holds a full block of eight, the block's end cannot drop it, so the queue commits each of its candidates as it is pushed and the candidate's request can leave during the search.
Nearer the end of the budget the queue commits a candidate tentatively as it is pushed if it still fits in the budget left, and its request leaves as well.
The block's end then confirms these entries, or drops the block.
A dropped block's requested entries stay in the queue until their verdicts return, marked cancelled as at a row start, and its other entries leave it at once.
A candidate beyond the budget left is never requested, so a dropped block has at most seven candidates requested.
Verdicts of tentative entries that arrive before the block's end are held out of the row's candidate count until the end confirms the block, and a dropped block's verdicts never count.

Patch port and buffers
----------------------

Candidate k goes to slot k mod 2.
Slot s has buffer A_s for frame a and buffer B_s for frame b, each holding pels 0 to 7 of a patch row in one 64-bit word; pel 8 of each row is kept in registers.
A slot's nine rows are read out in the nine cycles after its ninth row is written, while the next candidate fills the other slot.

A write never meets a read on one buffer.
The responses arrive one row a cycle at most and in order, so the next row for slot s (candidate k+2's first row) arrives at least ten cycles after candidate k's ninth row, by which time candidate k's nine reads are done.

The fetch unit starts with 18 credits, two candidates' worth, and the block returns one credit for each row read.
At most 16 candidates are outstanding, since the queue frees an entry only when its verdict arrives.
A request leaves once its entry is committed, which is when the entry is pushed for every candidate that fits in the budget left (see "Budget").
A candidate's ninth row arrives latency + 8 cycles after its request is accepted, and its verdict 16 cycles after that (1 write, 9 reads, 6 verify).
The entry that the verdict frees takes a new candidate, whose request is accepted about 11 cycles later (four search stages and the push, three request stages and the port register).
A request is therefore accepted about latency + 35 cycles after that of the candidate sixteen places earlier.
Sixteen candidates at nine cycles a candidate cover 144 cycles, so the block verifies one candidate every nine cycles up to a latency of about 109 cycles; the interface promises full rate up to 100.

Verify pipeline
---------------

For each patch with fraction (fx, fy) the interpolated pel is

.. math::

   q = ((4-f_x)(4-f_y)p_{00} + f_x(4-f_y)p_{01} + (4-f_x)f_y p_{10} + f_x f_y p_{11} + 8) \gg 4

The lanes compute it in separable form.
The horizontal pass h = (4-fx)p0 + fx p1 + 2 runs on each row as it is read, and the vertical pass ((4-fy)h0 + fy h1) >> 4 combines the held row with the new one.
Expanding the vertical pass gives the four weights exactly, and the two vertical weights sum to 4, so the bias of 2 on each row becomes the rounding constant of 8.
The only rounding comes at the end, so the result equals the direct form bit for bit at about half the area.
Nine reads give eight interpolated rows.

Each slot has eight lanes, one per pel column, and an adder tree that sums the eight absolute differences of a row and accumulates the block SAD over eight rows.
A candidate passes when its SAD is below THRESHOLD.

=====  ==========================================================  =================
Stage  Work                                                        Registers
=====  ==========================================================  =================
read   Buffer address at the macro, read data into registers       ``rd_``
V1     Horizontal interpolation of both frames, rounding bias      ``v1_``
V2     Vertical interpolation                                      ``v2_``
V3     Absolute difference and the first adder level               ``v3_``
V4     Remaining adder levels, row sum                             ``v4_``
V5     Accumulation, threshold and best-so-far compares, verdict   ``v5_``
=====  ==========================================================  =================

Each lane copies its slot's fractions into its own registers one cycle after the slot loads them, which keeps the slot-wide fan-out off the interpolation paths; the fractions hold for at least eighteen cycles, longer than a candidate spends in V1 and V2.
Synthesis would merge these equal registers into one per slot and share the weight logic between the slot's eight lanes, so the flow's synthesis script marks them to be kept and counts them (128, in build/flow/reports/.../synth_fraction_registers.txt).
After global placement the flow clones any register whose loads exceed 32: it gets a copy for each lane that its loads feed and one for the shared logic, and each group is split further by location where it still exceeds 32.

The split was first set on synthesized delays, and moved after RTL freeze because the stage-balance reports of route-6 and of the trial balance-1 showed it unbalanced on the placed and routed block (runs/route-6.rst).
With the weights shared, V1 was the slowest stage (6.38 ns); with the weights per lane, V1 fell to 3.56 ns and V4's row sum less the best SAD, a five-operand sum, became the slowest at 5.37 ns.
Two pieces of work moved: the compare against the best SAD went from V4 to V5, where it runs beside the threshold compare of the same form, and the rounding constant went from V2 to V1 as the bias of 2 on each row.
The verdict registers are held between the two slots during global placement, because the verdict stage takes both slots' sums and, placed beside one slot, put about 1.2 mm of wire into the other slot's V4 paths.
The stage-balance check measures the result on the routed block: on route-7 the lowest stage, V1, is 73.3% of V5 against 75%, because 0.77 ns of V5's worst path is a hold delay cell that the repair after the clock tree put where it also delays the best-SAD compare (runs/route-7.rst).
The split itself was left as it is, since without the delay cell V3 would be the slowest stage and V1 above 80%; what changed is the eco stage, which now takes out the delay cells that the extracted block does not need for hold, or moves off them the loads that do not need the delay.
On route-7's block, rerouted and extracted in the trial recover-2, the stages then read V1 3.930, V2 4.002, V3 4.715, V4 4.221 and V5 4.785 ns, and V1 stood at 82.1% of V5 (runs/recover.rst).
On route-10, the block of release 1.0, the check passes at 75.2%: V1 4.585, V2 3.887, V3 4.179, V4 4.600 and V5 5.169 ns, with V2 the lowest (runs/route-10.rst).
The margin is small: 1.39 ns of V5's worst path is one sg13g2_nand3b_1 driving 0.105 pF at a 1.44 ns slew, which no repair touches because the path has 2.09 ns of slack, and the same flow gave 82.7% on route-9's block (eco-3).

Two steps since release 1.0 take such delay off the long paths, and neither adds delay to a short stage.
The constraints limit every edge to 1.0 ns, 12% of core_clk's period, so repair gives weak cells on long wires a stronger drive.
The eco stage moves a hold delay cell that sits on a path within 3 ns of the setup limit to the endpoints that need its delay, where at most two do: on route-12 a cell at v4_row_sum[0]'s output that only v5_sad[0] needed put 0.68 ns into V5's worst path, and balance read 72.0%.
On route-13, with both steps, the check read 77.8% after the eco stage's second round (V1 3.775, V2 4.850, V3 4.169, V4 4.220 and V5 4.569 ns), and V2 became the slowest stage through the buffer tree of one lane's fraction bit; route-13 passed sign-off as signoff-10 (runs/route-13.rst), and route-14, the block of release 1.1, reads the same figures and passed with --release as signoff-12 (runs/route-14.rst); route-15, its rebuild for release 1.2, reads them again (runs/route-15.rst).
Route-16, the block with the RTL's clock gates, reads 77.1% (V1 3.974, V2 4.223, V3 4.348, V4 4.000 and V5 5.155 ns), with V5 the slowest stage through the best-so-far compare into best_sad (runs/route-16.rst).
Route-17 came out of the eco stage at 73.9% (V1 3.672 against V5 4.966 ns), since V5's worst paths have 2.3 ns of slack and no repair touches them.
The eco stage now times the five stages on every extraction, and while a stage reads under 77% of the slowest it sizes up each cell on the paths above the lowest stage's worst delay / 0.77 by one step (flow/scripts/eco_balance.tcl).
On route-17 that sized 20 cells in its first round, and the routed block reads 81.6% (V1 3.670, V2 3.903, V3 4.181, V4 4.268 and V5 4.497 ns, runs/route-17.rst). Route-18, whose V5 came out at 5.3 ns, sized 19 cells in two rounds and reads 78.5% (V1 4.289, V2 4.046, V3 4.040, V4 3.971 and V5 5.060 ns, runs/route-18.rst).

The verify latency, from a candidate's last patch-buffer read to its registered verdict, is six cycles and fixed, against the limit of 10.

Fill decision and output
------------------------

Verdicts arrive in candidate order, and a block is decided at the verdict of the entry that its commit marked last.
A block's verdicts can all arrive before its search ends, since its requests leave during the search; the queue then reports the commit as late, and the block is decided in the cycle after it from the best candidate held and the fallback kept from the commit.
The lowest passing SAD of a block wins, with ties going to the earlier candidate.
With none passing, the block takes the fallback vector: the nearest unlabelled block of the row that lies at least DISTANCE from v, left before right at equal distance.
With no such block the block keeps its own vector.
The decision is written back in place with the block's own label and an error class that names its source.
A write-back only changes a labelled block, and the search never takes a labelled block, so no search result depends on when a write-back lands.

At row start r+5 processing of row r ends.
Undecided blocks leave unchanged and count as overruns.
Requested candidates still in flight drain through the verify pipeline, and their verdicts are discarded, so the next row's candidates are never matched with stale patches.
The output unit reads row r in column order and drives it east from registers beside the east pins.

Worst-case row time
~~~~~~~~~~~~~~~~~~~

The worst row is one in which every one of the 171 blocks is labelled and each block costs its search and its whole-row fallback walk, because no block of the row passes the distance test.
Verification overlaps the search of later blocks, since the queue lets the search run up to sixteen candidates ahead, and a block verifies in at most 72 cycles.
The reference model bounds the row at

    40 (fetch latency) + 8 (verify latency) + 171 (output reads) + 171 x (60 + 1) = 10,650 cycles

with 60 cycles for a search-only block (59 measured) and one cycle for its write-back.
That is 89% of the 12,000-cycle row period that the motion estimator delivers.
A directed RTL simulation of the search unit, outside the bench, took 10,057 cycles for the longest row it tried (every block labelled, eight horizontal steps, no candidate and no fallback in the row), and the bench's worst_row run at commit e491b7a reads 9,692 cycles from STATUS_TIME for its 855-candidate row, against the bound.
A shorter row period than the worst case needs leads to overruns, which are counted, never to wrong output.

Configuration ring and crossings
--------------------------------

The ring is a byte stream on ring_clk.
Every byte entering the node leaves it two cycles later, and a six-byte frame addressed to the node reads or writes one 32-bit register (doc/interface.rst, "Configuration ring").
The ring registers are the one copy of the configuration.

Both directions cross between the clocks as held data under a four-phase request and acknowledge handshake.
The sending side loads a transfer register, which has no functional reset, only while its handshake is idle, and then raises its request.
The receiving side captures the transfer register when the synchronized request rises and acknowledges.
Because the transfer register keeps its contents through a reset of either side, a reset that lands during a capture cannot change the data under it.
Each side returns its own end of the handshake to idle on its own reset.
The configuration is sent again and again, so the core picks up a new set within 1 us at the rated clocks of a ring write or of its own reset, and applies it at the next row start.

Scan and clock gating
---------------------

The block has full scan with sg13g2_sdfrbpq_1 flip-flops in eight chains.
Chains 0 to 6 hold core_clk flops and chain 7 the ring_clk flops; no chain crosses a clock domain and none ends on a synchronizer's first stage.
The flow swaps the flops after the floorplan and stitches the chains by location after global placement.
Each scan_in and scan_out pin gets a buffer of its own when the chains are stitched, since the ports were buffered before the chains reached them.
Clock gates use sg13g2_slgcp_1 behind the clock_gate wrapper, with scan_en on the test enable.
The RTL instantiates every gate, and synthesis infers none.
Each register group that shares a load enable and has at least four registers gets a gate whose enable is that load condition, and smaller groups keep their enable multiplexers.
Per-entry arrays (queue entries, ninth-pel rows, collected candidates) have one gate for each entry.

The table counts the registers whose clock pin is driven through an sg13g2_slgcp_1 cell in the synthesized netlist of commit 61e3460 (``make clock-gates``, build/flow/reports/.../clock_gates.txt).

============================  ======  =========  =====  ======  =====
Unit                          Copies  Registers  Gated  Share   Gates
============================  ======  =========  =====  ======  =====
verify_lane                       16      1,024      0    0.0%      0
candidate_queue                    1        932    932  100.0%     38
patch_buffer                       1        929    477   51.3%     40
block_search                       1        803    453   56.4%     23
row_control                        1        415    347   83.6%     25
vector_window                      1        332    156   47.0%      4
config_sync                        1        300    220   73.3%      4
fill_decision                      1        290    196   67.6%      6
patch_request                      1        201    197   98.0%      4
vector_output                      1        196    153   78.1%      3
sad_accumulator                    2        146     28   19.2%      2
ring_node                          1        125     36   28.8%      2
verdict_stage                      1         25     24   96.0%      1
reset synchronizers                2          4      0    0.0%      0
Total                                     5,722  3,219   56.3%    152
============================  ======  =========  =====  ======  =====

The verify pipeline is loaded every cycle.
verify_lane has no valid input, so none of its registers has an enable, and sad_accumulator gates only the block total v5_sad, which loads on v4_valid.
A slot is read in nine of at least eighteen cycles, so a valid carried beside the rows could stop the clock of these 1,170 registers in about half of the cycles; that is not done.
vector_window and patch_buffer load their SRAM read registers (128 and 256) every cycle, because the macro output arrives late in the cycle.
A registered read strobe could gate them, since a gate adds no logic in front of the data pin.
Their port registers for vec_in_data (32) and patch_rsp_data (144) are also loaded every cycle, although the handshake marks the cycles that count.
block_search passes each bank read through four stages (305 registers) that carry their validity in a type field rather than an enable, and it loads its push register (33) every cycle on purpose, because the candidate decision arrives late and a gate enable would have to meet the same setup time.
fill_decision loads its verdict register (62) every cycle and adds a possibly zero increment to its three row counters (27), so it has no enable there.

Registers with a nonzero reset value stay on the free-running clock with their enables: the configuration registers of ring_node (63), the core-side configuration set of config_sync (64) and the row configuration and input slot of row_control (48).
Two-state simulation starts a synchronized reset low without an edge, so a register behind a closed gate would not take its reset value until the gate opened, and every bench run failed with the ring_node configuration registers gated.
The asynchronous reset needs no clock, so in silicon these registers would reset correctly behind a gate.
The other ungated registers are state registers, flags and small counters whose enable groups stay under four registers, and the two reset synchronizers, which must run freely.
These reasons come from reading the RTL; none of the enables suggested here was synthesized or simulated.

Floorplan
---------

The core is a 2:1 rectangle, long side west to east, of 2,354.88 x 1,179.36 um in a die of 2,375.04 x 1,202.04 um (2,854,893 um2).
It was sized for 54% utilization of cells and macros on the synthesized area of the RTL at freeze (commit bd587c2): 919,289 um2 of macros, 5,605 flops counted at the scan flop's area, and 221,950 um2 of logic without the buffers that synthesis inserts, 1,497,179 um2 in all, which at 54% needs 2,772,554 um2.
The outline is fixed since then: the floorplan settings give the die and core as numbers, the placed-block check holds the floorplan to them, and sign-off's lock holds the die area to at most 2,854,894 um2.
The flow still counts the synthesized area and reports the utilization that the fixed outline gives (build/flow/reports/.../core_size.txt): 53.86% on the rebuild from commit f110c77, with 5,687 flops and 215,436 um2 of logic, 54.03% on route-16 (commit cb36c72), with the RTL's clock gates, 5,689 flops and 220,090 um2 of logic, 54.06% on route-17 (commit 61e3460), with 5,722 flops and 218,726 um2 of logic, and 54.17% on route-18 (commit eef3a8b), with 5,750 flops and 220,007 um2 of logic.
From freeze on, an RTL change needs a reason from a report, a review or a failing test.
The move of every clock gate from synthesis into the RTL after freeze answers the requirement that clock gates sit behind wrappers, which the RTL before it did not meet.

Every macro stands upright, rotated a quarter turn so that its pin edge runs north to south.

==============  ===========================  ===========================================
Macro           Lower-left corner (um)       Place
==============  ===========================  ===========================================
bank 0, 1       10.08, 113.40 and 533.82     West column of the window, pins east
bank 2, 3       351.42, 113.40 and 533.82    East column of the window, pins west
A0              582.76, 406.22               North edge, pins east into lane channel 0
B0              1,262.52, 406.22             North edge, pins west into lane channel 0
A1              1,493.86, 406.22             North edge, pins east into lane channel 1
B1              2,173.62, 406.22             North edge, pins west into lane channel 1
==============  ===========================  ===========================================

The window banks face a 150 um search channel, which holds the bank arbitration and the input buffer.
The window stands about 100 um above the south edge, so the channel opens south as well as north.
Signals may cross a macro on Metal5, which the SRAMs leave free; the only Metal5 shapes over them are the pads of the stacked vias from the TopMetal1 stripes down to their supply pins.
The patch buffers stand flush with the north edge in two facing pairs, one of each pair mirrored so that bit j of both lies at the same height.
Each lane channel between a pair is 488 um wide with the halos, and opens south into the band below the buffers, where the tree, verdict and control logic spread.
Macros keep 40 um halos on their pin edges, and gaps under 14 um between a halo and the core edge or another halo are blocked.
The upper bank of each column stands one row (3.78 um) above the lower one, because abutted banks break the Metal1 spacing rule and join the Metal3 lines that run their full length.
The rows end 2.4 um from every macro, so that no cell's n-well comes within the 1.8 um that the n-well rule asks of an SRAM's array well.
The register that takes each SRAM data output is fixed just outside the halo, level with its pin, so the macro's output wire stays under 100 um.
The tie cell of each tied SRAM input (BIST, masks, delay select) is placed the same way after global placement, so that no tie net crosses its macro.

The pins are placed by interface: the vector input and ring input on the west edge, the filled output and ring output on the east edge, the patch request and response on the north edge above the lane channels, and the clocks, resets and scan ports on the south edge.
Each group lies in the order of its list on a fixed pitch of whole routing tracks, bit 0 at the south or west end; the integration notes give every pin's place, and the abstract check holds the built LEF to them.
Every input port has an sg13g2_antennanp diode beside its first cell, placed after the clock tree, because the abstract gives the chip no antenna values for the block's inputs.
Every SRAM input that a cell drives has a diode just outside the halo, level with its pin, and every cell input that an SRAM output drives has one beside its cell.
The SRAM's own Metal2 and gate area count against the antenna ratio of 200, but the router's antenna check does not see them, and an address input's own wire already takes about a third of the ratio (69 of 200 in the kit's abstract).
An input that a tie cell drives needs no diode, because the tie's output diffusion sits beside the pin.
The eco stage places the diodes again wherever timing repair has parted a pin from its diode.

Power grid
----------

The grid has Metal1 rails under the rows, horizontal Metal5 stripes 2 um wide at a 52.92 um pitch (14 rows), and vertical TopMetal1 stripes 2.2 um wide at a 30 um pitch, which are the block's supply pins.
TopMetal2 is left to the chip.
Each Metal5 stripe lies between two rails, so the rails' stacked vias up to TopMetal1 pass it, and the 30 um TopMetal1 pitch puts stripes of both nets into every 40 um gap between macros.
The upright SRAMs' Metal4 supply pins (VDD!, VDDARRAY! and VSS!) run east to west under the TopMetal1 stripes, which reach them by stacked vias of one cut each; their 1.26 um Metal5 pads leave most Metal5 tracks over the macros to the signals that cross them (runs/route-3.rst, route-4.rst).
Both SRAM supplies run from VDD.

The block is flat, so the whole 3% static drop of the specification is its own.
The block's supply is fed over its TopMetal1 pins, and sign-off judges the drop on each rail with the workload's activity at the typical corner.
The feed points are the pins themselves, over their whole length: VDD has 78 stripes at x = 37.58 + 30k um (k = 0 to 77), y 11.12 to 1,190.92 um, and VSS 79 stripes at x = 22.58 + 30k um (k = 0 to 78), y 10.71 to 1,191.33 um, each 2.2 um wide (route-3 database).
The chip joins them from TopMetal2; a chip that feeds them at fewer points sees more drop than sign-off measures here.

Budgets
-------

=====================================  ==================================================
Item                                   Figure
=====================================  ==================================================
Period, setup and hold uncertainty     8.333 ns, 0.25 ns, 0.05 ns
Input to first register, west          8.333 - 3.3 - 0.25 = 4.78 ns
Input to first register, north         8.333 - 4.2 - 0.25 = 3.88 ns
Last register to output, east          8.333 - 3.8 - 0.25 = 4.28 ns
Last register to output, north         8.333 - 4.2 - 0.25 = 3.88 ns
Ring ports                             40 - 16 - 0.25 = 23.75 ns
Scan ports in shift                    40 - 10 - 0.25 = 29.75 ns
SRAM read to register                  8.333 - 0.25 - 6.42 x 1.05 = 1.34 ns, less setup and skew
Crossing bound                         8.0 ns, with the hold check removed
=====================================  ==================================================

Every SRAM input has a slow-corner hold time of 0.85 to 1.05 ns, so each driven address and data pin gets a delay cell from hold repair.
The bit-mask pins are tied high, because words are always written whole.

Verification
------------

The reference model (model/occlusion_filler_model.py) implements this specification without the RTL's structure: it verifies with the two-dimensional interpolation formula and knows no cycle timing.
The case generator (tests/gen_cases.py) runs it on twelve scenarios and writes stimulus and expected results to tests/cases/, and the testbench (tb/) drives the block from those files and checks every output entry, every patch request, the output window timing, the port behaviour in reset and the status registers read over the ring.

==============  ===========================================================================================================================================
Run             What it shows
==============  ===========================================================================================================================================
workload        Sustained verification at a fetch latency of 100 cycles in rows of eight-candidate blocks, two of them under BUDGET 100, timed in every busy row
edges           Picture edges, zero and largest vectors, all directions, STEPS 1 and 8, configuration changes, searches that meet vectors already collected
frame_boundary  Covering bands in rows 90 to 95 across frame boundaries (R1, S1)
overrun         Row periods shorter than processing, with requests in flight (R2, S2)
core_reset      Core reset alone in mid-frame with 16 requests outstanding, and labelled rows before the first frame start after power-on and after each core reset, which pass through with a zero status (R3, R7, R4)
ring_reset      Ring reset alone after even and odd write counts, in mid-frame (R4, S3, S5)
short_long      Rows of 170, 173 and no entries (R8)
fallback        A 40-block band whose candidates all fail (R9)
worst_row       The worst-case row, with STATUS_TIME held to the bound (R10)
budget          BUDGET lowered so that it runs out in mid-row, and at a fetch latency of 4 a last block that fits or is dropped after its verdicts
row_stall       Row starts while the input waits, and rows with gaps in valid (S4)
random_mix      Two random frames with short and long rows and gaps
==============  ===========================================================================================================================================

The testbench measures the throughput in every busy row, which is a row whose processing verifies at least 16 candidates.
Each candidate is timed by the ninth response row of its patches at the patch response port (patch_rsp_valid).
The figure per candidate is the time from the row's first candidate to its last, divided by the number of candidates less one.
The figure per block is the mean time from the last candidate of one block to the last candidate of the next, over the row's eight-candidate blocks other than its first block.
In the workload run every busy row must stay within 9 cycles a candidate and 72 a block, and the figures reported to sign-off are the highest over its busy rows.

The project's own checks cover what sign-off does not measure: a four-state Icarus run of the RTL (no unknown control output after reset), a scan shift through every chain of the stitched netlist, the verify latency counted on the netlist, the stage balance at the slow corner, and the fan-out of the verify registers.
