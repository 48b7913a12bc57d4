Top sixth pass: where the release's setup misses come from, and three attempts at them
=======================================================================================

Release 1.0's top missed setup at sign-off by 1.591 ns after its ECO round and by 0.793 ns before it (run record "Top
fifth pass"). This pass reads the cause off the release's routed top and tries three fixes, each judged at the stage that
can show it.

What the release's routed top shows
-----------------------------------

All figures in this section are from the release's routed top before its ECO round (variant ``base`` of the release
build, copied as ``rel``), timed at the slow corner with sign-off's extraction of it (``mda_top_base_extraction``), by
scripts run in OpenROAD sessions on that database.

- The 300 worst setup endpoints (slack up to 0) are the banks' sum registers, fed from a bank's ``update_ready`` register
  through the lane select and the base gating of its pair into the 32-bit adders; then the result unit's read of the
  banks (``acc_rdata``). The worst, -0.793 ns, runs from pair 0's ``update_ready`` at (2167, 743) um through a fanout
  tree at y 975 to 1013 um, logic at (1966, 1005), a 390 um wire down to (1960, 616) and on to pair 0's sum register.
- Pair 0's banks stand at y 202 to 561 um, but the global placer put its registers and the logic that only they read
  (2,392 cells: the lane select, base gating, adders, request pipeline, clock gate enables) at a median y of 667 um, in
  pair 1's rows; only 18% of them lie within pair 0's rows. For pairs 1, 2 and 3 the shares are 75%, 100% and 79%
  (``scripts/pair_cones.tcl`` on the placed top, ``scripts/pair_placement.py``). The logic leans to the middle of the
  spine, where the lanes' delayed data and requests come from.
- Clock skew is not the cause: inside each bank the registers' clock arrivals lie within 0.1 ns, and a bank's
  ``update_ready`` is clocked 0.03 to 0.12 ns after its sum registers.
- On the 686 nets that drive the 100 worst paths, the extraction's wire capacitance against the placement estimate (with
  the top's 1.44 scaling) has a median ratio of 1.62 for the 207 nets over 20 fF and 1.45 for the rest. The worst carry 3.5
  to 6 times the estimate, 0.6 to 0.96 fF per um of their pins' half perimeter: ``_28867_`` (``sg13g2_a21oi_2``,
  276 um of half perimeter) drives 226 fF into one sum register, about 1 mm of wire, round a bank.
- An extraction in the OpenROAD session with the kit's rules, the kit's cut resistances and the capacitance scaled by
  1.12 (``flow/lane/write_spef.tcl``, 20 s) gives -0.793 ns and TNS -25.508 ns, as sign-off's extraction does; the
  flow's own final SPEF (no scaling) gives -0.246 ns.
- The release's global-route stage ended its repair at +0.002 ns on the global-route estimate.

Attempt 1: each pair's logic in its strip (variant ``pairs``)
-------------------------------------------------------------

After global placement, each pair's registers and the logic that only they read (found by query, backwards from every
register's and bank's inputs through combinational cells; 340 registers and about 2,600 cells a pair) were moved into
the strip between the pair's banks, keeping their x and their order in y, for the detailed placer to legalize. The global
placer's own regions were tried first: it gave each region a target density of -0.14 and put all its cells on one point
(``GPL-0023``), so the move was made after it.

The placement put every pair in its strip, with dense groups in the columns beside the strips. The global route did not
converge: its overflow stood at 3,975, 3,177, 5,424 and 3,718 after 10, 20, 30 and 40 of its 60 extra iterations, most
of it vertical (3,095 of 4,691 congested gcells at iteration 30), over the banks of pairs 0 and 1 at y 400 to 700 um
and over the lanes' inner edges. The lanes' delayed data (4 x 48 bits), requests and the banks' reads then have to climb
from the middle of the spine to each strip across the bank rows, where only TopMetal1 is free. The run was stopped at the
40th extra iteration and the change was not kept.

Attempt 2: a setup margin at global route (variant ``margin``)
--------------------------------------------------------------

The global-route stage's three timing repairs (before the route that is kept, the flow's own, and after the antenna
diodes) now keep a setup margin of 0.8 ns (``TOP_ROUTE_SETUP_MARGIN``), the distance between the release's global-route
estimate (+0.002 ns) and its extraction (-0.793 ns). The tree and placement are the release's (the stage starts from the
release's ``4_cts``).

- First run: the repair after the antenna diodes added cells, and its incremental route ended with overflow
  (``GRT-0116``). With overflow allowed in the incremental routes, the estimate after the antenna repair then failed
  (``EST-0005``).
