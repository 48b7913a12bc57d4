# NET NAMES AT THE PORTS
# port_buffers.tcl moves each buffered port onto a new net and leaves the logic on the net that
# carries the port's name. A Verilog netlist takes a net of a port's name to be the port, so the
# written netlist joined each such port to its buffer's far side (sign-off's structure check:
# 73 undriven buffer inputs and 73 ports with two drivers). Before the final netlist is written,
# each such inner net is renamed, and every port's own net takes the port's name. Only names
# change; no shape does.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getName] eq $name} continue
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set new_name "port_inner_[regsub -all {\W} $name _]"
    if {[$block findNet $new_name] ne "NULL"} { utl::error FLW 970 "net $new_name exists already" }
    $net rename $new_name
  }
  $port_net rename $name
  incr renamed
}
utl::info FLW 969 "$renamed port nets renamed to their ports"
