# ============================================================================
# write_netlist.tcl
# Logic netlist of a saved layout database
# ============================================================================

read_db $::env(ODB)

# Fill and antenna cells have no logic and are left out.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antennanp)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
