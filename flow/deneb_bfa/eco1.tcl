# ============================================================================
# eco1.tcl
# ECO 1, loop freeze, in spare cells and metal
# ============================================================================

source $::env(FLOW_ROOT)/common/eco_util.tcl

set started [clock milliseconds]
set work    $::env(ECO_DIR)
set report  $::env(ECO_REPORT)
file mkdir $work

# ----------------------------------------------------------------------------
# Libraries, layout and modes
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
  }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
# Registers of the change
# ----------------------------------------------------------------------------

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# The register whose name, without escapes, is NAME followed by the
# synthesis suffix. Its polarity is 1 where the register resets to 1: the
# scan flop resets to 0, so such a register holds its complement.
proc find_register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    set plain [plain_name $inst]
    if {[string first "$name\$" $plain] == 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 980 "eco1: [llength $found] registers match $name"
  }
  set inst [lindex $found 0]
  set inverted [regexp {\$_[A-Z]*_PP1P?_$} [plain_name $inst]]
  return [list $inst $inverted]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 981 "eco1: [plain_name $inst]/$pin is not connected"
  }
  $iterm getNet
}

# kp_shift is cfg_work[9:6] and ki_shift cfg_work[13:10].
set field_bits {kp {6 7 8 9} ki {10 11 12 13}}
set bit_inst {}
set bit_inverted {}
dict for {field bits} $field_bits {
  foreach bit $bits {
    lassign [find_register $block "u_ring/cfg_work\[$bit\]"] inst inverted
    dict set bit_inst $bit $inst
    dict set bit_inverted $bit $inverted
  }
}

