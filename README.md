# Peregrine-MDA

Peregrine-MDA is the modulation distortion analyzer of a four-receiver vector network analyzer, implemented in IHP SG13G2 at
115 MHz. Four copies of one hardened lane partition (`mda_lane`) rotate, average and cross-multiply each receiver's spectrum at
one complex bin per cycle. The top (`mda_top`) accumulates the cross spectra in eight 256x64 banks, fits each bin's linear gain
and sums the in-band EVM and notch NPR totals, with a record sequencer and an AXI4-Lite register port.

![Routed top of release 1.0, Metal3 to TopMetal2: four lanes around the bank spine](runs/release_top_routed.png)

Release 1.0 is commit 8581836: `make signoff` from a fresh clone with an empty build folder, run once in 275.6 minutes
(`runs/top_fifth_pass.rst`), which also built the hand-off views of both levels. The design is **not signed off**:

- `mda_lane`: **SIGNOFF PASS** (setup +0.470 ns, hold +0.002 ns, DRC and LVS clean), and SIGNOFF PASS with `--release`.
- `mda_top`: **SIGNOFF FAIL**, 27 checks pass (DRC with 0 markers, LVS, clocks, gate-level simulation, crossings,
  equivalence, antenna, IR, power, hold and removal in every mode and corner). Open: setup -1.591 ns at the slow corner
  (180 endpoints, TNS -90.7 ns), recovery -0.290 ns on the reset tree (22 endpoints), 15 slew and 17 capacitance misses
  on the same long nets, and the record. The DRC check failed only because 8581836 still listed a pending DRC row with no
  marker left under it; the row is removed since. With `--release` the top fails the same four checks.
- Own checks on the release's final netlists: four-state reset, both latencies, scan shift, clock tree, TopMetal2
  spacing, IR sum and the idle ratio pass; flat timing fails only the top's setup miss.

Each miss is a row of `signoff/pending`. The release's figures below come from 8581836.

Since the release (`runs/top_sixth_pass.rst`, `runs/top_seventh_pass.rst`): the top's global-route stage repairs setup
to a margin of 0.8 ns, the distance between the release's global-route estimate and its extraction, and the ECO round
changes only what sign-off's own parasitics show over a limit. It keeps the antenna diodes out of the resizer's fanout
count, repairs setup by sizing and pin swaps alone, and sizes up drivers that stay over their limits.
Built from the release's clock tree (flow variant `margin`, b7f0bec) and finished by four such rounds (variants
`margin_eco2` to `margin_eco5`, the last two with the round of 57819d3; not a release run), **the top is signed off:
SIGNOFF PASS, 32 checks** (run margin_eco5_full, at 683e20e), with setup +0.154 ns at slow, hold +0.047 ns at fast, no
pin over a slew or capacitance limit, DRC with 0 markers, LVS clean, and the record within 2% of `runs/signoff.csv`,
whose top figures come from the same variant (run margin_eco5_rec). `signoff/pending` was then empty.

`make signoff` now takes the routed top through ECO rounds, each timed by sign-off's extraction of the round
before (`top-closed`), since a round sees the nets it changes only on an estimate (on variant margin 11 pins were over a limit after
one round, then 6, 1 and none). Since 7e98470, rounds 4 and later are closing rounds that go on until one finds nothing
to repair (at most round 7).

Own checks on margin_eco5's netlists with the release's lane (each `make` target with the variant's results and sign-off
run): flat timing in both modes at slow and fast (setup +0.154 ns, hold +0.002 ns inside a lane, update bus +0.199 ns at
fast, every loaded driver annotated), four-state reset (6,970 cycles), both latencies, clock tree, TopMetal2 spacing,
idle ratio (9.55%, 9.55%, 10.35%) and IR sum (0.117% VDD, 0.115% VSS) pass, and scan shift passes through the top's 21 chains and the lane's 4.

