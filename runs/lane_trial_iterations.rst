Lane trial synthesis and placement: setting ROT_ITERATIONS
=========================================================

The plan sets the rotator's iteration count once, after the first synthesis and trial placement, to bring the lane nearest
17,000 placed cells. We synthesized and placed the full lane twice with the same flow settings (flow of commit e63086c, 8
threads, slow corner, 5% derates, 0.26 ns setup uncertainty), once at the planned 16 iterations and once at 12, the lowest
count accepted.

Counts
------

Synthesized counts come from ``flow/common/cell_count.py`` on ``1_2_yosys.v``. Placed counts are every standard cell in
``3_place.odb`` (macros aside, ties and repair buffers included).

.. list-table::
   :header-rows: 1

   * - figure
     - 16 iterations
     - 12 iterations
   * - synthesized cells
     - 39,297
     - 34,480
   * - of which synthesis buffers
     - 9,158
     - 7,960
   * - synthesized cells without buffers
     - 30,139
     - 26,520
   * - flip-flops
     - 1,920
     - 1,759
   * - clock gates (root gate and synthesis gates)
     - 12
     - 12
   * - placed cells
     - 32,094
     - 28,348
   * - of which buffers, ties
     - 1,858, 99
     - 1,731, 99
   * - cell area at synthesis (scan flops at scan area)
     - 387,204 um2
     - 345,727 um2
   * - die at 52% utilization
     - 1,840.32 x 824.04 um
     - 1,840.32 x 782.46 um
   * - worst setup slack after detailed placement, slow corner
     - +0.65 ns (flow SDC), +0.897 ns (func SDC)
     - +0.44 ns (flow SDC)

Largest cell types at synthesis:

.. list-table::
   :header-rows: 1

   * - cell
     - 16 iterations
     - 12 iterations
   * - sg13g2_nand2_1
     - 5,616
     - 4,804
   * - sg13g2_xnor2_1
     - 3,359
     - 2,988
   * - sg13g2_inv_1
     - 3,118
     - 2,785
   * - sg13g2_buf_4
     - 3,073
     - 2,504
   * - sg13g2_nand2_2
     - 2,566
     - 2,314
   * - sg13g2_nand3_1
     - 2,467
     - 1,865
   * - sg13g2_nor2_1
     - 2,369
     - 2,083
   * - sg13g2_dfrbpq_1
     - 1,920
     - 1,759

Decision
--------

Both counts lie well above 17,000, and fewer iterations always give fewer cells, so 12 is the accepted count nearest the
estimate. ``ROT_ITERATIONS`` is 12 from commit 6faf488 on. The rotator then carries a residual angle of up to
atan(2^-11), about 0.03 degrees, which shows as up to 16 counts on a full-scale part. This error is the same for a bin in every
period and record, so the per-bin gain fit absorbs it and the EVM and NPR sums do not see it.

The lane remains about 1.65 times the plan's 17,000 cells. Most of the difference is in the mapping: the flow builds the
adders and the six Booth multipliers from two-input cells, since the kit has no full-adder cell, and repair and scan add
buffers and ties on top. The specification's planned size for the lane (34,000) covers the synthesized count.

.. image:: lane_placed_trial.png

The placed trial at 12 iterations: the SRAM row along the top edge (accumulator low, accumulator high, autospectrum from the
outer edge), the rotator on the left and the products and autospectrum logic on the right.

Not done in these runs: clock tree, routing and any sign-off check.
