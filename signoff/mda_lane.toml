include = "signoff/mda_lane.limits.toml"
design = "designs/mda_lane.json"

[files]
synth = "build/lane/results/ihp-sg13g2/mda_lane/base/1_2_yosys.v"
odb = "build/lane/results/ihp-sg13g2/mda_lane/base/6_final.odb"
gds = "build/lane/results/ihp-sg13g2/mda_lane/base/6_final.gds"

# PORT BUDGETS
# The lane's own budgets, derived in the specification ("Lane port budgets"): the top's register
# sits at the lane edge and takes 60% of the period; the stream carries the top's 3.9 ns plus
# 0.5 ns for the top's port buffer and wire. Shift mode gives every port 60% of 40 ns.
[[timing.port]]
name = "s_bin_*"
modes = ["func"]
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/mda_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mda_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# The bank macro stands only in the rest of the RTL that the bench builds around the lane
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains by location after placement, and the RTL ties scan_out low"

[[coverage.exclude]]
module = "mda_rotator"
text = ["12: arctangent", "13: arctangent", "14: arctangent", "15: arctangent"]
reason = "the arctangents of iterations 12 to 15 are read only when ROT_ITERATIONS is above 12, and the package sets it to 12"

[[extra_bench]]
top = "mda_lane_tb"
files = ["tests/lane/mda_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stream +seed=1", "+test=gaps +seed=2", "+test=reset +seed=3", "+test=abort +seed=4",
            "+test=framing +seed=5", "+test=busy_reads +seed=6", "+test=cases"]
