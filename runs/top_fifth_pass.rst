Top fifth pass: the outer-edge row cuts, the release run and the ECO round's parasitics
=======================================================================================

This pass confirms the row cuts along the banks' outer edges on a routed top, makes the release run (``make signoff`` from
a fresh clone with an empty build folder) and reads why the ECO round falls short.

DRC of top-build-5 (run top5_drc)
---------------------------------

Sign-off's DRC on top-build-5 (variant ``cal``, 5fbff93, before its ECO round), ``--only drc``: 862 KLayout rules, 0
markers, GDS and database equal (0 shapes missing, 0 cells differing), 2,132 s. The 6 NW.b1 markers of top-build-4 are
gone with the rows cut within 2.5 um of the banks' outer edges (631d2dd). The check failed only on the pending row
``mda_top:drc``, which no longer had a miss under it; the row is removed.

The ECO round's detailed route on top-build-5
---------------------------------------------

The ECO round of top-build-5 (variant ``cal_eco``, 6 threads) ended its first detailed route with 6 shorts on TopMetal1
that it kept from iteration 43 to 64 (``5_route_drc_eco.rpt``)::

    violation type: Short
        srcs: net:_13959_ net:_18925_
        bbox = (2253.2800, 301.1800) - (2254.4200, 319.6000) on Layer TopMetal1
    violation type: Short
        srcs: net:_13959_ net:net14900
        bbox = (2253.2800, 249.0800) - (2254.4200, 299.4400) on Layer TopMetal1

``_13959_`` (an ``sg13g2_a21oi_1`` at 2272.8, 173.9 um driving two gates at 2206, 325 um) was routed again by the ECO
round and crosses a bank on TopMetal1, on the track at x = 2254.10 um that ``_18925_`` and ``net14900`` already held in
the flow's route. A first guess, that the ECO session's incremental global route lacked the flow's layer adjustments
(TopMetal1 0.40), was tried: the same detailed route gave the same violation counts in its first four iterations (13,518,
2,270, 1,881, 279) and the same 48 at iteration 11, so the change did nothing and was taken back. The cause is not found.
Both runs were stopped, the first in its antenna rounds and the second in its first detailed route; the release run's
ECO round (below) routed clean, as top-build-4's had.

Release run (``make signoff`` at 8581836)
-----------------------------------------

A fresh clone of 8581836 with an empty build folder, ``make signoff``, 8 threads for each flow step, started 05:09 and
ended 09:44 (275.6 minutes of wall time, 1,065.5 minutes of user time), with exit status 1 from the top's sign-off and
flat timing:

=====================================  =========  ==================================================================
step                                   ended      result
=====================================  =========  ==================================================================
lane flow (synthesis to GDS)           05:26      ``6_final``
top placement, tree, global route      05:52      no overflow
lane sign-off (beside the top's flow)  06:40      **SIGNOFF PASS** ``mda_lane``: setup +0.470 ns, hold +0.002 ns
top detailed route and finish          07:13      0 violations
sign-off's extraction of the top       07:19      setup -0.793 ns (TNS -25.5 ns), hold +0.037 ns (ECO round's first report)
ECO round, finish, GDS                 08:12      0 router violations and 0 antenna violations after its repair rounds
top sign-off                           08:53      **SIGNOFF FAIL** ``mda_top`` (below)
own checks                             09:41      all pass but flat timing (setup -1.591 ns)
hand-off views                         09:44      GDS, LEF, netlists, Liberty and SPEF at three corners, SDC of both modes
=====================================  =========  ==================================================================