# The held flag is bit 43 of the update context: last, close, first and
# held stand above pos (11 bits), est (16), integ (14) and pair (2).
lassign [find_register $block {u_fll_pi/context_25[43]}] held_source
lassign [find_register $block {u_fll_pi/context_26[43]}] held_sink
set held_net [pin_net $held_source Q]
if {[pin_net $held_sink D] ne $held_net} {
  utl::error FLW 983 "eco1: [plain_name $held_sink]/D is not driven by [plain_name $held_source]/Q"
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

set kinds {nand2 nor2 inv buf mux2 dfrbp}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([0-9]+)_([a-z0-9]+)$} [plain_name $inst] -> column row kind]
      && $kind in $kinds} {
    dict set groups spare_${column}_$row $kind $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc group_centre {cells} {
  set xs {}
  set ys {}
  dict for {kind inst} $cells {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A group serves only if every gate that the plan takes is free: still on
# its tie nets, with an open output.
proc group_free {cells} {
  foreach kind {nand2 nor2 inv mux2} {
    if {![dict exists $cells $kind]} {
      return 0
    }
    set inst [dict get $cells $kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^spare_[0-9]+_[0-9]+_(low|high)$} [$net getName]]} {
          return 0
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

set candidates {}
dict for {group cells} $groups {
  if {[group_free $cells]} {
    dict set candidates $group [group_centre $cells]
  }
}

# Each role is served by one group: kp and ki each AND their field, and
# held ORs the two results into the held flag. The groups are chosen for
# the least Manhattan distance from each group to the pins it serves and
# between the groups.
set role_pins {kp {} ki {} held {}}
foreach bit {6 7 8 9} {
  dict lappend role_pins kp [centre [dict get $bit_inst $bit]]
}
foreach bit {10 11 12 13} {
  dict lappend role_pins ki [centre [dict get $bit_inst $bit]]
}
dict lappend role_pins held [centre $held_source] [centre $held_sink]

proc role_cost {point pins} {
  set sum 0
  foreach pin $pins {
    incr sum [distance $point $pin]
  }
  return $sum
}

set best {}
set best_cost {}
set ranking {}
dict for {kp_group kp_point} $candidates {
  dict for {ki_group ki_point} $candidates {
    if {$ki_group eq $kp_group} {
      continue
    }
    dict for {held_group held_point} $candidates {
      if {$held_group in [list $kp_group $ki_group]} {
        continue
      }
      set cost [expr {[role_cost $kp_point [dict get $role_pins kp]]
                      + [role_cost $ki_point [dict get $role_pins ki]]
                      + [role_cost $held_point [dict get $role_pins held]]
                      + [distance $kp_point $held_point] + [distance $ki_point $held_point]}]
      lappend ranking [list $cost $kp_group $ki_group $held_group]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [dict create kp $kp_group ki $ki_group held $held_group]
      }
    }
  }
}
if {$best eq ""} {
  utl::error FLW 984 "eco1: fewer than three free spare groups"
}
set ranking [lrange [lsort -integer -index 0 $ranking] 0 4]
dict for {role group} $best {
  utl::info FLW 985 "eco1: role $role in $group at [lmap v [dict get $candidates $group] {format %.1f [expr {double($v) / $dbu}]}]"
}

# ----------------------------------------------------------------------------
# Nets of the register bits
# ----------------------------------------------------------------------------

# Layers of a net's wires and vias
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      dict set layers [[$via getTopLayer] getName] 1
      dict set layers [[$via getBottomLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  dict keys $layers
}

# Nets that carry a bit: the flop's output and the outputs of the buffers
# and inverters behind it, each as {net complemented}.
proc bit_carriers {net complemented} {
  set found [list [list $net $complemented]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set flip [expr {$kind eq "inv" ? !$complemented : $complemented}]
        lappend found {*}[bit_carriers [$output getNet] $flip]
      }
    }
  }
  return $found
}

proc net_distance {net point} {
  set nearest {}
  foreach iterm [$net getITerms] {
    set d [distance [centre [$iterm getInst]] $point]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
    }
  }
  return $nearest
}

# A literal pN is bit N and nN its complement. It is taken from the carrier
# of that polarity nearest to the group of its role whose wires keep off
# the grid's layers, so that routing it again leaves those layers as they
# are, and that has room for one more load under the fanout limit.
set frozen_layers $::env(ECO_FROZEN_LAYERS)
set literals {}
dict for {role bits} $field_bits {
  set point [dict get $candidates [dict get $best $role]]
  foreach bit $bits {
    set q_net [pin_net [dict get $bit_inst $bit] Q]
    set carriers [bit_carriers $q_net [dict get $bit_inverted $bit]]
    foreach polarity {p n} complemented {0 1} {
      set chosen {}
      foreach carrier $carriers {
        lassign $carrier net inverted
        set on_grid 0
        foreach layer [wire_layers $net] {
          if {$layer in $frozen_layers} {
            set on_grid 1
          }
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$inverted != $complemented || $on_grid || $loads >= $::env(ECO_MAX_FANOUT)} {
          continue
        }
        set d [net_distance $net $point]
        if {$chosen eq "" || $d < [lindex $chosen 1]} {
          set chosen [list $net $d]
        }
      }
      if {$chosen ne ""} {
        dict set literals $polarity$bit $chosen
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

proc worst_paths {scenes} {
  set table {}
  foreach scene $scenes {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        dict set table $scene $side [list none - -]
        continue
      }
      dict set table $scene $side [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $table
}

eco_parasitics $work before $scenes
set slack_before [worst_paths $scenes]
set electrical_before [eco_electrical]

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# Changes from here on are followed by the incremental global route.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
global_route -start_incremental

# A wire's length, size and box, which change where the router moves it
proc wire_signatures {block} {
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set found [$net getName] [list [$wire getLength] [$wire count] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

set cells_before [eco_instances $block]
set wires_before [wire_signatures $block]

# Signals of the plan: a register bit's net, a new net, or the group's tie
# low net for a constant 0.
set signals [dict create held_25 $held_net]
dict for {name entry} $literals {
  dict set signals $name [lindex $entry 0]
}

proc new_signal {block name} {
  upvar signals signals
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 986 "eco1: net $name exists"
  }
  dict set signals $name [odb::dbNet_create $block $name]
}

# Gate plan, one line a pin: role, cell kind, pin and signal. pN is bit N
# of the configuration and nN its complement. A mux2 gives S ? A1 : A0.
set plan {
  kp    nand2  A   p8
  kp    nand2  B   p9
  kp    nand2  Y   eco1_kp89_n
  kp    mux2   S   n7
  kp    mux2   A0  p6
  kp    mux2   A1  low
  kp    mux2   X   eco1_kp67
  kp    inv    A   eco1_kp67
  kp    inv    Y   eco1_kp67_n
  kp    nor2   A   eco1_kp89_n
  kp    nor2   B   eco1_kp67_n
  kp    nor2   Y   eco1_kp
  ki    nor2   A   n11
  ki    nor2   B   n12
  ki    nor2   Y   eco1_ki1112
  ki    mux2   S   n13
  ki    mux2   A0  p10
  ki    mux2   A1  low
  ki    mux2   X   eco1_ki1013
  ki    nand2  A   eco1_ki1112
  ki    nand2  B   eco1_ki1013
  ki    nand2  Y   eco1_ki_n
  held  mux2   S   eco1_ki_n
  held  mux2   A0  eco1_kp
  held  mux2   A1  low
  held  mux2   X   eco1_freeze
  held  nor2   A   held_25
  held  nor2   B   eco1_freeze
  held  nor2   Y   eco1_held_n
  held  inv    A   eco1_held_n
  held  inv    Y   eco1_held
}

# A literal that no net offers in the polarity of the plan is made from
# the other polarity by the inverter of its role's group, where the role
# leaves that free.
set inverted_literals {}
foreach {role kind pin signal} $plan {
  if {![regexp {^([pn])([0-9]+)$} $signal -> polarity bit] || [dict exists $signals $signal]} {
    continue
  }
  set other [expr {$polarity eq "p" ? "n" : "p"}]$bit
  set inverter_used 0
  foreach {plan_role plan_kind plan_pin plan_signal} $plan {
    if {$plan_role eq $role && $plan_kind eq "inv"} {
      set inverter_used 1
    }
  }
  if {$inverter_used || ![dict exists $signals $other]} {
    continue
  }
  set plan [lmap word $plan { expr {$word eq $signal ? "eco1_$signal" : $word} }]
  lappend plan $role inv A $other $role inv Y eco1_$signal
  lappend inverted_literals $signal
}

foreach {role kind pin signal} $plan {
  if {[string match eco1_* $signal] && ![dict exists $signals $signal]} {
    new_signal $block $signal
  } elseif {$signal ne "low" && ![dict exists $signals $signal]} {
    utl::error FLW 982 "eco1: no net carries $signal off the layers $frozen_layers"
  }
}

# The held flop's functional input moves to the new flag. Its scan input
# stays on the old one, so the chain is unchanged.
set held_d [$held_sink findITerm D]
$held_d disconnect
$held_d connect [dict get $signals eco1_held]

# A net that loses a pin loses its wires too, since they still reach that
# pin. A net that only gains pins keeps its wires, which also keeps those
# on TopMetal1.
set used {}
set touched [dict create [$held_net getName] lost]
foreach {role kind pin signal} $plan {
  set group [dict get $best $role]
  set inst [dict get $groups $group $kind]
  dict set used [plain_name $inst] [list $group $role [[$inst getMaster] getName]]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$signal eq "low"} {
    if {$old eq "NULL" || [$old getName] ne "${group}_low"} {
      utl::error FLW 987 "eco1: [plain_name $inst]/$pin is not on ${group}_low"
    }
    continue
  }
  set net [dict get $signals $signal]
  if {$old ne "NULL"} {
    dict set touched [$old getName] lost
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] [expr {[$net getWire] eq "NULL" ? "new" : "gained"}]
  }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The changed nets are routed below the grid's layers. The router may still
# move a wire of another net near a spare's pin, which the report lists.
set reroute_layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
dict for {name kind} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$kind eq "lost" && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set_net_routing -layers $reroute_layers [get_nets [$net getName]]
}
global_route -end_incremental

set route_args [list -output_drc $work/eco1_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
set antenna_faults [check_antennas]
if {$antenna_faults} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  set antenna_faults [check_antennas]
}
set routing_faults [eco_drc_count $work/eco1_drc.rpt]
# The groups' tie nets keep their other inputs, and their dont_touch again.
dict for {name kind} $touched {
  if {[regexp {^spare_[0-9]+_[0-9]+_(low|high)$} $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Timing after and results
# ----------------------------------------------------------------------------

set cells_after [eco_instances $block]
set changes [eco_cell_changes $cells_before $cells_after]
set moved {}
dict for {name signature} [wire_signatures $block] {
  if {![dict exists $touched $name]
      && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature)} {
    lappend moved $name
  }
}

eco_parasitics $work after $scenes
set slack_after [worst_paths $scenes]
set electrical_after [eco_electrical]

write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)

# Slack of the paths through the change
proc endpoint_slack {pin side} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side -sort_by_slack] 0]
  expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}
}

proc ns {value} {
  expr {$value eq "none" ? "none" : [format %.3f $value]}
}

set out [open $report w]
puts $out "design              $::env(DESIGN_NAME)"
puts $out "change              ECO 1, loop freeze"
puts $out "start               [file tail $::env(ECO_START)]"
puts $out "run time            [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
puts $out ""
puts $out "# Groups by role, the five cheapest choices (Manhattan um)"
foreach entry $ranking {
  lassign $entry cost kp ki held
  puts $out [format "%-6s %10.1f  kp %-12s ki %-12s held %-12s" choice [expr {double($cost) / $dbu}] $kp $ki $held]
}
puts $out ""
puts $out "# Spare cells used"
puts $out [format "%-6s %-22s %-14s %-6s %-16s" "" instance group role master]
dict for {name entry} $used {
  puts $out [format "%-6s %-22s %-14s %-6s %-16s" spare $name {*}$entry]
}
puts $out ""
puts $out "# Configuration bits, N the bit and pN or nN its polarity"
dict for {name entry} $literals {
  if {$name in $plan} {
    puts $out [format "%-8s %-6s %-40s %8.1f um from its group" literal $name [[lindex $entry 0] getName] [expr {double([lindex $entry 1]) / $dbu}]]
  }
}
puts $out ""
puts $out "# Nets routed again"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set pins [llength [$net getITerms]]
  puts $out [format "%-6s %-40s %-7s %4d pins" net $name [dict get $touched $name] $pins]
}
foreach name $moved {
  puts $out [format "%-6s %-40s %-7s" net $name moved]
}
puts $out ""
puts $out "# Worst slack in ns and its path, before and after"
foreach scene $scenes {
  foreach side {max min} check {setup hold} {
    lassign [dict get $slack_before $scene $side] was
    lassign [dict get $slack_after $scene $side] now from to
    puts $out [format "%-6s %-6s %-6s %-6s %8s %8s  %s -> %s" slack [dict get $scene_mode $scene] \
      [dict get $::eco_scene_corner $scene] $check [ns $was] [ns $now] $from $to]
  }
}
puts $out ""
puts $out "# Changed endpoints, worst slack in ns over every mode and corner"
foreach pin [list "[plain_name $held_sink]/D"] {
  puts $out [format "%-6s %-44s setup %8s hold %8s" endpoint $pin [endpoint_slack $pin max] [endpoint_slack $pin min]]
}
puts $out ""
foreach kind {max_slew max_capacitance max_fanout} was $electrical_before now $electrical_after {
  puts $out [format "%-11s %-16s %8d %8d" violations $kind $was $now]
}
foreach kind {added removed resized moved} {
  puts $out [format "%-18s %8d" "cells $kind" [llength [dict get $changes $kind]]]
}
puts $out [format "%-18s %8d" "spares used" [dict size $used]]
puts $out [format "%-18s %8d" "nets routed" [dict size $touched]]
puts $out [format "%-18s %8d" "nets moved" [llength $moved]]
puts $out [format "%-18s %8d" "routing faults" $routing_faults]
puts $out [format "%-18s %8d" "antenna faults" $antenna_faults]
close $out

utl::info FLW 988 "eco1: [dict size $used] spares used, [dict size $touched] nets routed, report in $report"
set cell_changes [tcl::mathop::+ {*}[lmap {kind entries} $changes { llength $entries }]]
if {$cell_changes} {
  utl::error FLW 989 "eco1: $cell_changes cells added, removed, resized or moved"
}
if {[eco_no_worse $electrical_before $electrical_after] == 0} {
  utl::error FLW 991 "eco1: slew, capacitance and fanout violations went from $electrical_before to $electrical_after"
}
if {$routing_faults || $antenna_faults} {
  utl::error FLW 990 "eco1: $routing_faults routing and $antenna_faults antenna faults left"
}
