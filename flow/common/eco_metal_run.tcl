# ============================================================================
# eco_metal_run.tcl
# Metal-only change of a routed database by a plan
# ============================================================================

source $::env(FLOW_ROOT)/common/eco_util.tcl
source $::env(FLOW_ROOT)/common/eco_metal.tcl

set started [clock milliseconds]
set work    $::env(ECO_DIR)
set report  $::env(ECO_REPORT)
set dry     [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)}]
file mkdir $work [file dirname $report]

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

# A dry run only chooses groups and bits, which needs no timing.
if {!$dry} {
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $file
    }
  }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Plan, groups and bits
# ----------------------------------------------------------------------------

source $::env(ECO_PLAN)

set groups  [eco_spare_groups $block]
set ranking [eco_choose_groups $groups 5]
set chosen  [lindex $ranking 0 1]
dict for {role group} $chosen {
  utl::info FLW 1120 "eco: role $role in $group at [lmap v [eco_group_centre [dict get $groups $group]] { eco_um $v }]"
}

set frozen_layers $::env(ECO_FROZEN_LAYERS)
set bits [eco_find_bits $groups $chosen $frozen_layers $::env(ECO_MAX_FANOUT)]

set lines {}
lappend lines "design              $::env(DESIGN_NAME)"
lappend lines "plan                [file tail $::env(ECO_PLAN)]"
lappend lines "start               [file tail $::env(ECO_START)]"
lappend lines "run                 [expr {$dry ? "dry, groups and bits only" : "change, route and timing"}]"
lappend lines ""
lappend lines "# Groups by role, the five cheapest choices (Manhattan um)"
foreach entry $ranking {
  lassign $entry cost choice
  lappend lines [format "%-6s %10s  %s" choice [eco_um $cost] \
    [string trimright [join [lmap {role group} $choice { format "%s %-12s" $role $group }] "  "]]]
}
lappend lines ""
lappend lines "# Register bits by role, ! for the complement"
foreach bit $bits {
  lassign $bit role signal net distance
  lappend lines [format "%-8s %-6s %-12s %-40s %8s um from its group" bit $role $signal [$net getName] [eco_um $distance]]
}

if {$dry} {
  set out [open $report w]
  puts $out [join $lines "\n"]
  close $out
  utl::info FLW 1121 "eco: dry run, [dict size $chosen] groups and [llength $bits] bits, report in $report"
  exit
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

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
set ::clock_tree_built 1
foreach mode $::env(ECO_MODES) {
  set ::env(TIMING_MODE) $mode
  read_sdc -mode $mode $::env(FLOW_SDC)
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

eco_parasitics $work before $scenes
set slack_before [eco_worst_paths $scenes]
set electrical_before [eco_electrical]

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# Changes from here on are followed by the incremental global route.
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
global_route -start_incremental

set cells_before [eco_instances $block]
set wires_before [eco_wire_signatures $block]
set used [eco_apply_plan $block $groups $chosen]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The changed nets are routed below the frozen layers. The router may still
# move a wire of another net near a spare's pin, which the report lists.
eco_reroute_nets $block $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -end_incremental
lassign [eco_detailed_route $work/eco_drc.rpt $::env(OR_SEED) $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] \
  routing_faults antenna_faults

# The groups' tie nets keep their other inputs, and they and every other
# net released for the change are dont_touch again.
dict for {name held} $::eco_held {
  [$block findNet $name] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Timing after and results
# ----------------------------------------------------------------------------

set changes [eco_cell_changes $cells_before [eco_instances $block]]
set moved [eco_moved_nets $block $wires_before]

eco_parasitics $work after $scenes
set slack_after [eco_worst_paths $scenes]
set electrical_after [eco_electrical]

write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)

lappend lines ""
lappend lines "# Spare cells used"
lappend lines [format "%-6s %-22s %-14s %-8s %-16s" "" instance group role master]
dict for {name entry} $used {
  lappend lines [format "%-6s %-22s %-14s %-8s %-16s" spare $name {*}$entry]
}
lappend lines ""
lappend lines "# Nets routed again"
foreach name [lsort [dict keys $::eco_touched]] {
  set pins [llength [[$block findNet $name] getITerms]]
  lappend lines [format "%-6s %-40s %-7s %4d pins" net $name [dict get $::eco_touched $name] $pins]
}
foreach name $moved {
  lappend lines [format "%-6s %-40s %-7s" net $name moved]
}
lappend lines ""
lappend lines "# Worst slack in ns and its path, before and after"
foreach scene $scenes {
  foreach side {max min} check {setup hold} {
    lassign [dict get $slack_before $scene $side] was
    lassign [dict get $slack_after $scene $side] now from to
    lappend lines [format "%-6s %-6s %-6s %-6s %8s %8s  %s -> %s" slack [dict get $scene_mode $scene] \
      [dict get $::eco_scene_corner $scene] $check [eco_ns $was] [eco_ns $now] $from $to]
  }
}

# The moved register pins and the inputs of spare flops are the new
# endpoints.
lappend lines ""
lappend lines "# Changed endpoints, worst slack in ns over every mode and corner"
set endpoints {}
foreach move [dict get $::eco_plan moves] {
  lassign $move name pin
  lappend endpoints [eco_plain_name [lindex [dict get $::eco_plan registers $name] 0]]/$pin
}
foreach gate [dict get $::eco_plan gates] {
  lassign $gate role kind pin
  if {$kind eq "dfrbp" && $pin eq "D"} {
    lappend endpoints [eco_plain_name [dict get $groups [dict get $chosen $role] dfrbp]]/D
  }
}
foreach pin $endpoints {
  lappend lines [format "%-8s %-44s setup %8s hold %8s" endpoint $pin [eco_endpoint_slack $pin max] [eco_endpoint_slack $pin min]]
}
lappend lines ""
foreach kind {max_slew max_capacitance max_fanout} was $electrical_before now $electrical_after {
  lappend lines [format "%-11s %-16s %8d %8d" violations $kind $was $now]
}
foreach kind {added removed resized moved} {
  lappend lines [format "%-18s %8d" "cells $kind" [llength [dict get $changes $kind]]]
}
lappend lines [format "%-18s %8d" "spares used" [dict size $used]]
lappend lines [format "%-18s %8d" "nets routed" [dict size $::eco_touched]]
lappend lines [format "%-18s %8d" "nets moved" [llength $moved]]
lappend lines [format "%-18s %8d" "routing faults" $routing_faults]
lappend lines [format "%-18s %8d" "antenna faults" $antenna_faults]
lappend lines [format "%-18s %8.1f s" "run time" [expr {([clock milliseconds] - $started) / 1000.0}]]

set out [open $report w]
puts $out [join $lines "\n"]
close $out

utl::info FLW 1122 "eco: [dict size $used] spares used, [dict size $::eco_touched] nets routed, report in $report"
set cell_changes [tcl::mathop::+ {*}[lmap {kind entries} $changes { llength $entries }]]
if {$cell_changes} {
  utl::error FLW 1123 "eco: $cell_changes cells added, removed, resized or moved"
}
if {[eco_no_worse $electrical_before $electrical_after] == 0} {
  utl::error FLW 1124 "eco: slew, capacitance and fanout violations went from $electrical_before to $electrical_after"
}
if {$routing_faults || $antenna_faults} {
  utl::error FLW 1125 "eco: $routing_faults routing and $antenna_faults antenna faults left"
}
