Top thirteenth pass: pair placement trials, the top still not signed off
========================================================================

The twelfth pass left the top of the mended RTL (0155d55) with ECO rounds that do not converge: the worst paths run from
``u_bank_array.g_pair[0].u_pair.g_bank[0].u_bank.update_ready`` to pair 0's sum registers through cells that global
placement put in the strips of pairs 1 and 2, so their routes go round bank rows. This pass measured where global
placement puts each pair's logic, found why, and tried seven ways of placing each pair's logic in its own strip. None gave
a top that routes without overflow at global route, so the build is unchanged: the trial is a setting of the flow,
``TOP_PAIR_PLACE``, which the build leaves at 0. The top of this RTL is not signed off.

All runs on 2026-12-28 and 29 (UTC), from the placement inputs of build_bb74de3 (its ``3_2_place_iop.odb``, the same
RTL, netlist, floorplan and constraints), up to global route (``5_1_grt``): trials 1 to 5 in a flow variant ``fence`` at
8 threads, trials 6 and 7 in variants ``trial6`` and ``trial7`` at 4 threads, beside a CI run. Global placement gave
the same result at 4 threads as at 8 (2,456,645,769 in the placer's units at its last iteration in both). Excerpts: ``runs/thirteenth_pass_excerpt.txt``.

Where global placement puts the pairs
-------------------------------------

``flow/top/pair_labels.tcl`` gives each cell its pair: a register, bank or clock gate by its name, a logic cell when
every register, bank and clock gate that its output reaches through logic belongs to that pair. About 2,200 cells belong
to each pair (the request, read, output and sum registers, the clock gate, the lane select and the shared adder).
``scripts/pair_strips_report.tcl`` counts where they stand. On the build's detailed placement (``3_5_place_dp.odb`` of
build_bb74de3):

.. list-table::
   :header-rows: 1

   * - pair
     - cells
     - in its own strip
     - elsewhere
   * - 0 (lowest)
     - 2,265
     - 172 (8%)
     - 813 in pair 1's strip, 231 in pair 2's, 297 in the columns, 752 outside the strips' rows
   * - 1
     - 2,243
     - 318 (14%)
     - 285 in pair 2's strip, 359 in the columns, 1,281 outside the strips' rows
   * - 2
     - 2,201
     - 945 (43%)
     - 738 in the columns, 516 outside the strips' rows
   * - 3 (highest)
     - 2,175
     - 1,584 (73%)
     - 231 in pair 2's strip, 274 in the columns, 84 outside the strips' rows

Each pair's logic is drawn towards the middle of the spine, where the lanes' update data and the lane input registers
that all four pairs read stand; the lower the pair, the further its logic strays. Pair 0's own strip holds 31,826 um2 of
cells of no pair (the result unit, the core's control and their logic spill up from the control area below the pairs),
against 2,342 to 14,874 um2 in the other strips. The placer's wire length does not see that Metal2 to Metal4 are blocked
over the banks, so a pair's logic two strips away from its bank looks as cheap as logic beside it. This is the cause of
the placement fault that ``net13684`` showed in the earlier builds and ``rebuffer17481`` and ``_29818_`` in the twelfth
pass; the earlier builds closed the top through it, but their margin was 0.064 ns.

The trials
----------

``scripts/worst_paths_report.tcl`` gives the tree's estimate (slow corner, placement parasitics, the build's estimate
of wire capacitance). The setup repair on the first global route (``flow/top/routed_repair.tcl``, margin 0.8 ns) is the
flow's first timing on routed estimates; its last reported worst slack is given.

