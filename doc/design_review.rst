Design review
=============

The plan was reviewed against the requirements before design work began.
A second set of cases came from a later reading of the plan, and further findings came up while the specification and the tests were written.
Each row gives the failing case, its severity, the fix (or the reason for none) and the bench run or flow run that covers it.
Bench runs are named by their `+test` plusarg (see doc/plan.rst, "Verification").

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Window slot taken as row mod 10 with rows counted mod 96: the next frame's rows 0 to 3 overwrite slots that rows 92 to 95 still search upward.
     - high
     - The slot comes from its own counter, advanced modulo 10 at every row start; the row number serves only the picture edges.
     - frame_boundary
   * - R2
     - Row r's processing runs past row start r+5, when input row r+5 overwrites row r-5.
     - high
     - Processing of row r ends at row start r+5; undecided blocks keep their vector and count as overruns.
     - overrun
   * - R3
     - After a core reset alone in mid-frame, the next row start is taken as row 0, so picture edges are wrong until the next reset.
     - high
     - A frame starts at the first row start after a gap of at least FRAME_GAP cycles, counted from reset release; rows pass through until then.
     - core_reset (the reset is released while a row's entries are still offered and a ring write is in flight, and the rows before the first frame start after power-on and after each core reset hold labelled blocks that must pass through unfilled)
   * - R4
     - Configuration crossing by toggles: after an even number of writes a core reset leaves the core on defaults while ring reads return programmed values.
     - high
     - The whole set crosses under a four-phase handshake, resent continuously, whose ends both return to idle on either reset.
     - ring_reset, core_reset (a ring write spans the core reset release and is read back)
   * - R5
     - Verify split V1 to V4 leaves the compare stage at 39% of the interpolation stage, against the 75% balance rule.
     - high
     - Six cycles to the verdict in five stages split on measured delays; after the route-6 reports, the best-SAD compare moved from V4 to V5, the rounding constant from V2 to V1, each lane kept its own weights, and the verdict was held between the slots in placement.
     - Stage-balance check on routed slow-corner timing; on route-7 it fails at 73.3% against 75%, with a hold delay cell on V5's worst path (runs/route-7.rst); on route-7's block after the eco stage's delay-cell recovery (trial recover-2, rerouted and extracted) it passes at 82.1% (runs/recover.rst); on route-10, the block of release 1.0, it passes at 75.2% (V2 3.887 ns against V5 5.169 ns) beside SIGNOFF PASS in signoff-7 and signoff-8 (runs/route-10.rst); on route-13, a clean build after the release with the 1.0 ns edge limit and the eco stage's move of shared hold delay cells to their endpoints, it passes at 77.8% beside SIGNOFF PASS in signoff-10 (runs/route-13.rst); on route-14, the block of release 1.1, it passes at 77.8% beside SIGNOFF PASS in signoff-11 and signoff-12 with --release (runs/route-14.rst); on route-15, the same block rebuilt for release 1.2, it reads 77.8% again beside SIGNOFF PASS in signoff-13 and signoff-14 with --release (runs/route-15.rst); on route-16, the block of release 1.3 with the RTL's clock gates, it passes at 77.1% (V1 3.974 ns against V5 5.155 ns) beside SIGNOFF PASS in signoff-15, signoff-16 and signoff-17 with --release (runs/route-16.rst)
   * - R6
     - Two window banks side by side and lanes in the direct 2-D form do not fit the core or the lane channels.
     - high
     - Separable interpolation with the same bits; every macro upright; lane channels of about 460 um open to the south band.
     - First synthesis (cells per lane) and placed density of the lane channels
   * - R7
     - Core reset alone with 16 requests outstanding and a response half sent: stale rows arrive untagged and shift every later patch.
     - medium
     - The fetch unit resets with core_rst_n, drops queued requests and partial responses, and starts again at 18 credits; the block grants no credit burst.
     - core_reset (no request or credit in the two cycles after the release)
   * - R8
     - A short row leaves stale columns; a long row's column 172 lands in the next slot.
     - medium
     - Columns past a row's last entry read as unlabelled zero vectors (a written-length count per slot); entries past column 170 are dropped; both are counted.
     - short_long; four-state Icarus run
   * - R9
     - A fallback reach of eight blocks misses the nearest background in a 40-block band.
     - medium
     - The fallback is the nearest passing block of the whole row, found by a walk of four columns a cycle.
     - fallback
   * - R10
     - The stated row time left out search cycles that yield no candidate.
     - medium
     - The specification derives the worst-case row time with search and fallback walks; overruns cover a shortfall.
     - worst_row
   * - R11
     - Clones at 32 loads still break the kit's fan-out limit of 8.
     - medium
     - A register's loads are counted through buffers and inverters; every net obeys the fan-out limit of 8.
     - Fan-out script after cloning; sign-off electrical check
   * - R12
     - The slots read alternately, so one slot's lanes idle while the other's work.
     - medium
     - No change: the requirements plan 16 lanes with two candidates in flight.
     - workload (cycles per candidate and per block)

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The last four rows of a frame are processed while the next frame's rows 0 to 3 arrive, and a fetch unit that advances frame n with the new field verifies them on the wrong frame pair.
     - high
     - The fetch unit binds n when it accepts a request and advances it at the fifth row start of a new frame (doc/interface.rst, "Patch request").
     - frame_boundary
   * - S2
     - Patches still in flight at an overrun are matched to the next row's candidates.
     - high
     - At the row start, unrequested entries are dropped and requested ones are marked cancelled; they drain through the verify pipeline and their verdicts are discarded.
     - overrun
   * - S3
     - A ring reset during the core's capture of the configuration changes the held data under the capture.
     - high
     - Each direction sends from a transfer register with no functional reset, loaded only while its handshake is idle.
     - ring_reset (one release falls inside a row's entries and patch traffic)
   * - S4
     - A row start that waits for ready, or a pulse missed while ready is low, breaks row tracking at a stalled row boundary.
     - high
     - Row start is a one-cycle pulse independent of valid and ready; each skid entry carries its slot and column.
     - row_stall
   * - S5
     - A ring reset released in mid-frame turns another node's payload byte into a header.
     - medium
     - A frame is an unbroken run of valid bytes; after reset the node takes no frame until it has seen an idle cycle.
     - ring_reset (a 24-byte frame whose payload is all 0x21 spans the release; a node without the rule answers it as a read and the run fails; a write that starts in the first ring cycle after a release is ignored)

Findings while writing the specification
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Only a search along the row can collect eight candidates; a vertical or diagonal search stops at the window after five rows up or three down. A row therefore holds at most 855 candidates, so the budget of 1,100 is never reached and its logic could not be tested, and the plan's worst-case row of 137 eight-candidate blocks cannot occur.
     - medium
     - The budget is a register (BUDGET, reset value 1,100, never more), so that a user can bound row time further and the bench can exhaust it. The worst-case row is derived for the real geometry.
     - budget, worst_row
   * - W2
     - In the plan's fallback example (band at columns 60 to 99), column 100 is nearer to block 80 than column 59, so block 80 takes column 59's vector only when column 100 fails the distance test.
     - low
     - No change to the rule; the bench case makes column 100 fail the distance test and adds a right-side win and a tie.
     - fallback
   * - W3
     - Output reads and write-backs go ahead of input writes, so a 171-entry row can take longer than the 192 cycles between row starts that the first interface allowed; its last entries then meet the next row start.
     - medium
     - The interface requires 384 cycles between row starts; the motion estimator delivers about 12,000.
     - Every bench run (the vec_in check flags an entry left at a row start)

Findings on the signed-off design
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A row of 19 covering blocks, each followed by eight unlabelled blocks that it collects as candidates, at a fetch latency of 100 cycles: the queue requested only candidates of blocks whose search had ended, so at most eight were requested ahead of verification, and the row took 12.3 cycles a candidate instead of 9.
     - medium
     - A block that the budget cannot drop commits each candidate as it is pushed, so its requests leave during its search. A block whose verdicts all arrive before its commit is decided in the cycle after the commit.
     - workload (such rows at a fetch latency of 100, cycles per candidate and per block in every busy row); fallback and worst_row (blocks decided after a late commit)
   * - F2
     - Under BUDGET 100 at a fetch latency of 100 cycles, a row of twelve eight-candidate blocks followed by a block that collects exactly the last four: that block's requests waited for its search to end, since the budget could still drop it, so its four candidates took 74 cycles after the 96th instead of 36 and the row read 9.38 cycles a candidate.
     - medium
     - A candidate of a block that the budget can still drop is committed tentatively as it is pushed while it fits in the budget left, and its request leaves at once. The block's end confirms the held entries, or drops the block, whose requested entries are cancelled as at a row start. A held verdict counts in STATUS_ROW only once the block is confirmed.
     - workload (two rows under BUDGET 100 at a fetch latency of 100, one with a dropped block); budget (rows at a fetch latency of 4 whose last block fits or is dropped after its verdicts are back, with exact STATUS_ROW reads)
