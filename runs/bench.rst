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
