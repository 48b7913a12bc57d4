source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST CONTROLS
set_case_analysis 0 [get_ports test_mode]  ;# functional mode: resets pass through the lane's synchronizer
# The implementation flow sets FLOW_TEST_CONTROLS_FREE and leaves scan_en free, so that scan shift
# paths are timed at the functional period and get hold repair there.
if {![info exists ::env(FLOW_TEST_CONTROLS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]  ;# functional mode: no scan shift, clock gates follow their enables
}

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Every port but the stream is registered on both sides of the lane edge, and the top's
# register sits at that edge, so the top gets 60% of the period for its register, wire and
# repeaters, and the lane keeps 40% for its pin-to-register path. The stream input is
# registered only inside the lane: it carries the top's 3.9 ns input delay plus 0.5 ns for the
# top's port buffer and its wire from the die edge to the lane edge.
set outside [at_mean_arrival clk]
set budget [expr {0.6 * 8.695}]

# stream
set_input_delay {*}$outside -max 4.4 [get_ports {s_bin_tvalid s_bin_tdata[*] s_bin_tlast}]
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
