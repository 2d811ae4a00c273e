# ============================================================================
# layer_rc.tcl
# Wire parasitics of each corner
# ============================================================================

# The platform's layer and wire values are read first, for every corner.
# They stand for Metal1 and for every layer that LAYER_RC leaves out.
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Capacitance by corner
# ----------------------------------------------------------------------------

# Sign-off extracts the layout once and scales only its capacitance by
# corner (RC_CAP_SCALE). The same scale on the estimates keeps the flow's
# hold at the fast corner from reading better than sign-off's, which it did
# by 0.08 ns at the SRAM address pins with one value for all corners.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

foreach corner [sta::corners] {
  set name [$corner name]
  if {![dict exists $::env(RC_CAP_SCALE) $name]} {
    utl::error FLW 990 "layer rc: no capacitance scale for corner $name in RC_CAP_SCALE"
  }
  set scale [dict get $::env(RC_CAP_SCALE) $name]
  foreach line $rc_lines {
    set words [string trim $line]
    if {![regexp {^set_(layer|wire)_rc } $words]} {
      continue
    }
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
    }
    {*}$words -corner $name
  }

  # Fitted values, from ohm and fF per um to the session's kohm and pF
  foreach {layer ohms femtofarads} $::env(LAYER_RC) {
    set_layer_rc -layer $layer -resistance [expr {$ohms * 1e-3}] \
      -capacitance [expr {$femtofarads * 1e-3 * $scale}] -corner $name
  }
  foreach {cut ohms} $::env(VIA_RC) {
    set_layer_rc -via $cut -resistance [expr {$ohms * 1e-3}] -corner $name
  }
  lassign $::env(WIRE_RC_SIGNAL) ohms femtofarads
  set_wire_rc -signal -resistance [expr {$ohms * 1e-3}] \
    -capacitance [expr {$femtofarads * 1e-3 * $scale}] -corner $name
  lassign $::env(WIRE_RC_CLOCK) ohms femtofarads
  set_wire_rc -clock -resistance [expr {$ohms * 1e-3}] \
    -capacitance [expr {$femtofarads * 1e-3 * $scale}] -corner $name
}
