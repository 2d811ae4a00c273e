# ============================================================================
# pins.tcl
# Pin regions of the Deneb-BFA block
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The samples and both sample clocks enter above u_tone0 at the west end.
# Everything else leaves on the south edge below the loop column.
lassign $::env(COLUMN_ORIGIN) origin_x origin_y
set pitch $::env(COLUMN_PITCH)
set width [expr {$pitch - 20.0}]
set west_low   [expr {$origin_x + 5.0}]
set west_high  [expr {$origin_x + $width - 5.0}]
set loop_low   [expr {$origin_x + 2 * $pitch + 5.0}]
set loop_high  [expr {$origin_x + 2 * $pitch + $width - 5.0}]

set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(adc_|clk_hr$|clk_lr$)} [$bterm getName]]} {
    lappend north_pins [$bterm getName]
  } else {
    lappend south_pins [$bterm getName]
  }
}

set_io_pin_constraint -pin_names $north_pins -region top:$west_low-$west_high
set_io_pin_constraint -pin_names $south_pins -region bottom:$loop_low-$loop_high
