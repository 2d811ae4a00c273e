# ============================================================================
# corner_spef.tcl
# Extracted parasitics of each corner
# ============================================================================

# One extraction serves every corner, with its capacitance unit scaled as in
# layer_rc.tcl, so that extracted timing matches sign-off's corners.
proc read_corner_spefs {spef folder} {
  file mkdir $folder
  foreach corner [sta::corners] {
    set name [$corner name]
    set scale [dict get $::env(RC_CAP_SCALE) $name]
    set corner_spef [file join $folder $name.spef]
    set input [open $spef]
    set output [open $corner_spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT +([0-9.eE+-]+) +(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set scaled 1
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$scaled} {
      utl::error FLW 991 "corner spef: no C_UNIT line in $spef"
    }
    read_spef -corner $name $corner_spef
    file delete $corner_spef
  }
}
