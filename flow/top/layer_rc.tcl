# WIRE PARASITICS FOR ESTIMATES
# The lane's fit (layer_rc.tcl) reads the top's routed nets low: on top-build-4, sign-off's
# extraction at the typical corner gave each signal net a median of 1.44 times the wire
# capacitance that the global-route estimate gave it (deciles 1.04 to 1.72, 694 nets over 5 fF),
# and the stage's repair left 158 capacitance and 101 slew misses and -2.64 ns of setup that
# only extraction showed. The top scales the fitted capacitance by that median.
source $::env(FLOW_COMMON)/layer_rc.tcl
set factor $::env(TOP_WIRE_CAP_FACTOR)
foreach {layer resistance capacitance} {
  Metal2 1.0e-03 9.3e-05
  Metal3 4.5e-04 1.35e-04
  Metal4 4.5e-04 1.23e-04
  Metal5 4.5e-04 1.45e-04
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
}
set_wire_rc -signal -resistance 6.0e-04 -capacitance [expr {1.1e-04 * $factor}]
set_wire_rc -clock -resistance 4.5e-04 -capacitance [expr {1.13e-04 * $factor}]
