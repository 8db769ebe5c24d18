Occlusion filler interface
==========================

The occlusion filler receives the 8x8-block vector field of a 1366x768 panel one row at a time, refills every block of a covering or uncovering band with a verified background vector, and sends each row on exactly five row starts later.
This document gives what you see at the ports and in the configuration registers, fully enough to build a testbench or a fetch unit from.
The plan (doc/plan.rst) explains the structure behind it.

Clocks and resets
-----------------

=============  ==========  =========================================================
Port           Direction   Description
=============  ==========  =========================================================
core_clk       in          120 MHz core clock (8.333 ns)
core_rst_n     in          Core reset, active low, asserted asynchronously
ring_clk       in          25 MHz configuration ring clock (40 ns), asynchronous to core_clk
ring_rst_n     in          Ring reset, active low, asserted asynchronously
scan_en        in          Scan shift enable, 0 in functional operation
scan_mode      in          Test mode, 0 in functional operation
scan_in[7:0]   in          Scan chain inputs
scan_out[7:0]  out         Scan chain outputs
=============  ==========  =========================================================

The phase between core_clk and ring_clk is free.
ring_clk must run at a tenth to a half of core_clk's frequency (12 to 60 MHz at 120 MHz), and a clock may stop only while its own reset is asserted.

Each reset is released inside the block through a two-stage synchronizer of its own clock, so the logic behind it leaves reset two clock cycles after the pin rises.
Each domain can be reset alone while the other runs.
All ports below are sampled or driven on the rising edge of their clock.
A signal is in cycle c when the rising edge that ends cycle c samples it, and k cycles later means k such edges later.
Cycle 1 after a reset ends at the first rising edge of its clock after the reset pin rises.

Vector entry
------------

Input and output entries share one 32-bit format.

==========  ==============  ==============================================================
Bits        Field           Description
==========  ==============  ==============================================================
[31:21]     vx              Horizontal component, quarter pels, two's complement, positive to the right
[20:10]     vy              Vertical component, quarter pels, two's complement, positive downwards
[9:6]       label           1 covering, 2 uncovering, any other code unlabelled
[5:0]       error_class     From the motion estimator; on a refilled block, see below
==========  ==============  ==============================================================

A refilled block keeps its label and carries the source of its vector in its error class.

================  ======================  ===============================================
error_class[5:4]  Source                  error_class[3:0]
================  ======================  ===============================================
1                 A verified candidate    min(15, SAD / 64), mean absolute difference per pel
2                 The fallback vector     0
3                 Its own vector, kept    0
================  ======================  ===============================================

A labelled block that is not decided before its row's processing ends (an overrun) leaves unchanged, with its original error class.
Unlabelled blocks always leave unchanged.

Vector input (west)
-------------------

==================  =========  ====================================================
Port                Direction  Description
==================  =========  ====================================================
vec_in_data[31:0]   in         Vector entry
vec_in_valid        in         Entry valid
vec_in_ready        out        Registered ready
vec_in_row_start    in         One-cycle pulse that starts a new input row
==================  =========  ====================================================

An entry transfers in every cycle in which vec_in_valid and vec_in_ready are both high.
The motion estimator holds vec_in_data and vec_in_valid until the transfer.
vec_in_ready is a register output, so it may be high in a cycle where the block can no longer take a second entry; a two-entry buffer behind the port absorbs this.
vec_in_ready falls when the window banks are busy with higher-priority accesses, and is low while core reset is asserted.
After core reset, a row start in cycle 1 or 2 is ignored, and one in cycle 3 is taken.
vec_in_ready is first high in cycle 4.

vec_in_row_start is a one-cycle pulse and is independent of vec_in_valid and vec_in_ready.
The motion estimator raises it after the last transfer of the previous row and no later than the first transfer of the new row.
A transfer in the same cycle as vec_in_row_start is entry 0 of the new row.
Entry k of a row after its row start is the block of column k.
A row normally carries 171 entries.
A short row leaves its missing columns to read as unlabelled zero vectors, and a long row's entries past column 170 are dropped.
Each short and each long row is counted in the status registers.
Entries that arrive before the first row start after core reset are accepted and dropped.
Row starts must be at least 384 core cycles apart, because output reads and write-backs go ahead of input writes and can hold vec_in_ready low for part of a row.
The motion estimator delivers a new row start every 12,000 core cycles or more in normal operation (1366x768 at 100 Hz with 798 lines a frame gives about 12,030 cycles a block row at 120 MHz).

Frames
~~~~~~

