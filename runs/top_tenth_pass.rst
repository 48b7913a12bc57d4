Top tenth pass: closing ECO rounds, on the build of run clean_d15a42a
=====================================================================

The ninth pass's uninterrupted build (run clean_d15a42a, with rounds 3 and 4 run again in run clean_d15a42a_cont) left
the top's sign-off with one pin over its capacitance limit after the last ECO round. This pass finds why the last round
left it, tries a last round that catches such pins, and ends the rounds with closing rounds that go on until one finds
nothing to repair. Every trial below ran in the ninth pass's build folder from its round-3 result (variant
``eco_round3``, made by 936c957), at 8 threads; none of them is an uninterrupted ``make signoff``.

Why round 4 left the pin
------------------------

The round's step for pins over a limit (``flow/top/size_over_limit.tcl``) was meant to size the drivers within 10% of
their limit, but it listed pins with ``report_check_types -violators``, which lists only pins over the limit, so the
margin never applied. ``u_bank_array.g_pair[0].u_pair.g_bank[0].u_bank.read_data[40]$_DFF_P_/Q`` (an
``sg13g2_sdfrbpq_1``) read about 297 fF against 300 fF on sign-off's extraction of round 3 (287.7 fF of wire); round 4
did not touch it, and its own changes nearby took it to 300.8 fF at sign-off. ``repair_design -cap_margin 10`` found 25
such pins in the same round and repaired none of them.

Trials of the last round
------------------------

==================================  ===============  ===============  ===============  ===============
commit                              2d6a150          f2a7768          d1d4ce1          a5a856a
==================================  ===============  ===============  ===============  ===============
pins within 10% sized / buffered    18 / 3           18 / 3           18 / 3           18 / 3
long near-critical nets kept        no               nets and cells   cells            cells, and no
                                                                                       buffer removal
setup after repair, estimate (ns)   +0.024           stopped          stopped          +0.024
instances new, resized, moved       23               (GRT-0703 at     (GRT-0703 at     28
nets whose wires were taken         93               the repair's     the repair's     114
                                                     first move)      first move)
setup after, own extraction (ns)    -0.539           --               --               +0.033
==================================  ===============  ===============  ===============  ===============

2d6a150 lists the pins within the margin (``report_check_types -max_count``) in the last round only, so that rounds 1
to 3 stay as they were. Its round sized ``read_data[40]`` and 17 more drivers up and buffered 3, and its repair then
sized ``place13679`` (``sg13g2_buf_2`` to ``sg13g2_buf_8``), a load of ``net13684``, which sends the round's worst path
(``...g_bank[0].u_bank.update_ready`` to ``...g_bank[0].u_bank.sum_value[31]``) round two banks: the driver,
``place13685``, stands below bank ``g_pair[1].g_bank[1]`` and its seven loads beside and above bank
``g_pair[2].g_bank[0]``. The net was routed again and came out with 591 fF of wire, 1,608 um of it on Metal5, against
375 fF and 808 um after round 3; ``place13676`` behind it took 1.428 ns, and setup read -0.539 ns. On sign-off's
extraction the net's wire had read 321, 420, 565 and 375 fF after the base and rounds 1 to 3 (the SPEF's unit is
1.12 pF): a long net between banks comes out of each rerouting differently.

f2a7768 keeps, in the last round, the cells of every net with more than 150 fF of wire on a path within 0.3 ns of
failing (``set_dont_touch`` through the timing repair; 36 nets, 149 cells on round 3's result). With the nets marked as
well, the repair's incremental global route stopped at its first move (GRT-0703: no segment at a pin); with the cells
only (d1d4ce1), the same. The first move was a buffer removal, which joins two routed nets; a5a856a removes no buffers
in that round. Its repair then sized 7 cells and swapped pins on 8, none on the kept nets, and routed setup read
+0.033 ns on the round's own extraction, with ``net13684`` at 375.7 fF as before.

Sign-off on a5a856a's round (run tenth_a5a856a_round4, stopped during DRC once the rest had reported): electrical
failed on one pin, ``_27676_/Y`` (``sg13g2_nor2_2``, no larger size) at 305.3 fF against 300 in both modes at slow;
design, size, bench, placement, structure, antenna, crossings, grid, parasitics, slack, corners, coverage, macros,
clocks, constrained, exceptions, sdc, equiv, gatesim, routing, power, mutants, ir, rtl and LVS passed. The pin's net
had 231 fF of wire on sign-off's extraction of round 3 (under the 10% margin with its pins) and 301 fF after the
round, which routed it again. So a last round that sizes within a margin still has no round after it to catch what its
own rerouting does.

Closing rounds (7e98470)
------------------------

From round 4 (``TOP_ECO_ROUNDS``) on, the rounds are closing rounds: they size the pins within the margin, keep the long
near-critical nets' cells, remove no buffers, and first read their source on sign-off's extraction of it. A closing
round that finds setup and hold met, no pin over a slew or capacitance limit that a cell drives, and no fanout over its
limit, writes a mark and stops; the build then takes its source as variant ``eco``, which sign-off and the own checks
read. At most round 7 runs (``TOP_ECO_MAX_ROUNDS``). ``TOP_ECO_FIRST_ROUND`` and ``TOP_ECO_FIRST_SOURCE`` take the
rounds up again in the same build folder.

a5a856a's round is closing round 4 of this scheme (the same code path; its variant was renamed ``eco_round4``). The
rounds were then taken up with ``make top-eco-rounds TOP_ECO_FIRST_ROUND=5 TOP_ECO_FIRST_SOURCE=eco_round4`` at 7e98470
(run tenth_closing):

==================================  ===============  ===============  ===============
round                               4               5                6
==================================  ===============  ===============  ===============
setup before, sign-off's extraction -0.130          +0.0336          +0.0338
hold before (ns)                    +0.050          +0.0505          +0.0505
pins to repair (FLW-0939)           --              1                0
drivers sized up / buffered         18 / 3          0 / 2            --
long nets kept (cells)              36 (149)        34 (139)         --
instances new, resized, moved       28              2                --
nets whose wires were taken         114             2                --
setup after, own extraction (ns)    +0.033          +0.033           nothing to repair
==================================  ===============  ===============  ===============

Round 5 buffered ``_27676_`` (capacitance) and ``_40647_`` (``sg13g2_a21oi_2``, slew at ``_40648_/D``, within the
margin). Round 6 found nothing to repair, so variant ``eco`` is round 5's result (``eco_source.txt``; its
``6_final.odb`` equals round 5's byte for byte). The rounds ran from 14:55 (extraction of round 4's result, 54 s) to
15:06: round 5 from 14:56 to 15:04 with its finish and clock reports, the extraction of its result to 15:05, and round 6
to 15:06.

