Top ninth pass: make signoff from a clean checkout at d15a42a
==============================================================

``make signoff`` ran once, uninterrupted, from a fresh clone of d15a42a, with an empty build folder and an empty home,
at 8 threads (run clean_d15a42a, 07:48 to 12:35). The lane passed its sign-off; the top's build stopped in its third
ECO round on a fault of the round's script, and the rest of the recipe then failed for want of the top's result (the
top's sign-off found no ``eco`` database, and every own check that reads it failed). ``make`` ended with exit 2.
The top is not signed off by this run.

What changed since the eighth pass
----------------------------------

One change of the ECO round (d15a42a): input-port hold paths are read, and get their delay cells, before any repair of the
round, on sign-off's parasitics. The eighth pass left the cause of a hold difference untraced: the round read
``s_axi_rready`` into ``u_axi_regs.state[0]`` at +0.098 ns where sign-off read -0.010 ns. Traced on that build's round-3
database (``runs/port_hold_reading.txt``, ``scripts/port_hold_reading.tcl``):

- ``repair_timing -hold``, which changed no cell, estimated the port's net again: 198 fF against 44 fF extracted, and the
  path read +0.1257 ns after it against +0.0196 ns before it. The round's step for port paths ran after the repair, so it
  judged the path on the estimate and inserted its cell by 2 ps.
- The rest, 0.030 ns, is the input delays' reference register. The flow's constraints carry the register chosen when
  they were first written (``u_axi_regs.set_notch_first[23]``, clock at 1.5639 ns at fast); sign-off chooses again on the
  final database (``u_axi_regs.set_phase[27]``, 1.5336 ns in run clean_3c9fe8d_full). The round's floor of 0.10 ns
  for port paths covers that difference; the flow's choice is not made again.

The round of d15a42a was first run from the eighth pass's round-3 result (variant ``eco_test``, 4 threads, run
eco_test_timing, sign-off's timing checks only): it read the path at +0.0196 ns and put delay cells ahead of
``u_axi_regs.state[0]`` and ``state[1]``; sign-off then read setup +0.056 ns, hold +0.050 ns (the path +0.082 ns), and
passed electrical, parasitics, slack, corners, constrained, clocks, exceptions and sdc.

The lane
--------

Synthesis to routed GDS took 18 minutes (07:48 to 08:06); its sign-off ran beside the top's build::

    PASS  lvs          11 of 11 items passed, 428 s
    PASS  drc          3 of 3 items passed, 3825 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mda_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Figures: setup +0.470 ns at slow, hold +0.0016 ns at fast, cell area 398,566 um2, wire length 988,129 um, power
8.72 mW, the same as the eighth pass. The lane's routed database equals the eighth pass's byte for byte (6_final.odb,
md5 b3879ba8...), and so do the lane's three timing views.

The top to its routed base
--------------------------

=========================  =============  ============================================================================
step                       ended          result
=========================  =============  ============================================================================
synthesis                  08:09          netlist equal to the eighth pass's, byte for byte
placement                  08:15          database equal, byte for byte
clock tree                 08:18          database equal, byte for byte
global route               08:30          no overflow; the route guides equal, byte for byte; the database's DEF equal
detailed route             10:11          0 violations; the database's DEF equal to the eighth pass's
=========================  =============  ============================================================================

So the top has now been built twice from a clean checkout since the edge diodes were made deterministic (80e1328), and
the two routed bases are the same design (the databases written after global and detailed routing differ in bytes,
their DEF files do not; ``write_def`` of each, compared by md5). The build's inputs up to the ECO rounds did not change
between 3c9fe8d and d15a42a. Detailed routing took 1 h 41 min, against 1 h 27 min in the eighth pass, with a
continuous-integration run beside it for 18 minutes.

The ECO rounds
--------------

Each round is timed by sign-off's extraction of the round before (``top-closed``).

==============================  ==============  ==============  ==============
round                           1               2               3
==============================  ==============  ==============  ==============
setup before the round (ns)     -1.266          -0.334          -0.671
hold before the round (ns)      +0.020          +0.032          +0.050
port-path delay cells (FLW-978) 2               0               --
macro-input buffers (FLW-979)   3               0               --
drivers sized up / buffered     7 / 10          2 / 1           stopped
instances new, resized, moved   107             13              --
nets whose wires were taken     160             43              --
setup after repair, estimate    +0.008          +0.023          --
router's violations             0, then 10      1,073 at first, --
                                antenna nets    0 after 8
                                (1 after a      iterations
                                second repair)
setup after, own extraction     -0.335          -0.672          --
ended                           11:17           12:22           12:35 (stopped)
==============================  ==============  ==============  ==============

Round 1 put its delay cells ahead of ``u_axi_regs.state[0]`` and ``state[1]``, reading the paths at +0.020 and
+0.074 ns before any repair, as d15a42a meant; in the eighth pass the same cells came only in the last round.

Round 2 made setup worse: -0.334 ns before it, +0.023 ns on its estimate after the repair, -0.672 ns once routed
and extracted. Its worst path runs from ``u_bank_array.g_pair[0].u_pair.g_bank[0].u_bank.update_ready`` through
``place13685`` (``sg13g2_buf_8``) and ``_28095_`` (``sg13g2_inv_2``) into ``...u_bank.sum_value[27]``. Read with the
timer on each round's database and sign-off's extraction of it at slow, the path was -0.053 ns after round 1 and
-0.672 ns after round 2; the inverter's delay rose from 1.327 to 1.915 ns because its input net ``net13684`` (the
buffer's seven loads) came out of round 2's routing with 565 fF of wire against 420 fF. None of the round's new or
resized cells is on that net. The router took 1 h to route the round's 43 nets: from its fourth iteration on it ran
on one thread (cpu time equal to elapsed time) for 5 to 11 minutes an iteration with 44 to 51 violations (shorts on
Metal3 and Metal5), until a stubborn-tiles iteration cleared them (about 11:30 to 12:18). Three of the five
``sg13g2_buf_8`` that ``repair_design`` put on long nets in this round stand 50 to 80 um from ``_28095_`` (x 2,068 to
2,076 um, y 930 to 960 um). Where the violations were, and which nets the router moved besides the 43, was not
written, so the cause of the longer ``net13684`` is not established. The next round would have read the path and repaired it by
sizing; it stopped first.

Round 3 stopped in its step for pins over a limit (``flow/top/size_over_limit.tcl``), on a fault of the step, right
after it had buffered ``hold17891``. The next pin's driver had no larger size, and the step looked the driver up in the
database by its name, whose brackets the database escapes, and got no instance (``invalid command name "NULL"``). With
that lookup fixed (a5f87c2) the round was run again in the same build folder and stopped at the same point, taking 64
output nets for the driver's one (STA-2204): the driver is a macro, and of the top's macros only the banks' SRAMs have
64 outputs (``A_DOUT``). A pin driven by a macro is now left to sign-off's electrical check with a warning (936c957,
FLW-0944); run again so, the round named the pin: ``u_bank_array.g_pair[1].u_pair.g_bank[0].u_bank.u_memory.u_macro/
A_DOUT[15]``, which the rounds before had listed at its 0.06 pF limit (met, within the step's 10% margin).

The rest of the recipe
----------------------

With no ``eco`` database, the top's sign-off run (``build/signoff/mda_top_full``) reported an error in every check that
reads the layout (``files.odb: there is no file ...``) and SIGNOFF FAIL; each own check that reads the top's netlist
or sign-off's report failed (four-state, latency, scan shift, TopMetal2 spacing, idle ratio, flat timing, clock tree,
IR sum), and so did the top's hand-off views. The lane's sign-off, run beside the top's build, passed (above).