Clock arrivals of the top after the ECO round (``clock_final_slow``, the flow's estimate): the lanes' registers 3.342 to
3.595 ns, the banks 3.483 to 3.610 ns, ``axi_clk`` registers 3.399 to 3.752 ns, ``clk`` registers 3.306 to 3.771 ns; the
``axi_clk`` lag of top-build-5 (0.77 ns) did not recur at 8 threads.

``signoff run signoff/mda_lane.toml --release`` on the release build: SIGNOFF PASS (29 passed; the kit's extra rules are
not run in a release of over 10,000 cells, as the command notes).

Top sign-off of the release run
-------------------------------

``signoff run signoff/mda_top.toml`` (run mda_top_full of the release build) on the ECO round's result: **SIGNOFF FAIL**,
27 checks passed; failed drc, open slack, electrical and record.

- DRC: 0 markers of 862 rules, GDS equal to the database. The check failed only because 8581836 still carried the pending
  row ``mda_top:drc``, which had no miss left under it (removed since).
- LVS, clocks, gate-level simulation, crossings, equivalence, antenna, routing (0 router violations), grid, IR, power,
  corners, constraints, exceptions, faults: pass.
- Clocks at the slow corner: port skew 0.202 ns on ``clk`` and 0.204 ns on ``axi_clk`` (func), 0.256 ns in shift; mean
  register clock arrival 3.403 ns (``clk``) and 3.437 ns (``axi_clk``); register clock slew 95 ps at typical (limit 150).
- Hold +0.037 ns (fast), removal +0.133 ns (shift, fast), output hold +0.145 ns: met in every mode and corner.
- Setup -1.591 ns at func, slow (180 of 10,950 endpoints, TNS -90.7 ns), from
  ``u_bank_array.g_pair[0].u_pair.g_bank[0].u_bank.update_ready`` to ``...g_bank[1].u_bank.sum_value[47]``; typical
  +2.349 ns, fast +3.553 ns; shift +10.607 ns at slow.
- Recovery -0.290 ns at func, slow (22 of 1,812 endpoints), from ``u_core_reset.stages[1]`` to the banks' registers.
- Electrical at slow: 15 pins over the slew limit (worst 3.034 ns against 2.507 at ``u_core_ctrl.cfg_slope[38]/D``), 17
  over the capacitance limit (worst 456.1 fF against 300 at ``wire17778/X``); 9 and 5 over capacitance at typical and fast.
- Figures: 34,158 placed cells, 649,564 um2 of cells, utilization 86.8% with the banks, 3.43 m of wire, 52.47 mW on the
  workload at typical, IR 0.044% (VDD) and 0.046% (VSS).

``signoff run signoff/mda_top.toml --release`` on the same build (run mda_top_release): SIGNOFF FAIL, 27 passed; failed
drc (the same stale row), slack, electrical and record, since a release admits no pending row.

Why the ECO round falls short
-----------------------------

The ECO round's own report after its repair read setup +0.013 ns; sign-off's extraction of its result read -1.591 ns.
Two causes, read from the ECO log and a test session on the release's routed top:

- The repair ran with no estimate in force: ``[WARNING EST-0027] no estimated parasitics. Using wire load models.`` at
  ``repair_design`` and at both ``repair_timing`` calls. A net that the repair changes loses its extracted parasitics, so
  it was timed with no wire at all. ``flow/top/eco.tcl`` now calls ``estimate_parasitics -placement`` before it reads
  the extraction; read in that order the extraction still holds for the nets it covers (-0.793 ns in both orders).
- The estimate itself is far from the route on long nets: on the release's routed top the placement estimate reads
  +0.465 ns where the extraction reads -0.793 ns. The worst paths run from a bank's ``update_ready`` register through
  ``sg13g2_buf_1`` fanout trees and single-strength gates into 0.1 to 0.3 pF, and the reset tree from
  ``u_core_reset.stages[1]`` reaches a bank's registers through ``sg13g2_nand2b_2`` into 0.23 pF and ``sg13g2_buf_1``
  into 0.17 to 0.30 pF (recovery -0.290 ns). Wires that climb to TopMetal1 over a bank or run round it are not in a
  Steiner estimate.

ECO round with the estimate in force (variant ``rel_eco``)
----------------------------------------------------------

The release's routed top before its ECO round (variant ``base``, copied as ``rel``) went through the ECO round of the
changed ``flow/top/eco.tcl`` at 8 threads, timed with the release's extraction, then ``signoff run ... -D
variant=rel_eco --only parasitics,slack,electrical,clocks`` (run rel_eco_timing):

=================================  ===========================  ===========================
figure                             release ECO round (8581836)  with the estimate in force
=================================  ===========================  ===========================
ECO round's own report, setup      +0.013 ns                    +0.007 ns
nets routed again                  814                          760
setup at sign-off, slow            -1.591 ns, 180 endpoints     -1.168 ns, 136 endpoints
setup TNS                          -90.7 ns                     -61.6 ns
recovery, slow                     -0.290 ns, 22 endpoints      -0.384 ns, 27 endpoints
slew / capacitance pins, slow      15 / 17                      14 / 3
clocks                             pass                         pass
=================================  ===========================  ===========================

The change is kept: setup and capacitance improve, though recovery is worse by 0.09 ns. Neither round comes near the
extraction of the routed top before the round (-0.793 ns, TNS -25.5 ns): routing 760 to 814 nets again lengthens paths
that the round did not touch, and a placement estimate of a changed net is still far from its route. The ECO round is
not the way to close this top; the long nets need buffering that knows their route before the detailed route, which is
the next step. The detailed route of this round and of the release's ended with 0 violations; its DRC, LVS and the other
checks were not run on ``rel_eco``.
