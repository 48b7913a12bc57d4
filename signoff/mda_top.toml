include = "signoff/mda_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
# The die is 5.0 x 1.7 mm, and its DRC and extraction take several times the default time-outs.
patience = 4

# The routed top is signed off after the ECO stage, whose repair reads this configuration's
# parasitics of the flow's own database (variant base).
[vars]
variant = "eco"

[files]
synth = "build/top/results/ihp-sg13g2/mda_top/$variant/1_2_yosys.v"
odb = "build/top/results/ihp-sg13g2/mda_top/$variant/6_final.odb"
gds = "build/top/results/ihp-sg13g2/mda_top/$variant/6_final.gds"

# The specification gives no budget for the test ports: the project's own is 30% of the period
# outside the block, in both modes.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[mode]]
name = "func"
sdc = ["constraints/mda_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mda_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "mda_lane"
lef = "build/top/lane_abstract/mda_lane.lef"
gds = "build/lane/results/ihp-sg13g2/mda_lane/base/6_final.gds"
lib = { slow = "build/top/lane_abstract/mda_lane_slow.lib", typical = "build/top/lane_abstract/mda_lane_typ.lib", fast = "build/top/lane_abstract/mda_lane_fast.lib" }

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (2'b00) or SLVERR (2'b10) only, so their low bit is always 0 (interface, register port)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word and address bits [1:0] are ignored (interface, register port)"

# RESETS
# The core reset is asserted and released through a two-stage synchronizer on clk. The register
# domain's reset is asserted asynchronously and released through a two-stage synchronizer on
# axi_clk.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "core reset: asserted and released on clk through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.stages"]
modes = ["func"]
reason = "register-domain reset: asserted asynchronously, released through u_axi_reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains by location after placement, and the RTL ties scan_out low"

[[coverage.exclude]]
module = "mda_rotator"
text = ["12: arctangent", "13: arctangent", "14: arctangent", "15: arctangent"]
reason = "the arctangents of iterations 12 to 15 are read only when ROT_ITERATIONS is above 12, and the package sets it to 12"

[[coverage.exclude]]
module = "mda_axi_regs"
text = ["default: state <= PORT_IDLE"]
reason = "the port state has five codes in three bits, and no input leads to the three unused codes"

[[coverage.exclude]]
module = "mda_core_ctrl"
text = ["default: state <= WINDOW_IDLE"]
reason = "the window state has three codes in two bits, and no input leads to the unused code"

# OWN CHECKS SEEN TO FAIL
[[fault]]
patch = "tests/faults/random_start_result_gates.patch"
command = "make bench-random"
says = "RANDOM-START FAIL"

[[fault]]
patch = "tests/faults/latency_short_broadcast.patch"
command = "make latency"
says = "LATENCY FAIL"