The input carries no frame marker.
A row start is a frame start when at least FRAME_GAP core cycles have passed since the previous row start (counted from row-start cycle to row-start cycle), or since core reset was released when there was no row start since.
The reset case is exact to within four cycles, so keep gaps at least 16 cycles away from FRAME_GAP.
A set that reaches the core before a row start applies to that row start's frame test too.
The row of a frame start is row 0, and every later row start adds one to the row number.
Rows received before the first frame start after core reset, rows numbered above 95, and every row while ENABLE is 0 pass through unfilled.

Filled output (east)
--------------------

==================  =========  ====================================================
Port                Direction  Description
==================  =========  ====================================================
vec_out_data[31:0]  out        Vector entry, registered
vec_out_valid       out        Entry valid, registered
==================  =========  ====================================================

Output row r leaves when input row start r+5 arrives.
If vec_in_row_start is high in cycle c, vec_out_valid is high in cycles c+8 to c+178 and carries columns 0 to 170 of row r in order.
There is no back-pressure.
vec_out_data is 0 whenever vec_out_valid is low.
No output leaves for a row that was never started since core reset, so after core reset the first output row leaves at the sixth row start.
A row is processed during the row period that starts at its row start r+4, and every decision made up to and in the cycle of row start r+5 is in the output.
A verified block is in it when its last candidate's ninth response row arrived at least 17 cycles before that row start and the block's search had ended before that row start.

Patch request (north)
---------------------

====================  =========  ====================================================
Port                  Direction  Description
====================  =========  ====================================================
patch_req_data[47:0]  out        Request, registered
patch_req_valid       out        Request valid, registered
patch_req_ready       in         The fetch unit takes the request
====================  =========  ====================================================

A request transfers in every cycle in which patch_req_valid and patch_req_ready are both high.
Once raised, patch_req_valid stays high with patch_req_data stable until the transfer.

==========  =======  ===========================================================
Bits        Field    Description
==========  =======  ===========================================================
[47]        side     Frame pair: 0 is n-1 and n-2 (covering), 1 is n and n+1 (uncovering)
[46:35]     b_y      Row of the top-left pel of patch b, two's complement
[34:23]     b_x      Column of the top-left pel of patch b, two's complement
[22:12]     a_y      Row of the top-left pel of patch a, two's complement
[11:0]      a_x      Column of the top-left pel of patch a, two's complement
==========  =======  ===========================================================

Patch a lies in frame n-1 for covering and in frame n for uncovering.
Patch b lies in frame n-2 for covering and in frame n+1 for uncovering.
Each patch is 9x9 pels starting at its top-left pel.
The fetch unit replicates the picture edge for pels outside columns 0 to 1365 and rows 0 to 767.

Frame n is the frame of the vector field whose rows are being processed.
The fetch unit binds n when it accepts a request.
It advances n at the fifth row start of each new frame, when processing of that frame's row 0 begins, and keeps the older frames until then.
The last four rows of a frame are processed while the next frame's rows 0 to 3 arrive, and their requests still use the older n.

Patch origins
~~~~~~~~~~~~~

For a labelled block at column c and row r and a candidate vector (vx, vy), with s = -1 for covering and s = +1 for uncovering, the offsets in quarter pels are rounded half up:

* oa = floor((s * v + 1) / 2), for patch a
* ob = floor((3 * s * v + 1) / 2), for patch b

computed separately for the x and y components.
The integer origin is a_x = 8c + floor(oa_x / 4) and a_y = 8r + floor(oa_y / 4), likewise for b.
The fraction of each patch is (oa_x mod 4, oa_y mod 4), always 0 to 3.

Patch response (north)
----------------------

=====================  =========  ====================================================
Port                   Direction  Description
=====================  =========  ====================================================
patch_rsp_data[143:0]  in         One pel row of both patches
patch_rsp_valid        in         Response row valid
patch_rsp_credit       out        Returns one credit, registered
=====================  =========  ====================================================

Responses arrive in request order, nine rows a request, top row first.
Bits [71:0] carry the row of patch a and bits [143:72] the row of patch b, nine 8-bit pels each, pel 0 (the leftmost) in the low bits.
The fetch unit may send a row only while it holds a credit.
It holds 18 credits after core reset, spends one for each row sent, and gets one back in every cycle in which patch_rsp_credit is high.
The block returns one credit for each row it reads out of its patch buffers, which it does in the order received.
A candidate's nine credits return in the 3rd to 11th cycles after its ninth row arrives.
The fetch unit resets with core_rst_n: it then drops its queued requests and any partly sent response, and its credit count returns to 18.
The block grants no credits in a burst after reset.