- Kept: the incremental routes after the stage's last repairs allow overflow, and a full global route follows them, which
  must end without overflow (``flow/top/post_global_route.tcl``). Global route: no overflow, 24.85% usage, 4.18 m of
  wire; estimate at the end of the stage setup +0.65 ns, hold +0.03 ns (release: 0.00 and +0.05 ns). Clock arrivals at
  the slow corner: ``clk`` registers 3.344 to 3.794 ns, banks 3.523 to 3.634 ns, ``axi_clk`` registers 3.538 to 3.911 ns.

Detailed route at 8 threads: 29,609 violations after the first iteration, 0 at the end (13:44, 114 minutes with the
other runs beside it). The flow's finish stage wrote the database but not the GDS. An extraction in the session as
above read setup -0.048 ns and TNS -0.108 ns at slow. Sign-off on that database (run margin_full, before an ECO round):

=====================================  ==============================  ==============================
figure                                 release, before its ECO round   variant ``margin``, before ECO
=====================================  ==============================  ==============================
setup, func, slow                      -0.793 ns (TNS -25.5 ns)        -0.048 ns, 3 endpoints (TNS -0.108 ns)
worst setup path                       pair 0 ``update_ready`` to      pair 1 ``update_ready`` to
                                       a sum register                  ``sum_value[48]``
recovery, slow                         --                              +2.543 ns
removal, shift                         --                              -0.104 ns (slow), -0.097 ns (fast),
                                                                       ``rst_n`` to the core reset synchronizer
slew / capacitance pins, slow          --                              18 / 25 (worst 469 fF against 300 at a
                                                                       bank's ``read_data[35]`` register)
=====================================  ==============================  ==============================

The release's figures after its ECO round were setup -1.591 ns and recovery -0.290 ns. 27 checks passed (LVS and DRC
did not run, for want of the GDS; clocks, gate-level simulation, crossings, equivalence, routing, antenna, IR, power and
the rest passed). The removal miss in shift and the slew and capacitance misses are what the ECO round is for: in shift
the reset port is timed from the mean arrival of the port registers' clock, and the round puts a delay cell ahead of the
synchronizers' reset pins (release after its round: removal +0.133 ns).

Attempt 3: the ECO round's estimate of the nets it changes (variant ``rel_eco2``)
---------------------------------------------------------------------------------

The ECO round estimates the nets that it changes at 1.62 times the flow's wire capacitance (``TOP_ECO_WIRE_CAP_SCALE``),
the median ratio above, and reports its outcome from its own extraction as sign-off extracts. It ran on the release's
routed top with the release's extraction, at 6 threads, then ``signoff run ... -D variant=rel_eco2 --only
parasitics,slack,electrical,clocks`` (run rel_eco2_timing).

=================================  ===========================  ===========================  ===========================
figure                             before the round             round of run rel_eco         this round (rel_eco2)
=================================  ===========================  ===========================  ===========================
round's own report after repair    --                           +0.007 ns                    +0.005 ns
nets routed again                  --                           760                          817
round's own extraction, setup      --                           --                           -0.688 ns (TNS -23.8 ns)
setup at sign-off, slow            -0.793 ns (TNS -25.5 ns)     -1.168 ns, 136 endpoints     -0.688 ns, 89 endpoints
                                                                                             (TNS -22.6 ns)
recovery, slow                     --                           -0.384 ns, 27 endpoints      met
slew / capacitance pins, slow      --                           14 / 3                       2 / 8
hold, fast                         +0.037 ns                    +0.052 ns                    +0.048 ns
clocks                             --                           pass                         pass
=================================  ===========================  ===========================  ===========================

With the scaled estimate the round no longer makes the top worse than before it, and gains 0.1 ns; its own extraction
agrees with sign-off's to the picosecond. Its estimate after the repair is still 0.69 ns better than the route gives: a
median factor does not reach the few nets that detour round a bank. Its detailed route took 100 minutes at 6 threads
beside the other runs. A full sign-off of ``rel_eco2`` was started and stopped in its DRC, for the build below.

ECO round of the margin variant (variant ``margin_eco``)
--------------------------------------------------------

The ECO round of b7f0bec on variant ``margin``, timed with an extraction made in the session as sign-off makes it (the
release's build showed the two equal), at 8 threads: before its repair setup -0.048 ns, hold +0.028 ns; after its
repair, on its own estimate, +0.007 ns and +0.050 ns; 317 instances new, resized or moved and 740 nets routed again. Its
detailed route started with 19,338 violations, stood at 147 after 11 iterations and 36 after 13, where one tile kept a
single thread busy for over ten minutes, and reached 0 at about 15:36 (105 minutes, beside the other runs); its first
antenna repair then started another detailed route. The session ended before that route, the finish stage and the
round's own extraction were done, so this round has no figure and no sign-off.
