Top second pass: tree trials and a build from the frozen RTL
============================================================

The first full pass clocked the top's registers 1.1 to 3.6 ns later once extracted than the tree builder's estimate, and
that spread is behind most of its setup, hold and clock failures. We placed the top once more (trial placement, the rows
clear of the banks, sizing across footprints, the lane abstract of an intermediate lane build) and built two trees on it
with ``make top-tree-variant``, each taken to global route, where the clock report reads the routed estimate. The runs are
in ``build/top_trial`` (variants ``stock`` and ``rootdelay``), 8 threads.

Trees
-----

- ``stock``: the flow as committed. The tree builder's latency balancer levels the gated subtrees with the free-running
  registers and inserted 105 delay buffers on ``clk`` and 4 on ``axi_clk``.
- ``rootdelay`` (``TOP_CLOCK_ROOT_DELAY=1``): the tree built with ``-no_insertion_delay``, so that no delay buffer stands
  inside it, and one chain of eight ``sg13g2_buf_2`` at the ``clk`` port levels the top's registers with the lanes'.

Clock arrivals at the slow corner (ns, from the ``clk`` port; a lane's registers are its pin plus the view's clock-tree-path
delay)::

    stock, tree        lane pins 0.79   lane registers 3.44 to 3.87   banks 2.92 to 3.22   clk registers 2.72 to 3.28
    rootdelay, tree    lane pins 0.73   lane registers 3.38 to 3.81   banks 3.73 to 3.83   clk registers 2.48 to 4.67
    rootdelay, route   lane pins 0.98   lane registers 3.63 to 4.12   banks 4.66 to 6.66   clk registers 3.28 to 6.67

Without the balancer the gated subtrees sit up to 2.2 ns behind the free-running registers already at the tree, so the
root-delay tree is no improvement and stays off.

Cause of the late registers
---------------------------

The latest register at global route (``u_bank.read_data[26]`` of bank 0 in pair 0, 6.67 ns) shows where the time goes::

    clk_root_delay_0/X (sg13g2_buf_2)                          0.269 pF  slew 0.845  delay 0.561
    clkbuf_0_clk/X (sg13g2_buf_16)                                       slew 0.077  delay 0.644
    ...u_bank.u_gate.u_gate/GCLK (sg13g2_slgcp_1)              0.219 pF  slew 1.388  delay 1.449
    clkbuf_0_...u_bank.bank_clk/X (sg13g2_buf_16)                                    delay 0.626

The bank's clock gate stands 162 um from the first buffer of its subtree, yet the global route gives that net 0.22 pF,
about 1.6 mm of wire. Between two strips of the spine the banks block every vertical layer below TopMetal1, so a clock net
that joins two strips runs out to the columns beside the banks and back, and the gate's single-strength output drives it.
The placement estimate that the tree builder balances on draws the same net straight across the bank.

Holding every clock net to Metal5 and TopMetal1 (``set_routing_layers -clock``) gave the tree a straight path but
overflowed global routing (1,452 on TopMetal1 and 159 on Metal5 for ``rootdelay``, 2,114 in all for ``stock``), because the
leaf nets then climb to TopMetal1 too. That setting was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - stock
     - rootdelay
   * - clk register spread at the tree, slow (ns)
     - 0.55
     - 2.19
   * - hold buffers added after the tree
     - 1,650
     - 641
   * - global route overflow
     - 125 (stopped, GRT-0116)
     - 0
   * - setup / hold at global route, slow / fast (ns)
     - --
     - -0.41 / +0.05
   * - clk register spread at global route, slow (ns)
     - --
     - 3.39

Open: the tree must reach the strips without crossing a bank on a weak gate output, for example a trunk of strong buffers
in a column beside the banks with one branch into each strip, and the clock gates placed at their subtrees' roots. The
``stock`` overflow was 125 (56 on Metal2, 32 on Metal3), while top-rowfix-grt, before the RTL and sizing changes and with
the first lane's views, had none; its cause was not traced.

Build from the frozen RTL
-------------------------

The top was then built from commit 33f8151 with the signed-off lane of lane-build-8 (run top-build-2, ``make top-final``,
8 threads): rows clear of the banks, sizing across footprints, the stock tree. Placement read +1.055 ns of setup at the
slow corner (ideal clocks), and the tree balanced the top's registers with the lanes' at the slow corner::

    lane 0 pin  0.804  registers  3.212 to  3.430 ns
    banks                      8  min  2.923  mean  3.038  max  3.297 ns
    flops on axi_clk         425  min  2.609  mean  2.753  max  2.827 ns
    flops on clk            4385  min  2.782  mean  3.017  max  3.312 ns

On the first global route, setup read -2.730 ns (660 endpoints) and was repaired to +0.013 ns; hold repair ended at
-0.450 ns (``u_core_ctrl.cfg_phase[47]``). The global route that is kept then stopped with overflow, and the run stopped
there (48 minutes)::

    Metal2   77   Metal3   45   Metal4   34   Metal5   14   TopMetal1   3   Total overflow 173
    [ERROR GRT-0116] Global routing finished with congestion.

Most of the overflow sits in the gcells between the die's side edges and the lanes (x 14.4 to 21.6 um and 4,939 to
4,946 um, beside the bin stream ports), where the gcells have no capacity left. The 20.16 um strip on the left holds, beside
the stream pins of lanes 0 and 1, 68 input buffers, 64 port buffers, 64 hold delay cells and 136 antenna diodes. The hold
cells are there because the stream inputs have a minimum input delay of 0 and the lanes' registers take the clock about
3.2 ns after the port; each port then gets a port buffer as well, since its net no longer ends on a single buffer.

Not done in this pass: detailed routing, GDS and the sign-off run of the top on the frozen RTL, so the gate-level,
crossings, DRC and LVS fixes are not yet confirmed on the top. A variant with the platform's footprint matching
(``TOP_MATCH_CELL_FOOTPRINT=1``, tree and global route from the same placement) had 132 overflow after ten congestion
iterations, in the same places (59 of 86 reported gcells at the side edges), and was stopped: the sizing change is not the
cause.

Stream port strip
-----------------

The port step added a buffer in front of every port whose net ended on a hold delay cell. A hold delay cell is itself a
buffer, so the step now counts it as the port's buffer (``port_buffers.tcl``). The global route of top-build-2's tree was
run again with that change (variant ``edge``, ``do-grt`` from the same tree): 6 port buffers were added instead of 203, the
side edges had no overflow left after ten congestion iterations (28 in the spine), and the route closed with none::

    Total          1920463        502217           26.15%             0 /  0 /  0

After the repair that follows the antenna diodes, setup read -0.32 ns and hold +0.03 ns (both corners loaded), with a few
fanout misses that count diodes. The clock report on that route shows the tree's problem unchanged (slow corner)::

    lane 0 pin  1.440  registers  3.848 to  4.066 ns
    banks                      8  min  4.272  mean  4.914  max  6.499 ns
    flops on axi_clk         425  min  2.970  mean  3.143  max  3.507 ns
    flops on clk            4385  min  3.457  mean  4.367  max  6.502 ns

That route was not taken further: with the top's registers spread over 3 ns, detailed routing would only repeat the
timing failures of top-build-1. The signoff check of port buffers has not yet judged a hold delay cell as a port's
buffer.
