RTL-compare-3: tentative requests near the end of the budget
=============================================================

Commit eef3a8b changed four units on purpose: block_search raises push_tentative for a candidate of a block that the budget can still drop while it fits in the budget left, candidate_queue commits and holds such an entry and at the block's end confirms it or drops the block (cancelling the requested entries and raising request_drop for the one in the request stages), patch_request stops that candidate on request_drop, and fill_decision counts a held verdict only at the block's commit.
``make rtl-compare`` still holds every unit to the RTL of 85a69b1, before the clock gates, with the new ports listed under ``added`` in checks/rtl_compare/units.toml: push_tentative, request_drop and verdict_held tied low where they are inputs, the commit and drop inputs of fill_decision tied low, and every new output left out.
The top's new connections between cut units are listed under ``joined``.

Result
------

The run at commit 46b3391 (``compare.py 85a69b1 --jobs 4 --timeout 600``) proved all thirteen.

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
   rtl-compare: PASS (231 s)

The tie values fail as they should: with request_drop tied to 1 in patch_request, push_tentative to 1 in candidate_queue and verdict_held to 1 in fill_decision (a scratch copy of the table), the run ended in ``FAIL patch_request: refuted, output_request_take fail at step 4``, ``FAIL candidate_queue: refuted, output_queue_free, output_request_available, output_verdict_cancelled fail at step 4`` and ``FAIL fill_decision: refuted, output_st_row_candidates fail at step 4``.

Not checked
-----------

The proof says nothing about the new behaviour itself, which the bench's workload and budget cases cover (runs/bench.rst), together with the queue invariants that ``make mutant-proofs`` proves in its queue_order lemma.
The comparison is in the functional mode only (test_enable and scan_en low), and registers without a reset start at zero in both copies.
``make rtl-compare`` is not part of ``make signoff`` or ``make ci``.
