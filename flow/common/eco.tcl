# ============================================================================
# eco.tcl
# Timing repair of the routed layout in every mode
# ============================================================================

source $::env(FLOW_ROOT)/common/eco_util.tcl

set started   [clock milliseconds]
set results   $::env(RESULTS_DIR)
set work      $::env(OBJECTS_DIR)/eco
set report    $::env(REPORTS_DIR)/eco.rpt
set margin    $::env(ECO_HOLD_MARGIN)
set repair_on $::env(ECO_REPAIR)
set watched   [expr {[info exists ::env(ECO_REPORT_PINS)] ? $::env(ECO_REPORT_PINS) : {}}]
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : {}}]
file mkdir $work

# ----------------------------------------------------------------------------
# Libraries, layout and modes
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
  }
}
read_db $results/5_route.odb
set block [ord::get_db_block]

# One session holds every mode, each with a scene a corner. The constraints
# pick their mode from TIMING_MODE when they are read, so they are read once
# for each mode into that mode alone.
set scenes {}
set ::eco_scene_corner {}
set scene_mode {}
foreach mode $::env(ECO_MODES) {
  set_mode $mode
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend scenes ${mode}_$corner
    dict set ::eco_scene_corner ${mode}_$corner $corner
    dict set scene_mode ${mode}_$corner $mode
  }
}

eco_parasitics $work before $scenes

