source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
# The register clock is divided by two from clk outside the block with its rising edges
# aligned to clk, so paths between the two are timed like any other.
create_clock -name axi_clk -period 17.39 [get_ports axi_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# TEST CONTROLS
# The implementation flow sets FLOW_TEST_CONTROLS_FREE and leaves scan_en free, so that scan
# shift paths are timed at the functional period and get hold repair. test_mode stays held in
# the flow too: free, it would time the reset bypass into the register port's ready outputs
# across the half period from clk to axi_clk, a path that only shift mode has, at 40 ns.
if {![info exists ::env(FLOW_TEST_CONTROLS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]  ;# functional mode: no scan shift, clock gates follow their enables
}
set_case_analysis 0 [get_ports test_mode]  ;# functional mode: resets pass through their synchronizers

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLK PORTS
set core [at_mean_arrival clk]

# bin streams
set streams [get_ports {s_bin*_tvalid s_bin*_tdata[*] s_bin*_tlast}]
set_input_delay {*}$core -max 3.9 $streams
set_input_delay {*}$core -min 0.0 $streams

# interrupt
set_output_delay {*}$core -max 3.5 [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]

# test
# Chain outputs carry register data in this mode too, so every chain port keeps a budget of 30%
# of its clock's period outside the block.
set core_budget [expr {0.3 * 8.695}]
set_input_delay {*}$core -max $core_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set core_chain_inputs {}
set core_chain_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
  lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $core_budget $core_chain_inputs
set_input_delay {*}$core -min 0.0 $core_chain_inputs
set_output_delay {*}$core -max $core_budget $core_chain_outputs
set_output_delay {*}$core -min 0.0 $core_chain_outputs

# reset
# The core reset is asserted and released on clk through its two-stage synchronizer, so its port
# only needs its wire to the synchronizer's first stage bounded to one clock period. The first
# stage takes it at a data input, which is an unconstrained endpoint without an input delay; the
# maximum delay, not the clocked setup check, bounds the path.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_n]
# Asynchronous input: no hold relation to clk exists.
set_false_path -hold -from [get_ports rst_n]

# AXI_CLK PORTS
set register [at_mean_arrival axi_clk]

# register port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register -max 8.7 $axi_inputs
set_input_delay {*}$register -min 0.0 $axi_inputs
set_output_delay {*}$register -max 8.7 $axi_outputs
set_output_delay {*}$register -min 0.0 $axi_outputs

# test
set register_budget [expr {0.3 * 17.39}]
set_input_delay {*}$register -max $register_budget [get_ports {scan_in[20]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$register -max $register_budget [get_ports {scan_out[20]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[20]}]

# reset
# The register-domain reset is asserted asynchronously and released through its synchronizer.
# It also holds the ready outputs low straight from the pin, and those paths then have the period
# less the 8.7 ns output budget.
set_max_delay -ignore_clock_latency 17.39 -from [get_ports axi_rst_n]
# Asynchronous input: no hold relation to axi_clk exists.
set_false_path -hold -from [get_ports axi_rst_n]

# core reset assertion
# The core reset is asserted on clk, so the registers that it clears change just after a clk edge
# and what they feed has to settle by the next edge. OpenSTA times the arc from a clear pin to the
# register's output only with this variable set. The cleared registers are collected with it
# unset, through the lanes' own synchronizers where the lanes are read as netlists.
set sta_preset_clear_arcs_enabled 0
set core_reset [get_cells {u_core_reset.stages\[1\]$_DFF_P_}]
set core_clears {}
set core_cleared {}
set sources [get_pins -of_objects $core_reset -filter "direction == output"]
while {[llength $sources]} {
  set cleared {}
  foreach pin [get_fanout -from $sources -endpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin lib_pin_name] ne "RESET_B"} continue
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $core_cleared $cell] >= 0} continue
    lappend core_clears $pin
    lappend core_cleared $cell
    lappend cleared $cell
  }
  set sources [get_pins -quiet -of_objects $cleared -filter "direction == output"]
}
set sta_preset_clear_arcs_enabled 1

# The flow reads this file once before the flops become scan flops. The swap replaces every flop
# and would leave the exceptions below without their objects, so they wait for the second reading.
if {[string match {sg13g2_sdf*} [get_property $core_reset ref_name]]} {
  # What the register domain or the outside reads while the handshake end still runs has to settle:
  # the register port's registers, the outputs, and the handshake end with its clock gates. Every
  # other register of the core is either cleared itself, and so holds at the next edge, or loaded
  # again before its value is used, as after power-up.
  set read_cells {}
  foreach cell [all_registers -clock axi_clk -cells] { dict set read_cells [get_full_name $cell] 1 }
  proc clock_gate_of {pin} {
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} { return "" }
      set cell [get_cells -of_objects $driver]
      if {[string match {*lgcp*} [get_property $cell ref_name]]} { return $cell }
      set pin [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $pin] != 1} { return "" }
    }
  }
  foreach cell [all_registers -clock clk -cells] {
    set name [get_full_name $cell]
    if {![string match {u_core_ctrl.taken*} $name] && ![string match {u_core_ctrl.ack_*} $name]} continue
    dict set read_cells $name 1
    set gate [clock_gate_of [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    if {$gate ne ""} { dict set read_cells [get_full_name $gate] 1 }
  }
  set reset_unused {}
  foreach pin [get_fanout -from [get_pins -of_objects $core_cleared -filter "direction == output"] \
                 -endpoints_only -flat -trace_arcs enabled] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
      if {[string match {scan_out*} $name]} { lappend reset_unused $pin }
      continue
    }
    if {[get_property $pin lib_pin_name] eq "RESET_B"} continue
    if {[dict exists $read_cells [string range $name 0 [expr {$slash - 1}]]]} continue
    lappend reset_unused $pin
  }
  # The value that the reset's first edge loads into these is never used: a cleared register holds,
  # and any other register of the core, bank word or lane input is loaded again before it is read,
  # as after power-up. The core-ready synchronizer's first stage resolves through its second, and
  # the chain outputs are not read in this mode.
  set_false_path -setup -from $core_reset -through $core_clears -to $reset_unused
}
