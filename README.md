# Peregrine-MDA

Peregrine-MDA is the modulation distortion analyzer of a four-receiver vector network analyzer, implemented in IHP SG13G2 at
115 MHz. Four copies of one hardened lane partition (`mda_lane`) rotate, average and cross-multiply each receiver's spectrum at
one complex bin per cycle. The top (`mda_top`) accumulates the cross spectra in eight 256x64 banks, fits each bin's linear gain
and sums the in-band EVM and notch NPR totals, with a record sequencer and an AXI4-Lite register port.

![Routed top, Metal3 to TopMetal2: four lanes around the bank spine](runs/top_routed.png)

The design is **not signed off**. The lane partition `mda_lane` passes the full sign-off (SIGNOFF PASS, both modes, DRC and
LVS included). The top `mda_top` has been routed to GDS and run through the full sign-off once (SIGNOFF FAIL). Its failing
items are listed in `signoff/pending` and explained in `runs/top_first_pass.rst`, so the subsystem as a whole is not signed
off.

## Targets and measured results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, lane, slow corner with 5% OCV | 8.695 ns, setup uncertainty 260 ps | setup +0.178 ns, hold +0.032 ns (fast), extracted | runs: lane-build-3 (sign-off) |
| core clock, top | as above | setup -3.84 ns (slow), hold -0.38 ns (fast), extracted; -0.01 and +0.05 ns at global route | runs: top-build-1 (sign-off) |
| sustained throughput | 460 Mbins/s, one bin per cycle per lane | 460.03 Mbins/s on the RTL | bench run `workload` (47,332 cycles) |
| update latency, lane to every bank | 6 cycles | 6 for every lane and bank (RTL) | `make latency` |
| reference broadcast latency | 4 cycles | 4 for every lane pair (RTL) | `make latency` |
| lane utilization at RTL freeze | 52% | 51.85% on the fixed outline (1,840.32 x 782.46 um); 55.1% routed | runs: lane-trial-12, lane-build-3 |
| plain channel between lanes | at most 60 um | 56.70 um | `make top-check-floorplan` |
| lane size | planned 34,000 cells | 26,518 logic cells synthesized, 29,528 placed | runs: lane-build-3 |
| idle standard-cell power | at most 15% of the workload's | 8.41% after DONE, 8.41% armed, 9.22% in a pause (routed netlists of both levels, 99.4% of pins annotated) | `make idle-ratio`, top-build-1 |
| static IR drop | 3% a rail (1.5% lane, 1.5% top) | lane 0.086% (VDD), 0.075% (VSS); top 0.188% (VDD), 0.856% (VSS); added 0.274% and 0.931% | runs: lane-build-3, top-build-1; `make ir-total` |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 and 19, lane 27 and 17 | `make function` |
| coverage | 90% of lines and branches | top 100% and 99.81%, lane 100% and 100% | `make function` |
| sign-off | SIGNOFF PASS at every level | lane PASS; top FAIL in 8 checks, each listed in `signoff/pending` | runs: lane-build-3, top-build-1 |

Figures come from the commits and runs named in `runs/index.rst`; the RTL is frozen at 6faf488.

## What is closed and what is open

Closed: specification and interface, reference model, full RTL of both levels (frozen), a self-checking testbench whose ten
runs pass on the RTL, mutants and coverage above their bars, both latencies on the RTL and on the routed netlists, `ROT_ITERATIONS`
set to 12 from measured counts, the lane signed off, the top routed to GDS and run through the full sign-off once, and the
review table's tests for DR-1 to DR-8 and R-1 to R-5.

Open on the top (run top-build-1, `runs/top_first_pass.rst`; each sign-off item is a row of `signoff/pending`):

- DRC and LVS. Rows of cells touch the banks' pin edges, where each bank has Metal1 within 0.2 um of its outline. LVS finds a
  wire on each bank's inner Metal1, and DRC finds 4,618 well and implant markers along those edges. Cutting the rows with a
  0.5 um vertical halo removes every such row and still closes global routing (run top-rowfix-grt); it is not yet routed.
- Timing and electrical. Extracted, setup misses by 3.84 ns at the slow corner and hold by 0.38 ns at the fast corner. The
  worst paths are bank clock-gate enables and the reset tree on weak drivers. Register clock slew reaches 561 ps against
  150 ps, and the `clk` port registers spread 0.78 ns. The top's registers spread 2.9 ns in clock arrival at the slow corner, extracted.
  One round of the scripted ECO on the routed database (`make top-eco`) touched 3,825 nets and was stopped, not converging.
- Gate-level simulation with random register starts (review case R-6). The RTL change is known and was tried on a copy.
- `axi_rst_n` reaches three handshake registers through the ready terms without a synchronizer (crossings).
- Flat timing across both levels shows a hold miss of 0.24 ns at the fast corner on the lane-to-top update bus that the lane's
  views hide, and 826 drivers without parasitics.

Weaknesses:

- The lane's timing rests on the flow platform's standard-cell Liberty (revision 0.1.3), which sign-off reads. The kit's
  newer copy (revision 0.1.4) gives the lane a setup slack of -0.153 ns at the slow corner
  (`u_products.reference_data[3]` to `real_real[29]`).
- A stricter copy of the kit's antenna deck (`make antenna-strict`) finds two gates inside each lane's SRAM
  `u_period_acc.u_sum_high` at a ratio of 242.8 on Metal3. The SRAM alone passes, so the lane's net into it is the cause. The
  top's own wiring has no such gate.
- The IR figures are static, with the supplies taken as ideal over every TopMetal2 pin shape of the top; no bump or pad
  plan exists yet.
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
`make coverage`, `make latency`, the own checks (`make fourstate fourstate-netlist latency-netlist idle-ratio flat-timing
scan-shift clock-tree tm2-spacing ir-total antenna-strict`), `make top-eco` (one scripted repair round on the routed top, in
a flow variant of its own) and `make signoff`, which rebuilds both levels to GDS and runs the sign-off command and every own
check. `signoff/pending` lists every sign-off item that fails today and the own checks that fail, with their figures.
