Lane second pass: the RTL changes after freeze
==============================================

The top's first sign-off run called for two RTL changes (clock gates that open in reset, and register-port readies from the
synchronized reset), and the first of them touches the lane's root clock gate. We rebuilt the lane on each change, from
synthesis for RTL changes and from the tree for flow changes, and ran the lane's sign-off slack check on every build (``signoff run signoff/mda_lane.toml --only
slack,clocks,electrical``), then the full sign-off on the last one. Every build ran on 8 threads and took 12 to 22 minutes
from synthesis to GDS.

Root gate enable
----------------

With the reset term in the root gate's enable (commit 4b54c88), sign-off found one setup miss at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.44916 ns (at least 0), u_framing.op_bin[0]$_DFFE_PN0P_/Q to u_root_gate.u_gate/GATE

The enable is timed against the root gate's own clock, which arrives 2.3 ns before the framing registers that launch it,
because the tree builder's latency balancer levels those registers with everything behind the gate. The path then spent
1.5 ns on one wire: the tree builder had moved the gate from beside its enable logic to the middle of its sinks, some
800 um away, and an ``sg13g2_nand4_1`` drove that wire::

    _36382_/Y (sg13g2_nand4_1)       61.2 fF  slew 1.120  delay 1.036
    wire5885/X (sg13g2_buf_4)        69.8 fF  slew 0.146  delay 0.478

Three steps closed it:

- Keeping the gate beside its logic (placed FIRM before the tree) made the enable short, but the gate's weak output then
  drove the gated tree's root wire (128 fF, 0.71 ns), and the whole lane moved later. Sign-off read -0.390 ns, and the step
  was dropped.
- An ``sg13g2_buf_8`` beside the enable's first driver, inserted after the tree (``flow/lane/post_cts.tcl``), drives the
  long wire. Sign-off read -0.215 ns.
- The remaining 5.7 ns of logic began with an increment of the bin count and a compare against N. The last-bin test now
  compares the count with N - 1 from a register (commit 7ff5fb4). Loading N - 1 from ``cfg_bins`` at the start pulse moved
  the decrement onto the input port's path (-0.102 ns, ``cfg_bins[0]`` to ``u_framing.bin_final[2]``), so N - 1 comes
  from the ``bin_total`` register one cycle later. ``make prove-last-bin`` proves the module equivalent to the one
  before the change.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup, slow (ns)
     - worst path
   * - lane-build-4
     - clock gates open in reset (4b54c88)
     - -0.449
     - ``op_bin[0]`` to the root gate
   * - lane-build-5
     - root gate kept beside its logic
     - -0.390
     - ``op_bin[0]`` to the root gate
   * - lane-build-6
     - buffer beside the enable's driver
     - -0.215
     - ``op_bin[0]`` to the root gate
   * - lane-build-7
     - N - 1 loaded from ``cfg_bins``
     - -0.102
     - ``cfg_bins[0]`` to ``bin_final[2]``
   * - lane-build-8
     - N - 1 from ``bin_total`` (7ff5fb4)
     - +0.477
     - --

Mutants
-------

The framing module's new text redrew the lane's mutants, and the bench of the top caught 25 of 30 against a bar of 26. The
survivors were changes that the lanes, moving together, hide from the top's ports. A lane-level bench
(``tests/lane/mda_lane_tb.sv``, an extra bench of the lane's sign-off, seven runs) drives the lane's ports directly and
checks the update and reference streams, the update's bin parity against ``ctl_parity``, the status outputs, abort,
framing errors and a reset in mid-traffic. It caught survivors 22 (slot parity inverted), 27 (``upd_valid`` without reset)
and 107 (``rounded_last`` inverted), and the lane now catches 28 of 30 and 18 of 20.

Sign-off of lane-build-8
------------------------

The full run (``signoff run signoff/mda_lane.toml``, both modes, DRC and LVS included) passed every check but one::

    PASS  gatesim      20 of 20 items passed, 275 s
    PASS  lvs          11 of 11 items passed, 528 s
    PASS  drc          3 of 3 items passed, 4225 s
    FAIL  record       21 of 24 items passed, 0 s
            fail setup_slack_ns: 0.47719, recorded as 0.17773 (within 0.174)
            fail synth_cells: 35439, recorded as 34480 (within 690)
            fail wire_length_um: 9.8814e+05, recorded as 9.5506e+05 (within 1.91e+04)

The record check compares with the figures of lane-build-3, on the RTL before the changes, so the lane's rows of
``runs/signoff.csv`` were written again by a second full run with ``--record`` on the same GDS, which ended::

    PASS  drc          3 of 3 items passed, 4974 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mda_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane-build-3
     - lane-build-8
   * - setup, slow (ns)
     - +0.178
     - +0.477
   * - hold, fast (ns)
     - +0.032
     - +0.002
   * - cells after synthesis (logic cells, buffers and ties aside)
     - 34,480
     - 35,439 (27,184)
   * - cell area (um2)
     - 392,204
     - 398,566
   * - wire length (um)
     - 955,060
     - 988,140
   * - power, typical (mW)
     - 8.63
     - 8.72
   * - static IR drop, VDD / VSS
     - 0.086% / 0.075%
     - 0.075% / 0.076%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

Notes
-----

- Hold at the fast corner passes by 1.7 ps, on a path that the lane's own sign-off reads; flat timing with the top will
  read it again.
- The stricter antenna deck (``make antenna-strict ANTENNA_STRICT_GDS=.../6_final.gds ANTENNA_STRICT_TOP=mda_lane``) finds
  no gate over a ratio of 200 in the lane's own GDS. The two gates of the first full pass over 220, inside the SRAM
  ``u_period_acc.u_sum_high``, appeared only with the top's wiring on the lane's pins. No input of the lane reaches an SRAM pin
  without a gate between (checked on the lane's database), so the cause is still open; the net was not traced.

.. image:: lane_routed.png

The routed lane of lane-build-8: the SRAM row along the top edge, the band of hold cells under it, and the logic below.
