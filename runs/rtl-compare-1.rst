RTL-compare-1: the gated RTL against the RTL without gates
==========================================================

When the clock gates moved from synthesis into the RTL (commits 7dd77f5 to cb36c72), every gated register was meant to load exactly when the register before it loaded.
``make rtl-compare`` (checks/rtl_compare/compare.py) checks that by sequential equivalence, unit by unit, against the RTL of commit 85a69b1.
Each unit's miter holds the base copy, renamed, beside the current one with the same inputs, every reset low until the first clock edge and test_enable low, and asserts every output equal in every cycle.
Registers behind a gate are read as enable registers with the gate's enable, by the same rewrite as the mutant proofs; SRAM wrappers are cut, with both copies reading the same free outputs and their inputs asserted equal.
The top is compared with every unit cut, so it covers only the top's wiring together with the unit proofs.

Result
------

The run at commit 10b6b68 (3 threads) proved all thirteen.

.. code-block:: text

   rtl-compare: unit              result     detail
   rtl-compare: verdict_stage     proved     abc pdr
   rtl-compare: sad_accumulator   proved     abc pdr
   rtl-compare: ring_node         proved     abc pdr
   rtl-compare: vector_output     proved     abc pdr
   rtl-compare: patch_request     proved     abc pdr
   rtl-compare: config_sync       proved     abc pdr
   rtl-compare: row_control       proved     abc pdr
   rtl-compare: vector_window     proved     abc pdr
   rtl-compare: patch_buffer      proved     abc pdr
   rtl-compare: candidate_queue   proved     abc pdr
   rtl-compare: fill_decision     proved     abc pdr
   rtl-compare: block_search      proved     smtbmc yices, k-induction depth 4, 83 registers paired
   rtl-compare: occlusion_filler  proved     abc pdr
   rtl-compare: PASS (229 s)

config_sync has two clocks and is proved with each domain's gates rewritten on its own clock.
block_search did not finish under abc pdr in 600 s, so its current copy reads the base copy's registers of the same name and asserts each of its own equal to its twin, which makes the proof an induction over one copy of the state (k-induction of depth 4 with yices, 83 registers paired).
The two restatements that rest on reachable states (patch_buffer's slot row never above 8, vector_window's write index never above 2) needed no invariant.

The check fails on a bad input: on a scratch copy of the RTL with the enable of verdict_stage's gate inverted it ended in ``FAIL verdict_stage: refuted ... at step 2``, and inverted enables in config_sync, row_control, vector_window, patch_buffer and block_search were refuted too.

Not checked
-----------

The comparison is in the functional mode only (test_enable and scan_en low), and registers without a reset start at zero in both copies.
``make rtl-compare`` is not part of ``make signoff`` or ``make ci``.
