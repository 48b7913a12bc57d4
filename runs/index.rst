Runs
====

One row per run that decided something. WNS and TNS are setup at the slow corner, hold is at the fast corner unless noted, and
area is standard-cell area. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane-trial-16
     - mda_lane
     - e63086c, 16 iterations
     - detailed placement
     - +0.897
     - 0
     - -0.614 (slow, no tree)
     - --
     - --
     - 401,949
     - lane_trial_iterations.rst
   * - lane-trial-12
     - mda_lane
     - 6faf488
     - detailed placement
     - +0.44 (flow SDC)
     - 0
     - --
     - --
     - --
     - 359,630
     - lane_trial_iterations.rst
   * - top-trial
     - mda_top
     - c89157d, lane abstract at 16 iterations
     - detailed placement
     - +0.183
     - 0
     - -0.290 (no tree)
     - --
     - --
     - 504,802
     - top_trial_place.rst
   * - lane-build-1
     - mda_lane
     - 12 iterations, stock wire parasitics
     - sign-off (SIGNOFF FAIL)
     - +0.057
     - 0
     - -0.339 (slow)
     - 0
     - 0
     - 394,409
     - lane_first_pass.rst
   * - lane-build-2
     - mda_lane
     - fitted wire parasitics
     - sign-off (SIGNOFF FAIL, slew)
     - --
     - 0
     - --
     - 0
     - 0
     - --
     - lane_first_pass.rst
   * - lane-build-3
     - mda_lane
     - 8c1a25e, slew margin
     - sign-off (SIGNOFF PASS)
     - +0.178
     - 0
     - +0.032
     - 0
     - 0
     - 392,204
     - lane_first_pass.rst
   * - top-cts
     - mda_top
     - d637b99, 1,248 um spine
     - clock tree
     - +0.79 (estimate)
     - 0
     - -0.959 (placement, before repair)
     - --
     - --
     - 497,935
     - top_clock_tree.rst
   * - top-build-1
     - mda_top
     - f1cf760 and the port-name step of this record
     - sign-off (SIGNOFF FAIL)
     - -3.843
     - -1,542.7
     - -0.381
     - 0
     - 4,618
     - 689,828
     - top_first_pass.rst
   * - top-rowfix-grt
     - mda_top
     - as top-build-1, rows with a 0.5 um vertical halo
     - global route
     - +0.02 (estimate)
     - --
     - +0.02 (estimate)
     - 0
     - --
     - --
     - top_first_pass.rst
   * - lane-build-4 to lane-build-7
     - mda_lane
     - 4b54c88, then flow and RTL steps
     - GDS, sign-off slack check
     - -0.449 to -0.102
     - --
     - --
     - 0
     - --
     - --
     - lane_second_pass.rst
   * - lane-build-8
     - mda_lane
     - 7ff5fb4 (RTL freeze)
     - sign-off (SIGNOFF PASS, record renewed)
     - +0.477
     - 0
     - +0.002
     - 0
     - 0
     - 398,566
     - lane_second_pass.rst
   * - top-trial-stock
     - mda_top
     - b28777e, trial placement
     - global route (stopped, 125 overflow)
     - --
     - --
     - --
     - 125
     - --
     - --
     - top_second_pass.rst
   * - top-trial-rootdelay
     - mda_top
     - b28777e, TOP_CLOCK_ROOT_DELAY=1
     - global route
     - -0.41 (estimate)
     - --
     - +0.05 (estimate)
     - 0
     - --
     - --
     - top_second_pass.rst
   * - top-build-2
     - mda_top
     - 33f8151, lane of lane-build-8
     - global route (stopped, 173 overflow)
     - --
     - --
     - --
     - 173
     - --
     - 499,648 at placement
     - top_second_pass.rst
   * - top-build-2, variant edge
     - mda_top
     - 829ffec, tree of top-build-2
     - global route, then detailed route
     - -0.32 (estimate)
     - --
     - +0.03 (estimate)
     - 0
     - --
     - --
     - top_second_pass.rst, top_third_pass.rst
   * - top-build-3, variant region
     - mda_top
     - 6eed32a (first form), regions and trunk
     - global route (stopped, DPL-0036)
     - --
     - --
     - --
     - --
     - --
     - --
     - top_third_pass.rst
   * - top-build-3, variant region3
     - mda_top
     - 6eed32a (second form)
     - global route (stopped)
     - -0.61 (estimate)
     - --
     - --
     - congested
     - --
     - 498,759 at placement
     - top_third_pass.rst
   * - top-build-3, variant region4
     - mda_top
     - 6eed32a
     - global route (stopped in congestion iterations)
     - -1.66 (estimate)
     - --
     - --
     - congested
     - --
     - --
     - top_third_pass.rst
   * - top-build-3, variant region6
     - mda_top
     - d03e527, TOP_REGION_RELAX_PASSES=3
     - global route
     - -1.94 (estimate)
     - --
     - --
     - --
     - --
     - 498,833 at placement
     - top_third_pass.rst
   * - top-build-3, variant region7
     - mda_top
     - tree of region6 again, lane branch repeaters
     - tree, and a global route trial
     - -5.61 (first route, no repair)
     - --
     - --
     - --
     - --
     - --
     - top_third_pass.rst
   * - top-build-4, variant clone
     - mda_top
     - 62aafdc, clock gate copies, no regions
     - detailed route (stopped at the ninth iteration, 4,337 violations over the banks)
     - +0.046 (global route)
     - --
     - +0.05 (global route)
     - 0
     - --
     - --
     - top_fourth_pass.rst
   * - top-build-4, variant clone
     - mda_top
     - a947fbe, banks blocked on Metal2 to Metal4, TopMetal1 at 0.40
     - sign-off (SIGNOFF FAIL, run top4)
     - -2.635
     - -938.9
     - met
     - 0
     - 6
     - 640,110
     - top_fourth_pass.rst
   * - top-build-4, variant clone_eco
     - mda_top
     - 631d2dd, ECO round on the routed database
     - sign-off (SIGNOFF FAIL, run top4_eco)
     - -2.128
     - -124.4
     - +0.050
     - 0
     - 6
     - 643,630
     - top_fourth_pass.rst
   * - top-build-5, variant cal
     - mda_top
     - 5fbff93, estimates scaled by 1.44
     - detailed route and sign-off's extraction; DRC 0 markers (run top5_drc); ECO round stopped with 6 TopMetal1 shorts
     - -0.839 (extracted, before the ECO round)
     - -36.5
     - -0.117
     - 0
     - 0 (sign-off)
     - --
     - top_fourth_pass.rst, top_fifth_pass.rst
   * - release 1.0, lane
     - mda_lane
     - 8581836, make signoff from an empty build folder
     - sign-off (SIGNOFF PASS, and with --release)
     - +0.470
     - 0
     - +0.002
     - 0
     - 0
     - 398,566
     - top_fifth_pass.rst
   * - release 1.0, top before the ECO round
     - mda_top
     - 8581836, make signoff from an empty build folder
     - detailed route; sign-off's extraction
     - -0.793
     - -25.5
     - +0.037
     - 0
     - 0 (router)
     - --
     - top_fifth_pass.rst
   * - release 1.0, top after the ECO round
     - mda_top
     - 8581836, make signoff from an empty build folder
     - sign-off (SIGNOFF FAIL: slack, electrical, record; drc on a stale pending row)
     - -1.591
     - -90.7
     - +0.037
     - 0
     - 0
     - 649,564
     - top_fifth_pass.rst
   * - release top, ECO round with the estimate in force (variant rel_eco)
     - mda_top
     - eco.tcl after 8581836, on the release's routed top
     - ECO round and sign-off's timing checks (run rel_eco_timing)
     - -1.168
     - -61.6
     - +0.052
     - 0
     - 0 (router)
     - --
     - top_fifth_pass.rst
   * - release top, pair logic moved into its strips (variant pairs)
     - mda_top
     - after 1adb044 (not kept), from the release's floorplan
     - global route, stopped at its 40th extra iteration
     - --
     - --
     - --
     - 3,718
     - --
     - --
     - top_sixth_pass.rst
   * - release top, ECO round with changed nets at 1.62x (variant rel_eco2)
     - mda_top
     - b7f0bec eco.tcl, on the release's routed top
     - ECO round and sign-off's timing checks (run rel_eco2_timing)
     - -0.688
     - -22.6
     - +0.048
     - 0
     - 0 (router)
     - --
     - top_sixth_pass.rst
   * - top, setup margin at global route (variant margin)
     - mda_top
     - b7f0bec, from the release's tree
     - detailed route; sign-off before an ECO round (run margin_full, no GDS)
     - -0.048
     - -0.108
     - -0.104 (removal, shift)
     - 0
     - 0 (router)
     - 649,876
     - top_sixth_pass.rst
   * - top, ECO round of b7f0bec on variant margin (variant margin_eco)
     - mda_top
     - b7f0bec eco.tcl, on variant margin
     - ECO round to GDS; sign-off's timing checks (run margin_eco_timing)
     - -0.455
     - -2.681
     - +0.043
     - 0
     - 0 (router)
     - --
     - top_seventh_pass.rst
   * - clean rebuild (make signoff from a fresh clone, stopped before the ECO round)
     - mda_top
     - 0f8d480
     - detailed route; sign-off's timing checks (run head_base_timing)
     - -0.434
     - -1.058
     - -0.225 (slow), -0.095 (fast)
     - 0
     - 0 (router)
     - --
     - top_seventh_pass.rst
   * - tree and global route again from the clean rebuild's placement, axi_clk drive buffer (variant axifix)
     - mda_top
     - 6099b2f's first form (not kept)
     - global route
     - -0.08 (estimate)
     - --
     - -0.00 (estimate)
     - 0
     - --
     - --
     - top_seventh_pass.rst
   * - as above, balancing after the fanout split and trimmed (variant axifix2)
     - mda_top
     - 6099b2f
     - global route
     - -0.04 (estimate)
     - --
     - +0.00 (estimate)
     - 0
     - --
     - --
     - top_seventh_pass.rst
   * - top, smaller ECO round on variant margin (variant margin_eco2)
     - mda_top
     - c08fa4e eco.tcl, on variant margin
     - full sign-off (run margin_eco2_full): 29 checks pass, electrical and record open
     - +0.138
     - 0
     - +0.047
     - 0
     - 0 markers
     - 651,450
     - top_seventh_pass.rst
   * - second round on variant margin_eco2 (variant margin_eco3)
     - mda_top
     - c08fa4e eco.tcl with the reset-delay guard, on margin_eco2
     - ECO round to GDS; sign-off's timing checks (run margin_eco3_timing)
     - +0.138
     - 0
     - +0.047
     - 0
     - 0 (router)
     - --
     - top_seventh_pass.rst
   * - third round with drivers sized for their limits (variant margin_eco4)
     - mda_top
     - 57819d3 eco.tcl, on margin_eco3
     - ECO round to GDS; sign-off's timing checks (run margin_eco4_timing)
     - +0.154
     - 0
     - +0.047
     - 0
     - 0 (router)
     - --
     - top_seventh_pass.rst
   * - fourth round (variant margin_eco5)
     - mda_top
     - 57819d3 eco.tcl, on margin_eco4
     - ECO round to GDS; sign-off's timing checks (run margin_eco5_timing): no pin over a limit
     - +0.154
     - 0
     - +0.047
     - 0
     - 0 (router)
     - --
     - top_seventh_pass.rst
   * - margin_eco5, every check but DRC with --record (run margin_eco5_rec)
     - mda_top
     - 683e20e records it
     - SIGNOFF PARTIAL, 30 checks pass, DRC not run
     - +0.154
     - 0
     - +0.047
     - 0
     - --
     - 651,596
     - top_seventh_pass.rst
   * - margin_eco5, full sign-off (run margin_eco5_full)
     - mda_top
     - 683e20e, variant margin_eco5
     - SIGNOFF PASS, 32 checks
     - +0.154
     - 0
     - +0.047
     - 0
     - 0 markers
     - 651,596
     - top_seventh_pass.rst
   * - continuous integration from a fresh clone, empty home (``.ci/run``)
     - both
     - 3c9fe8d
     - 10 passed, 0 failed, 14 min 36 s
     - --
     - --
     - --
     - --
     - --
     - --
     - top_eighth_pass.rst
   * - clean_3c9fe8d: ``make signoff`` from a fresh clone, the lane's sign-off
     - mda_lane
     - 3c9fe8d
     - SIGNOFF PASS, 29 checks
     - +0.470
     - 0
     - +0.002
     - 0
     - 0 markers
     - 398,566
     - top_eighth_pass.rst
   * - clean_3c9fe8d: the top routed, before its ECO rounds (sign-off's extraction, read by round 1)
     - mda_top
     - 3c9fe8d
     - detailed route, 0 violations
     - -1.266
     - --
     - +0.020
     - 0
     - 0 (router)
     - --
     - top_eighth_pass.rst
   * - clean_3c9fe8d_first: sign-off of the top after four rounds (stopped before DRC ended)
     - mda_top
     - 86198f0 (rounds 2 to 4)
     - electrical (3 SRAM input slews) and slack (hold) fail
     - +0.056
     - 0
     - -0.010
     - 0
     - not run
     - --
     - top_eighth_pass.rst
   * - clean_3c9fe8d_full: the last round again, full sign-off and own checks
     - mda_top
     - 21df3f3 (round 4)
     - SIGNOFF PASS, 31 checks; own checks pass
     - +0.056
     - 0
     - +0.045
     - 0
     - 0 markers
     - 652,032
     - top_eighth_pass.rst
   * - eco_test_timing: the round of d15a42a run again from clean_3c9fe8d's round-3 result, sign-off's timing checks
       only
     - mda_top
     - d15a42a (variant eco_test)
     - 8 timing checks pass (partial run)
     - +0.056
     - 0
     - +0.050
     - --
     - not run
     - --
     - top_ninth_pass.rst
   * - clean_d15a42a: make signoff from a clean checkout, uninterrupted
     - mda_lane
     - d15a42a
     - SIGNOFF PASS, 29 checks
     - +0.470
     - 0
     - +0.0016
     - --
     - 0 markers
     - 398,566
     - top_ninth_pass.rst
   * - clean_d15a42a: make signoff from a clean checkout, uninterrupted
     - mda_top
     - d15a42a
     - stopped in ECO round 3 (after round 2: -0.672 own extraction); make exit 2
     - -0.672
     - -3.62
     - +0.050
     - 0 (global route)
     - not run
     - --
     - top_ninth_pass.rst
   * - clean_d15a42a_cont: rounds 3 and 4 of clean_d15a42a again with the round's fixes, sign-off's timing checks only
     - mda_top
     - 936c957 (rounds 3 and 4)
     - electrical fails (1 pin, 300.8 fF against 300); slack, clocks, corners, sdc pass (partial run)
     - +0.033
     - 0
     - +0.050
     - --
     - not run
     - --
     - top_ninth_pass.rst
   * - tenth_a5a856a_round4: round 4 of a5a856a from clean_d15a42a_cont's round 3, sign-off stopped during DRC
     - mda_top
     - a5a856a (round 4)
     - electrical fails (1 pin, _27676_/Y 305.3 fF against 300); 26 other checks pass, LVS clean; DRC not finished
     - +0.033 (own extraction)
     - 0
     - +0.050
     - --
     - not finished
     - --
     - top_tenth_pass.rst
   * - tenth_closing and tenth_closing_full: closing rounds 5 and 6 of 7e98470 on that result, then sign-off and the own
       checks at bd30ee7
     - mda_top
     - bd30ee7 (rounds 1 and 2 d15a42a, 3 936c957, 4 a5a856a, 5 and 6 7e98470)
     - SIGNOFF PASS, 31 checks; every own check passes
     - +0.064
     - 0
     - +0.050
     - --
     - 0 markers
     - 652,039
     - top_tenth_pass.rst
   * - drt6_base: the top's base detailed routing again at 6 threads from clean_d15a42a's global route
     - mda_top
     - a5a856a (route stage as at d15a42a)
     - routed database equal to clean_d15a42a's byte for byte
     - --
     - --
     - --
     - --
     - --
     - --
     - top_tenth_pass.rst
   * - chk_rounds: rounds 1, 2 and 3 again at 12a5a43 from clean_d15a42a's sources and extractions
     - mda_top
     - 12a5a43
     - each round's 6_final.odb and 6_final.v equal to the original's byte for byte
     - --
     - --
     - --
     - --
     - --
     - --
     - top_tenth_pass.rst
   * - clean_0203497: ``make signoff`` on a fresh clone of 0203497, empty build folder and home, 8 threads, uninterrupted
       (3 h 51 min, exit 0)
     - mda_lane
     - 0203497
     - SIGNOFF PASS, 29 checks
     - +0.470
     - 0
     - +0.002
     - --
     - 0 markers
     - 398,566
     - top_eleventh_pass.rst
   * - clean_0203497 (the same run)
     - mda_top
     - 0203497 (six rounds, round 6 found nothing to repair; every database equal to the tenth pass's)
     - SIGNOFF PASS, 31 checks; every own check passes; hand-off views written
     - +0.064
     - 0
     - +0.050
     - --
     - 0 markers
     - 652,039
     - top_eleventh_pass.rst
   * - clean_0203497_release: ``signoff run --release`` on both levels of clean_0203497's build
     - mda_lane and mda_top
     - 0203497
     - SIGNOFF PASS for both with the release bars (lane 29 checks, top 31)
     - +0.064 (top)
     - 0
     - +0.050 (top)
     - --
     - 0 markers
     - 652,039 (top)
     - top_eleventh_pass.rst
   * - clean_0203497_rec: ``signoff run --record`` of the top on clean_0203497's build; writes the top's rows of
       ``runs/signoff.csv``
     - mda_top
     - 0203497
     - SIGNOFF PASS, 30 checks (record not applicable when recording)
     - +0.064
     - 0
     - +0.050
     - --
     - 0 markers
     - 652,039
     - top_eleventh_pass.rst
   * - build_bb74de3: ``make signoff`` at bb74de3; the lane's sign-off beside the top's build
     - mda_lane
     - bb74de3 (lane RTL as at 7ff5fb4)
     - SIGNOFF PASS, 30 checks (lock included)
     - +0.470
     - 0
     - +0.002
     - --
     - 0 markers
     - 398,570
     - top_twelfth_pass.rst
   * - build_bb74de3: the same command, the top; stopped in ECO round 1 on GRT-0703 (a buffer removal)
     - mda_top
     - bb74de3
     - finished base (setup -0.786 on sign-off's extraction)
     - -0.786
     - --
     - +0.021
     - 0
     - --
     - --
     - top_twelfth_pass.rst
   * - rounds_e8b3d43: ECO rounds from build_bb74de3's base at e8b3d43 (no buffer removal in any round)
     - mda_top
     - e8b3d43
     - ECO round 5 routed (rounds 1 to 5: -1.710, -1.776, -1.370, -1.642, -1.667); rounds 6 and 7 not reported
     - -1.667
     - --
     - --
     - 0
     - --
     - --
     - top_twelfth_pass.rst
   * - pair_trial_1: each pair's cells fenced (dbRegion) over its strip in global placement, from build_bb74de3's placement inputs
     - mda_top
     - script not kept (before 14ae9d3)
     - global placement stopped at 5,000 iterations, overflow 0.72 (fences 1.21)
     - --
     - --
     - --
     - --
     - --
     - --
     - top_thirteenth_pass.rst
   * - pair_trial_2: pair cells spread by rank over their strips after global placement
     - mda_top
     - script not kept (before 14ae9d3)
     - tree (estimate -1.288); stopped in global route
     - -1.288
     - --
     - --
     - --
     - --
     - --
     - top_thirteenth_pass.rst
   * - pair_trial_3: TOP_PAIR_PLACE=1, TOP_PAIR_SPREAD=strip, TOP_PAIR_REPLACE=0
     - mda_top
     - logic of 14ae9d3
     - global route failed (GRT-0116); repair on the first global route ends at +0.644
     - +0.644
     - --
     - --
     - 3,682
     - --
     - --
     - top_thirteenth_pass.rst
   * - pair_trial_4: TOP_PAIR_PLACE=1, TOP_PAIR_SPREAD=spine, TOP_PAIR_REPLACE=0
     - mda_top
     - logic of 14ae9d3
     - global route stopped by hand at about its 55th extra iteration (overflow 275 at the 50th, falling)
     - -0.492
     - --
     - --
     - 275
     - --
     - --
     - top_thirteenth_pass.rst
   * - pair_trial_5: TOP_PAIR_PLACE=1, TOP_PAIR_SPREAD=strip, TOP_PAIR_REPLACE=1
     - mda_top
     - logic of 14ae9d3
     - global route failed (GRT-0116); repair on the first global route ends at -1.113
     - -1.113
     - --
     - --
     - 16
     - --
     - --
     - top_thirteenth_pass.rst
   * - pair_trial_6: TOP_PAIR_PLACE=1, TOP_PAIR_SPREAD=spine, TOP_PAIR_REPLACE=1 (4 threads)
     - mda_top
     - logic of the commit with this row
     - global route failed (GRT-0116); repair on the first global route ends at -0.289
     - -0.289
     - --
     - --
     - 12
     - --
     - --
     - top_thirteenth_pass.rst
   * - pair_trial_7: as pair_trial_5 with TOP_PAIR_KEEP_OUT=1 (4 threads)
     - mda_top
     - logic of the commit with this row
     - global placement of the other cells stopped at 5,000 iterations, overflow 0.74
     - --
     - --
     - --
     - --
     - --
     - --
     - top_thirteenth_pass.rst
   * - pair_trial_6_route: pair_trial_6's tree, global route with -allow_congestion (8 threads)
     - mda_top
     - bacc92c
     - global route ended with 12 overflow; its repair on the routed estimate stopped by hand after 16 min
     - -0.289
     - --
     - --
     - 12
     - --
     - --
     - top_thirteenth_pass.rst
   * - ci_91ba52f: .ci/run on a fresh clone with an empty home (ci_792233a the same: 12 passed, 0 failed, 13 min 49 s)
     - both
     - 91ba52f
     - 12 passed, 0 failed, 12 min 49 s
     - --
     - --
     - --
     - --
     - --
     - --
     - top_thirteenth_pass.rst
   * - lane_7a1f186: the lane's sign-off beside the top's build
     - mda_lane
     - 7a1f186
     - sign-off (SIGNOFF PASS, 30 checks)
     - +0.470
     - 0
     - +0.002
     - --
     - 0
     - 398,570
     - top_fourteenth_pass.rst
   * - base_renamed: the top from synthesis with the core reset tree (tree nets renamed, rebuild_fe768c8 equal), base on sign-off's extraction
     - mda_top
     - 1242b45, fe768c8
     - detailed route
     - -1.004
     - -4.793
     - +0.028
     - 0
     - --
     - --
     - top_fourteenth_pass.rst
   * - rounds_b4b72e0: ECO rounds 1 to 6 (rounds 4 and on again with b4b72e0); round 6 found nothing to repair
     - mda_top
     - 1242b45 to b4b72e0
     - ECO round 5 routed (rounds 1 to 5: -0.090, +0.012, +0.012, +0.008, +0.021)
     - +0.021
     - 0
     - +0.052
     - 0
     - --
     - --
     - top_fourteenth_pass.rst
   * - final_b4b72e0: sign-off of round 5's result, own checks, hand-off views
     - mda_top
     - b4b72e0
     - sign-off (SIGNOFF FAIL on the record's wire length alone; 31 of 32 pass)
     - +0.021
     - 0
     - +0.052
     - --
     - 0
     - 658,640
     - top_fourteenth_pass.rst
   * - ci_8507ea1: .ci/run on a fresh clone with an empty home
     - both
     - 8507ea1
     - 13 passed, 0 failed, 18 min 7 s
     - --
     - --
     - --
     - --
     - --
     - --
     - top_fourteenth_pass.rst
   * - final2_5745087: full sign-off of round 5's result with the renewed wire figure
     - mda_top
     - 5745087
     - sign-off (SIGNOFF PASS, 32 checks)
     - +0.021
     - 0
     - +0.052
     - --
     - 0
     - 658,640
     - top_fourteenth_pass.rst