set ::clock_tree_built 1
foreach mode $::env(ECO_MODES) {
  set ::env(TIMING_MODE) $mode
  read_sdc -mode $mode $::env(FLOW_SDC)
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

proc eco_state {scenes watched margin} {
  set state [dict create slack [eco_slack_table $scenes] \
    setup [dict size [eco_violations max 0.0]] hold [dict size [eco_violations min $margin]] \
    electrical [eco_electrical] pins {}]
  foreach pin $watched {
    foreach scene $scenes {
      foreach side {max min} {
        dict set state pins $pin $scene $side [eco_pin_slack $pin $side $scene]
      }
    }
  }
  return $state
}

set before [eco_state $scenes $watched $margin]
set violations [expr {[dict get $before setup] + [dict get $before hold]
                      + [tcl::mathop::+ {*}[dict get $before electrical]]}]
utl::info FLW 962 "eco: [dict get $before setup] setup and [dict get $before hold] hold endpoints below\
  0 and $margin ns, slew, capacitance and fanout violations [dict get $before electrical]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A round repairs on estimated wires for the changed nets, so it runs again
# where the extracted layout still misses, up to ECO_ROUNDS times.
set cells_start [eco_instances $block]
set sized_for_hold {}
set touched {}
set routing_faults 0
set antenna_faults 0
set round 0

while {$violations && $repair_on && $round < $::env(ECO_ROUNDS)} {
  incr round
  set cells_before [eco_instances $block]
  set nets_before  [eco_nets $block]
  set wired_before [eco_wired_nets $block]
  set round_touched {}
  set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
  if {[info exists ::env(GRT_ADJUST_TOPMETAL1)]} {
    set_global_routing_layer_adjustment TopMetal1 $::env(GRT_ADJUST_TOPMETAL1)
  }
  set layers [list -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
  if {[info exists ::env(CLOCK_MIN_LAYER)]} {
    lappend layers -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
  }
  set_routing_layers {*}$layers

  # The rows are full of fillers, which leaves repair no site for a new
  # cell. They come out here, and each one that no changed cell covers is
  # put back as it was after legalization.
  set fillers [eco_remove_fillers $block]
  global_route -start_incremental

  # Electrical limits. The buffer trees' cells and nets are dont_touch, so
  # that repair keeps them balanced, and repair_design passes over a tree
  # net that breaks the slew limit. A net that is still over the limit
  # after a round is freed, with its driver, for the next one.
  if {$round > 1} {
    sta::with_output_to_variable slew_report {report_check_types -max_slew -violators}
    foreach line [split $slew_report "\n"] {
      if {![regexp {^\s*(\S+)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL" || ![$net isDoNotTouch]} {
        continue
      }
      $net setDoNotTouch 0
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        [$driver getInst] setDoNotTouch 0
      }
      utl::info FLW 974 "eco: tree net [$net getName] freed for repair, over the slew limit at $inst_name/$pin_name"
    }
    puts $slew_report
  }
  # repair_design buffers and sizes for the limits alone, and sizes the
  # driver of a net that it buffers to the new load, however long the wire
  # that it keeps: in run V2 it took an inverter that drives 0.9 mm from
  # size 8 to size 1, and the 512x32 block's worst setup from +0.968 to
  # +0.297 ns. Setup repair then takes the worst setup back to where the
  # round found it, where that was above 0 ns.
  if {[tcl::mathop::+ {*}[dict get $before electrical]]} {
    set setup_found [eco_worst_setup]
    repair_design -verbose
    if {$setup_found > 0.0 && [eco_worst_setup] < $setup_found} {
      utl::info FLW 975 "eco: worst setup [format %.3f [eco_worst_setup]] ns after the electrical repair,\
 repaired to [format %.3f $setup_found] ns"
      repair_timing -setup -setup_margin $setup_found -skip_buffer_removal -verbose
    }
  }

  # Setup, sizing first
  if {[dict size [eco_violations max 0.0]]} {
    repair_timing -setup -setup_margin 0.0 -skip_buffering -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -verbose
  }
  if {[dict size [eco_violations max 0.0]]} {
    repair_timing -setup -setup_margin 0.0 -verbose
  }

  # Hold, sizing first. Neither step takes setup below 0 ns, or below the
  # worst setup slack where that is already lower.
  if {[dict size [eco_violations min $margin]]} {
    set setup_floor [expr {min(0.0, [eco_worst_setup])}]
    lappend sized_for_hold {*}[eco_size_for_hold $margin $setup_floor 200]
  }
  if {[dict size [eco_violations min $margin]]} {
    repair_timing -hold -hold_margin $margin -setup_margin 0.0 {*}$hold_args -verbose
  }

  # --------------------------------------------------------------------------
  # Legalization of the changed cells
  # --------------------------------------------------------------------------

  # Cells that were not changed are locked while the placer runs and get
  # their own status back after it.
  set changes [eco_cell_changes $cells_before [eco_instances $block]]
  set moving {}
  foreach kind {added resized moved} {
    foreach entry [dict get $changes $kind] {
      dict set moving [lindex $entry 0] 1
    }
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }

  set covered {}
  dict for {name _} $moving {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend covered [eco_box $inst]
    }
  }
  eco_restore_fillers $block $fillers $covered
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
  check_placement -verbose

  # Timing as repair left it, with the changed nets estimated
  if {$round == 1} {
    set repaired [eco_state $scenes $watched $margin]
  }

  # --------------------------------------------------------------------------
  # Routing of the changed nets
  # --------------------------------------------------------------------------

  # A net is routed again where its pins changed or moved, and where repair
  # took its wires off on its own.
  set cells_after [eco_instances $block]
  set nets_after  [eco_nets $block]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins
        || [dict exists $wired_before $name] && [[$block findNet $name] getWire] eq "NULL"} {
      dict set round_touched $name 1
    }
  }
  dict for {name now} $cells_after {
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 0 3] eq [lrange $now 0 3]} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $nets_after [$net getName]]} {
        dict set round_touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $round_touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched $name 1
  }
  utl::info FLW 963 "eco: round $round, [dict size $round_touched] nets to route again"
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
  detailed_route {*}$route_args
  set antenna_faults [check_antennas]
  for {set pass 1} {$antenna_faults && $pass <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
    set antenna_faults [check_antennas]
  }
  set routing_faults [eco_drc_count $::env(REPORTS_DIR)/eco_drc.rpt]
  global_connect

  eco_parasitics $work after_$round $scenes
  set extracted [eco_state $scenes $watched $margin]
  set violations [expr {[dict get $extracted setup] + [dict get $extracted hold]
                        + [tcl::mathop::+ {*}[dict get $extracted electrical]]}]
  utl::info FLW 969 "eco: round $round leaves [dict get $extracted setup] setup and [dict get $extracted hold] hold endpoints"
}

# ----------------------------------------------------------------------------
# Timing after and results
# ----------------------------------------------------------------------------

# Fillers are counted, the other cells listed.
set changes [eco_cell_changes $cells_start [eco_instances $block]]
set fillers_removed 0
set fillers_placed 0
dict for {kind entries} $changes {
  dict set changes $kind [lmap entry $entries {
    if {[lindex $entry 1] in $::env(FILL_CELLS)} {
      incr fillers_removed
      continue
    }
    if {[lindex $entry 2] in $::env(FILL_CELLS)} {
      incr fillers_placed
      continue
    }
    set entry
  }]
}
set change_count [tcl::mathop::+ {*}[lmap {kind entries} $changes { llength $entries }]]