.. list-table::
   :header-rows: 1

   * - trial
     - how
     - result
   * - build (no trial)
     - global placement as it is
     - tree estimate +0.083 ns (8 endpoints under 0.3 ns); repair on the first global route ends at -0.123 ns; global
       route 0 overflow, 4,190,364 um of wire
   * - 1, fences
     - each pair's cells in an exclusive placement region (``dbRegion``) over its strip during global placement
     - global placement stopped at its limit of 5,000 iterations (GPL-1010) with an overflow of 0.72 at top level and
       1.21 in every fence, and 1.9e7 um of wire against 2.46e6 um. Each fence counted 459,629 um2 of fixed instances in
       its 94,891 um2. Not continued.
   * - 2, ranks
     - after global placement, each pair's cells spread over its strip in their order, by rank in x and in y
     - 5,824 of 8,694 pair cells had been outside their strips (pair 0: 2,071 of 2,199). Tree estimate -1.288 ns with
       202 endpoints under 0.3 ns: the adder's cells lay scattered over the strip's width. Stopped in global route.
   * - 3, quadratic, strip
     - ``TOP_PAIR_PLACE=1 TOP_PAIR_SPREAD=strip TOP_PAIR_REPLACE=0``: a quadratic placement of each pair's cells
       against every other pin (``flow/top/pair_place.py``), spread over the strip in its order
     - pair 0's worst path lies inside its strip; tree estimate -0.317 ns (118 endpoints under 0.3 ns); repair on the
       first global route ends at +0.644 ns. Global route failed (GRT-0116): overflow 3,682 after 60 extra iterations,
       6,174,050 um of wire; the congested tiles lie round pair 0, in its strip and over its two banks.
   * - 4, quadratic, spine
     - as 3 with ``TOP_PAIR_SPREAD=spine``: spread over the whole spine's width at the strip's height
     - repair on the first global route ends at -0.492 ns. Global route overflow after extra iterations 10, 20, 30,
       40 and 50: 756, 682, 558, 443 and 275, mostly over banks 0.1 and 1.0. Stopped at about the 55th iteration while
       still falling; whether it would have ended clean is not known.
   * - 5, quadratic, strip, others again
     - as 3 with ``TOP_PAIR_REPLACE=1``: the top legalized, the pair cells held, global placement again for every other
       cell from where it stood
     - 96 to 100% of each pair's cells in its own strip; 2.70e6 um of wire at global placement; tree estimate
       +0.004 ns (a scan-enable path; 63 endpoints under 0.3 ns). The repair on the first global route stood at -2.574 ns
       on ``u_bank_array.acc_rdata[34]`` (the access read register, which all eight banks' read registers feed) for
       most of its iterations and ended at -1.113 ns, at the scan-enable pin of a read register of pair 1. Global route failed (GRT-0116): overflow 16 after 60 extra iterations (Metal3 5,
       Metal4 2, Metal5 9), 5,556,967 um of wire.

   * - 6, quadratic, spine, others again
     - ``TOP_PAIR_PLACE=1 TOP_PAIR_SPREAD=spine TOP_PAIR_REPLACE=1``
     - 2.92e6 um of wire at global placement. The repair on the first global route ends at -0.289 ns
       (``u_bank_array.align_err``). Global route failed (GRT-0116): overflow 12 after 60 extra iterations (Metal3 6,
       Metal4 2, Metal5 4), 5,563,274 um of wire; the overflow read from the congestion reports at extra iterations 10
       to 50 was 338, 402, 177, 120 and 51.
   * - 6 again, congestion allowed
     - trial 6's placement and tree, global route again at 8 threads with ``-allow_congestion`` added to its arguments,
       to carry the 12 overflow into detailed routing
     - the repair on the first global route ended at -0.289 ns again and global route at the same 12 overflow and
       5,563,274 um. The repair of slew and capacitance on the routed estimate that follows was still running after
       16 min (21,000 of 33,622 nets; 183 resized, 427 buffers) when the run was stopped for this record's commit;
       the base's whole global-route stage took 10 min. No detailed route was run.
   * - 7, quadratic, strip, others again, kept out
     - as 5 with ``TOP_PAIR_KEEP_OUT=1``: the strips blocked to the other cells while they are placed again
     - global placement of the other cells stopped at its limit of 5,000 iterations (GPL-1010) with an overflow of 0.74
       and 2.6e7 um of wire: with the blockages over held cells it does not converge. Stopped.

The logs of trials 1 and 2 were overwritten by later trials; their figures are those read from the logs while the
trials ran. The congestion reports of trial 4 were overwritten by trial 5's; its figures were read from them before.
Trials 1 and 2 ran on forms of the script that are not kept; trials 3 to 5 ran on the logic that the commit with this
record keeps, before its messages were renumbered and its pair labels moved to ``pair_labels.tcl``.

What this shows
---------------

- Placing a pair's logic in its own strip shortens its paths (trial 3: +0.644 ns on the first routed estimate against
  -0.123 ns), but the logic around the pairs stays where it was placed for the old pair positions, and the wire grows by
  half. Placing that logic again (trial 5) brings the wire down and the overflow to 16, but the repair then ends at
  -1.113 ns; the access read register, which reads all eight banks, now gathers from read registers that span the whole
  bank stack, and the scan enable reaches every strip.
- Spreading over the spine's width and placing the other cells again (trial 6) comes nearest on both counts: -0.289 ns
  on the first routed estimate (the build: -0.123 ns) and 12 overflow, still a failed global route, with a third more
  wire than the build.
- Pair 0's strip is where the control area's logic spills over. The congestion of trials 3 to 5 sat round pair 0.
- No trial was carried to detailed routing, so none of them says what sign-off's extraction would read. The trials
  stopped at global route and their databases stay in the build folder (variants ``fence``, ``trial6``, ``trial7``);
  they are not part of the build.

CI
--

``.ci/run`` on fresh clones with an empty home: 792233a, 12 passed, 0 failed, in 13 min 49 s (beside trials 6 and 7);
91ba52f, 12 passed, 0 failed, in 12 min 49 s. The build's placement, which CI runs up to the top's floorplan check,
has ``TOP_PAIR_PLACE`` at 0.

What is open
------------

- The top of this RTL is not signed off; its ECO rounds do not converge on the build's placement (twelfth pass).
- The next step this record points to: room for the control area's logic outside pair 0's strip, or the shared read
  and update registers placed with the pairs, then trials 5 and 6 again, judged at global route before any detailed
  route. Carrying trial 6's 12 overflow on with the router's congestion allowed made the next repair run far longer
  than the whole stage does on the build, and was not finished.
- The own checks of the top's netlist (four-state, both latencies, flat timing, scan shift, idle ratio, clock tree, IR
  sum) and the hand-off views wait for a closed top.
