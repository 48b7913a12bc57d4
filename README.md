# Peregrine-MDA

Peregrine-MDA is the modulation distortion analyzer of a four-receiver vector network analyzer, implemented in IHP SG13G2 at
115 MHz. Four copies of one hardened lane partition (`mda_lane`) rotate, average and cross-multiply each receiver's spectrum at
one complex bin per cycle. The top (`mda_top`) accumulates the cross spectra in eight 256x64 banks, fits each bin's linear gain
and sums the in-band EVM and notch NPR totals, with a record sequencer and an AXI4-Lite register port.

![Placed top: four lanes around the bank spine](runs/top_placed_trial.png)

The design is **not signed off**. The lane partition `mda_lane` passes the full sign-off (SIGNOFF PASS, both modes, DRC and
LVS included). The top `mda_top` has been taken through its clock tree, and its routing and sign-off are still open, so the
subsystem as a whole is not signed off.

## Targets and measured results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, lane, slow corner with 5% OCV | 8.695 ns, setup uncertainty 260 ps | setup +0.178 ns, hold +0.032 ns (fast), extracted | runs: lane-build-3 (sign-off) |
| core clock, top | as above | +0.183 ns at placement (trial); not routed | runs: top-trial |
| sustained throughput | 460 Mbins/s, one bin per cycle per lane | 460.03 Mbins/s on the RTL | bench run `workload` (47,332 cycles) |
| update latency, lane to every bank | 6 cycles | 6 for every lane and bank (RTL) | `make latency` |
| reference broadcast latency | 4 cycles | 4 for every lane pair (RTL) | `make latency` |
| lane utilization at RTL freeze | 52% | 51.85% on the fixed outline (1,840.32 x 782.46 um); 55.1% routed | runs: lane-trial-12, lane-build-3 |
| plain channel between lanes | at most 60 um | 56.70 um | `make top-check-floorplan` |
| lane size | planned 34,000 cells | 26,518 logic cells synthesized, 29,528 placed | runs: lane-build-3 |
| idle standard-cell power | at most 15% of the workload's | 6.18% after DONE, 6.18% armed, 7.05% in a pause (estimate: routed lane, synthesized top) | `make idle-ratio` |
| static IR drop | 3% a rail (1.5% lane, 1.5% top) | lane 0.086% (VDD), 0.075% (VSS); top not measured | runs: lane-build-3 |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 and 19, lane 27 and 17 | `make function` |
| coverage | 90% of lines and branches | top 100% and 99.81%, lane 100% and 100% | `make function` |
| sign-off | SIGNOFF PASS at every level | lane PASS; top not run | runs: lane-build-3 |

Figures come from the commits and runs named in `runs/index.rst`; the RTL is frozen at 6faf488.

## What is closed and what is open

Closed: specification and interface, reference model, full RTL of both levels (frozen), a self-checking testbench whose ten
runs pass on the RTL, mutants and coverage above their bars, both latencies on the RTL, `ROT_ITERATIONS` set to 12 from
measured counts, the lane signed off, the top placed with its clock tree, and the review table's tests for DR-1 to DR-8 and
R-1 to R-5.

Open:

- Routing, GDS and sign-off of the top, and with them the checks that need the routed top: flat timing across both levels,
  both latencies on the final netlist, the idle ratio on the final netlists, the top's scan shift, TopMetal2 spacing and the
  IR drop of both levels added. Each of these scripts exists and fails today for want of the top's routed files.
- The lane's timing rests on the flow platform's standard-cell Liberty (revision 0.1.3), which sign-off reads. The kit's
  newer copy (revision 0.1.4) gives the lane a setup slack of -0.153 ns at the slow corner
  (`u_products.reference_data[3]` to `real_real[29]`). This is listed as a weakness, not a failure.
- The top's spine was widened from 1,000 um to 1,248 um (die 4,968.96 x 1,666.98 um) because global routing of the 108 um
  columns beside the banks did not converge.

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
vectors and compares them, counts both latencies, runs the four-state reset simulation, runs the bench with coverage and
mutants at both levels (`signoff run --only lock,design,bench,coverage,mutants`), takes the lane through placement with its
constraint, macro, supply and floorplan checks, places the top, runs `signoff run --early` on both placed levels and checks
the top's floorplan.

Other targets: each stage of each level (`make lane-synth lane-floorplan lane-place lane-cts lane-route lane-final
lane-views lane-signoff`, `make top-synth top-floorplan top-place top-cts top-route top-final top-signoff`), `make bench`,
`make coverage`, `make latency`, the own checks (`make fourstate idle-ratio flat-timing scan-shift clock-tree tm2-spacing
ir-total`) and `make signoff`, which runs the sign-off command on both levels.
