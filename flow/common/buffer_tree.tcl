# ============================================================================
# buffer_tree.tcl
# Balanced buffer trees for high-fanout nets
# ============================================================================

proc tree_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_buffer_inst {inst} {
  expr {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc tree_pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cuts along the wider side into as few groups as the limit allows, each
# cut at the share of the groups on either side
proc tree_split {items limit} {
  tree_cut $items [expr {([llength $items] + $limit - 1) / $limit}]
}

proc tree_cut {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set left [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $left / $parts)}]
  concat [tree_cut [lrange $sorted 0 $cut-1] $left] [tree_cut [lrange $sorted $cut end] [expr {$parts - $left}]]
}

# Smallest buffer for the group's wire and pins, in fF
proc tree_buffer_master {group} {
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

proc tree_new_index {prefix} {
  if {![info exists ::tree_index($prefix)]} {
    set ::tree_index($prefix) 0
  }
  return [incr ::tree_index($prefix)]
}

# Runs a script with the instance's dont_touch lifted, so that a pin of a
# tree built before, or of a spare, can move
proc tree_untouched {inst script} {
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch $touched
}

proc tree_inverter_inst {inst} {
  expr {[regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

# Buffers from the leaves up to at most fanout items, which are returned
proc tree_levels {items prefix fanout cells_var wires_var} {
  upvar $cells_var cells $wires_var wires
  set block [ord::get_db_block]
  set db    [ord::get_db]
  while {[llength $items] > $fanout} {
    set next {}
    # A partition pin gets a diode before global routing
    # (pre_global_route.tcl), which counts as a second load.
    set groups {}
    foreach group [tree_split $items $fanout] {
      set weight [llength $group]
      foreach item $group {
        if {[[[[lindex $item 2] getInst] getMaster] isBlock]} {
          incr weight
        }
      }
      lappend groups {*}[expr {$weight > $fanout ? [tree_cut $group 2] : [list $group]}]
    }
    foreach group $groups {
      if {[llength $group] > $fanout} {
        utl::error FLW 1134 "buffer tree: a group of [llength $group] pins over the fanout of $fanout"
      }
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
      set index [tree_new_index $prefix]
      set inst [odb::dbInst_create $block [$db findMaster [tree_buffer_master $group]] ${prefix}_$index]
      $inst setLocation {*}$spot
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}_net_$index]
      [$inst findITerm X] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        tree_untouched [$iterm getInst] {$iterm connect $net}
      }
      lappend next [concat $spot [list [$inst findITerm A]]]
      lappend cells [$inst getName]
      lappend wires [$net getName]
    }
    set items $next
  }
  return $items
}

# ----------------------------------------------------------------------------
# Tree on one net
# ----------------------------------------------------------------------------

# Takes out the buffers and inverters behind the net, then drives every pin
# that the leaf rule accepts through groups of at most fanout pins, up to a
# root beside the source: a buffer for the pins that saw the net's own
# polarity, an inverter for those behind an odd number of inverters. Pins
# that the rule refuses, such as enable gates behind a reset, stay ahead of
# the roots. Cells and nets are dont_touch, so the later repairs leave the
# tree as built.
proc build_buffer_tree {driver leaf_rule prefix fanout root_master} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  # Old buffers and inverters
  set removed {}
  set nets {}
  set leaves {{} {}}
  set others {{} {}}
  set kept 0
  set queue [list $driver 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {([tree_buffer_inst $inst] || [tree_inverter_inst $inst])
          && [llength [[[tree_output_iterm $inst] getNet] getBTerms]] == 0} {
        lappend removed $inst
        lappend nets [[tree_output_iterm $inst] getNet]
        lappend queue [lindex $nets end] [expr {[tree_inverter_inst $inst] ? 1 - $parity : $parity}]
      } elseif {[{*}$leaf_rule $iterm]} {
        lset leaves $parity [concat [lindex $leaves $parity] [list $iterm]]
      } elseif {$net ne $driver} {
        lset others $parity [concat [lindex $others $parity] [list $iterm]]
      } else {
        incr kept
      }
    }
  }
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }
  foreach iterm [concat {*}$leaves {*}$others] {
    if {[$iterm getNet] ne "NULL"} {
      tree_untouched [$iterm getInst] {$iterm disconnect}
    }
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # Roots beside the source, an instance or a port
  set source [$driver getFirstOutput]
  if {$source ne "NULL"} {
    set source_box [[$source getInst] getBBox]
  } else {
    set source_box [[lindex [$driver getBTerms] 0] getBBox]
  }
  set core [$block getCoreArea]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max([$source_box xMax], [$core xMin]), [$core xMax] - $margin)}]
  set y [expr {min(max([$source_box yMin], [$core yMin]), [$core yMax] - $margin)}]

  set cells {}
  set wires {}
  foreach parity {0 1} master [list $root_master [string map {_buf_ _inv_} $root_master]] {
    set items [lmap iterm [lindex $leaves $parity] {concat [tree_pin_center $iterm] [list $iterm]}]
    set inverted [lindex $others $parity]
    if {$parity == 0} {
      foreach iterm $inverted {
        tree_untouched [$iterm getInst] {$iterm connect $driver}
      }
      set inverted {}
    }
    if {[llength $items] == 0 && [llength $inverted] == 0} {
      continue
    }
    set items [tree_levels $items $prefix $fanout cells wires]
    set index [tree_new_index $prefix]
    set root [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$index]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block ${prefix}_net_$index]
    [$root findITerm [expr {$parity ? "Y" : "X"}]] connect $root_net
    [$root findITerm A] connect $driver
    foreach item $items {
      set iterm [lindex $item 2]
      tree_untouched [$iterm getInst] {$iterm connect $root_net}
    }
    foreach iterm $inverted {
      tree_untouched [$iterm getInst] {$iterm connect $root_net}
    }
    lappend cells [$root getName]
    lappend wires [$root_net getName]
  }

  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $wires]
  utl::info FLW 1131 "buffer tree: [$driver getName] drives [llength [lindex $leaves 0]] pins and\
    [llength [lindex $leaves 1]] inverted pins through [llength $cells] cells, [llength $removed] taken out,\
    [expr {$kept + [llength [concat {*}$others]]}] other pins ahead of the roots"
  return [llength $cells]
}
