Top twelfth pass: the reset assertion mended and the top laid out again, not signed off
=======================================================================================

Commit 0155d55 changed the RTL after freeze. An asynchronous reset assertion had reached the data and enable of
registers that it does not clear: ``axi_rst_n`` through the register port's transfer and response registers into the
request registers, and ``rst_n`` through the core's window state, STATUS and the result registers into the acknowledge
registers and ``s_axi_rdata``. Now every register of the port takes the register-ready level, asserted and released on
``axi_clk``, and the core's reset synchronizer asserts on ``clk`` as well as releasing on it. The lanes are unchanged.
The top was built again from synthesis, since the change sits in its own modules.

The new check
-------------

``make reset-crossing`` (``scripts/check_reset_crossing.py``) has Yosys elaborate the top with the lanes from the RTL,
with ``test_mode`` and ``scan_en`` tied low, and follows each reset pin through logic and through the outputs of the
registers that it clears asynchronously. It fails on any other register, SRAM input or clock gate that the pin reaches,
except a synchronizer's first stage. It runs in CI and beside the top's sign-off in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - before 0155d55 (``make reset-crossing-faults``, with the two fault patches)
     - FAIL: 374 register bits or black-box inputs for ``axi_rst_n`` (the request registers, ``irq_clear_mask``, the
       settings and transfer registers); 2,706 for ``rst_n`` (``ack_toggle``, ``ack_error``, ``ack_data``, ``taken``,
       ``s_axi_rdata``, clock gates, SRAM inputs and more)
   * - 0155d55 and later
     - PASS: ``rst_n`` clears nothing asynchronously and reaches only ``u_core_reset.stages[0]``; ``axi_rst_n`` clears
       its own synchronizer and reaches the five ready and valid outputs and ``u_register_ready.stages[0]``

On the RTL of 0155d55: the sign-off command's bench 14 of 14 items, coverage and mutants at both levels as before (the
same three top and four lane survivors), ``make latency`` and ``make fourstate`` (6,970 cycles) pass.

Runs
----

All at 8 threads in the project's checkout, with the build folder a link to an empty folder under ``/var/cache`` at the
start, on 2026-12-28 (UTC).

- build_0155d55: ``make lane-final lane-views`` (17:25 to 17:44), then ``make signoff`` at 0155d55. The top stopped at
  placement, on the flow's own constraint check: ``check_setup`` found ``u_core_reset.stages[0]/D`` unconstrained. The
  synchronizer's first stage now takes ``rst_n`` at a data input, and a path from an input without an input delay has no
  arrival, so the maximum delay did not bound it. bb74de3 gives ``rst_n`` an input delay on ``clk``; the path is then in
  the path-delay group with 8.24 ns of slack at slow on the CI clone's placement, and both modes' checks are clean.
