# ROOT GATE ENABLE
# The lane's root clock gate (u_root_gate) stands where the tree builder puts it, at the middle of
# its sinks, while the logic that makes its enable sits beside the port edge, some 800 um away.
# The enable is timed against the gate's early clock, ahead of the whole gated tree, and on that
# wire an sg13g2_nand4_1 drove 61 fF with a 1.1 ns slew: sign-off found the path 0.45 ns short at
# the slow corner, the lane's only setup miss (u_framing.op_bin[0] to u_root_gate.u_gate/GATE).
# Moving the gate beside that logic instead put the gated tree's root wire on the gate's weak
# output and missed by 0.39 ns. So the gate stays, and a strong buffer beside the enable's first
# driver that is not a buffer drives the long wire. Timing repair follows (common post_cts.tcl).
set block [ord::get_db_block]
set gate [$block findInst $::env(LANE_ROOT_GATE)]
if {$gate eq "NULL"} {
  utl::error FLW 980 "no root gate $::env(LANE_ROOT_GATE)"
}
set driver [[[$gate findITerm GATE] getNet] getFirstOutput]
while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
  set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
if {$driver eq "NULL"} {
  utl::error FLW 981 "the root gate's enable has no driver"
}
set source [$driver getInst]
lassign [$source getLocation] x y
insert_buffer -buffer_cell $::env(LANE_ROOT_ENABLE_BUFFER) -net [[$driver getNet] getName] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name root_enable_buffer
lassign [$gate getLocation] gate_x gate_y
utl::info FLW 982 [format "root gate at (%.1f, %.1f) um; %s buffer beside %s at (%.1f, %.1f) um" \
  [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] $::env(LANE_ROOT_ENABLE_BUFFER) \
  [$source getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
detailed_placement
source $::env(FLOW_COMMON)/post_cts.tcl