if {$change_count || $fillers_removed || $fillers_placed} {
  set after [eco_state $scenes $watched $margin]
  if {![info exists repaired]} {
    set repaired $after
  }
  write_db $results/6_1_fill.odb
  set result changed
} else {
  # An unchanged layout is passed on as it came, also where repair only
  # took wires off that were then routed again.
  set after $before
  set repaired $before
  set touched {}
  set routing_faults 0
  set antenna_faults 0
  file copy -force $results/5_route.odb $results/6_1_fill.odb
  if {!$violations} {
    set result "unchanged, no violation"
  } elseif {!$repair_on} {
    set result "unchanged, repair off"
  } else {
    set result "unchanged, no repair found"
  }
}
file copy -force $results/5_route.sdc $results/6_1_fill.sdc

# A copy keeps its source's date, which would leave make's target older
# than its inputs.
file mtime $results/6_1_fill.odb [clock seconds]
file mtime $results/6_1_fill.sdc [clock seconds]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc eco_ns {value} {
  expr {$value eq "none" ? "none" : [format %.3f $value]}
}

set out [open $report w]
puts $out "design              $::env(DESIGN_NAME)"
puts $out "result              $result"
puts $out "hold margin         [format %.3f $margin] ns"
puts $out "repair rounds       $round"
puts $out "run time            [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
puts $out ""
puts $out "# Worst slack in ns, setup and recovery, hold and removal"
puts $out [format "%-8s %-6s %-8s %12s %12s %12s %12s" "" mode corner setup_before setup_after hold_before hold_after]
foreach scene $scenes {
  puts $out [format "%-8s %-6s %-8s %12s %12s %12s %12s" slack [dict get $scene_mode $scene] \
    [dict get $::eco_scene_corner $scene] \
    [eco_ns [dict get $before slack $scene setup]] [eco_ns [dict get $after slack $scene setup]] \
    [eco_ns [dict get $before slack $scene hold]] [eco_ns [dict get $after slack $scene hold]]]
}
puts $out ""
puts $out "# Violations: endpoints below 0 ns of setup or the hold margin, pins over a limit"
puts $out [format "%-11s %-16s %8s %8s" "" kind before after]
foreach kind {setup hold} {
  puts $out [format "%-11s %-16s %8d %8d" violations $kind [dict get $before $kind] [dict get $after $kind]]
}
foreach kind {max_slew max_capacitance max_fanout} was [dict get $before electrical] now [dict get $after electrical] {
  puts $out [format "%-11s %-16s %8d %8d" violations $kind $was $now]
}
if {[llength $watched]} {
  puts $out ""
  puts $out "# Watched pins, slack in ns; estimated is before the changed nets were routed"
  puts $out [format "%-4s %-40s %-6s %-8s %-6s %10s %10s %10s" "" pin mode corner check before estimated after]
  foreach pin $watched {
    foreach scene $scenes {
      foreach side {max min} check {setup hold} {
        puts $out [format "%-4s %-40s %-6s %-8s %-6s %10s %10s %10s" pin $pin [dict get $scene_mode $scene] \
          [dict get $::eco_scene_corner $scene] $check [eco_ns [dict get $before pins $pin $scene $side]] \
          [eco_ns [dict get $repaired pins $pin $scene $side]] [eco_ns [dict get $after pins $pin $scene $side]]]
      }
    }
  }
}
puts $out ""
puts $out "# Changed cells, fillers left out"
puts $out [format "%-5s %-8s %-40s %-24s %-24s" "" kind instance old_master new_master]
foreach kind {added resized removed moved} {
  foreach entry [dict get $changes $kind] {
    puts $out [format "%-5s %-8s %-40s %-24s %-24s" cell $kind {*}$entry]
  }
}
foreach kind {added resized removed moved} {
  puts $out [format "%-18s %8d" "cells $kind" [llength [dict get $changes $kind]]]
}
puts $out [format "%-18s %8d" "cells changed" $change_count]
puts $out [format "%-18s %8d" "sized for hold" [llength $sized_for_hold]]
puts $out [format "%-18s %8d" "fillers removed" $fillers_removed]
puts $out [format "%-18s %8d" "fillers placed" $fillers_placed]
puts $out [format "%-18s %8d" "nets routed" [dict size $touched]]
puts $out [format "%-18s %8d" "routing faults" $routing_faults]
puts $out [format "%-18s %8d" "antenna faults" $antenna_faults]
close $out

utl::info FLW 964 "eco: $result, $change_count cells changed, report in $report"
set left [expr {[dict get $after setup] + [dict get $after hold] + [tcl::mathop::+ {*}[dict get $after electrical]]}]
if {$left} {
  utl::warn FLW 968 "eco: [dict get $after setup] setup and [dict get $after hold] hold endpoints and\
    [tcl::mathop::+ {*}[dict get $after electrical]] limit violations are left"
}
if {$routing_faults} {
  utl::error FLW 965 "eco: $routing_faults routing violations left, see $::env(REPORTS_DIR)/eco_drc.rpt"
}
