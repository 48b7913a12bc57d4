Top first pass to GDS
=====================

The top ``mda_top`` was taken from its clock tree to GDS and through the full sign-off run for the first time (run
top-build-1). The flow is that of commit f1cf760 on 8 threads, with the lane abstract written from the lane's routed database
(one session a corner). The lane's own sign-off was run again on the same GDS first (``build/signoff/mda_lane_full``,
SIGNOFF PASS, 29 checks), because the top's ``levels`` check reads it.

.. image:: top_routed.png

Reproducing the tree
--------------------

The tree step was built again from the committed placement, and its sink arrivals match the record of the clock tree to the
picosecond (``clock_cts_slow.txt``)::

    lane 0 pin  0.805  registers  3.049 to  3.509 ns
    banks                      8  min  2.986  mean  3.064  max  3.165 ns
    flops on axi_clk         425  min  3.099  mean  3.254  max  3.321 ns
    flops on clk            4385  min  2.812  mean  3.093  max  3.280 ns

Global route
------------

The tree's delay chains cross the bank rows, and on a global route the top's registers read about 1.1 ns later than on the
placement estimate. Setup and hold are therefore repaired once on a first global route (``routed_repair.tcl``, sourced
before the global route that is kept). Sourced at the end of the tree step instead, that repair stopped with EST-0104.

The stock stage then repairs slew, capacitance and timing before its antenna repair. The diodes and the reroutes that follow
left the result below in the first column, because the top repaired with no slew or capacitance margin and its long nets
around the banks detour once routed. ``post_global_route.tcl`` now repairs again on the routed estimate with the lane's
margins (40% slew, 20% capacitance), repairs timing, and checks the antennas once more before the guides are written.

.. list-table::
   :header-rows: 1

   * - figure at global route (slow corner)
     - stock stage
     - with the repair after the diodes
   * - setup WNS (ns)
     - -2.09
     - -0.01
   * - hold WNS (ns)
     - --
     - +0.05
   * - slew misses
     - 133 (up to 5.75 ns against 2.51)
     - 3 (up to 2.83 ns)
   * - overflow
     - 0
     - 0

The worst path of the stock stage was a bank clock gate's enable, driven by a ``sg13g2_nand4_1`` through 0.19 pF with a
3.4 ns slew.

Detailed route and GDS
----------------------

Detailed routing took 1 h 49 min on 8 threads and ended with no violations after three rounds of antenna repair (157, 8 and
1 diodes). The final netlist names every port's net after its port (``port_net_names.tcl``). Without that, the netlist
written from the first, unreproduced build joined 73 ports to the far side of their port buffers, which sign-off's
structure check showed as 73 undriven buffer inputs and 73 ports with two drivers.

Sign-off
--------

``signoff run signoff/mda_top.toml`` (full, both modes, into ``build/signoff/mda_top_full``) ends SIGNOFF FAIL. The verdicts
and every failing item are kept in ``signoff_top_first_pass.txt`` and listed in ``signoff/pending``. By class:

- Floorplan. The rows that touch a bank's pin edge carry Metal1 rails into the 0.2 um band in which the bank has Metal1 of
  its own. LVS finds a wire touching the bank's inner Metal1 at each of the eight banks, and DRC finds the well and implant
  faults of those rows (NW.b, NW.b1, NW.d, NW.f, pSD.c, pSD.d, pSD.f, pSD.g, all along the banks' top and bottom edges).
  ``cut_rows`` had a vertical halo of 0. With a halo of 0.5 um (``TOP_ROW_HALO_Y``, run top-rowfix-grt) no row touches a
  bank's top or bottom edge, and global routing closes with no overflow at +0.02 ns setup and +0.02 ns hold. That build was
  not routed in this pass.
- Timing. Extracted, the top misses setup by 3.84 ns at the slow corner (1,369 endpoints), hold by 0.38 ns at the fast
  corner (387 endpoints, mostly scan data inputs), and recovery and removal on a few reset paths. The worst setup paths are
  bank clock-gate enables and the reset tree, where ``sg13g2_buf_1`` and ``sg13g2_mux2_1`` drive 0.27 to 0.35 pF. The
  platform sets ``MATCH_CELL_FOOTPRINT``, so timing repair could not size those drivers up.
- Electrical. 102 pins over the slew limit (worst 4.58 ns) and 156 over the capacitance limit at the slow corner.
- Clocks. Register clock slew reaches 561 ps at the typical corner against 150 ps (39 pins), and the ``clk`` port registers
  spread 0.78 ns against 0.5 ns.
- Gate-level simulation. Eight of the ten bench runs fail with one of the random register starts (seed 2) on both
  netlists. The reset synchronizers can power up with their output already low, so in simulation the reset net never
  falls, and registers behind a clock gate that stays closed in reset keep their power-up values. The lane's root gate
  causes the failing case. The fix (each gate opens while its reset is asserted, in ``mda_lane``, ``mda_bank`` and
  ``mda_result_unit``) was tried on a copy of the RTL and passed 40 of 40 runs and 600 random starts. It is not in this
  build.
- Crossings. ``axi_rst_n`` reaches the three handshake registers and their clock gates through the ready terms without a
  synchronizer.

Passed: lock, design, size, bench, structure, placement, antenna, grid, equiv, parasitics, corners, coverage, macros,
constrained, exceptions, sdc, power, ir, mutants, rtl, routing, levels, goals, faults.
