source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST CONTROLS
set_case_analysis 1 [get_ports scan_en]    ;# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports test_mode]  ;# shift mode: the reset synchronizer is bypassed from the pin

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# The functional split of the period (60% outside, 40% inside) is kept at the shift clock,
# for the stream too.
set outside [at_mean_arrival clk]
set budget [expr {0.6 * 40.0}]

# stream
set_input_delay {*}$outside -max $budget [get_ports {s_bin_tvalid s_bin_tdata[*] s_bin_tlast}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_bin_tvalid s_bin_tdata[*] s_bin_tlast}]

# reset, settings, sequencer and reference
set control_inputs [get_ports {rst_n cfg_* ctl_* ref_in_valid ref_in_data[*]}]
set_input_delay {*}$outside -max $budget $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# update, reference and status outputs
set result_outputs [get_ports {upd_* ref_out_valid ref_out_data[*] sts_*}]
set_output_delay {*}$outside -max $budget $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# autospectrum read
set_input_delay {*}$outside -max $budget [get_ports {asp_rd_en asp_rd_addr[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {asp_rd_en asp_rd_addr[*]}]
set_output_delay {*}$outside -max $budget [get_ports {asp_rd_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {asp_rd_data[*]}]

# test
set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
