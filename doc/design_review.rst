Design review
=============

The plan was reviewed against the statement of work before design work started, by readers who had no part in writing it. Each
finding below came with a failing case, and the plan and the specification were corrected for it. A second reading of the plan
found the cases R-1 to R-5, and R-6 came from the first sign-off run of the routed top. The top's clock tree laid out for the
floorplan (the specification, section Top clock tree) changed the clocking plan and was reviewed in the same way before its
first trial, which gave CT-1 to CT-3. Its second form, in which registers stay where they are placed and each clock gate is
copied into every group of the trunk that holds some of its registers, was reviewed after its trial at global route and
before detailed routing, which gave CT-4 to CT-6. The clean rebuild at 0f8d480 showed CT-7, and the new driver
of ``axi_clk``'s root was reviewed in the same way after its first trial at global route, which gave CT-8 and CT-9. The last column names the test or run that covers each row, and the outcome column is kept true as
tests land.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - outcome
   * - DR-1
     - ``rst_n`` alone in mid-measurement resets the core copy of the START toggle while the register side keeps 1, so the core
       takes a START nobody wrote. A window read whose toggle meets the reset never completes. Lanes leave reset after the top,
       so an ``asp_rd`` in the top's first cycle reaches a lane still in reset.
     - serious
     - Both ends of every handshake are reset while either domain is in reset. A "core in reset" level, held until the top and
       every lane are out of reset, makes window accesses and commands end with SLVERR.
     - bench runs ``core_reset`` and ``both_resets``: ``rst_n`` at its minimum length in mid-measurement, during a result
       pass and in each core cycle of a window read, an IRQ_STATUS write and a START, at both phases, then an access in the
       first ``axi_clk`` cycle after release.
     - passes on the RTL
   * - DR-2
     - ``axi_rst_n`` alone during an N = 512 run drops the settings that the core reads every cycle, and the falling START
       toggle looks like a new START.
     - serious
     - The core copies every setting at START and runs from the copy. The register-domain reset reaches the core as a level.
     - bench run ``axi_reset``: ``axi_rst_n`` at its minimum length during N = 512 runs at both phases and swept over a
       window read. Results match the model bit for bit and no extra START is taken.
     - passes on the RTL
   * - DR-3
     - N = 8, P = 1, R = 2. Lane 1's ``tvalid`` drops for one cycle after bin 3 of the record-end period and its ``tlast``
       still falls on its eighth valid bin. Its bin 4 update then meets lane 0's bin 6 in bank 6, and sums are lost silently.
     - serious
     - ``tvalid`` low inside a period and a wrong ``tlast`` are framing errors. The top compares the lanes' update valids and
       bin numbers every cycle and flags two requests at one bank.
     - bench run ``errors``: case ``dr3_broken`` ends with ERROR and ``irq``, case ``dr3_intact`` passes.
     - passes on the RTL
   * - DR-4
     - Root gates enabled while a lane is armed or busy leave most pipeline registers clocked between sweeps and in long gaps.
       Estimated idle ratio 35 to 45% against 15%.
     - serious
     - Armed, period and record state run on the free clock with the stream port register. The lane's root gate opens from the
       first valid bin and closes after the pipeline drains, and for the final readout and ``asp_rd``. The bank pipeline gate
       follows ``upd_valid``.
     - idle-ratio script on the workload's three idle windows (after DONE, armed without stream, long pause between periods).
     - open
   * - DR-5
     - The autospectrum was only ever added to, so after reset it held random data and a second measurement added to the first.
       A linear device then gave G/2.
     - moderate
     - The autospectrum loads on record 0 and adds on later records, with the same flag as ``upd_first``.
     - bench run ``results``: two measurements of case ``pure_gain`` back to back, the first after the SRAMs were filled with
       random data. Both match the model, with G within 64 counts of 0.5 (32768) and RES_SUM at most COH_SUM / 1000. The
       rotator's rounding keeps G from 0.5 exactly (0x7FFF and 0x8001 in the model).
     - passes on the RTL
   * - DR-6
     - A bin of (-32768, -32768) in a lane and the reference gives a cross product of 2^31, which overflows the update and the
       bank word. Different shifts for cross and auto products halve G.
     - moderate
     - Rotator output and record-end values saturate symmetrically to +/-32767, and both products take the same rounded shift
       of 8.
     - model self-test, bench run ``sizes`` (case ``r256``: every stream at 0x8000_8000, P = 1, R = 256) and the pure-gain
       case at N = 16, R = 3 in run ``results``.
     - passes on the RTL
   * - DR-7
     - A reference bin that rounds to S_xx = 0 or 1 beside a strong lane bin gives an unbounded G and a negative residual. A
       second RESULT reads G as S_yx, and START during a result pass overwrites unread words.
     - moderate
     - A floor gives G = 0 and a residual of S_yy, counted. G is saturating Q16.16 with a 48-bit quotient, negative residuals
       clamp to zero and are counted, sums are 48-bit signed. RESULT is taken once per measurement and START is refused during
       the result pass.
     - model self-test and bench runs ``results`` (cases ``floor_r1`` and ``floor_r256``: lane (32767, 0) against (1, 0) at
       R = 1, against (11, 0) and (12, 0) at R = 256, notch bins, a second RESULT) and ``sizes`` (START, RESULT and window
       reads refused during a result pass).
     - passes on the RTL
   * - DR-8
     - The size table counted logic cells only. Ties, SRAM hold delay cells, clock buffers and repair bring the total to about
       100,000 to 105,000 placed cells.
     - moderate
     - The size plan counts placed cells. ``ROT_ITERATIONS`` is set once from the trial synthesis and placement.
     - trial synthesis and placement of both levels, with a cell count by type in the run records ("Lane trial synthesis and
       placement", "Top trial placement").
     - done: 12 iterations, 28,348 placed cells a lane
   * - R-1
     - Lane 1's stream arrives one cycle late. Its framing is legal, and where the parity hold of lane 0 absorbs the cycle both
       updates leave together with equal bin numbers. A lane that misses a whole period looks like a legal gap.
     - serious
     - Every lane sends a period strobe taken before the update slot, and the top compares the four strobes every cycle of a
       measurement.
     - bench run ``errors``: case ``late_lane`` ends with ALIGN_ERR, and so do a lane made one cycle late and a lane that
       misses a period by the bench.
     - passes on the RTL
   * - R-2
     - ``axi_rst_n`` falls just before a ``clk`` edge. Reset skew clears the register end of the RESULT toggle before the core
       end, and the core takes a RESULT that nobody wrote. In the same way a reset that falls just before the edge that
       issues a request, or acknowledges a window read, clears registers that feed the request or acknowledge registers
       inside their setup window, so the core can take a command that was never written and a read can return a mixed word.
     - serious
     - Handshake and settings registers, and every register that feeds them, take a reset asserted and released on their own
       clock: the register port's registers take the register-ready level, and the core's synchronizer asserts on ``clk``.
       Only the port's ready and valid outputs follow ``axi_rst_n`` at once. The core blocks requests on the register-domain
       reset level in the same cycle in which the register ends clear.
     - ``make reset-crossing`` (in CI and in ``make signoff``) fails on any register, SRAM input or clock gate that a reset
       pin's assertion reaches without clearing it, except a synchronizer's first stage. On the RTL before commit 0155d55
       it fails on 374 registers for ``axi_rst_n`` and 2,706 for ``rst_n``, and ``make reset-crossing-faults`` shows it
       failing on both halves of that RTL. Bench run ``axi_reset`` (no extra command taken), and the crossings check of the
       sign-off run.
     - passes on the RTL (reset-crossing and bench at 0155d55); the crossings check passes on the routed top after its
       third ECO round (run check_round3), whose setup is not yet closed, so the top of this RTL is not signed off
   * - R-3
     - Software programs N = 256 while the streams carry 512-bin periods. Without ``tlast`` on bin 255 the counter wraps, and
       bins 256 to 511 fold onto 0 to 255 with a normal finish.
     - serious
     - A valid bin whose ``tlast`` differs from (k == N-1) is a framing error.
     - bench run ``errors``: case ``long_period`` ends with FRAME_ERR in all four lanes.
     - passes on the RTL
   * - R-4
     - A measurement whose streams stop can only be ended by ``rst_n``, and the next sweep's periods complete the old average.
     - moderate
     - ABORT ends an armed or running measurement with ABORTED. START is refused while a measurement is armed or running.
     - bench runs ``errors`` (ABORT of a running measurement, START refused while running) and ``registers`` (START refused
       while armed).
     - passes on the RTL
   * - R-5
     - A window read and a RESULT write presented in one cycle both pass their checks and meet on a single-port bank.
     - moderate
     - The register port holds one request at a time, and the core takes commands and window accesses in order and decides
       every refusal. When both are presented the write is served first.
     - bench run ``registers``: a read and a write presented in the same cycle, the write served first.
     - passes on the RTL
   * - R-6
     - A reset synchronizer powers up with its output already low. In simulation the reset net then never falls, and a
       register behind a clock gate that stays closed in reset keeps its power-up value. The gate-level bench with random
       starts ends a measurement with ALIGN_ERR.
     - serious
     - Each clock gate with reset registers behind it opens while its reset is asserted (``mda_lane``, ``mda_bank``,
       ``mda_result_unit``).
     - ``make bench-random``: every bench run from 60 random register and memory starts (600 runs); on the RTL before the
       change it failed ``test=registers`` with seed 15, and so it did with the fault patch of the result unit's gates.
       Since the core synchronizer asserts on ``clk`` (0155d55), that patch fails ``test=registers`` only with seeds 50
       and 59 of the first 60 (run fault_try60; 5 of seeds 21 to 120 in run fault_try100), so the check went from 20
       starts to 60. Gate-level simulation of the lane's sign-off run with three random starts and all ones.
     - fixed in 4b54c88: 200 of 200 random starts pass, and the lane's gate-level runs pass (lane-build-5); the top's
       gate-level runs wait for a top built from this RTL
   * - CT-1
     - The control modules put below the banks need about 240,000 um2 with their logic, 98% of the 244,000 um2 of rows there,
       and their registers alone are 57% of it (138,521 um2).
     - serious
     - The control region takes in the columns beside the lowest pair as well (about 410,000 um2 in all).
     - ``make top-place``: placement of the top with the regions (run top-build-3)
     - superseded: the regions were dropped for the clock gate copies (run top-build-4), and the control modules are placed
       by the global placer
   * - CT-2
     - The window port's 157 registers behind ``u_access_gate`` and the reference select's 33 behind ``u_select_gate`` have no
       region. In the last placement the window port spread over pair 1's strip, two banks and both columns on one
       single-strength gate output. The select cannot sit at the spine's centre, which lies inside a bank.
     - moderate
     - The window port and its gate go to the lowest pair's strip, nearest the register port, and the select to the strip at
       the spine's centre.
     - ``make top-place`` (run top-build-3) and the clock report at global route
     - superseded: without regions the window port's registers stand in pair 1's strip (113), column 1 (44) and pair 2's
       strip and column (3), clocked by its gate and six copies, each inside one group (run top-build-4)
   * - CT-3
     - The lanes' branches leave the port, so no clock path is shared with the top's registers, and the 0 ns minimum delays of
       the lane's port budgets leave no room for it. At the fast corner, with the top's registers 0.13 ns late, an update bus
       bit from a lane misses hold at the top's register by about 0.14 ns.
     - moderate
     - The top's hold repair sees each lane through its fast view, with the lane's clock-tree-path delay, and repairs the top's
       side of every lane port. Flat timing with both levels' extracted parasitics at the fast corner is the check.
     - ``make flat-timing`` on the routed top (run top-build-4 after its ECO round)
     - met: the lane-to-top update bus holds by +0.115 ns at the fast corner, and every group meets hold
   * - CT-4
     - The latency balancer hangs up to 18 sinks on one delay buffer (``delaybuf_18_clk``, 18 loads; ``delaybuf_145_clk`` and
       ``delaybuf_162_clk``, 16; ``delaybuf_37_clk``, 9, with seven small gate copies of the result unit on it), and the
       flow's repair leaves clock nets alone, while the library allows a fanout of 8.
     - moderate
     - ``flow/top/clock_fanout.tcl`` splits every clock net over 8 loads by position, with a copy of the driving buffer for
       each further group, after the tree and again in the ECO stage. Gates are still copied for groups of one or two
       registers (8 copies drive one load), which costs area but breaks no limit.
     - the sign-off electrical check of the routed top; on the global route of top-build-4 the script added 5 buffers and
       left no clock net over 8
     - fixed in the flow
   * - CT-5
     - Gates that clock other gates are grouped by their children's places. If a parent comes first in the database, it is
       copied for the children's places after global placement, the children then move to their own registers, and the
       parent's gated net spans groups, possibly across a bank. Top-build-4 is correct only because every child came first.
     - minor
     - The copy script stops (FLW-0984) when any gated net ends in more than one group. With the gates taken in reverse order
       it stops on ``u_access_gate``.
     - ``make top-cts`` (run top-build-4)
     - guarded
   * - CT-6
     - The run records, README and size tables still describe the regions, and quote region7's 0.71 ns spread.
     - moderate
     - Records and tables brought to the run with gate copies.
     - ``runs/top_fourth_pass.rst``
     - fixed
   * - CT-7
     - The last delay cell at ``axi_clk``'s root drove the tree's root buffers itself. In the clean rebuild at 0f8d480 that
       net was globally routed 1,102 um (about 500 um between its pins), the cell's output slewed 1.42 ns and took 1.59 ns,
       ``axi_clk``'s registers came 0.85 ns behind ``clk``'s at global route (4.449 against 3.595 ns, slow) and hold from
       ``u_core_ctrl.ack_data`` into ``u_axi_regs.s_axi_rdata`` missed by 0.346 ns.
     - serious
     - One ``sg13g2_buf_16`` beside the port drives the roots, and the delay cells stand between the port and it.
     - clock report at global route of the tree rebuilt from the same placement (variants axifix, axifix2)
     - fixed: 3.814 against 3.593 ns at global route (axifix2), hold at global route +0.00 ns
   * - CT-8
     - The balancing loop measured before the clock fanout split and stopped within half a delay cell (0.30 ns), so the tree
       stage's clock report read ``axi_clk`` 0.338 ns behind ``clk`` where the loop had read 0.262 ns.
     - minor
     - The loop runs after the fanout split, adds delay cells while a whole one fits and trims the rest with ``sg13g2_buf_2``
       of about 0.1 ns.
     - clock report after the tree (variant axifix2)
     - fixed: 3.517 against 3.435 ns at the slow corner after the tree (axifix2)
   * - CT-9
     - The loop added its first delay cell without checking that one fits and had no limit on the count. With a gap of
       0.20 ns it would have ended 0.39 ns the other way.
     - minor
     - Delay cells go in only while a whole one fits, buffers trim to within half a step, and the flow stops (FLW-0969)
       past 20 cells.
     - none: the case needs another tree, and each run's log shows the steps (FLW-0965)
     - guarded
