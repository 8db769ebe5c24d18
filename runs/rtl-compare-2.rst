RTL-compare-2: the RTL that requests blocks during their search
===============================================================

Commit 61e3460 changed three units on purpose: block_search raises push_commit while the budget left holds a full block, candidate_queue then commits each entry as it is pushed and reports a commit that comes after the block's last verdict on commit_late, and fill_decision decides such a block one cycle after that commit.
``make rtl-compare`` still holds every unit to the RTL of 85a69b1, before the clock gates.
For a changed unit the table (checks/rtl_compare/units.toml) names its new ports under ``added``: a new input is tied to the value given in the current copy, and a new output is left out.
The proof then shows that the unit does exactly what it did before while its new input is idle, so the change acts only through the new ports.
The top is compared with every unit cut as before, and ``joined`` leaves the two new connections between cut units (push_commit and commit_late) out of the comparison.

Result
------

The run at the working tree of 8a066c7 with these tables (3 jobs, ``compare.py 85a69b1 --jobs 3 --timeout 600``) proved all thirteen.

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
   rtl-compare: PASS (142 s)

The tie values fail as they should: with push_commit tied to 1 in candidate_queue and commit_late tied to 1 in fill_decision (a scratch copy of the table), the run ended in ``FAIL candidate_queue: refuted, output_request_available fail at step 4`` and ``FAIL fill_decision: refuted, output_st_row_candidates, output_st_row_overruns, output_st_row_time fail at step 4``.

Not checked
-----------

The proof says nothing about the new behaviour itself, which the bench covers (runs/bench.rst).
The comparison is in the functional mode only (test_enable and scan_en low), and registers without a reset start at zero in both copies.
``make rtl-compare`` is not part of ``make signoff`` or ``make ci``.
