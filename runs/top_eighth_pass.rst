Top eighth pass: make signoff from a clean checkout at 3c9fe8d
===============================================================

``make signoff`` ran from a fresh clone of 3c9fe8d, with an empty build folder and an empty home, at 8 threads (run
clean_3c9fe8d). It stopped in its second ECO round on a fault of the round's script; the fault was fixed (86198f0), the
clone was brought to that commit, and the rest of the recipe ran in the same build folder: the loop of ``top-closed`` from
round 2 on, then the commands of the ``signoff`` target after it (the top's sign-off, the own checks and the hand-off
views). Nothing built before the stop was built again. The scripts that ran the rest are the target's own lines, with the
round numbers written out.

That first sign-off of the top failed two checks, electrical and slack (below). Both came from faults of the round's
script, which were fixed (67f4818, 677b3df, 21df3f3); the last round was run again from round 3's result into variant
``eco`` (``make top-eco TOP_ECO_SOURCE=eco_round3 TOP_ECO_VARIANT=eco``, which is round 4 of ``top-closed``), and the
rest of the recipe ran again on it. So the signed-off result is this build with its last round run twice, not one
uninterrupted ``make signoff``.

Continuous integration ran on a fresh clone of 3c9fe8d with an empty home beside the build: 10 passed, 0 failed, in
14 min 36 s (``.ci/run``).

The lane
--------

Synthesis to routed GDS took about 20 minutes (01:18 to 01:38). Its sign-off ran beside the top's build::

    PASS  slack        42 of 42 items passed, 74 s
    PASS  lvs          11 of 11 items passed, 401 s
    PASS  drc          3 of 3 items passed, 3346 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mda_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Figures: setup +0.470 ns at slow, hold +0.0016 ns at fast, DRC 0, cell area 398,566 um2, wire length 988,129 um,
power 8.72 mW, IR 0.076%. These equal the release's to the digits that the README gives.

The top to its routed base
--------------------------

=========================  =============  ============================================================================
step                       ended          result
=========================  =============  ============================================================================
synthesis                  01:38
placement                  01:43
clock tree                 01:47          at slow, ``clk`` registers 3.211 to 3.664 ns (mean 3.424), ``axi_clk`` 3.397 to
                                          3.618 ns (mean 3.545), on the flow's estimate
global route               01:56          no overflow on any layer; setup -0.19 ns, hold +0.04 ns on the estimate
detailed route             03:23          0 violations, after three rounds of antenna repair (35, then 2 violations)
=========================  =============  ============================================================================

Sign-off's extraction of the routed base (``mda_top_base_extraction``), read by the first ECO round: setup -1.266 ns at
slow, hold +0.020 ns. The worst paths of the base were not read in this run.

The ECO rounds
--------------

Each round is timed by sign-off's extraction of the round before (``top-closed``).

==============================  ============  ============  ============  ============
round                           1             2             3             4 (``eco``)
==============================  ============  ============  ============  ============
setup before the round (ns)     -1.266        -0.436        +0.056        +0.056
drivers sized up / buffered     7 / 7         5 / 0         0 / 0         0 / 0
instances new, resized, moved   102           10            0             0
nets whose wires were taken     155           39            0             0
antennas found after the route  19, then 1    0             0             0
setup after, own extraction     -0.437        +0.056        +0.056        +0.056
ended                           04:31         04:49         04:59         05:09
==============================  ============  ============  ============  ============

Round 1 took an hour: its route left 19 antenna violations, and the 90 diodes of their repair were routed with the
router's first passes again (1,904 violations at first).

Round 2 stopped before routing (FLW-0997, net ``net17785`` of an antenna diode is gone): the setup repair had removed one
buffer (RSZ-0059), and with it the net whose antenna diode the round had taken off for the repair. The round now puts
such a diode on the net that holds the removed net's pins after the repair (86198f0, FLW-0983); run again, round 2 put
three diodes of ``net17785`` on ``net17719``. The round's figures above are from that second run, which read the same
setup before it and made the same ten changes as the first.

The first sign-off of the top (run clean_3c9fe8d_first)
-------------------------------------------------------

On round 4's result, sign-off's checks of timing read::

    FAIL  electrical   13 of 19 items passed, 147 s
          fail slew/func/slow_1p08V_125C: 3 pins over; worst ...g_bank[1].u_bank.u_memory.u_macro/A_DIN[10] 0.7895 ns
          (at most 0.5952), ...u_macro/A_DIN[6] 0.6433 ns (at most 0.5952)
          fail slew/func/typ_1p20V_25C: 1 pins over; worst ...g_bank[0].u_bank.u_memory.u_macro/A_ADDR[7] 0.4922 ns
          (at most 0.476)
          fail slew/func/fast_1p32V_m40C: 1 pins over; ...u_macro/A_ADDR[7] 0.4029 ns (at most 0.38)
    FAIL  slack        40 of 42 items passed, 150 s
          fail hold/func/fast_1p32V_m40C: -0.010262 ns (at least 0), s_axi_rready to u_axi_regs.state[0]$_DFF_PN1_/D

