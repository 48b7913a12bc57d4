source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
# Both clocks shift at the same period with their rising edges aligned, so the register-domain
# chain is timed against clk like any other path.
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# TEST CONTROLS
set_case_analysis 1 [get_ports scan_en]    ;# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports test_mode]  ;# shift mode: both reset synchronizers are bypassed from the pins

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# The tester drives and samples every port on the shift clocks with 30% of the period outside
# the block. With the synchronizers bypassed, the resets reach the registers straight from their
# pins and are timed as clocked inputs.
set budget [expr {0.3 * 40.0}]

# CLK PORTS
set core [at_mean_arrival clk]

# bin streams
set streams [get_ports {s_bin*_tvalid s_bin*_tdata[*] s_bin*_tlast}]
set_input_delay {*}$core -max $budget $streams
set_input_delay {*}$core -min 0.0 $streams

# interrupt
set_output_delay {*}$core -max $budget [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]

# test and reset
set core_inputs [get_ports {scan_en test_mode rst_n}]
set core_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AXI_CLK PORTS
set register [at_mean_arrival axi_clk]

# register port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register -max $budget $axi_inputs
set_input_delay {*}$register -min 0.0 $axi_inputs
set_output_delay {*}$register -max $budget $axi_outputs
set_output_delay {*}$register -min 0.0 $axi_outputs

# test and reset
set_input_delay {*}$register -max $budget [get_ports {axi_rst_n scan_in[20]}]
set_input_delay {*}$register -min 0.0 [get_ports {axi_rst_n scan_in[20]}]
set_output_delay {*}$register -max $budget [get_ports {scan_out[20]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[20]}]
