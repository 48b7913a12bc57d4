# CLOCK NET RULES
# The tree builder gives the clock nets a non-default rule, which the global router counts as
# some 300 tracks of a gcell on TopMetal1 over the banks, so a single clock net overflowed
# each gcell that it crossed there. The clock nets are routed with the default rule instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 968 "non-default rule taken off $cleared nets"
