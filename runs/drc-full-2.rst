DRC-full-2: the kit's extra rule set to its end
===============================================

Sign-off runs the kit's main rule set and leaves out the extra rule set above 10,000 cells, and two earlier attempts to run it alone (drc-r4.rst, drc-full-1.rst) were stopped unfinished after 78 and 97 minutes.
The extra rule set (sg13g2_maximal.drc) was therefore run alone to its end with KLayout 0.30.8, in deep mode at 2 threads and with the deck's own default switches, on the final GDS of route-15, route-16 and route-17, into which the flow merges the kit's full SRAM layout.
The runs were started by hand with ``klayout -b -r sg13g2_maximal.drc`` and the input, top cell, report and thread count given as ``-rd`` values, as the kit's run_drc.py starts the deck.

Result
------

Every run finished and marked nothing.

.. code-block:: text

   route-15:
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 7747.67 seconds
   route-16:
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 6959.78 seconds
   route-17:
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 6804.89 seconds

============  =====  ======  ========  ====================
GDS           Rules  Errors  Time (s)  Memory at the end
============  =====  ======  ========  ====================
route-15      292    0       7,748     2,977,320K
route-16      292    0       6,960     2,823,592K
route-17      292    0       6,805     2,717,548K
============  =====  ======  ========  ====================

The deck prints nothing while it runs, so a run gives no sign of progress until it ends after about two hours.

Not checked
-----------

The extra rule set is still not part of ``make signoff``, because of its run time, and the main rule set's 16 offgrid markers inside the kit's SRAM cell (drc-full-1.rst) were not run again on route-16.
