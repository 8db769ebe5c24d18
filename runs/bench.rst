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

Clock gates written into the RTL through a wrapper raced their data in zero-delay simulation: the flops behind a gate sampled the next cycle's values, and every bench run failed.
The RTL therefore instantiates no clock gate; synthesis infers them (161 sg13g2_slgcp_1 cells), and gate-level simulation of the synthesized netlist passed all twelve runs.
