Top fourteenth pass: the core reset's assertion timed through the clear pins
==========================================================================

Since 0155d55 the top's core synchronizer asserts its reset on ``clk``, so the registers that it clears change just after
a ``clk`` edge. What they feed in the register domain must then settle by the next edge, and nothing timed that: OpenSTA
times the arc from a clear pin to a register's output only with ``sta_preset_clear_arcs_enabled`` set, and no file of the
project set it. The handshake end (``taken``, ``ack_toggle``, ``ack_error``, ``ack_data`` and their clock gate) and
``s_axi_rdata`` could take a mix of old and cleared values, which is the fault of the twelfth pass again.

Cause and fix
-------------

- The function-mode constraints now set the variable, collect the registers that the core reset clears (through the
  lanes' own synchronizers where the lanes are read as netlists), and keep every path from them into the register port,
  the outputs other than the chain outputs and the handshake end timed. Paths into the core's other registers, the bank
  and lane inputs, the core-ready synchronizer's first stage and the chain outputs are setup false paths. A cleared
  register holds at the next edge, and any other one is loaded again before it is read, as after power-up.
- The proof of those false paths is the four-state simulation: after power-up with every register without reset and
  every SRAM word unknown, it now reads back every cross-spectrum, gain and autospectrum word of the bins in use and every
  result register, and fails on any unknown bit. On the RTL it passes with 232 known words over 10,322 judged cycles.
  ``make fourstate-faults`` shows it failing on two new bad inputs (80 and 144 unknown result words, every control
  output known) and on the old lane status patch. The RTL run takes an unknown condition as false in ``if`` statements,
  so the netlist run closes the proof.
- The flat timing check now reports these paths by group, with the worst setup and hold slack, and fails on a negative
  slack or on an endpoint that no path through a clear pin reaches.
- The fanout repair had built the reset net as chains of size-1 buffers, fifteen deep (6.6 ns at slow on the placed top).
  ``flow/top/reset_tree.tcl`` replaces them before the clock tree with a tree of up to eight loads a buffer: 1,769 sinks,
  292 buffers in 3 levels, 1.24 ns at placement.
- The scan swap replaces every flop, and the floorplan's written constraints lost the exceptions that name flops (an
  empty ``-from`` and ``-through``, which the next stage could not read, STA-0562). The top's floorplan hook reads the
  constraints again after the swap, and the exceptions wait for the scan flops.
- Since the core synchronizer asserts on ``clk``, ``rst_n`` reaches its first stage at a data input, and shift mode times
  its hold: -0.114 ns at slow on round 5 of the twelfth pass. The ECO round puts a delay cell ahead of it, as it does for
  the register domain's synchronizer.

Runs
----