`make signoff` from a clean checkout (`runs/top_eighth_pass.rst`, run clean_3c9fe8d): a fresh clone of 3c9fe8d with an
empty build folder and an empty home, at 8 threads. The lane: **SIGNOFF PASS, 29 checks** (setup +0.470 ns, hold
+0.002 ns, DRC 0, record passed). The top's build stopped in its second ECO round on a fault of the round (FLW-0997,
fixed in 86198f0); rounds 2 to 4 then ran in the same build folder, and the first sign-off of the top failed electrical
(three SRAM inputs over their 0.595 ns slew limit, which the round's pin lookup had missed) and slack (hold -0.010 ns,
`s_axi_rready` into `u_axi_regs.state[0]`). Both were fixed in the round (67f4818, 677b3df, 21df3f3), the last round
ran again from round 3's result, and the rest of the recipe ran on it (run clean_3c9fe8d_full): **SIGNOFF PASS, 31 checks** (lock not applicable outside the project's folder), setup +0.056 ns at slow, hold +0.045 ns at fast, no pin over a slew or capacitance limit, DRC 0 markers, LVS clean, record passed, cell area 652,032 um2, power 52.61 mW.
Own checks on its netlists: four-state reset (6,970 cycles), both latencies, scan shift (21 top and 4 lane chains), TopMetal2 spacing, idle ratio (9.62%, 9.62%, 10.42%), flat timing (setup +0.056 ns, hold +0.002 ns inside a lane, update bus +0.160 ns at fast, every loaded driver annotated), clock tree and IR sum (0.110% VDD, 0.118% VSS) pass.
The hand-off views were written too (exit 0). So the build is signed off, but not by one uninterrupted `make signoff`: it ran in three parts, with its last round run
twice, and `make signoff` at 21df3f3 has not run from a clean checkout end to end.
CI on a fresh clone with an empty home: 10 passed, 0 failed, at 3c9fe8d (14 min 36 s) and at bee42d5, which holds every change of the ECO round (15 min 7 s).

