# ============================================================================
# reset_tree.tcl
# Balanced buffer trees for the bypassed reset nets
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_inst {inst} {
  regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Median cuts along the wider side until no group has more than limit members
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}

# Smallest buffer for the group's wire and pins, in fF
proc group_buffer {group} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set load [expr {$span * 0.174 + 6.0 * [llength $group]}]
  foreach {master limit} {sg13g2_buf_2 40 sg13g2_buf_4 80 sg13g2_buf_8 160} {
    if {$load < $limit} {
      return $master
    }
  }
  return sg13g2_buf_16
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# In shift the reset pins reach every register of their domain through the
# synchronizers' bypass, under the 8 ns bound of the constraints. Global
# placement buffers such a net for area, since mode hr gives it a whole
# ring_clk period: in release 2.0 (run L11) it left the ring reset 290 buffers in up to
# 23 levels, 249 of them sg13g2_buf_1. Each net is rebuilt here as a
# balanced tree, and dont_touch keeps the later repairs off it.
set count 0
foreach pattern $::env(RESET_TREE_REGISTERS) {
  set register [lindex [get_cells $pattern] 0]
  if {$register eq ""} {
    utl::error FLW 1130 "reset tree: no register matches $pattern"
  }
  set driver [[[sta::sta_to_db_inst $register] findITerm RESET_B] getNet]
  while {[set source [$driver getFirstOutput]] ne "NULL" && [buffer_inst [$source getInst]]} {
    set driver [[[$source getInst] findITerm A] getNet]
  }

  # Old tree
  set buffers {}
  set nets {}
  set resets {}
  set others {}
  set queue [list $driver]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[buffer_inst $inst]} {
        lappend buffers $inst
        lappend nets [[output_iterm $inst] getNet]
        lappend queue [lindex $nets end]
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend resets $iterm
      } else {
        lappend others $iterm
      }
    }
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach iterm [concat $resets $others] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # New tree, from the registers up
  set items [lmap iterm $resets {concat [pin_center $iterm] [list $iterm]}]
  set cells {}
  set wires {}
  while {[llength $items] > $::env(RESET_TREE_FANOUT)} {
    set next {}
    foreach group [split_groups $items $::env(RESET_TREE_FANOUT)] {
      # The buffer goes to the member nearest the centre, which lies in
      # placeable rows, where the centre can fall in a macro.
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set nearest ""
      foreach item $group {
        set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set spot [lrange $item 0 1]
        }
      }
      set master [group_buffer $group]
      set inst [odb::dbInst_create $block [$db findMaster $master] reset_tree_$count]
      $inst setLocation {*}$spot
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block reset_tree_net_$count]
      [$inst findITerm X] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      lappend next [concat $spot [list [$inst findITerm A]]]
      lappend cells [$inst getName]
      lappend wires [$net getName]
      incr count
    }
    set items $next
  }

  # Root beside the bypass mux. The gates that are not registers, such as
  # the clock gate enables, stay on the mux output ahead of the tree.
  set source_box [[[$driver getFirstOutput] getInst] getBBox]
  set root [odb::dbInst_create $block [$db findMaster $::env(RESET_TREE_ROOT)] reset_tree_$count]
  $root setLocation [$source_box xMax] [$source_box yMin]
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block reset_tree_net_$count]
  [$root findITerm X] connect $root_net
  [$root findITerm A] connect $driver
  foreach item $items {
    [lindex $item 2] connect $root_net
  }
  foreach iterm $others {
    $iterm connect $driver
  }
  lappend cells [$root getName]
  lappend wires [$root_net getName]
  incr count

  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $wires]
  utl::info FLW 1131 "reset tree: [$driver getName] drives [llength $resets] reset pins through\
    [llength $cells] buffers, [llength $buffers] taken out, [llength $others] other pins ahead of the root"
}