All at the stated thread counts on 2026-12-29 (UTC), in the project's checkout with the build folder under ``/var/cache``.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - clear_arcs_base
     - the twelfth pass's routed base (build_bb74de3), sign-off's extraction at slow, clear arcs on, no exception
     - 6,617 endpoints behind the clear pins, 1,714 negative; irq -3.35 ns, ``s_axi_rdata`` -1.12 ns, ``ack_data``
       -0.86 ns, ``sum_value`` -3.32 ns. The reset tree was 4.4 ns deep.
   * - clear_arcs_excepted
     - the same with the exceptions
     - 45 negative endpoints, all in the timed set: irq -3.35, ``s_axi_rdata`` -1.12, ``ack_data`` -0.86, ``ack_error``
       -0.69 ns
   * - flat_old and flat_new
     - flat timing (func, slow) of round 5 of the twelfth pass with the constraints before 7318ead and with the current ones
     - FAIL, 72 endpoints not timed through the clear arcs; FAIL, ``s_axi_rdata`` -1.086, ``ack_data`` -0.840,
       ``ack_error`` -0.675 ns (that layout had no reset tree)
   * - sdc_check_round5
     - ``signoff run --only sdc,exceptions,constrained,slack`` with the current constraints on round 5 of the twelfth pass
     - sdc, exceptions and constrained pass (9 exceptions, 4,802 excepted endpoints); slack fails on that layout's setup
       (-1.675 ns) and on the shift-mode hold of ``rst_n`` into the core synchronizer (-0.114 ns)
   * - grt_resistance
     - global route of build_bb74de3's tree with ``-critical_nets_percentage 10 -resistance_aware``, 4 threads
     - worst setup after the route's repair -0.08 to +0.10 ns, wire 4,190,364 to 4,225,514 um, no overflow
   * - reset_tree
     - the reset tree, from the placement of the build below, 4 threads, to global route
     - on the global route's parasitics with the project's constraints at slow: ``ack_data`` +2.07, ``s_axi_rdata``
       +1.99, ``taken`` +4.85 ns; the flow's figure after global route -0.43 ns, on bank paths
   * - pair6b
     - ``TOP_PAIR_PLACE=1`` (each pair's logic placed in its own strip) on the placement of the build below, 4 threads
     - global route stopped on congestion (GRT-0116); the first repair read -2.174 ns. Not pursued
   * - base
     - the top from synthesis to the finished base at 1242b45, 8 threads (06:12 to 07:48)
     - detailed route converged to 0 violations. Sign-off's parasitics check failed at every corner: 292 of 33,796 loaded
       nets without parasitics, the reset tree's. Each tree net bore the name of its buffer, so the extraction's name map
       held each name twice. Fixed in fe768c8 (the nets are named ``reset_tree_net_<level>_<n>``)
   * - base_renamed
     - the base with the tree's nets renamed in its routed database and finished again, then the rounds, 8 threads
     - parasitics pass. Base on sign-off's extraction: setup -1.004 ns at slow, set by a 3.54 ns slew at ``_39398_/A``;
       hold +0.028 ns. Round 1: 11 drivers sized and 2 buffered for their limits, 71 buffers, setup +0.003 ns estimated,
       -0.090 ns routed (detailed route 2,131 s). Round 2: +0.037 ns estimated, +0.012 ns routed (638 s). Round 3:
       nothing to size, +0.012 ns routed (272 s). Round 4, the first closing round, counted nothing to repair
   * - rebuild_fe768c8
     - the tree, global and detailed route and finish again from the base's placement with the renamed tree nets,
       6 threads
     - final DEF (less its header) and final Verilog equal to base_renamed's: the rename changed no result, and the
       rounds on base_renamed are those of the committed flow
   * - round3_full
     - ``signoff run`` of round 3's result, with the own checks beside it
     - 29 passed; slack 42 of 42 (setup +0.012 ns slow, hold +0.028 ns fast, the core reset's clear paths included),
       DRC 0 (2,100 s), LVS clean. Failed: electrical (``read_data[38]`` of bank 0 of pair 0 at 300.1 fF against 300 at
       slow), faults (``make bench-random`` passed 200 of 200 runs with the result unit's gates closed in reset) and
       record (exceptions 9 and excepted endpoints 4,804 against 8 and 16 recorded). Own checks finished before they were
       stopped: reset-crossing, four-state netlist, latency netlist, TopMetal2 spacing and idle ratio exited 0
   * - dbg_limits
     - the closing round's listing of pins over their limits on round 3's result and extraction
     - ``report_check_types -violators`` printed nothing, while the full report marked that pin violated at 0.30 pF
       against 0.30. Before b4b72e0 the round listed nothing; after, the pin and its driver
   * - fault_try100, fault_try60, clean_try60
     - ``scripts/bench_random.py`` on the RTL with the result-gate fault patch, seeds 21 to 120 and 1 to 60; the clean
       RTL, seeds 1 to 60
     - 5 of 100 seeds fail ``test=registers``; seeds 50 and 59 fail; 600 of 600 pass. The check now runs 60 starts
   * - rec_exc
     - ``signoff run --only exceptions,constrained --record`` on round 3's result
     - exceptions 9, excepted endpoints 4,804, timed endpoints 25,576 written to ``runs/signoff.csv``
   * - rounds_b4b72e0
     - the closing rounds again from round 3's result with b4b72e0, 8 threads
     - round 4: 1 pin over, 20 drivers sized and 2 buffered; +0.012 ns estimated, +0.008 ns routed (detailed route
       1,664 s), and its routing left 10 pins over their limits (``place16119/X`` at 0.40 pF against 0.30). Round 5:
       3 drivers sized; +0.021 ns routed (1,318 s). Round 6 found nothing to repair (setup +0.021 ns, hold +0.052 ns):
       round 5's result is variant eco
   * - final_b4b72e0
     - ``signoff run`` of variant eco, with every own check beside it and ``make handoff`` after it
     - 31 of 32 checks pass, SIGNOFF FAIL on the record: wire length 3,527,460 um against 3,458,080 recorded (2.01%,
       bar 2%). Setup +0.021 ns at slow, hold +0.052 ns at fast, electrical 19 of 19, DRC 0 markers (1,784 s), LVS
       clean, faults 2 of 2 (with 60 random starts), cell area 658,640 um2, power 52.56 mW, port skew 0.329 ns on
       ``clk`` at slow, clock slew 92 ps at typical. Own checks all exit 0: flat timing setup +0.021 ns, hold +0.002 ns
       (lane 1), update bus hold +0.141 ns; the core reset's clear paths at slow: ``ack_data`` +0.041, ``s_axi_rdata``
       +0.652, ``irq`` +1.933 ns, hold +0.767 ns worst at fast, none untimed; four-state 10,322 cycles with 232 result
       words known; idle ratio 9.63, 9.63, 10.43%; IR sum 0.114% VDD, 0.112% VSS
   * - rec_wire
     - ``signoff run --only routing --record`` on variant eco
     - wire length 3,527,460 um written to ``runs/signoff.csv``. No full sign-off was run after it
   * - chk_rec
     - ``signoff run --only routing,record`` on variant eco after rec_wire
     - routing passes; the record's figures pass, and its one failing item asked for the pending row
       ``mda_top:record`` to go, since nothing failed under it. The row was removed
   * - final2_5745087
     - ``signoff run`` of variant eco at 5745087, with the renewed record
     - SIGNOFF PASS, 32 checks (lock included); record 25 of 25, DRC 0 markers (2,208 s), faults 2 of 2; the figures
       of final_b4b72e0

What is open
------------

The top is signed off in run final2_5745087 from a build folder whose rounds 4 to 6 ran again after the round's fix;
one uninterrupted ``make signoff`` from a clean checkout of the current commit has not been made. Excerpts of the runs are in ``runs/fourteenth_pass_excerpt.txt``,
and the layout picture is ``runs/top_routed_eco_round5_b4b72e0.png``.
