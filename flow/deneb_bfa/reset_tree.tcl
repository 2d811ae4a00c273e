# ============================================================================
# reset_tree.tcl
# Buffer trees for the bypassed resets and ring inputs
# ============================================================================

source $::env(FLOW_ROOT)/common/buffer_tree.tcl

# A reset tree ends at register resets and partition pins. Enable gates on
# the same net stay ahead of the root.
proc reset_leaf {iterm} {
  expr {[[$iterm getMTerm] getName] eq "RESET_B" || [[[$iterm getInst] getMaster] isBlock]}
}

# The clock gates' scan enables get their own tree once the gates are
# cloned (clock_gates.tcl), so they stay ahead of the port's roots.
proc port_leaf {iterm} {
  expr {![string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]}
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In shift the reset pins reach every register of their domain through the
# synchronizers' bypass, under the 8 ns bound of the constraints. Global
# placement buffers such a net for area, since mode hr gives it a whole
# period: in release 2.0 (run L11) it left the ring reset 290 buffers in up
# to 23 levels, 249 of them sg13g2_buf_1, and in release 3.0 (run D13) the
# core reset 218 buffers in 25 levels. One register of each domain names
# its net.
foreach pattern $::env(RESET_TREE_REGISTERS) {
  set register [lindex [get_cells $pattern] 0]
  if {$register eq ""} {
    utl::error FLW 1130 "reset tree: no register matches $pattern"
  }
  set driver [[[sta::sta_to_db_inst $register] findITerm RESET_B] getNet]
  while {[set source [$driver getFirstOutput]] ne "NULL" && [tree_buffer_inst [$source getInst]]} {
    set driver [[[$source getInst] findITerm A] getNet]
  }
  build_buffer_tree $driver reset_leaf reset_tree $::env(RESET_TREE_FANOUT) $::env(RESET_TREE_ROOT)
}

# ----------------------------------------------------------------------------
# Ring and scan inputs
# ----------------------------------------------------------------------------

# The same ladders grew behind the wide test inputs (scan_en 970 buffers in
# 19 levels, ring_capture 305 in 22, release 3.0). The port's own buffer
# stays, and the tree starts behind it.
set block [ord::get_db_block]
foreach port $::env(PORT_TREE_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 1133 "port tree: no port $port"
  }
  set driver [$bterm getNet]
  set sinks [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] == 1 && [regexp {^sg13g2_buf_\d+$} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    set driver [[tree_output_iterm [[lindex $sinks 0] getInst]] getNet]
  }
  build_buffer_tree $driver port_leaf port_tree $::env(RESET_TREE_FANOUT) $::env(RESET_TREE_ROOT)
}
