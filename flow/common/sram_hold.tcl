# ============================================================================
# sram_hold.tcl
# Extra hold requirement at the SRAM inputs
# ============================================================================

# Detailed routing took up to 0.11 ns of hold at the SRAMs' address and
# data pins against the global routes' estimate, where register paths lost
# none (run R5). The SRAMs' clock pins therefore get a larger hold
# uncertainty for repair, in place of the constraints' own. Sign-off reads
# the constraints alone.
set sram_hold_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  foreach pin $::env(SRAM_CLOCK_PINS) {
    lappend sram_hold_pins [get_pins [$inst getName]/$pin]
  }
}
if {![llength $sram_hold_pins]} {
  utl::error FLW 992 "sram hold: no clock pin of $::env(SRAM_NAME) found"
}
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_hold_pins
utl::info FLW 993 "sram hold: [llength $sram_hold_pins] SRAM clock pins at $::env(SRAM_HOLD_UNCERTAINTY) ns of hold uncertainty"
