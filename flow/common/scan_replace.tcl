# SCAN FLOPS
# Flops are swapped for their scan twins before the power grid exists, because scan_replace
# crashes on a database with a grid.
scan_replace

# SCAN ENABLE
# The swap leaves the scan pins open. Every scan flop and every clock gate takes scan_en, so
# that all gates open during shift. Synthesis tied the test pin of its own gates low.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net in [$block getName]"
}
set swapped 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr swapped
  } elseif {[string match sg13g2_*lgcp* $master]} {
    incr gates
  } else {
    continue
  }
  set pin [$inst findITerm SCE]
  if {[$pin getNet] ne $scan_enable} {
    $pin disconnect
    $pin connect $scan_enable
  }
}
utl::info FLW 902 "$swapped scan flops and $gates clock gates take scan_en"

# Tie cells whose only load was a gate's test pin are now unloaded.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loaded 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}
