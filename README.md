# Peregrine-MDA

Peregrine-MDA is the modulation distortion analyzer of a four-receiver vector network analyzer, implemented in IHP SG13G2 at
115 MHz. Four copies of one hardened lane partition (`mda_lane`) rotate, average and cross-multiply each receiver's spectrum at
one complex bin per cycle. The top (`mda_top`) accumulates the cross spectra in eight 256x64 banks, fits each bin's linear gain
and sums the in-band EVM and notch NPR totals, with a record sequencer and an AXI4-Lite register port.

![Placed top: four lanes around the bank spine](runs/top_placed_trial.png)

The design is **not signed off**. It is at the trial-netlist stage: RTL, testbench, constraints and both levels placed on
their designed floorplans. No level has been routed or run through the full sign-off yet.

## Targets and measured results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner with 5% OCV | 8.695 ns (115 MHz), setup uncertainty 260 ps | lane placed WNS +0.44 ns (12 iterations, flow SDC); top placed WNS +0.183 ns | runs: lane-trial-12, top-trial |
| sustained throughput | 460 Mbins/s, one bin per cycle per lane | 460.03 Mbins/s on the RTL | bench run `workload` |
| update latency, lane to every bank | 6 cycles | 6 for every lane and bank (RTL) | `make latency` |
| reference broadcast latency | 4 cycles | 4 for every lane pair (RTL) | `make latency` |
| lane utilization at RTL freeze | 52% | 51.85% on the trial outline (1,840.32 x 782.46 um) | runs: lane-trial-12 |
| plain channel between lanes | at most 60 um | 56.70 um | runs: top-trial, `make top-check-floorplan` |
| lane size | planned 34,000 cells | 26,520 synthesized without buffers, 28,348 placed | runs: lane-trial-12 |
| idle standard-cell power | at most 15% of the workload's | not measured yet | -- |
| static IR drop | 3% a rail (1.5% lane, 1.5% top) | not measured yet | -- |
| sign-off, every level and mode | SIGNOFF PASS | not run yet | -- |

Figures come from commit 44fcdaf and the runs listed in `runs/index.rst`.

## What is closed and what is open

Closed: specification and interface, reference model, full RTL of both levels, a self-checking testbench whose ten runs pass
on the RTL, both latencies on the RTL, `ROT_ITERATIONS` set to 12 from measured counts, both levels placed on their
floorplans with setup met at the slow corner, and the review table's tests for DR-1 to DR-8 and R-1 to R-5.

Open: clock trees, routing, GDS and sign-off of both levels, flat timing across the hierarchy, the idle-power ratio, IR drop,
scan shift simulation, coverage, and RTL freeze.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review |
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
vectors and compares them, counts both latencies, runs the bench with mutants (`signoff run --only lock,design,bench,mutants`),
takes the lane through placement with its constraint, macro, supply and floorplan checks, places the top, runs
`signoff run --early` on both placed levels and checks the top's floorplan.

Other targets: `make lane-synth lane-floorplan lane-place`, `make top-synth top-floorplan top-place`, `make bench`,
`make coverage`, `make latency`, `make signoff`.