`make signoff` from a clean checkout, uninterrupted, at d15a42a (`runs/top_ninth_pass.rst`, run clean_d15a42a, 07:48
to 12:35, 8 threads): the lane **SIGNOFF PASS, 29 checks**, with the same figures and the same routed database, byte for
byte, as the eighth pass; the top's build equalled the eighth pass's up to its routed base, then **stopped in its third
ECO round** on a fault of the round's step for pins over a limit (an SRAM output at its capacitance limit taken for a
cell's), so the top's sign-off and the own checks had no database, and `make` ended with exit 2. The top is not
signed off by that run. Its second round had taken setup from -0.334 ns to -0.672 ns once routed (a net of the worst
path came out of the round's routing 145 fF longer; cause not established). The fault is fixed (a5f87c2, 936c957);
rounds 3 and 4 with the fixes, run after the stop in the same build folder (not part of the uninterrupted run; run
clean_d15a42a_cont, sign-off's timing checks only) took setup from -0.671 to -0.130 and +0.023 ns on their own
extractions, and sign-off read setup +0.033 ns, hold +0.050 ns, with slack, clocks, corners and sdc passing, and
**electrical failing on one pin**: `u_bank_array.g_pair[0].u_pair.g_bank[0].u_bank.read_data[40]$_DFF_P_/Q` at 300.8 fF
against 300 fF at slow. DRC, LVS and the rest of sign-off were not run on it.

Closing ECO rounds (`runs/top_tenth_pass.rst`), tried in the same build folder from round 3's result: the round's step for
pins over a limit read violators only, so its 10% margin never applied (that pin was at about 297 fF before round 4).
A round 4 that sized the pins within the margin rerouted `net13684`, a net between two banks on the worst path, to
591 fF and read -0.539 ns; with the cells of long near-critical nets kept and no buffer removed, it read +0.033 ns but
sign-off found another pin, `_27676_/Y`, at 305.3 fF after the round had routed its net again. Since 7e98470 the rounds
from round 4 on are closing rounds that go on until one finds nothing to repair on sign-off's extraction of its source
(at most round 7). On this build round 5 buffered two drivers and round 6 found nothing to repair. Sign-off of the
result (run tenth_closing_full, at bd30ee7, in the build folder of run clean_d15a42a): **SIGNOFF PASS, 31 checks** (lock
not applicable outside the project's folder), setup +0.064 ns at slow, hold +0.050 ns at fast, recovery and removal met,
no pin over a slew or capacitance limit, DRC 0 markers, LVS clean, record passed, cell area 652,039 um2, power
52.62 mW, port skew 0.242 ns, clock slew 101 ps. Every own check passed on its netlists: four-state reset (6,970 cycles),
both latencies, scan shift, TopMetal2 spacing, idle ratio (9.62%, 9.62%, 10.42%), flat timing (setup +0.064 ns, hold
+0.002 ns inside a lane, update bus +0.161 ns at fast, every loaded driver annotated), clock tree and IR sum (0.075%
VDD, 0.076% VSS in the lane; 0.035% and 0.042% in the top); the hand-off views were written. This build is assembled
from three commits' rounds and is not one uninterrupted `make signoff`. CI on a fresh clone of 12a5a43 with an empty
home: 10 passed, 0 failed (11 min 40 s).

## Targets and measured results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, lane, slow corner with 5% OCV | 8.695 ns, setup uncertainty 260 ps | setup +0.470 ns, hold +0.002 ns (fast), extracted | release 1.0 (8581836), lane sign-off |
| core clock, top | as above | release: setup -1.591 ns (slow, 180 endpoints), recovery -0.290 ns (slow, 22 endpoints), hold +0.037 ns (fast); since then setup +0.154 ns (slow), hold +0.047 ns (fast), recovery and removal met in both modes, extracted; flat with the lanes setup +0.154 ns, hold +0.002 ns (inside a lane), update bus hold +0.199 ns at fast; clean build: setup +0.056 ns (slow), hold +0.045 ns (fast), flat hold +0.002 ns inside a lane, update bus +0.160 ns; closing rounds: setup +0.064 ns (slow), hold +0.050 ns (fast), flat hold +0.002 ns inside a lane, update bus +0.161 ns | release 1.0 (8581836), top sign-off after the ECO round; variant margin_eco5 (b7f0bec, four ECO rounds, the last two of 57819d3), run margin_eco5_full and its own checks; clean build of 3c9fe8d, last round of 21df3f3, run clean_3c9fe8d_full; build of run clean_d15a42a with the closing rounds of 7e98470, run tenth_closing_full |
| sustained throughput | 460 Mbins/s, one bin per cycle per lane | 460.03 Mbins/s on the RTL | bench run `workload` (47,332 cycles) |
| update latency, lane to every bank | 6 cycles | 6 for every lane and bank (RTL) | `make latency` |
| reference broadcast latency | 4 cycles | 4 for every lane pair (RTL) | `make latency` |
| lane utilization at RTL freeze | 52% | 51.86% on the fixed outline (1,840.32 x 782.46 um) at the frozen netlist | runs: lane-build-8 |
| plain channel between lanes | at most 60 um | 56.70 um | `make top-check-floorplan` |
| top clock spread at the ports' registers | 0.5 ns (aim at global route, slow) | 0.43 ns over the top's and lanes' registers at global route (top-build-4); 0.465 ns in the release's final estimate (3.306 to 3.771 ns); at sign-off, port skew 0.202 ns (`clk`) and 0.204 ns (`axi_clk`) at slow, register clock slew 95 ps at typical (limit 150) | runs: top-build-4 (variant clone); release 1.0 (8581836) |
| die area | lane at most 1,440,000 um2, top at most 8,283,200 um2 | lane 1,439,977 um2, top 8,283,157 um2 | outlines of lane-build-8 and top-build-3 |
| lane size | planned 34,000 cells | 27,184 logic cells synthesized (35,439 with buffers and ties) | runs: lane-build-8 |
| idle standard-cell power | at most 15% of the workload's | 9.55% after DONE, 9.55% armed, 10.35% in a pause (routed netlists of the release, 99.4% of pins annotated) | release 1.0 (8581836), `make idle-ratio` |
| static IR drop | 3% a rail (1.5% lane, 1.5% top) | lane 0.075% (VDD), 0.076% (VSS); top 0.044% (VDD), 0.046% (VSS); added, 0.119% and 0.123% | release 1.0 (8581836); `make ir-total` |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 and 19, lane 28 and 18 | `make function` |
| coverage | 90% of lines and branches | top 100% and 99.81%, lane 100% and 100% | `make function` |
| sign-off | SIGNOFF PASS at every level | lane PASS (also with `--release`); top FAIL in the release (slack, electrical, record, and DRC on a stale pending row); variant margin_eco5: top SIGNOFF PASS, 32 checks; clean build: lane SIGNOFF PASS (29), top SIGNOFF PASS (31, lock not applicable); uninterrupted `make signoff` at d15a42a: lane SIGNOFF PASS (29), top stopped in its third ECO round | release 1.0 (8581836); run margin_eco5_full (683e20e); runs clean_3c9fe8d and clean_3c9fe8d_full; run clean_d15a42a |

Figures come from the commits and runs named in `runs/index.rst`. The RTL is frozen at 7ff5fb4 (first frozen at 6faf488,
then changed three times for the reasons that the specification lists under RTL freeze).

## What is closed and what is open

Closed: specification and interface, reference model, full RTL of both levels (frozen), a self-checking testbench whose ten
runs pass on the RTL, a lane-level bench, mutants and coverage above their bars, both latencies on the RTL and on the routed
netlists, every bench run from 20 random register starts, `ROT_ITERATIONS` set to 12 from measured counts, the lane signed
off on the frozen RTL, the review table's tests for DR-1 to DR-8 and R-1 to R-6, the reviews of the top's clock tree (CT-1
to CT-6), the integration notes with the lane's measured clock insertion and pin order, the interface's outcomes where
requests meet (`make collisions`), the measured size by unit, and the hand-off views (`make handoff`).

On the top, closed in release 1.0 (`runs/top_fifth_pass.rst`, with the causes in `runs/top_fourth_pass.rst`):

- Clock tree. `clk` reaches the spine's strips, columns and control area through a trunk of our own, and every clock gate
  is copied into each group of the trunk that holds some of its registers, so no clock net below TopMetal1 crosses a bank.
  The top's and lanes' registers spread 0.43 ns at global route in top-build-4 (3.05 ns with the stock tree). The release
  passes the sign-off clocks check (port skew 0.202 ns on `clk`, register clock slew 95 ps at typical against 150).
- Hold and removal in every mode and corner at sign-off (+0.037 ns at fast), and hold in flat timing of both levels, the
  lane-to-top update bus included (+0.159 ns at fast, where top-build-1 missed by 0.24 ns).
- DRC with 0 markers: the rows stop short of the banks' pin edges (the 4,618 markers of top-build-1) and are cut along
  their outer edges (the 6 NW.b1 markers of top-build-4), confirmed on top-build-5 (run top5_drc) and in the release.
- LVS, gate-level simulation from random starts, crossings, equivalence, antenna, IR and power at sign-off.
- Own checks on the release's final netlists: four-state reset simulation, both latencies for every lane and bank pair
  and every reference pair, scan shift through all 21 chains, clock tree (latency, skew and slew at every corner and
  mode), TopMetal2 spacing, the idle ratio and the IR sum pass. Flat timing meets hold everywhere and every lane-edge
  group, and fails only the top's own setup miss.
- Detailed routing: with the banks blocked on Metal2 to Metal4 and TopMetal1 given to the global router at the tracks that
  a wire can use, the top routes clean (the release: 0 violations before and after its ECO round).

Closed since the release, on variant margin_eco5 (run margin_eco5_full, SIGNOFF PASS):

- Setup and recovery: setup +0.154 ns at slow (release -1.591 ns). The causes, read on the release's routed top: nets
  that cross a bank row detour round it once routed (up to 6 times the estimate's wire capacitance,
  `scripts/estimate_vs_extraction.tcl`), pair 0's sum logic sat in pair 1's rows (`scripts/pair_cones.tcl`), and the
  ECO round made the top worse by rerouting hundreds of nets. The fixes are a setup margin of 0.8 ns at global route and
  an ECO round that changes only what sign-off's parasitics show (69 instances and 87 nets in margin_eco2's round,
  against 317 and 740 before).
- Electrical: no pin over a slew or capacitance limit (release 15 and 17 at slow). The resizer left a long net over its
  limit when its own estimate of the buffered net was within it; the round now sizes such drivers up
  (`flow/top/size_over_limit.tcl`). Each round sees the nets it changes on an estimate and can push an untouched limit
  over, so it took four rounds on variant margin (3 slew and 8 capacitance pins, then 0 and 6, 0 and 1, 0 and 0).
- The record: the top's figures are in `runs/signoff.csv` (run margin_eco5_rec), and the full run's record check
  passes.

Closed on the clean build of 3c9fe8d (runs clean_3c9fe8d and clean_3c9fe8d_full, `runs/top_eighth_pass.rst`): both
levels SIGNOFF PASS from a fresh clone and every own check passing on its netlists, with the ECO round's three faults
that the build showed fixed (a diode on a net that the repair removed, macro bus pins over their slew limit, hold on an
input-port path).

Open (`signoff/pending` is empty):

- `make signoff` from a clean checkout as one uninterrupted command giving SIGNOFF PASS for the top. Its parts have
  passed: the build of run clean_d15a42a up to round 2, round 3 at 936c957, round 4 at a5a856a and the closing rounds at
  7e98470 (`runs/top_tenth_pass.rst`); rounds 1 to 3 run again at 12a5a43 from the same sources gave the same databases
  byte for byte (run chk_rounds). Measured on those runs, the whole command takes about 6 h 40 min at 8 threads:
  18 min for the lane, 2 h 28 min for the top to its finished base (1 h 41 min of it detailed routing), about 3 h 15 min
  for rounds 1 to 6 (their detailed routing 39, 56, 14 and 21 min in rounds 1 to 4), 35 to 50 min for the top's
  sign-off and about 10 min for the own checks after it and the hand-off views.
- `net13684` (driver `place13685` below one bank, seven loads beside and above the next) is routed round the banks,
  and its wire changed from 321 to 591 fF between routings. The closing rounds keep its cells; its placement is not
  fixed.

Weaknesses:

- An ECO round's routing can lose setup or push a pin over its limit on nets that it did not mean to change (round 2
  of run clean_d15a42a: -0.334 to -0.672 ns; the trial rounds 4 of `runs/top_tenth_pass.rst`: -0.539 ns, and 305.3 fF
  on `_27676_/Y`). The closing rounds read each result again on sign-off's extraction and stop only when nothing is
  left to repair; if round 7 still leaves something, the build goes to sign-off as it is and sign-off fails.
- The closing rounds' stop reads setup, hold, slew, capacitance and fanout on sign-off's extraction with the flow's
  timer and constraints; sign-off chose a different reference register for the input delays (above) and read setup
  +0.064 ns where the round read +0.034 ns, so the two can differ by some tens of picoseconds.
- The signed-off top (variant margin_eco5) was built from the release's clock tree and four ECO rounds run one by one,
  not by `make signoff`. Builds up to 80e1328 were new samples of both levels (the clean rebuild at 0f8d480 read
  setup -0.434 ns before its ECO round): the edge diodes were created in the order of their nets' handles, that is of
  the session's addresses, so their names and places changed from build to build. Since 80e1328 the nets are taken by
  name. Two clean builds of the top since then (3c9fe8d and d15a42a, whose inputs up to the ECO rounds are the same)
  gave the same netlist, placement and clock tree byte for byte, and the same global and detailed routes in DEF (their
  databases after routing differ in bytes only); the lane's routed database was equal byte for byte
  (`runs/top_ninth_pass.rst`).
- The top's figures in `runs/signoff.csv` come from variant margin_eco5, not from the clean build; the clean build's
  record check compared its figures with them and passed.
- The top's setup margin in the clean build of 3c9fe8d is +0.056 ns at slow (margin_eco5: +0.154 ns). The build up to
  the routed base now repeats exactly, so the margin depends on what the ECO rounds do, and their routing can lose it
  (above).
- The ECO round read the hold of `s_axi_rready` into `u_axi_regs.state[0]` at +0.098 ns where sign-off read -0.010 ns
  at fast (clean build of 3c9fe8d). Traced (`scripts/port_hold_reading.tcl`, `runs/port_hold_reading.txt`):
  `repair_timing -hold`, changing no cell, estimated the port's net again (198 fF against 44 fF extracted), which made
  the path 0.106 ns slower; the rest is the input delays' reference register, which the flow's constraints fix when
  they are first written (`u_axi_regs.set_notch_first[23]`) and sign-off chooses again on the final database
  (`u_axi_regs.set_phase[27]`, whose clock arrives 0.030 ns earlier at fast). Since d15a42a the round reads input-port
  paths before any repair; its floor of 0.10 ns covers the reference register's 0.030 ns, which remains, since the flow
  does not choose the register again.
- CI on a fresh clone of e1e649e with an empty home, run beside the top's build: 9 passed, 1 failed in 18 min 8 s.
  The failed step is `make function`: the sign-off command's mutant run of the lane could not start one of its own
  bench scripts ("prlimit: failed to execute ... test=busy_reads,seed=6.sh: Text file busy"), so the mutants check
  reported an error and the lane's run SIGNOFF FAIL. The same step passed in the CI runs at 3c9fe8d and bee42d5 and in
  every full sign-off of the lane; the fault is in the command's start of its scripts, not in a mutant's result.
- The lane's timing rests on the flow platform's standard-cell Liberty (revision 0.1.3), which sign-off reads. With the
  kit's newer copy (revision 0.1.4) lane-build-3 read -0.153 ns of setup at the slow corner; the frozen lane was not
  timed with it.
- The lane's hold at the fast corner passes by 1.6 ps (release 1.0).
- The top's register clock slew was 144 ps at the typical corner against the sign-off's 150 ps in top-build-4 and 95 ps in
  the release: the margin depends on the build.
- Clock gates are copied for trunk groups that hold only one or two of their registers (8 copies drive a single register in
  top-build-4), which costs area and leakage but breaks no limit.
- A stricter copy of the kit's antenna deck, run on the top's GDS of top-build-1, found two gates inside each lane's SRAM
  `u_period_acc.u_sum_high` at a ratio of 242.8 on Metal3 (limit 200), while the lane's own GDS (lane-build-8) had none
  over 200. The sign-off command's antenna check, which runs the kit's deck, is the rule, so that copy is no longer run
  and the net was not traced.
  Every lane input but `clk` and `test_mode` ends on a buffer at the lane's edge, and those two on a clock buffer and a
  mux select with an antenna diode, so no lane input reaches an SRAM pin without a cell.
- The register port answers a request that the core takes in the two `clk` cycles before it sees the core reset: a START
  there is answered OKAY and never arms (`make collisions`, the interface's reset cases).
- A read waits behind a write whose address has arrived without its data, so a master that holds the write data until
  the read answers hangs the port. The interface states this as a rule for masters.
- ABORT does not stop a result pass; only the core reset ends one early.
- The IR figures are static, with the supplies taken as ideal over every TopMetal2 pin shape of the top; no bump or pad
  plan exists yet.
- The top's spine was widened from 1,000 um to 1,248 um (die 4,968.96 x 1,666.98 um) because global routing of the 108 um
  columns beside the banks did not converge.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, lane pin order, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model, its self-test and the vector generator |
| `tb/`, `tests/cases/` | testbench and the model's vectors |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl stages of both levels |
| `scripts/` | own checks (latency, floorplan, layout pictures, CI) |
| `signoff/` | sign-off configuration of both levels, with the locked limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and the IHP SG13G2 kit in
`$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Commands

The test command is `make ci`, which `.ci/run` calls after checking the tools. It runs the model's self-test, regenerates the
vectors and compares them, counts both latencies, runs the four-state reset simulation and every bench run from 20 random
register starts (`make bench-random`), runs the directed cases where requests meet (`make collisions`), runs the bench
with coverage and
mutants at both levels (`signoff run --only lock,design,bench,coverage,mutants`), takes the lane through placement with its
constraint, macro, supply and floorplan checks, places the top, runs `signoff run --early` on both placed levels and checks
the top's floorplan.

Other targets: each stage of each level (`make lane-synth lane-floorplan lane-place lane-cts lane-route lane-final
lane-views lane-signoff`, `make top-synth top-floorplan top-place top-cts top-route top-final top-signoff`), `make bench`,
`make coverage`, `make latency`, the own checks (`make fourstate fourstate-netlist latency-netlist idle-ratio flat-timing
scan-shift clock-tree tm2-spacing ir-total bench-random prove-last-bin collisions`), the integration figures (`make
lane-clock-insertion lane-pin-order size-breakdown`), the hand-off views (`make handoff`), `make top-tree-variant` (the
tree and global route again from a placed top, in a flow variant of its own, with the clock report after each), `make top-eco` (one scripted repair round on the routed top, in
a flow variant of its own; `make top-closed` runs the rounds, each timed by sign-off's extraction of the one before,
with closing rounds from `TOP_ECO_ROUNDS` (4) on until one finds nothing to repair, at most to `TOP_ECO_MAX_ROUNDS` (7),
and `make top-eco-rounds TOP_ECO_FIRST_ROUND=N TOP_ECO_FIRST_SOURCE=eco_roundM` takes them up again in a build folder) and `make signoff`, which rebuilds both levels to GDS and runs the sign-off command and every own
check (each own check's log is `build/signoff/own_<check>.log`). `signoff/pending` lists every sign-off item that fails today and the own checks that fail, with their figures.
