synth-1: first synthesis at full size
======================================

The first synthesis read the whole RTL with LANES = 16 and all eight macros, flattened it, inferred clock gates and mapped with the area script of ABC.

.. code-block:: text

   38651  1.5E+06 cells
       4 3.19E+05   RM_IHPSG13_1P_512x32_c2_bm_bist
       4    6E+05   RM_IHPSG13_1P_512x64_c2_bm_bist
    5625   275562   sg13g2_dfrbpq_1
     159  4.9E+03   sg13g2_slgcp_1
    6317 4.58E+04   sg13g2_buf_1

Of the 38,651 cells, 8,773 are buffers that ABC inserted, so the logic comes to 29,878 cells against the estimate of 30,000.
A hierarchical count of the same RTL gave 822 cells (9,906 um2, 56 flops) for one verify_lane, 13,152 for all sixteen, 5,611 for block_search, 4,080 for candidate_queue and 2,445 for row_control.
LANES = 8 would remove about 6,600 lane cells and half the tree, about 22,500 cells in all, so LANES = 16 comes nearest to the estimate and stays.

The synthesis figures say nothing about timing; placement judges that (place.rst).
