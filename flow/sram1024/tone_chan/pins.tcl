# ============================================================================
# pins.tcl
# Pin windows of the partition, 1024x32 option
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_width [[$inst getMaster] getWidth]
    break
  }
}

# The signal pins on the north edge and the scan pins on the south edge
# lie over the logic east of the SRAM stack.
set window_low  [expr {double([$core xMin] + $sram_width) / $dbu + $::env(PIN_WINDOW_MARGIN)}]
set window_high [expr {double([$core xMax]) / $dbu - $::env(PIN_WINDOW_MARGIN)}]

set scan_pins {}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(scan_|test_mode)} [$bterm getName]]} {
    lappend scan_pins [$bterm getName]
  } else {
    lappend signal_pins [$bterm getName]
  }
}

set_io_pin_constraint -pin_names $signal_pins -region top:$window_low-$window_high
set_io_pin_constraint -pin_names $scan_pins   -region bottom:$window_low-$window_high
