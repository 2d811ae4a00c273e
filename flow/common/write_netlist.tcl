# ============================================================================
# write_netlist.tcl
# Logic netlist of a saved layout database
# ============================================================================

read_db $::env(ODB)

# Fill and antenna cells have no logic and are left out. Timing keeps the
# diodes, whose pins load the nets of the extracted parasitics.
set physical_cells {fill|decap|antennanp}
if {[info exists ::env(NETLIST_DIODES)] && $::env(NETLIST_DIODES)} {
  set physical_cells {fill|decap}
}
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp "^sg13g2_($physical_cells)" [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