(the same in shift). Every other check that had finished passed (design, size, bench, structure, placement,
crossings, antenna, grid, parasitics, corners, coverage, macros, constrained, clocks, exceptions, sdc, gatesim,
equiv, power, routing); the run was stopped before DRC and LVS ended, and its own checks with it.

The causes, read on that run's database and parasitics with the timer:

- ``A_DIN[10]`` and ``A_DIN[6]`` are driven by hold delay cells (``sg13g2_dlygate4sd3_1``, the only size) through 90 and
  70 fF of wire; ``A_ADDR[7]`` by an ``sg13g2_buf_8`` through 270 fF round the bank, whose slew is the wire's (0.136 ns
  at the driver, 0.589 ns at the pin). Rounds 2 to 4 had listed ``A_DIN[10]`` over its limit, but the round's step for
  pins over a limit looked the pin up by an escaped pattern, which misses a macro's bus bit, so it never acted. The step
  now finds such pins by name and puts an ``sg13g2_buf_4`` beside each macro input over its slew limit (the SRAM
  inputs' limit is 0.595 ns at slow against the cells' 2.5 ns), which drives the pin alone.
- The hold path runs from the port through its input buffer and one gate; the resizer inserted nothing on it in any
  round, and the round's timer read it at +0.098 ns at the point where the new step runs, against sign-off's
  -0.010 ns. The cause of that difference was not traced. Input-port data paths under 0.10 ns of hold in the round's
  view now get an ``sg13g2_dlygate4sd1_1`` ahead of their endpoint where setup leaves a nanosecond (this path had
  7.1 ns).

The last round run again
------------------------

From round 3's result, timed by its extraction: three buffers beside the three SRAM inputs (FLW-0979), one delay cell
ahead of ``u_axi_regs.state[0]`` (FLW-0978), 4 instances and 4 nets routed again.

The round ended at 05:47. Its own extraction read setup +0.056 ns at slow.

Sign-off of the top (run clean_3c9fe8d_full)
--------------------------------------------

::

    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        42 of 42 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 223 s
    PASS  lvs          11 of 11 items passed, 913 s
    PASS  drc          3 of 3 items passed, 2522 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mda_top: 31 passed; not applicable: lock, frozen, rebuilt

(``lock`` has nothing to compare in a clone outside the project's folder; it passed in run margin_eco5_full.)

Figures: setup +0.056 ns at slow (func), hold +0.045 ns at fast (``s_axi_rready`` into ``u_axi_regs.state[1]``),
recovery +1.723 ns at slow, removal +0.140 ns in shift at fast, DRC 0 markers, cell area 652,032 um2, power 52.61 mW,
wire length 3,455,746 um, port skew 0.245 ns, register clock slew 101 ps at typical, IR 0.042%. The record check
compared these with ``runs/signoff.csv``, whose top figures come from variant margin_eco5, and passed. The worst paths
are in ``top_worst_paths_clean.txt`` (``scripts/worst_paths.py`` on this run's reports) and the routed top is
``top_routed_clean.png`` (``scripts/layout_png.py``, Metal3 to TopMetal2).

Own checks on this build's netlists
-----------------------------------

Run by the ``signoff`` target's lines, each into ``build/signoff/own_<check>.log``:

- four-state reset on both netlists: 6,970 cycles judged, no control output unknown;
- both latencies on the routed netlists: 0 failing pairs;
- scan shift: the lane's 4 chains (442 to 443 flops) and the top's 21 chains, each through in exactly its length;
- TopMetal2 spacing: 70 polygons, none wider than 5 um, no close pair;
- idle ratio: 9.62% after DONE, 9.62% armed, 10.42% in a pause (limit 15%), 99.4% of pins annotated;
- flat timing of both netlists with every level's parasitics, func and shift at slow and fast: setup +0.056 ns, hold
  +0.002 ns (inside lane 3, as in the lane's own sign-off), the lane-to-top update bus +0.160 ns of hold at fast, every
  loaded driver annotated (795 drivers without parasitics drive nothing);
- clock tree: latency, skew and slew at every clock pin in each mode and corner, pass;
- IR of both levels added per rail: VDD 0.075% + 0.035%, VSS 0.076% + 0.042%, against 3%.

All eight exit 0, and the hand-off views of both levels were written (``make handoff``, exit 0), so the rest of the
recipe ended with exit status 0.
