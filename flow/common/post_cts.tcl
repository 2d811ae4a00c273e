# ============================================================================
# post_cts.tcl
# SRAM clocks onto the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]
set max_loads $::env(CTS_MAX_FANOUT)

# ----------------------------------------------------------------------------
# Leaves of the register tree
# ----------------------------------------------------------------------------

# Nets below each detached clock net, through the buffers and inverters of
# the tree. A leaf drives register clock pins, and only leaves that see the
# clock uninverted are taken.
proc tree_leaves {root_net} {
  set leaves {}
  set queue [list [list $root_net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each pin goes to the nearest leaf that still has room under the fanout
# limit, so that the SRAM is clocked with the registers around it.
set report {}
foreach item $::sram_clock_pins {
  lassign $item iterm root_name
  set root [$block findNet $root_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    if {[llength [$leaf getITerms]] - 1 >= $max_loads} {
      continue
    }
    set location [net_driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "cts: no leaf of $root_name has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  lappend report [format "%-40s %-6s %-24s %8.1f um" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

set report_file [open $::env(REPORTS_DIR)/sram_clocks.rpt w]
puts $report_file [join $report "\n"]
close $report_file
utl::info FLW 933 "cts: [llength $report] SRAM clock pins hung on register leaves"

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_ROOT)/common/sram_hold.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair"
