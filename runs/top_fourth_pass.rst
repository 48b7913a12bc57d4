Top fourth pass: clock gate copies, the first routed top of the frozen RTL
===========================================================================

The third pass met the clock aim by moving registers into regions, but the logic between them stayed where it had been
placed and setup after the global route's repair read -1.94 ns. In this pass the registers stay where the timing-driven
global placer puts them, and each clock gate is copied into every group of the trunk (strip half, column segment, control
area) that holds some of its registers (``flow/top/clock_gate_copies.tcl``, the specification's section Top clock tree).
Every run starts from the frozen RTL (top-build-2's synthesis and the lane of lane-build-8). The design review of the
change gave CT-4 to CT-6.

Placement, tree and global route (top-build-4, flow variant ``clone``)
----------------------------------------------------------------------

Placement at 6 threads took 5 minutes, the tree 2 minutes and the global route with its repair 5 minutes. 70 clock gates
got 75 copies. The tree's repair read +0.176 ns of setup, all of it on scan-enable paths, and inserted 1,319 hold
buffers, mostly at the banks' data inputs. The global route had no overflow, and its repair left setup at +0.046 ns and
hold at +0.05 ns. Clock arrivals at global route (``clock_grt_slow``, ``clock_grt_fast``)::

    slow  lanes' pins 0.923 to 0.945 ns, registers 3.331 to 3.570 ns
          banks                      8  min  3.454  mean  3.502  max  3.575 ns
          flops on axi_clk         425  min  3.526  mean  3.677  max  3.771 ns
          flops on clk            4385  min  3.302  mean  3.511  max  3.736 ns
    fast  flops on clk            4385  min  1.444  mean  1.573  max  1.680 ns, lanes' registers 1.495 to 1.668 ns

The ``clk`` registers and the lanes' registers lie within 3.302 to 3.736 ns at the slow corner, a spread of 0.43 ns
against the aim of 0.5 ns.

Detailed route
--------------

The first detailed route, at 13 threads, stood at 4,337 violations by its ninth iteration and fell by about 200 an
iteration. Its DRC report of the fifth iteration put them over the banks, where the router had taken the gaps between a
bank's own Metal4 shapes for detours straight across, against guides that ran round through the columns::

    Viol/Layer      Metal2 Metal4   Via4 Metal5 To..a1 To..l1
    Cut Spacing          0      0    138      0      0      0
    Metal Spacing       12    316      0    414      0    427
    Short                5   1430      0   2047      3    219

    net _04221_: guide round through the left column, route on Metal4 at x 2326.74 um over pair 1's upper bank

The TopMetal1 markers followed from the layer's 2.28 um tracks, of which a 1.64 um wire with its 1.64 um space can use
only two in three, while the global router was given 85% of them. The route was stopped, the banks were blocked on
Metal2 to Metal4 but for a 2 um band along their pin edges, and TopMetal1's adjustment was raised to 0.40
(``flow/top/route_layers.tcl``). Global route again from the same tree: no overflow, setup 0.00 ns, hold +0.05 ns. The
detailed route then fell from 25,874 violations to 645 by the third iteration and to none, and its antenna rounds from 55
to 3 to none, in 35 minutes.

Sign-off of the routed top (run ``top4``)
-----------------------------------------

``signoff run`` on the routed top (``6_final``, with the trunk's nets renamed apart from their buffers, see below) passed
28 checks: among them clocks, LVS, gate-level simulation from random starts, crossings, equivalence, routing, antenna,
grid, IR and power. Each of these had failed on top-build-1 or had never run on the frozen RTL. It failed four:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 6 NW.b1 markers, at the corners of three banks' outer edges, from cells in the rows beside those edges
   * - slack
     - setup -2.635 ns (func, slow, 974 endpoints, bank read selects through ``sg13g2_buf_1`` trees and single-strength
       gates into 0.15 to 0.30 pF); removal -0.097 ns (shift, fast, the two reset synchronizers' reset pins)
   * - electrical
     - 101 slew and 158 capacitance misses at slow (worst 805 fF against 600), 4 clock nets over a fanout of 8
   * - record
     - no row yet

The trunk's nets had taken their buffers' names, and the flow's final report warned on every parasitic node of those nets
(``STA-1652 pin clk_trunk_right_4:14 not found``): a SPEF reader takes ``name:index`` for a pin of the instance of that
name. The 38 nets were renamed in this run's databases before sign-off, and the trunk script names its nets apart since
631d2dd.

The setup misses come from the estimates that the stage's repair works on. Sign-off's extraction at the typical corner gave
the signal nets a median of 1.44 times the wire capacitance that the global-route estimate gave them (deciles 1.04 to
1.72, 694 sampled nets over 5 fF)::

    net           estimate (pF)   extracted (pF)   ratio
    net12850           0.413           0.677        1.64
    net13313           0.232           0.418        1.80
    _16657_            0.191           0.274        1.43

so the repair at global route kept ``sg13g2_buf_1`` trees and single-strength gates on nets that the routed top loads
with 0.15 to 0.8 pF.

ECO round (variant ``clone_eco``)
---------------------------------

``flow/top/eco.tcl`` on the routed database, timed with sign-off's extraction (its first report equalled sign-off's
-2.635 ns): the clock nets over a fanout of 8 split by copies of their drivers (5 buffers), ``repair_design`` (655 slew,
93 capacitance and 17 fanout misses; 455 cells resized, 57 buffers), ``repair_timing`` (1,229 setup endpoints, 144
resized, 47 pin swaps, +0.002 ns in its own view; 4 hold buffers) and one ``sg13g2_dlygate4sd3_1`` ahead of each reset
synchronizer's reset pins. 651 instances were new, resized or moved and 1,788 nets lost their wires; the detailed route
came back to no violation, its antenna rounds from 74 to 3 to none. With sign-off's parasitics the resizer could size
cells but could not buffer the long nets (``RSZ-0075 makeBufferedNet failed``), which is where the rest of the setup
misses sit. The flow's ``finish`` target rebuilt the variant from synthesis once, because settings had changed after its
files were copied; the ECO variant is finished by its ``do-`` targets since f341774.

.. list-table:: Sign-off of top-build-4 before and after the ECO round (runs ``top4`` and ``top4_eco``)
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, func, slow (ns)
     - -2.635, 974 endpoints, TNS -938.9
     - -2.128, 347 endpoints, TNS -124.4
   * - removal, shift, fast (ns)
     - -0.097 (4 endpoints)
     - met
   * - hold, every mode and corner (ns)
     - met
     - met (+0.050)
   * - slew misses, slow
     - 101 (worst 2.82 ns against 2.51)
     - 48 (worst 5.11 ns, ``wire15762/A``)
   * - capacitance misses, slow
     - 158 (worst 805 fF against 600)
     - 68 (worst 591 fF against 300)
   * - clock nets over a fanout of 8
     - 4
     - none
   * - DRC
     - 6 NW.b1
     - 6 NW.b1
   * - LVS, clocks, gate-level simulation, crossings, equivalence, IR, antenna
     - pass
     - pass

The worst setup path is a bank select register (``u_bank_array.stage_bank[4][0]``) through nine levels of ``sg13g2_buf_1``
fanout trees and a ``sg13g2_nor2_2`` that drives 0.33 pF with 2.15 ns of slew to ``acc_rdata[45]``
(``runs/top_worst_paths.txt``). Flat timing of both levels with sign-off's parasitics (``make flat-timing``) reads the same
-2.128 ns at func, slow, and meets hold in every group at both corners: the lane-to-top update bus has +0.115 ns at the fast
corner, where top-build-1 missed by 0.24 ns (CT-3). Every loaded net carries parasitics; 799 drivers with no load (the
tree's dummy loads, unused SRAM outputs of the lanes, unread address bits) have no wire to annotate.

The six NW.b1 markers stand at the corners of the outer edges of pairs 1 to 3, where a cell in the row beside the bank's
edge (``wire15693``, ``sg13g2_buf_4`` at 2088.48 to 2092.32 um, 2.2 um below pair 3's lower bank) or a filler brings its
NWell within 1.8 um of the bank's own. ``flow/top/rows.tcl`` cuts those rows across the bank and its side halos since
631d2dd; no routed top has confirmed it yet.

Hand-off views of the routed top
--------------------------------

``make handoff`` on top-build-4 after its ECO round wrote the top's GDS, LEF abstract, netlist and power-pin netlist, a
Liberty view and a SPEF for each of slow, typical and fast, and the SDC of both modes, from ``6_final.odb`` of variant
``clone_eco``. Until this pass the top's views had been built only from a global-route database.

Calibrated estimates (top-build-5, variant ``cal``)
---------------------------------------------------

From 5fbff93 the top's estimates scale the fitted wire capacitance by 1.44 (``flow/top/layer_rc.tcl``). A build from the
same synthesis, with the rows cut along the banks' outer edges, at 6 threads while other runs shared the machine:

- Global route: no overflow, setup +0.01 ns and hold -0.17 ns after the stage's repair. The ``clk`` registers at 3.313 to
  3.812 ns and the lanes' at 3.380 to 3.598 ns (slow), but the ``axi_clk`` registers at 4.209 to 4.497 ns, 0.77 ns after
  ``clk``'s mean: the delay cells at ``axi_clk``'s root were sized on the new estimate.
- Detailed route: no violation, and no antenna violation after its repair rounds.
- Sign-off's extraction, read by the ECO round's first report: setup -0.839 ns (TNS -36.5 ns), hold -0.117 ns, where
  top-build-4 read -2.635 ns (TNS -1,088.8 ns in the same report); no pin over the slew limit. The flow's own final report
  read -0.30 ns (TNS -1.04 ns).
- The ECO round: 271 slew, 49 capacitance and 15 fanout misses repaired (157 cells resized, 71 buffers), 162 setup
  endpoints to -0.013 ns with one left, 10 hold buffers, 281 instances new, resized or moved and 765 nets routed again.

The ECO round's detailed route stood at 48 violations in its stubborn-tile iterations when this record was written, so
the ECO round's GDS and the sign-off of top-build-5 are still to come.

Clean rebuild (started at 631d2dd)
----------------------------------

``make signoff`` from a fresh clone with an empty build folder, at 8 threads, ran the lane's flow, views and sign-off and the
top's flow. The lane's routed netlist came out equal to lane-build-8's (same MD5 of ``6_final.v``), and its sign-off had
passed 26 checks, DRC still running, when the run was stopped during the top's detailed route, after 85 minutes, to give
its cores to top-build-5. It had not reached the ECO round, the top's sign-off or the own checks.

Not done in this pass: a routed top with the outer-edge row cuts, a second ECO round that can buffer long nets, and a
clean rebuild that ends.
