Density-1: the kit's density rules on route-15's GDS
====================================================

Sign-off leaves density out ("density was not checked" in its DRC notes), so the kit's density deck was run alone on route-15's final GDS (6_final.gds, the macros' layout merged), with the kit's run_drc.py from KLayout 0.30.8 and ``--density_only``.
The flow inserts no metal or active fill: its fill stage copies the routed database when USE_FILL is off, and the kit's filler works only inside a seal ring (the EdgeSeal layer's holes), which a block does not draw.
To see what the chip's fill run would leave in the block's area, a scratch copy of the GDS was given an EdgeSeal ring around the die, the kit's filler (scripts/filler.py, Activ and GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2) was run on it, and the density deck was run again.

Result
------

The block alone is below the global minimum on Activ, Metal1 to Metal5 and TopMetal1, and up to 15 of the 800 x 800 um windows are below 25% on a metal layer.
The kit's filler raises the metal layers by up to 11 points but leaves every one of them below 35%, because its square fill shapes do not fit between the routed wires and it does not enter the macros.

.. code-block:: text

   Activ      Density % = 29.70%  [Min = 35.00%,  Max = 55.00%]
   Metal5     Density % =  9.25%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 14.28%  [Min = 25.00%,  Max = 70.00%]

==========  ===========  =====================  ==========================
Layer       Block alone  After the kit's fill   Minimum (kit's rule)
==========  ===========  =====================  ==========================
Activ       29.70%       32.25%                 35% (AFil.g)
GatPoly     18.18%       19.72%                 15%
Metal1      27.85%       28.10%                 35% (M1.j)
Metal2      16.66%       22.15%                 35% (M2.j)
Metal3      20.37%       23.10%                 35% (M3.j)
Metal4      19.43%       25.00%                 35% (M4.j)
Metal5       9.25%       20.15%                 35% (M5.j)
TopMetal1   14.28%       14.24%                 25% (TM1.c)
TopMetal2    0.00%       46.36%                 25% (TM2.c)
==========  ===========  =====================  ==========================

Windows of 800 x 800 um below 25% (M1Fil.h to M5Fil.h): 1, 15, 12, 10 and 15 on Metal1 to Metal5 for the block alone, and 1, 10, 10, 7 and 15 after the fill.

Consequence
-----------

The global rules are judged on the whole chip, and the window rules on every 800 um window, so a chip of which this block is a large part fails them unless more fill goes into the block's area than the kit's filler puts there in one pass, or the rest of the chip makes up the global figure.
The fill that the chip adds over the block is not in the block's extraction, so its effect on the timing margins (hold +0.048 ns at the fast corner) was not measured.
Fill inside the flow was tried only as an estimate: OpenROAD's density_fill with the flow platform's fill rules, run on a copy of route-15's final database, put fill of 0.07%, 6.58%, 5.49%, 9.46% and 18.36% of the die on Metal1 to Metal5 and 0.16% on TopMetal1.
Since that fill keeps clear of the wires, adding it to the block-alone figures gives about 27.9%, 23.2%, 25.9%, 28.9% and 27.6% on Metal1 to Metal5 and 14.4% on TopMetal1, still below the minima, and the flow's fill stage stays off (USE_FILL unset).
That estimate was not streamed to GDS or run through the density deck, and it fills no Activ.

Not checked
-----------

The filled copy was not run through the main DRC deck or LVS, and the kit's extra rules were not run.
The scratch copy and its fill are not part of ``make``; the commands were the kit's run_drc.py with ``--density_only --topcell=occlusion_filler`` and its filler.py in KLayout batch mode.

Route-16
--------

The density deck alone, run the same way on route-16's final GDS (the block with the RTL's clock gates), gave nearly the same figures as route-15's block alone, and the same windows below 25% (1, 15, 12, 10 and 15 on Metal1 to Metal5).
The filler was not run on route-16.

.. code-block:: text

   Activ      Density % = 29.65%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 27.80%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 16.65%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 20.23%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 19.30%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  9.11%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 14.28%  [Min = 25.00%,  Max = 70.00%]

Route-17
--------

The density deck alone, run the same way on route-17's final GDS (the block whose candidates are requested during their search; run_drc.py ``--density_only --density_thr=2``, 466 s), again gave nearly route-16's figures and the same windows below 25% (1, 15, 12, 10 and 15 on Metal1 to Metal5).
The filler was not run on route-17.

.. code-block:: text

   Activ      Density % = 29.65%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 27.82%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 16.66%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 20.35%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 19.43%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  9.16%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 14.28%  [Min = 25.00%,  Max = 70.00%]
