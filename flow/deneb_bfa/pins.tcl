# ============================================================================
# pins.tcl
# Pin regions of the Deneb-BFA block
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The samples and both sample clocks enter above u_tone0 at the west end.
# Everything else leaves on the south edge below the loop column.
source $::env(FLOW_ROOT)/deneb_bfa/columns.tcl
set columns [block_columns $block]
set margin [expr {round($::env(PIN_COLUMN_MARGIN) * $dbu)}]
lassign [lindex $columns 0] west_low
lassign [lindex $columns 0] - - west_high
lassign [lindex $columns 2] loop_low - loop_high
set west_low  [expr {double($west_low + $margin) / $dbu}]
set west_high [expr {double($west_high - $margin) / $dbu}]
set loop_low  [expr {double($loop_low + $margin) / $dbu}]
set loop_high [expr {double($loop_high - $margin) / $dbu}]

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
