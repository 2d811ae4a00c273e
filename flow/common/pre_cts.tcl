# ============================================================================
# pre_cts.tcl
# Take the SRAM clock pins off the clock net
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are detached here and hung
# on leaves of the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $::env(SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 930 "cts: [$inst getName]/$pin is not connected"
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 931 "cts: [llength $::sram_clock_pins] SRAM clock pins detached"