Sign-off of the result
----------------------

``signoff/pending`` was emptied (bd30ee7) and the whole sign-off ran on variant ``eco``, then the own checks on its
netlists and the hand-off views, as ``make signoff`` runs them after the top's build (run tenth_closing_full, 15:07 to
15:51; ``tenth_closing_excerpt.txt``)::

    PASS  electrical   19 of 19 items passed, 120 s
    PASS  slack        42 of 42 items passed, 123 s
    PASS  clocks       16 of 16 items passed, 228 s
    PASS  lvs          11 of 11 items passed, 728 s
    PASS  drc          3 of 3 items passed, 1991 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mda_top: 31 passed; not applicable: lock, frozen, rebuilt

(lock is not applicable because the build folder's checkout lies outside the project's folder.) Figures: setup
+0.064 ns at slow, hold +0.050 ns at fast, recovery and removal met in both modes at every corner, cell area
652,039 um2, wire 3,458,077 um, power 52.62 mW, port skew 0.242 ns, clock slew 101 ps, IR 0.042%; the record is within
2% of ``runs/signoff.csv``.

Own checks, all exit 0: four-state reset (6,970 cycles), both latencies (0 failing pairs), scan shift through every
chain, TopMetal2 spacing, idle ratio (9.62%, 9.62%, 10.42%), flat timing in both modes at slow and fast (setup
+0.064 ns, hold +0.002 ns inside lane 3, update bus hold +0.161 ns at fast, no loaded driver without parasitics),
clock tree, IR sum (lane 0.075% VDD and 0.076% VSS, top 0.035% and 0.042%). ``make handoff`` exit 0.

The layout picture is ``top_routed_tenth.png`` (``scripts/layout_png.py``, Metal3 to TopMetal2).

Detailed routing and the thread count
-------------------------------------

The top's base detailed routing was run again from its global route at 6 threads (variant ``drt6``, run drt6_base,
14:40 to 16:10, beside the runs above at a lower priority): the routed database (``5_2_route.odb``) equals the one
that clean_d15a42a routed at 8 threads byte for byte, with the same violation count at each of the router's 29
iterations. The router's own time was 3,567 s at 6 threads against 3,767 s at 8 threads in clean_d15a42a (beside the
lane's sign-off and a continuous-integration run), so more threads would not shorten the build much: its later
iterations run on one thread for minutes at a time.

What this shows and what it does not
------------------------------------

- The build is assembled: base and rounds 1 and 2 by ``make signoff`` at d15a42a (run clean_d15a42a), round 3 by
  936c957 (run clean_d15a42a_cont), round 4 by a5a856a and rounds 5 and 6 by 7e98470. Rounds 1, 2 and 3 were run again
  at 12a5a43 from the same sources and extractions, into variants ``chk_round1`` to ``chk_round3`` (run chk_rounds,
  16:15 to 16:57, beside one another): each ``6_final.odb`` and ``6_final.v`` equals the original round's byte for
  byte (the GDS files differ in bytes). The closing-round code that round 4 runs has changed since a5a856a only by the
  check at its start, which reads and changes nothing, and rounds 5 and 6 only by comments. The top's build has
  repeated up to its routed base since 80e1328 (equal DEF), and the lane byte for byte. So an uninterrupted
  ``make signoff`` at 12a5a43 or later is expected to reach this result; that run has not been made.
- ``net13684`` is a placement fault: a driver two banks away from its loads. The closing rounds keep its route; they do
  not move the cells.
