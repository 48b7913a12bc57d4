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

The previous build's tree database had been repaired by hand after a failed global route, so it could not be rebuilt from
the committed flow. It was routed and signed off as well, only to find faults in the sign-off configuration and the final
netlist (setup -8.08 ns, 4,748 DRC markers, the same LVS faults), and is not recorded as a result.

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

ECO round
---------

One round of ``make top-eco`` was started on this database with the sign-off run's parasitics. It resized 482 cells and
added 48 buffers for slew and capacitance, resized 745 cells for setup (RSZ-0062, not all repaired, with wire-load
estimates for the changed nets, EST-0027), and added 714 hold buffers. That took the wires off 3,825 nets, and detailed
routing still had 17,149 violations after three iterations (62,230, 20,326, 17,149). It was stopped as not converging and
left no result. A round that touches so many nets is a reroute, not an ECO: the next build has to close closer to the
limits before routing.

Worst paths
-----------

The worst setup path runs from a lane's update bin register to a bank's clock gate. The register is clocked at 6.74 ns and
the gate at 3.02 ns (slow corner), so the tree's spread costs 3.7 ns of the period before any logic, and the logic then
drives long nets from small cells (``setup.rpt`` of func, slow)::

    u_bank_array.g_lane[3].bin[0]$_DFF_P_/Q    300.6 fF  slew 1.891  arrival  8.322
    _29860_/Y (sg13g2_nor2_2)                  276.8 fF  slew 1.784          10.921
    _29871_/Y (sg13g2_nand2_2)                 239.7 fF  slew 1.451          12.676
    _40438_/Y (sg13g2_nand4_1)                  33.0 fF  slew 0.778          15.180
    u_bank ... u_gate.u_gate/GATE              required 11.342               slack -3.843

The worst recovery path is the reset tree from ``u_core_reset``, whose ``sg13g2_mux2_1`` (scan bypass) and
``sg13g2_buf_1`` stages drive 0.27 to 0.34 pF with slews up to 2.2 ns (slack -0.325 ns).

Clock tree, extracted
---------------------

From ``make clock-tree`` on the sign-off netlists and parasitics (ns, insertion from the ``clk`` and ``axi_clk`` ports)::

    corner  sinks                    pins    min    mean     max   spread
    slow    registers top clk        4385   3.968   5.148   6.859   2.890
    slow    registers top axi_clk     425   4.560   4.729   5.055   0.495
    slow    registers u_lane0 clk    1759   4.132   4.324   4.615   0.483
    slow    banks                       8   4.646   5.273   6.097   1.451
    slow    lane clock pins             4   1.693   1.747   1.801   0.108
    fast    registers top clk        4385   1.610   2.470   3.541   1.931

The top's registers spread 2.9 ns at the slow corner against 0.47 ns on the placement estimate. The delay chains that bring
the top's registers level with the lanes' insertion delay cross the bank rows, and their wires, extracted, add more than
the chains do. The bank clock gates hang near the root, ahead of those chains. Register clock slew reaches 0.666 ns (slow)
and 0.561 ns (typical), against the typical limit of 150 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state simulation of the routed netlists (``make fourstate-netlist``)
     - PASS, 6,970 cycles, no control output unknown
   * - both latencies on the routed top netlist (``make latency-netlist``)
     - PASS, 0 failing pairs
   * - TopMetal2 spacing (``make tm2-spacing``)
     - PASS, no TopMetal2 line wider than 5 um in the top's GDS
   * - IR drop of both levels added (``make ir-total``)
     - PASS, VDD 0.274%, VSS 0.931% against 3%
   * - clock tree (``make clock-tree``)
     - FAIL, register clock slew 0.561 ns at typical against 0.150 ns (top, both modes); the lane passes at every corner
   * - flat timing (``make flat-timing``)
     - FAIL, setup -3.843 ns (func, slow), hold -0.381 ns (func, fast), hold -0.238 ns on the lane-to-top update bus at
       fast (53 endpoints), 826 drivers without parasitics
   * - stricter antenna deck (``make antenna-strict``)
     - FAIL, two gates inside each lane's SRAM ``u_period_acc.u_sum_high`` at 242.8 on Metal3; no gate of the top's own
       wiring over 200
   * - scan shift through every chain (``make scan-shift``)
     - PASS, the lane's 4 chains (439 to 440 flops) and the top's 21 chains (16 through the lanes, four of 1,096 to 1,097
       flops on ``clk`` and one of 425 on ``axi_clk``) each shift a pattern through in exactly its length
   * - idle ratio on the routed netlists (``make idle-ratio``)
     - PASS, 8.41% after DONE, 8.41% armed, 9.22% in a pause, against 15%; most of the idle power is the top's clock tree
       (12.1 mW of 13.7 mW)

Passed: lock, design, size, bench, structure, placement, antenna, grid, equiv, parasitics, corners, coverage, macros,
constrained, exceptions, sdc, power, ir, mutants, rtl, routing, levels, goals, faults.

Not run or not checked: the sign-off DRC notes that metal density was not checked; the routed build with the row halo and
the RTL change of review case R-6 wait for the next build; no ECO result exists.
