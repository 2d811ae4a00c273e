# ============================================================================
# read_clock.tcl
# SRAM read clocks one tree level ahead
# ============================================================================

# The 1024x32 macro's clock-to-output leaves about 1.3 ns of the clk_core
# period at the slow corner. Hung on a register leaf, the read clock pin of
# the partition's SRAMs came 0.18 ns after the capture registers' clock
# (run H1), so each read clock pin moves to the net that drives its leaf's
# buffer. That keeps the polarity and takes one buffer out of the read
# launch, while the write clock stays on the leaf with its registers.
set block [ord::get_db_block]
set max_loads $::env(CTS_MAX_FANOUT)
set report {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  foreach pin $::env(SRAM_READ_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    set leaf [$iterm getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 935 "read clock: [$inst getName]/$pin is not on a buffered leaf"
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set loads [expr {[llength [$parent getITerms]] - 1}]
    if {$loads >= $max_loads} {
      utl::error FLW 936 "read clock: [$parent getName] has no room for [$inst getName]/$pin"
    }
    $iterm disconnect
    $iterm connect $parent
    lappend report [format "%-40s %-6s %-28s -> %s" [$inst getName] $pin [$leaf getName] [$parent getName]]
  }
}

set report_file [open $::env(REPORTS_DIR)/sram_read_clocks.rpt w]
puts $report_file [join $report "\n"]
close $report_file
utl::info FLW 937 "read clock: [llength $report] SRAM read clock pins one level ahead"
estimate_parasitics -placement
report_metrics 4 "cts after the read clocks"