Rounds 3 and 4 with the fixes, in the same build folder (not part of the uninterrupted run)
------------------------------------------------------------------------------------------

After the stop, the two remaining rounds ran with a5f87c2 and 936c957 in the run's build folder (``make top-eco`` for
round 3 from round 2's result, sign-off's extraction of round 3, ``make top-eco`` for round 4 into variant ``eco``), and
sign-off's timing checks ran on the result (``--only parasitics,timing``; run clean_d15a42a_cont). This is not part of
the uninterrupted run.

==============================  ==============  ==============
round                           3               4 (``eco``)
==============================  ==============  ==============
setup before the round (ns)     -0.671          -0.130
setup after repair, estimate    +0.024          +0.024
instances new, resized, moved   4               --
nets whose wires were taken     10              --
setup after, own extraction     -0.130          +0.023
ended                           12:59           13:13
==============================  ==============  ==============

Round 3 named the pin that had stopped it (FLW-0944, above) and left it. Sign-off's timing checks on round 4's result::

    FAIL  electrical   17 of 19 items passed, 80 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank_array.g_pair[0].u_pair.g_bank[0].u_bank.
          read_data[40]$_DFF_P_/Q 300.8 fF (at most 300)
          (the same in shift)
    PASS  slack        42 of 42 items passed, 81 s
    PASS  corners      12 of 12 items passed, 81 s
    PASS  clocks       16 of 16 items passed, 167 s
    PASS  constrained  19 of 19 items passed, 167 s
    PASS  exceptions   3 of 3 items passed, 167 s
    PASS  sdc          21 of 21 items passed, 168 s

Figures: setup +0.033 ns at slow, hold +0.050 ns at fast. The one pin over its limit is 0.8 fF over; as in the earlier
builds, a round sees the nets it changes only on an estimate, and the last round has none after it to catch such a
pin. DRC, LVS, the record and the own checks were not run on this result.
