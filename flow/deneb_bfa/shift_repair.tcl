# ============================================================================
# shift_repair.tcl
# Timing repair of the block in mode shift
# ============================================================================

# The flow times mode hr, where scan_en holds every scan data pin off and
# the reset pins reach their registers only through the synchronizers. The
# hold of the chains' first flops behind scan_in, and the bounded paths from
# the reset pins past the synchronizers, are repaired with the shift
# constraints after each repair in mode hr, since that repair takes out or
# shrinks buffers that only shift paths need. The clocks are deleted before
# each read, so that neither mode keeps a clock or an exception of the other.
proc read_mode_constraints {mode} {
  delete_generated_clock -all
  delete_clock -all
  set ::env(TIMING_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_ROOT)/common/sram_hold.tcl
}

# Setup repair runs only where shift misses, and never shrinks a cell or
# takes a buffer out. In run R12 a pass with nothing to mend still resized
# 1,208 cells for area at the 40 ns shift period, 657 of them down, and took
# mode hr after the tree from +0.81 to -1.12 ns (run R13).
proc repair_shift_mode {parasitics} {
  read_mode_constraints shift
  estimate_parasitics $parasitics
  if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_size_down -skip_buffer_removal
  }
  utl::info FLW 994 "setup: shift-mode worst setup [format %.3f [sta::worst_slack -max]] ns after repair"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  utl::info FLW 990 "hold: shift-mode worst hold [format %.3f [sta::worst_slack -min]] ns after repair"
  read_mode_constraints hr
  unset ::env(TIMING_MODE)
  estimate_parasitics $parasitics
  utl::info FLW 996 "setup: mode hr worst setup [format %.3f [sta::worst_slack -max]] ns after the shift-mode pass"
}
