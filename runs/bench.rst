Bench, coverage and mutants on the RTL
======================================

The twelve bench runs were first run through `signoff run --only bench` on the integrated RTL.
All failed the same way: the last entries of rows that the cases spaced 256 cycles apart were still waiting at the next row start.

.. code-block:: text

   MISMATCH vec_in 1: cycle 9740 vec_in_ready: 1 entries of the previous row not taken by the next row start
   MISMATCH vec_out 1: cycle 16914 vec_out_data: output row 5 column 170 expected 0xe8e2e7f5 ..., got 0x00000000

Output reads and write-backs go ahead of input writes, so a row of 171 entries can need more than 256 cycles to get in while an output row leaves.
The interface now requires 384 cycles between row starts (the motion estimator delivers about 12,000), and the cases were regenerated to that rule.
All twelve runs then passed, at 9.00 cycles per candidate and 72.00 per eight-candidate block in the workload run.

The first mutant run caught 27 of 30 mutants over all modules and 15 of 20 in control logic, with lines and branches covered at over 90%.
Five survivors pointed at weak checks and got better tests: STATUS_TIME of a cut row is now read exactly, the ring master checks that no byte is forwarded in the two ring cycles after reset release, held requests meet fetch stalls so a wrong first-candidate flag shows, a row start falls inside a candidate burst, and fallback rows make a wrong right-hand walk limit hang the row.
A new ring event sends frames to other node addresses, which killed a mutant drawn after the bench changed.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 99.84%, branches 98.39%
   PASS  mutants      29 of 30 (all), 18 of 20 (control)

Three survivors were left and are listed in the README: two only stop the row scan from leaving a state that drives nothing different from idle, and one reloads a status count in a cycle where no verdict can arrive.
Their reasoning rests on assertion runs of a scratch copy of the RTL through all twelve cases, not on a proof.

Clock gates written into the RTL through a wrapper first raced their data in zero-delay simulation: the flops behind a gate sampled the next cycle's values, and every bench run failed.
The RTL then instantiated no clock gate and synthesis inferred them (161 sg13g2_slgcp_1 cells), and gate-level simulation of the synthesized netlist passed all twelve runs.

Clock gates in the RTL
----------------------

Every clock gate is now written in the RTL through the clock_gate wrapper (151 gates), and synthesis infers none.
With Verilator 5.046 under sign-off 1.6d, a register behind the wrapper loads in the same time step as the registers on the free-running clock, and a small test of a gated register beside an enabled one showed no race.
The bench then failed only where a gated register has a nonzero reset value: two-state simulation starts the synchronized reset low without an edge, so such a register kept zero until its gate opened (ring_cfg_budget read 0 instead of 1100).
Those registers stay on the free-running clock with their enables (doc/plan.rst, "Scan and clock gating").

