DRC-full-1: the kit's decks on route-15's merged GDS
====================================================

Sign-off's DRC streams each SRAM macro as a black box and runs the kit's main rule set, and it leaves out the extra rule set above 10,000 cells.
To see what the chip's DRC will meet, the kit's run_drc.py (KLayout 0.30.8, deep mode, 8 threads) was run on route-15's final GDS, into which the flow merges the kit's full SRAM layout, with density left out (``--no_density``), so that it ran the main rule set and then the extra rule set (sg13g2_maximal).

Main rule set
-------------

The main rule set finished in 1,600 s with 16 markers, all of one rule and all inside the kit's SRAM cell RM_IHPSG13_1P_BLDRV, four in each of the four orientations in which it is placed.

.. code-block:: text

   metal1_pin_Offgrid 16  3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)
   metal1_pin_Offgrid RM_IHPSG13_1P_BLDRV:r90 edge-pair: (0.001,3.9;0.001,3.9)/(0.001,3.9;0.001,3.9)

The markers are corners of Metal1 pin shapes of the macro's bit-line driver at x = 0.001 and 0.601 um, 1 nm off the 5 nm grid.
They are in the kit's own layout, which sign-off checks only as a black box, and nothing of the block's own layout was marked.

Extra rule set
--------------

The extra rule set ran single-threaded (one core at 100%) and printed nothing after its start; it was stopped after 97 minutes without a result, to keep the session's end clear.

Not checked
-----------

The extra rule set's result is still unknown, as on route-4 (drc-r4.rst), where two of its parts had not finished after 78 minutes.
Density is in density-1.rst.