With a fetch latency (request accepted to its first response row) of at most 100 cycles and rows sent as soon as credits allow, the block verifies one candidate every nine cycles while its search finds candidates faster than that.

Configuration ring
------------------

==================  =========  ====================================================
Port                Direction  Description
==================  =========  ====================================================
ring_in_data[7:0]   in         Ring byte (west)
ring_in_valid       in         Ring byte valid (west)
ring_out_data[7:0]  out        Ring byte, registered (east)
ring_out_valid      out        Ring byte valid, registered (east)
==================  =========  ====================================================

Every byte on ring_in appears on ring_out exactly two ring_clk cycles later, changed only where this node answers a read.
ring_out_data is free while ring_out_valid is low.
A frame is an unbroken run of valid bytes, and frames are separated by at least one cycle with ring_in_valid low.

======  =============================================================================
Byte    Contents
======  =============================================================================
0       Node address; this node answers to 0x21
1       Command: bit 7 set for a write, bits [3:0] register index
2 to 5  Register data, least significant byte first
======  =============================================================================

A write addressed to this node loads the register when the frame's sixth byte arrives, and a shorter write frame does nothing.
A read addressed to this node replaces bytes 2 to 5 of the frame with the register's value as they pass, so a shorter read frame comes back with as many bytes replaced as it has.
The value is taken in the cycle the command byte arrives, so a status update cannot mix two sets into one read.
Bytes after the sixth pass unchanged, and frames for other addresses pass unchanged.
Bits [6:4] of the command byte are ignored.
After ring reset the node takes no frame until it has seen one idle cycle, so that a reset released in mid-frame cannot turn payload bytes into a header.
Bytes in cycles 1 and 2 after ring_rst_n rises are neither forwarded nor taken, and idle cycles before cycle 3 do not count.
While ring_rst_n is asserted, ring_out_valid and ring_out_data are 0 and ring_in is ignored.

Registers
~~~~~~~~~

=====  ===========  ======  ========  ==============================================================
Index  Name         Access  Reset     Description
=====  ===========  ======  ========  ==============================================================
0      ENABLE       RW      1         Bit 0: fill labelled blocks; at 0 every row passes through
1      THRESHOLD    RW      1024      Bits [15:0]: a candidate passes when its SAD is below this
2      DISTANCE     RW      8         Bits [11:0]: least background distance in quarter pels
3      STEPS        RW      8         Bits [3:0]: search steps, 1 to 8; a write of 0 stores 1, above 8 stores 8
4      FRAME_GAP    RW      20000     Bits [19:0]: least row-start spacing in core cycles that starts a frame
5      BUDGET       RW      1100      Bits [10:0]: candidates verified per row at most; a write above 1100 stores 1100
8      STATUS_ROW   RO      0         [10:0] candidates of blocks within the budget whose verdict arrived before the row's processing ended, [23:16] fallbacks, [31:24] overruns
9      STATUS_RUN   RO      0         [15:0] short rows, [31:16] long rows, each saturating at 65535
10     STATUS_TIME  RO      0         [15:0] processing time of the last processed row, in core cycles
=====  ===========  ======  ========  ==============================================================

Unused bits read 0, writes to read-only or unused indices are ignored, and unused indices read 0.
The clamps of STEPS and BUDGET apply to the stored field: STEPS written as 0x15 stores 5.
STATUS_ROW and STATUS_TIME describe the last row whose processing ended, and are 0 for a row that passed through or held no labelled block.
Fallbacks count the blocks that took the fallback vector (source 2).
Overruns count the labelled blocks still undecided when processing ended.
A block counts as within the budget once its search ends with its candidates fitting in the budget left, or from its start if the budget left then held eight (the most a block can collect).
STATUS_TIME counts from the row start that began the row's processing to the cycle of its last decision, and reads the whole row period when the row overran; it saturates at 65535.
The short and long row counts run from core reset, and a row is counted at the row start that follows it.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring registers are the one copy of the configuration.
The ring side sends the whole set to the core again and again under a four-phase request and acknowledge handshake, from a transfer register that is loaded only while the handshake is idle.
A set received by the core takes effect at the next row start.
A write therefore reaches the core within 1 us at the rated clocks and applies from the next row start after that.
Status crosses back the same way, and a row's status reaches the ring registers within 1 us at the rated clocks after its processing ends.