The new RTL moved sign-off's mutant draw, since the draw comes from each expression's text.
``signoff run --only coverage,mutants`` at commit cb36c72 gave:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 353 s
         note: survivor 1 (all): rtl/candidate_queue.sv:166: u_candidate_queue.entry[9].entry_vector is never reset
         note: survivor 18 (all): rtl/block_search.sv:377: bit 0 of a constant inverted in 'state == SCAN', in the logic of u_block_search.scan_empty_end
         note: survivor 25 (all): rtl/block_search.sv:783: u_block_search.entry[1].vector[2] stuck at 0 (Yosys's $aldff, pin Q, bit 2 of 22)
         note: survivor 102 (control): rtl/block_search.sv:377: 'state == SCAN && data_type == READ_SCAN && data_labelled == 4'd0' stuck at 0 in ...

That is 27 of 30 mutants caught over all modules and 19 of 20 in control logic.
Mutants 18 and 102 are the two scan-state mutants of the earlier draw (17 and 102), which ``make mutant-proofs`` proves equal to the design.
The status reload that the earlier draw left as mutant 95 is not drawn now.

Mutant 25 drops a repeated candidate wrongly when bit 2 of the second collected vector is set.
The edges case now fills row 30 of its first frame with searches that meet vectors already collected, among them a vector that differs from the second collected one only in bit 2 of its vertical part, so that the candidate rule of the interface (a step's vector must differ from every candidate already collected for the block) decides the patch requests and the STATUS_ROW candidate count.
The mutant then fails the edges run (patch request 148 onward, STATUS_ROW 0x000a003b for 0x000a003a), and the run with the other survivors gave:

.. code-block:: text

   PASS  coverage     lines 99.85%, branches 98.99%
   PASS  mutants      28 of 30 (all), 19 of 20 (control)

Mutant 1 leaves one queue entry's vector out of the core reset.
After a reset every pointer of the queue is zero and the tail moves only by a push, which writes the entry, and a patch request or a verdict reads only entries pushed since the reset, so the kept value cannot reach an output.
A k-induction proof of candidate_queue alone, outside the repository and with five rules of its neighbours assumed rather than proved (requests taken only while one is available, verdicts only while a request is outstanding, pushes only with room, and no commit beside a drop or a push), found its outputs equal in 8 s; without the verdict rule a bounded check found the difference at step 10.
``make mutant-proofs`` now proves those rules as lemmas, under the patch port's rule that responses arrive in request order and that the fetch unit drops them at a core reset, and proves mutant 1 equal to the design, comparing the queue's request and verdict outputs only while their readers use them; the control without the verdict lemma differs at step 21.

Throughput at the promised fetch latency
----------------------------------------

The interface promises one candidate every nine cycles for fetch latencies up to 100 cycles, but the workload case ran at the case generator's default of 40.
Before commit 61e3460, candidate_queue offered a request only for a block whose search had ended, so the rate fell off above about 45 cycles of latency.
The bench and cases of 61e3460 passed the RTL of c60d2fe at 9.00 cycles a candidate and 72.00 a block, so the fault did not show.
The bench also took its figures from the longest stretch in which at least two accepted requests were waiting, which leaves out the cycles in which the block has not yet issued its next requests.

The workload case now sets the fetch model's latency to 100 by an event before its first row, and its STATUS_TIME bound comes from the row-time model at that latency (2,898 cycles).
After its twelve rows of horizontal groups it has six rows of 19 covering blocks stepping right, each with eight candidates that all pass under DISTANCE 1 and THRESHOLD 65535 (152 candidates a row).
The bench times every busy row at the patch response port, as the plan describes under "Verification", and a busy row of a workload case above 9.0 cycles a candidate or 72.0 a block is a throughput mismatch.
The case runs 114,128 cycles, in 0.87 s on Verilator.

The bench of commit 884857e was built with Verilator from the checkout, once with the RTL of 61e3460 and once with block_search.sv, candidate_queue.sv, fill_decision.sv and occlusion_filler.sv taken from c60d2fe, and run with ``+test=workload +period_ns=8.333``:

.. code-block:: text

   S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module occlusion_filler_tb \
     tb/case_data.sv tb/fetch_model.sv tb/ring_master.sv tb/occlusion_filler_tb.sv <RTL in the order of design.json> \
     checks/models/sg13g2_slgcp_1.v $S/RM_IHPSG13_1P_512x32_c2_bm_bist.v $S/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
     $S/RM_IHPSG13_1P_core_behavioral_bm_bist.v -DFUNCTIONAL --Mdir build/rate_old

On the RTL of c60d2fe every busy row misses, and STATUS_TIME exceeds its bound:

.. code-block:: text

   cycle 18136: busy row 4 (processing from cycle 11788): 272 candidates, 12.306 cycles a candidate, 99.152 a block over 33 blocks
   MISMATCH throughput 1: cycle 18136: row 4 takes 12.306 cycles a candidate, more than 9.0
   MISMATCH throughput 2: cycle 18136: row 4 takes 99.152 cycles a block, more than 72.0
   MISMATCH ring_read 1: ring cycle 6483 ring read of register 10: 3498 above the limit 2898
   cycle 93552: busy row 16 (processing from cycle 89784): 152 candidates, 12.338 cycles a candidate, 100.000 a block over 18 blocks
   mismatches of ring_read: 2
   mismatches of throughput: 36
   BENCH FAIL 38 mismatches

========  ==============  =======  ==================  ==================  =================================
RTL       Bench and case  Latency  Cycles a candidate  Cycles a block      Result
========  ==============  =======  ==================  ==================  =================================
c60d2fe   61e3460         40       9.00                72.00               Pass
c60d2fe   884857e         100      12.306 and 12.338   99.152 and 100.000  Fail, 38 mismatches
61e3460   884857e         100      9.000 and 9.000     72.000 and 72.000   Pass
========  ==============  =======  ==================  ==================  =================================

The figures at latency 100 are those of the grouped rows and of the rightward rows, and they are the same in every row of each kind.
Every case of design.json passes on 61e3460 with the new bench, in about 6 s together.
``signoff run signoff/occlusion_filler.toml -j 4 --only lock,design,bench --out build/signoff/bench_rate`` at commit 884857e gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 9 s
   figures: bench_cycles_per_candidate=9 bench_cycles_per_block=72 bench_cycles=1.1413e+05 bench_cycles_per_candidate_after_reset=9.01

The after-reset figure of the core_reset case is now the highest of its busy rows after the last core reset, and reads 9.01 where the stretch gave 9.00.
Each of those rows starts with a one-candidate block searching upward at column 1, and the next candidate's ninth response row follows it after 10 cycles instead of 9.
Only workload cases are held to the rate.
In the other cases a busy row can read more where its scan, searches and fallback walks take longer than its verification (worst_row 11.25, fallback 18.23, short_long 18.59) or where fetch stalls hold its requests (overrun 9.16).

Not run: the goals check, which this selection leaves out (the figures meet the goals of 9.0 and 72.0), and power with the new workload's activity.
runs/signoff.csv still records bench_cycles as 90,080, so the record check of the next whole run will miss until the file is renewed.

Trial latencies outside the cases
---------------------------------

The fetch model also takes its latency from the plusarg ``+latency=N``, which overrides the case's setting until the case's next latency event.
With the bench of 61e3460 (before the per-row measurement) built on the RTL of 61e3460 and a trace of request, ninth-credit and row-start cycles added in a scratch copy, the workload case ran at 9.000 cycles a candidate in every busy row at ``+latency=100`` and at 9.192 at ``+latency=110``, as the derivation in the plan's "Patch port and buffers" section expects (full rate up to about 109 cycles).
At ``+latency=1`` and ``+latency=5`` the edges, fallback, random_mix, worst_row and budget cases passed; fallback and worst_row then took 3 and 2 to 3 late commits (a block decided after its commit because all its verdicts came first), against 1 each at their own latencies.
These runs are not part of the bench or of sign-off.

The last block within a lowered budget
--------------------------------------

Under BUDGET 100 at a fetch latency of 100, a row of twelve eight-candidate blocks and one block that collects exactly the last four ran at 9.384 cycles a candidate on the RTL of 61e3460, because a block that the budget could still drop was requested only after its search ended.
Commit eef3a8b requests such a block's candidates as they are pushed while they fit in the budget left, and a dropped block may then have up to seven candidates requested, whose verdicts are discarded (doc/plan.rst, "Budget").

The model now lists a dropped block's candidates within the budget left as optional requests, flagged by bit 50 in expect_req.hex, and the fetch model matches a run of them as a prefix: any number of them may be requested, in order, and a request from the rest of the run is a mismatch.
The workload case adds two rows of 17 groups under BUDGET 100, one whose block at column 60 takes exactly the last four of the budget and one whose block there finds eight with four left and is dropped, each with an exact STATUS_ROW read; these rows use their own random source, so the earlier rows and their figures are unchanged.
The budget case adds rows at a fetch latency of 4 under BUDGET 8, where the block at column 165 starts with three left and either fits with three candidates (STATUS_ROW 8) or finds five and is dropped (STATUS_ROW 5); a probe in a scratch copy of the RTL, outside the bench, showed the last verdict arriving 24 cycles before the block's commit or drop in both rows.
``make cases`` changed only the budget and workload cases; in the budget case the dropped block of row 6 now has three optional requests.

``signoff run signoff/occlusion_filler.toml -j 4 --only lock,design,bench`` at commit f7f8810 gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 10 s
   figures: bench_cycles_per_candidate=9 bench_cycles_per_block=72 bench_cycles=1.2539e+05 bench_cycles_per_candidate_after_reset=9.01

===========  ==================  =================  =================================================
RTL          Cycles a candidate  Row 23 candidates  Result
===========  ==================  =================  =================================================
61e3460      9.384 (row 22)      96 at 9.000        Fail, ``row 22 takes 9.384 cycles a candidate``
eef3a8b      9.000               100 at 9.000       Pass
===========  ==================  =================  =================================================

On the old RTL the ninth response rows of candidates 97 to 100 of row 22 came 47, 56, 65 and 74 cycles after the 96th's, and on the new 9, 18, 27 and 36 (a scratch probe, outside the bench).
In row 23 the new RTL requested all four candidates of the dropped block, and the rate is taken over every request of the row, the optional ones included.

Each new check was seen to fail: optional words 129 and 130 swapped in a scratch copy of the budget case's expect_req.hex gave ``BENCH FAIL 2 mismatches``; with the drop's cancel of requested entries removed from a scratch copy of the RTL the workload's STATUS_ROW read 0x00160064 for 0x00160060; with held verdicts counted on arrival the budget case read 0x00010008 for 0x00010005; with confirmed verdicts never counted it read 0x00010005 for 0x00010008.
Coverage on the new RTL read 99.86% of lines and 99.06% of branches, and the mutant draw left the same three survivors (1, 18 and 102).

Not tested on the bench: a block that starts with fewer than eight left and is cut off by a row start (STATUS_ROW of a cut row is read only as an upper bound), and a dropped block with seven candidates requested, which only the model tests cover.

Rows before the first frame start
---------------------------------

The frame gap is counted from core reset release, so a row start less than FRAME_GAP cycles after the release, with no row start since, is not a frame start and its row passes through unfilled.
With the reset value of row_control's gap counter changed from zero to all ones (line 117 of rtl/row_control.sv, ``gap_count <= '1;``), the first row start after every reset is a frame start and its row is filled.
That RTL passes all twelve bench runs of commit fa36293.
The only rows that arrive before a frame start are the prologue row of each case and the two rows after each core reset of the core_reset case, and they held no labelled block, so their output was the same whether they were filled or not.

The core_reset case now places two horizontal groups (labelled blocks at columns 60, 69, 70 and 79) in its prologue row and in both rows before the frame start after each of its two core resets.
Processed as row 0 of a frame, each of those blocks would collect a candidate at every search step from its own row and be refilled, so a wrong frame start adds patch requests and changes the output.
A read of STATUS_ROW and STATUS_TIME after each of the three must return zero.
The generator places it no earlier than the row start plus the time that the row's labelled blocks would take with eight candidates each, plus the status crossing, so that a wrongly processed row has ended and its status has crossed.
The groups take their own random source, so the other rows of the case and its request stream are unchanged, and ``make cases`` changed only the core_reset case.
A model test holds the layout (five unframed rows, each of whose four blocks would be verified and changed if framed, and three zero status reads), and it fails on the generator of fa36293.

The runs below are named by their ``--out`` folder, those of the scratch copy with the prefix mutant_gap.
``signoff run signoff/occlusion_filler.toml -j 4 --only lock,design,bench`` on the RTL of eef3a8b with the new cases (run bench) gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 23 s
   figures: bench_cycles_per_candidate=9 bench_cycles_per_block=72 bench_cycles=1.2539e+05 bench_cycles_per_candidate_after_reset=9.01

The same command in a scratch copy of the repository, kept outside it with its own build folder and with line 117 changed, failed in the core_reset run alone (run mutant_gap/bench):

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 17 s
           fail run/test=core_reset: BENCH FAIL 603 mismatches, ...
   MISMATCH request 1: cycle 6979 patch_req_data: request 0 expected 0x8bafa70b1fc4 (side 1 a -60,177 b -178,373), got 0x83387102218b (side 1 a 395,34 b 226,103)
   MISMATCH ring_read 1: ring cycle 1708 ring read of register 8: expected 0x00000000, got 0x00000020
   MISMATCH ring_read 2: ring cycle 1725 ring read of register 10: expected 0x00000000, got 0x0000018a
   MISMATCH vec_out 1: cycle 8975 vec_out_data: output row 0 column 60 expected 0x909d48ae (v -892,-174 label 2 class 0x2e), got 0xad94189f (v -660,-762 label 2 class 0x1f)
   MISMATCH ring_read 3: ring cycle 7518 ring read of register 8: expected 0x00000000, got 0x00000020
   MISMATCH ring_read 5: ring cycle 13355 ring read of register 8: expected 0x00000000, got 0x00020018
   mismatches of request: 578
   mismatches of ring_read: 6
   mismatches of vec_out: 19

The first two ring reads show the prologue row processed after power-on, with 32 candidates in 394 cycles, and the third and fifth show the rows after the two core resets.
With the cases of fa36293 restored in that copy, the same command passed all 16 items (run mutant_gap/bench_old_cases), which is the fault that went unseen.
The lock check read N/A in the copy, which has no lock folder beside it.

==========================  ====================  ==========  ===================================================
Run                         RTL                   Cases       Result
==========================  ====================  ==========  ===================================================
bench_before                eef3a8b               fa36293     Pass; core_reset 71,159 cycles, 5 ring reads
mutant_gap/bench_old_cases  eef3a8b, line 117     fa36293     Pass; core_reset 71,159 cycles, 5 ring reads
bench                       eef3a8b               new         Pass; core_reset 75,941 cycles, 11 ring reads
mutant_gap/bench            eef3a8b, line 117     new         Fail; core_reset 603 mismatches
==========================  ====================  ==========  ===================================================

The sign-off figures did not move.
``signoff run signoff/occlusion_filler.toml -j 4 --only coverage,mutants`` with the new cases (run mut) drew the same three survivors as signoff-21 (1, 18 and 102), which ran the same RTL with the cases of fa36293.
The changed reset value is not in the mutant draw.

==================================  ========================  ========================
Figure                              Before                    After
==================================  ========================  ========================
bench_cycles (workload run)         125,388 (bench_before)    125,388 (bench)
Cycles a candidate, a block         9, 72 (bench_before)      9, 72 (bench)
Cycles a candidate after reset      9.01 (bench_before)       9.01 (bench)
Lines and branches covered          99.86%, 99.06%            99.86%, 99.06% (mut)
                                    (signoff-21)
Mutants caught, all and control     28 of 30, 19 of 20        28 of 30, 19 of 20 (mut)
                                    (signoff-21)
==================================  ========================  ========================

Not run: gate-level simulation of the new case, and a whole ``signoff run``.
Only the core_reset case holds labelled rows before a frame start, and the prologue rows of the other cases are still background rows.
