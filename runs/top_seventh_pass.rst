Top seventh pass: the clean rebuild at 0f8d480, axi_clk's root, and a smaller ECO round
========================================================================================

This pass finishes the ECO round of variant ``margin`` (run record "Top sixth pass"), starts a clean rebuild at 0f8d480,
and fixes two faults that those runs showed: the driver of ``axi_clk``'s root and the size of the ECO round.

Clean rebuild at 0f8d480
------------------------

``make signoff`` ran from a fresh clone with an empty build folder and an empty home, at 8 threads. The lane's routed
netlist equals the release's, but its routed database does not (the detailed router's result differs in detail), and its
timing views differ in the last digit (``1.23142`` against ``1.23143``). From there the top's placement and tree differ
from the release's, so the rebuild is a new sample, not a copy of variant ``margin``.

Its global-route stage ended at setup -0.12 ns and hold -0.35 ns on its own estimate. The top was routed (0 violations),
and the run was then stopped, before its ECO round, to give the cores to the ECO rounds below. Sign-off's timing checks
of its routed top (run head_base_timing, ``--only parasitics,slack,electrical,clocks``) read:

- setup -0.434 ns at slow (6 endpoints, TNS -1.058 ns), bank ``update_ready`` into a sum register, as before;
- hold -0.225 ns at slow, -0.095 ns at fast, from ``u_core_ctrl.ack_data[2]`` into ``u_axi_regs.s_axi_rdata[2]``;
- removal -0.129 ns in shift (the ECO round's delay cell serves it);
- 42 pins over the slew limit and 35 over the capacitance limit at slow.

The hold miss is new. ``axi_clk``'s last delay cell (``sg13g2_dlygate4sd3_1``) drove its tree's two root buffers
itself, about 500 um apart, and the net was globally routed 1,102 um::

    axi_clock_delay_215991/X   cap 0.226 pF   slew 1.423   delay 1.593   (sg13g2_dlygate4sd3_1)

so ``axi_clk``'s registers came 0.85 ns behind ``clk``'s at global route (means 4.449 and 3.595 ns at slow), where the
tree had left them 0.15 ns apart.

axi_clk's root (CT-7 to CT-9)
-----------------------------

One ``sg13g2_buf_16`` beside the port now drives the roots, and the delay cells stand between the port and it. The
balancing loop runs after the clock fanout split, adds delay cells while a whole one fits (0.59 ns) and trims the rest
with ``sg13g2_buf_2`` (0.1 ns). The review of the change (doc/design_review.rst, CT-8 and CT-9) found the loop's old
stop within half a delay cell and its missing count limit. Both trials rebuilt the tree and global route from the clean
rebuild's placement (``make top-tree-variant``, 4 threads):

========================================  ==============  ==============  ==============
slow corner, mean register clock (ns)     0f8d480         axifix          axifix2
========================================  ==============  ==============  ==============
after the tree, ``axi_clk`` / ``clk``     3.598 / 3.447   3.777 / 3.439   3.517 / 3.435
at global route, ``axi_clk`` / ``clk``    4.449 / 3.595   4.097 / 3.626   3.814 / 3.593
global route, setup / hold (ns)           -0.12 / -0.35   -0.08 / -0.00   -0.04 / +0.00
========================================  ==============  ==============  ==============

``axifix`` had the drive buffer and the old loop; ``axifix2`` is the committed form. No top has been routed with it.

ECO round of variant margin
---------------------------

The round of b7f0bec ran again on variant ``margin`` (8 threads, its timing from an extraction made in the session as
sign-off makes it): 317 instances new, resized or moved, 740 nets routed again, 102 minutes of detailed routing and three
antenna rounds. Its own extraction read -0.455 ns, and sign-off's timing checks (run margin_eco_timing) agree:

- setup -0.455 ns at slow (13 endpoints, TNS -2.681 ns), ``u_bank_array.stage_bank[4][1]`` into ``acc_rdata``;
- hold +0.043 ns, recovery and removal met in both modes;
- 1 pin over the slew limit, 3 over the capacitance limit (worst 335 fF at a bank's ``request_row[0]`` register).

Before the round the same top read -0.048 ns (run margin_full). The worst path shows why::

    stage_bank[4][1]/Q      187 fF
    fanout17884/X   299 fF  slew 0.948  delay 0.907   (sg13g2_buf_2, added by the round)
    _27026_/Y       314 fF  slew 1.693  delay 1.792   (sg13g2_inv_1; 236 fF before the round)

The round's ``repair_design`` found 18 fanout violations that sign-off does not see, because the resizer counts the
antenna diodes as loads. It split those nets with small buffers whose routes then ran far longer than their estimate, and
with the stage's slew and capacitance margins (40% and 20%) it changed 194 nets where sign-off had 43 pins over a limit.

A smaller ECO round
-------------------

The round now takes the antenna diodes off their nets while it repairs, puts them back on the nets that keep their wires
and removes them from the nets that it routes again (the antenna repair adds what the new routes need). Its slew and
capacitance margins are 10%, since every net that it leaves alone carries sign-off's own parasitics, and it repairs setup
by sizing and pin swaps alone. On variant ``margin`` (variant ``margin_eco2``, 8 threads):

- before: setup -0.048 ns, hold +0.027 ns; 1,687 diodes off their nets;
- ``repair_design``: 11 slew and 74 capacitance violations at the margins, 5 instances resized, 52 buffers in 82 nets;
- after repair, on its own estimate: setup +0.164 ns, hold +0.050 ns, one pin over the capacitance limit
  (``place14766/X``, 0.36 pF);
- 69 instances new, resized or moved, wires of 87 nets taken off, 10 diodes removed with their nets' wires.

Once routed, the round's own extraction read +0.138 ns (TNS 0). Its detailed route took 27 minutes from 2,461
violations; the first try of this round removed the diodes of rerouted nets and crashed in the antenna repair's diode
placement (signal 11 in ``RepairAntennas::setDiodeLoc``) twice, so the diodes now rejoin those nets before their global
route instead. Full sign-off of ``margin_eco2`` (run margin_eco2_full, DRC below):

- setup +0.138 ns at slow, hold +0.047 ns at fast, recovery and removal met in both modes; the slack check failed only
  on the pending row that it no longer needed, which is removed;
- electrical: 3 pins over the slew limit (worst 2.856 ns against 2.507 at ``wire17828/A``) and 8 over the capacitance
  limit (worst 430 fF against 300 at ``u_bank_array.g_lane[1].data_output[42]``, 307 fF before the round) at slow;
- every other check but the record passes: LVS, clocks, gate-level simulation, crossings, equivalence, antenna, routing,
  grid, IR, power, corners, constraints, mutants and coverage.

The own checks on its final netlist with the release's lane (``make fourstate-netlist latency-netlist flat-timing clock-tree tm2-spacing idle-ratio scan-shift`` with ``CHECK_TOP_RESULTS`` and ``CHECK_TOP_SIGNOFF`` set):
flat timing passes in both modes at both corners (setup +0.138 ns, hold +0.002 ns inside a lane, update bus +0.199 ns at
fast, every loaded driver annotated, 789 drivers with no load), four-state reset simulation (6,970 cycles), both
latencies, clock tree (``axi_clk`` registers 3.767 ns and ``clk`` registers 3.549 ns mean at slow), TopMetal2 spacing
the idle ratio (9.55%, 9.55%, 10.35%), scan shift through all 21 chains and the IR sum (0.117% on VDD, 0.115% on VSS
over both levels) pass.

A second round on that top
--------------------------

The same round on ``margin_eco2``, timed by that sign-off run's parasitics (variant ``margin_eco3``), changed 5 instances
and routed 10 nets again. Sign-off's timing checks (run margin_eco3_timing): setup +0.138 ns, hold +0.047 ns, slack and
clocks pass, no pin over the slew limit, and 6 over the capacitance limit at slow (worst ``place14766/X``, 356 fF). That
driver, an ``sg13g2_buf_1`` into eight gates 350 um away, had 359 fF before the first round and kept 356 fF through both:
the resizer's own estimate of the net after buffering is within the limit, so it leaves the net as it is.

The round therefore sizes up, within its family, every driver still over its limit on sign-off's parasitics, and puts a
buffer beside a driver with no larger size (``flow/top/size_over_limit.tcl``). On ``margin_eco3`` in a trial session it
sized up 4 drivers and buffered 2 (``sg13g2_nor2_2``), and left no pin over a limit.

A third round with that step (variant ``margin_eco4``, 57819d3, on ``margin_eco3`` with that run's parasitics) sized up
4 drivers, buffered 2 and routed 18 nets again. Its own extraction read +0.154 ns. Sign-off's timing checks (run
margin_eco4_timing): setup +0.154 ns, hold +0.047 ns, slack and clocks pass, no pin over the slew limit, and one over the
capacitance limit at slow (``u_bank_array.g_pair[0].u_pair.g_bank[0].u_bank.read_data[28]``, 306 fF against 300),
a register that was not over before the round. DRC, LVS and the other checks have not run on ``margin_eco3`` or
``margin_eco4``.

A fourth round and the full sign-off
------------------------------------

The same round on ``margin_eco4``, timed by run margin_eco4_timing's parasitics (variant ``margin_eco5``, 57819d3, 6
threads), sized up the one register over its limit (``read_data[28]``, ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``) and
changed nothing else. Its own extraction read +0.154 ns. Sign-off's timing checks (run margin_eco5_timing): slack,
electrical and clocks pass, with no pin over a slew or capacitance limit in any mode or corner.

With the rows ``mda_top:electrical`` and ``mda_top:record`` taken out of ``signoff/pending``, every check but DRC ran
with ``--record`` (run margin_eco5_rec, 683e20e records its 23 figures in ``runs/signoff.csv``), and then the whole
sign-off ran without ``--record`` (run margin_eco5_full)::

    PASS  electrical   19 of 19 items passed, 136 s
    PASS  slack        42 of 42 items passed, 141 s
    PASS  lvs          11 of 11 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 2946 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mda_top: 32 passed; not applicable: frozen, rebuilt

Figures of margin_eco5_full: setup +0.154 ns at slow, hold +0.047 ns at fast, DRC 0 markers, router violations 0,
cell area 651,596 um2, power 52.51 mW, wire length 3,442,172 um, port skew 0.266 ns, register clock slew 102 ps at
typical, IR 0.042%. The routed picture is ``top_routed_margin_eco5.png`` and the worst paths
``top_worst_paths_margin_eco5.txt`` (``scripts/worst_paths.py`` on that run's reports).

==============================  ===========  ===========  ===========  ===========  ===========  ===========
slow corner, sign-off           margin       margin_eco   margin_eco2  margin_eco3  margin_eco4  margin_eco5
==============================  ===========  ===========  ===========  ===========  ===========  ===========
setup (ns)                      -0.048       -0.455       +0.138       +0.138       +0.154       +0.154
endpoints missing setup         3            13           0            0            0            0
hold at fast (ns)               +0.028       +0.043       +0.047       +0.047       +0.047       +0.047
pins over slew / capacitance    18 / 25      1 / 3        3 / 8        0 / 6        0 / 1        0 / 0
instances changed by the round  --           317          69           5            6            1
nets routed again               --           740          87           10           18           0 [#]_
==============================  ===========  ===========  ===========  ===========  ===========  ===========

.. [#] The round took no wire off by its own count (FLW-0991), and one net of an antenna diode had no wire when the
   diodes rejoined their nets (FLW-0996), so it was routed again. Why that net had no wire was not traced.

What is open
------------

- ``make signoff`` from a clean checkout. A clean rebuild is a new sample of the top (the lane's routed database differs
  between builds in the last digit), so the closed top now takes three rounds, each timed by sign-off's extraction of
  the one before (``top-closed``), as variant margin needed four.
- Every own check on margin_eco5's netlists; see the README for those that ran.