- ci_ce2ea2a and ci_bb74de3: ``.ci/run`` on fresh clones with an empty home, beside the top's build. At ce2ea2a 10 passed
  and 2 failed (the early sign-off and the top's floorplan check, both on that constraint); at bb74de3 12 passed and 0
  failed in 19 min 45 s, the two reset-crossing steps included.
- build_bb74de3: ``make signoff`` at bb74de3, from 18:29. The lane's sign-off ran beside the top's build: **SIGNOFF PASS,
  30 checks** (lock included), setup +0.470 ns, hold +0.0016 ns, as before, since the lane's RTL did not change. The top
  went from synthesis to its finished base in 95 min (detailed routing 65.6 min). Round 1 read setup -0.786 ns on
  sign-off's extraction of the base, and its setup repair began with a buffer removal whose incremental global route
  stopped with GRT-0703 (no segment at a pin of the joined net), as the closing rounds had done with kept cells before.
  e8b3d43 skips buffer removal in every round. The command was stopped; the top's sign-off had nothing to read.
- rounds_e8b3d43: the rest of ``make signoff``'s recipe after the lane, at e8b3d43, from the same base: the rounds
  (``make top-eco-rounds``), then the top's sign-off and the own checks as the recipe runs them.
- check_round3: ``signoff run -D variant=eco_round3 --only crossings,constrained,sdc,exceptions,equiv`` on round 3's
  result. All five pass; crossings finds both synchronizers as listed (``rst_n`` now as a synchroniser scheme).

The rounds
----------

The base and the first five rounds, setup at slow on sign-off's extraction of each source and on each round's own
extraction of its routed result:

.. list-table::
   :header-rows: 1

   * - round
     - source setup (ns)
     - repair
     - estimate after repair (ns)
     - routed, extracted (ns)
   * - 1 (fixed)
     - -0.786 (base)
     - 5 sized and 5 buffered for limits; 102 instances, 159 nets
     - +0.013
     - -1.710
   * - 2 (fixed)
     - -1.710
     - 5 sized for limits; 26 instances, 61 nets
     - +0.005
     - -1.776
   * - 3 (fixed)
     - -1.775
     - 6 instances, 23 nets
     - +0.025
     - -1.370
   * - 4 (closing)
     - -1.370
     - 18 sized and 7 buffered for limits; 36 instances, 116 nets; 47 nets kept with their 201 cells
     - +0.003
     - -1.642
   * - 5 (closing)
     - -1.642
     - 4 sized and 5 buffered for limits; 31 instances, 99 nets; 52 nets kept with their 210 cells
     - -0.069
     - -1.667

Every round reaches a small positive estimate, and its routing loses it again. After round 2 the worst path (-1.775 ns)
runs from ``u_bank_array.g_pair[0].u_pair.g_bank[0].u_bank.update_ready`` to ``sum_value[47]`` of the same bank
through two nets that cross a bank row::

     2    0.783    0.149    0.266    4.731 ^ rebuffer17481/X (sg13g2_buf_8)
                   2.306    1.214    5.945 ^ place13846/A (sg13g2_buf_8)
     ...
     1    0.270    1.760    1.383   12.725 ^ _29818_/Y (sg13g2_a21oi_2)
                   1.801    0.225   12.950 ^ u_bank_array.g_pair[0].u_pair.g_bank[0].u_bank.sum_value[47]$_DFF_P_/D

In the base, ``rebuffer17481`` sits at (2214, 759) um and its loads at about (2209, 1060) um; ``_29818_`` at
(2707, 725) um drives a register at (2691, 362) um. Both drivers sit in the channel between bank rows, 300 to 360 um
from their loads, so their routes go round a bank. This is the placement fault that ``net13684`` showed in the earlier
builds (``runs/top_tenth_pass.rst``): a round can size or buffer such a net on its estimate, but it does not move the
driver, and the route that it gets back is long again.

The fault starts at global placement (``3_3_place_gp.odb`` of the base): ``_27947_``, the gate that
``rebuffer17481`` later buffers, is at (2210, 755) um with ``place13846`` at (2206, 1003) um, and ``_29818_`` is at
(2713, 722) um, all in the channel between the bank rows, away from the bank whose register they feed. Why the
global placer puts this cone between the rows in this build, and not in the builds before, was not traced.

``runs/top_routed_eco_round4_e8b3d43.png`` shows round 4's routed top (Metal3 to TopMetal2). Round 4, the first
closing round, kept 47 nets over 150 fF of wire on paths under 0.3 ns with their 201 cells and still
came back at -1.642 ns. Round 5 (source -1.642 ns) reached only -0.069 ns on its estimate and came back at -1.667 ns.
Rounds 6 and 7 were still running when this record was written and are not reported; nothing suggests that they
converge, and the top's sign-off, the own checks on its netlist and the hand-off views were not run.

What is open
------------

- The top of this RTL is not signed off. The fix that it needs is in placement, or in a round that moves a driver to its
  loads, not another round of sizing.
- The own checks of the top's netlist (four-state, both latencies, flat timing, scan shift, idle ratio, clock tree, IR
  sum) and the hand-off views wait for a closed top.
- ECO scripts or patches for this change: none were written, since the top was built again from synthesis.