While core_rst_n is asserted no vector, request or credit moves.
After core reset the core uses the reset values until the first set arrives, within 1 us at the rated clocks.
After core reset the status registers keep their last values until the core's first status set arrives, within 1 us at the rated clocks, and then read 0.
While ring_rst_n is asserted the ring forwards nothing and the core keeps its last configuration.
After ring reset the registers hold their reset values, and these are sent to the core.
After ring reset the status registers read 0 until the next status set arrives, within 1 us at the rated clocks.
That first set can describe a row older than the last one that ended during the reset, and the newest follows.

Processing
----------

Row r is processed during the row period that begins at row start r+4, using rows r-5 to r+3 of the same frame.
Processing ends at row start r+5 at the latest.
Only the worst row's processing time is bounded.
At a row period shorter than the worst case, any row may overrun.
The configuration in effect at row start r+4 applies to the whole of row r.

Search
~~~~~~

Every block of row r whose label is 1 or 2 is processed in column order, with its own vector v as the foreground vector.
The step d = (dx, dy) is v quantized to one of the eight neighbouring blocks:
``dx = sign(vx)`` if ``2*abs(vx) > abs(vy)``, else 0, and ``dy = sign(vy)`` if ``2*abs(vy) > abs(vx)``, else 0.
A covering block steps along +d and an uncovering block along -d.
The search visits p + k*d (or p - k*d) for k = 1 to STEPS.
It stops at the first position outside columns 0 to 170, outside rows r-5 to r+3, or outside rows 0 to 95 of row r's frame, and when eight candidates are collected.
A visited block is a candidate if it is unlabelled, its vector u satisfies ``abs(ux - vx) + abs(uy - vy) >= DISTANCE``, and u differs from every candidate already collected for this block.
A block with a zero vector has no direction, collects no candidates, and goes to the fallback.

The fallback vector is the vector of the nearest block of row r, other than the block itself, that is unlabelled and lies at least DISTANCE from v; at equal distance the block to the left wins.
With no such block in the row, the block keeps its own vector.

Budget
~~~~~~

Processing a row verifies at most BUDGET candidates (1,100 after reset, never more).
A block with n candidates is verified if n fits in what is left of the budget, and the budget then falls by n.
Otherwise that block and every later labelled block of the row take the fallback, whatever their candidate count.
A block that does not fit may already have up to seven of its candidates requested, and their verdicts are discarded.
A block with no candidates takes the fallback and spends no budget.

Verification
~~~~~~~~~~~~

Each candidate is verified on the 8x8 block at its patch fractions.
For each patch, with fraction (fx, fy) and pels p[i][j] (i the row, j the column, 0 to 8), the interpolated pel is

    q[i][j] = ((4-fx)(4-fy) p[i][j] + fx(4-fy) p[i][j+1] + (4-fx)fy p[i+1][j] + fx fy p[i+1][j+1] + 8) >> 4

for i and j from 0 to 7.
The SAD is the sum over the 64 pels of ``abs(qa[i][j] - qb[i][j])``, from 0 to 16,320.
A candidate passes when its SAD is below THRESHOLD.

Decision
~~~~~~~~

Of a verified block's passing candidates, the lowest SAD wins, with ties going to the candidate found first.
With none passing, the block takes the fallback.
The decision is written back into the window in place, and the output carries it.

Access order
------------

Requests that meet on one resource are resolved as follows.

=========================================  =========================================================================
Meeting                                    Outcome
=========================================  =========================================================================
Output read and any other bank access      The output read goes first; its timing is fixed.
Write-back and search read, same bank      The write-back goes first and the search step waits a cycle. A write-back only changes a labelled block, which the search never takes, so no search result depends on the order.
Search read and input write, same bank     The search goes first; the input entry waits in its buffer and vec_in_ready falls when the buffer is full. They never meet on one address (input row r+4, search rows r-5 to r+3).
Row start and processing of row r          Processing of row r ends. Undecided blocks leave unchanged and count as overruns. Requested candidates still in flight are drained and their verdicts discarded; unrequested ones are dropped.
Row start and a transfer in one cycle      The transfer is entry 0 of the new row.
Ring write and a set in flight             The set in flight carries the old value; the next set carries the new one.
Configuration set and a row in progress    The set waits for the next row start.
Ring read of status and a status update    The read returns either the old or the new set, never a mixture.
Patch response and patch-buffer read       They never meet on one buffer: a candidate's buffer is read out before the next row for that buffer can arrive, and its nine credits return in the 3rd to 11th cycles after its ninth row arrives.
=========================================  =========================================================================
