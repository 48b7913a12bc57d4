Top clock tree
==============

The top was re-placed with the lane at 12 iterations (abstract from the lane's routed ``6_final.odb``, extracted per corner)
and taken through its clock tree (flow of commit d637b99, 8 threads). Routing was still running when this record was
written, so the figures below stop at the tree.

Floorplan change
----------------

With the plan's 1,000 um spine the columns beside the banks were 108 um wide. The banks block Metal1 to Metal4, and about
1,100 signals cross the middle of the spine (lane settings and updates, bank reads for the result unit, the reference
broadcast). Global routing of that floorplan did not converge, so the spine is now 1,248 um and the columns 232 um. The die is
4,968.96 x 1,666.98 um, and the channel between the lanes stays 56.70 um.

Clock tree
----------

The stock tree builder put the banks and the lanes on one macro tree. The tree is now built for the registers and clock gates
alone, the banks join the leaves of their gated trees, each pair of lanes gets a buffer of its own from the root, and delay
cells at ``axi_clk``'s root bring its registers level with ``clk``'s. From ``logs/.../clock_cts_slow.log`` (slow corner)::

    lane 0 pin  0.805  registers  3.049 to  3.509 ns
    lane 3 pin  0.805  registers  3.049 to  3.509 ns
    banks                      8  min  2.986  mean  3.064  max  3.165 ns
    flops on axi_clk         425  min  3.099  mean  3.254  max  3.321 ns
    flops on clk            4385  min  2.812  mean  3.093  max  3.280 ns

The lane registers' arrivals include the lane's own insertion delay from its views (2.24 to 2.70 ns at slow), so the top's
registers, the banks and the lanes' registers sit within 0.7 ns of each other.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement (trial, 1,000 um spine)
     - after the tree (1,248 um spine)
   * - setup WNS, slow (ns)
     - +0.183
     - +0.79 (flow report, estimate)
   * - hold WNS before repair, slow / fast (ns)
     - -0.699 / -0.290
     - -0.718 / -0.959 (placement report of this build)
   * - standard cells
     - 28,164
     - 27,447 at placement
   * - cell area (um2)
     - 504,802
     - 497,935 at placement

Not done: detailed routing, GDS, the top's sign-off run and every own check that needs the routed top (flat timing, final
latencies, idle ratio on final netlists, scan shift of the top, TopMetal2 spacing, IR sum).
