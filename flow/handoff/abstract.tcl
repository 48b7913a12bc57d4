read_db $::env(RESULTS_DIR)/$::env(HANDOFF_STAGE).odb
set views $::env(HANDOFF_VIEWS)/$::env(DESIGN_NAME)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views.lef

# NETLISTS
# Cells without a signal pin (fill) are left out of both, as sign-off's export of the layout does,
# while the antenna diodes stay in.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set types [lmap term [$master getMTerms] { $term getSigType }]
    if {![llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views.v
write_verilog -include_pwr_gnd -remove_cells $physical $views.pg.v
