# ============================================================================
# eco_metal.tcl
# Spare cell and metal-only change procs
# ============================================================================

# ----------------------------------------------------------------------------
# Names and points
# ----------------------------------------------------------------------------

proc eco_plain_name {object} {
  string map {\\ {}} [$object getName]
}

# The register whose name, without escapes, is NAME followed by the
# synthesis suffix. Its polarity is 1 where the register resets to 1: the
# scan flop resets to 0, so such a register holds its complement.
proc eco_find_register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    set plain [eco_plain_name $inst]
    if {[string first "$name\$" $plain] == 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1100 "eco: [llength $found] registers match $name"
  }
  set inst [lindex $found 0]
  set inverted [regexp {\$_[A-Z]*_PP1P?_$} [eco_plain_name $inst]]
  return [list $inst $inverted]
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1101 "eco: [eco_plain_name $inst]/$pin is not connected"
  }
  $iterm getNet
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_um {value} {
  format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

set ::eco_spare_kinds {nand2 nor2 inv buf mux2 dfrbp}

# {group {kind instance}} of every spare group
proc eco_spare_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([0-9]+)_([a-z0-9]+)$} [eco_plain_name $inst] -> column row kind]
        && $kind in $::eco_spare_kinds} {
      dict set groups spare_${column}_$row $kind $inst
    }
  }
  return $groups
}

proc eco_group_centre {cells} {
  set xs {}
  set ys {}
  dict for {kind inst} $cells {
    lassign [eco_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc eco_tie_net {net} {
  regexp {^spare_[0-9]+_[0-9]+_(low|high)$} [$net getName]
}

# A spare cell is free while every input but the flop's clock is on its
# group's tie nets and its output is open.
proc eco_cell_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![eco_tie_net $net]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc eco_group_free {cells kinds} {
  foreach kind $kinds {
    if {![dict exists $cells $kind] || ![eco_cell_free [dict get $cells $kind]]} {
      return 0
    }
  }
  return 1
}

# {group centre} of each group whose cells of the given kinds are all free
proc eco_free_groups {groups kinds} {
  set found {}
  dict for {group cells} $groups {
    if {[eco_group_free $cells $kinds]} {
      dict set found $group [eco_group_centre $cells]
    }
  }
  return $found
}

# {group distance} of the free groups nearest a point, the nearest first
proc eco_groups_near {candidates point count} {
  set found {}
  dict for {group centre} $candidates {
    lappend found [list $group [eco_distance $centre $point]]
  }
  lrange [lsort -integer -index 1 $found] 0 [expr {$count - 1}]
}

proc eco_role_cost {point pins} {
  set sum 0
  foreach pin $pins {
    incr sum [eco_distance $point $pin]
  }
  return $sum
}

# Assigns each role a group of its own, for the least Manhattan distance
# from each group to the pins of its role and between the groups of linked
# roles. CANDIDATES holds {role {group centre}}, ROLE_PINS {role points}
# and LINKS pairs of roles. Returns the KEEP cheapest as {cost {role
# group}}, the cheapest first. No term is negative, so a partial choice
# that already costs more than the last one kept is dropped.
proc eco_assign_groups {candidates role_pins links keep} {
  set ::eco_ranking {}
  eco_assign_next $candidates $role_pins $links $keep [dict keys $role_pins] {} 0
  return $::eco_ranking
}

proc eco_assign_next {candidates role_pins links keep roles chosen cost} {
  if {![llength $roles]} {
    lappend ::eco_ranking [list $cost $chosen]
    set ::eco_ranking [lrange [lsort -integer -index 0 $::eco_ranking] 0 [expr {$keep - 1}]]
    return
  }
  set role [lindex $roles 0]
  set taken [dict values $chosen]
  dict for {group point} [dict get $candidates $role] {
    if {$group in $taken} {
      continue
    }
    set total [expr {$cost + [eco_role_cost $point [dict get $role_pins $role]]}]
    foreach link $links {
      lassign $link first second
      set other [expr {$first eq $role ? $second : ($second eq $role ? $first : "")}]
      if {$other ne "" && [dict exists $chosen $other]} {
        incr total [eco_distance $point [dict get $candidates $other [dict get $chosen $other]]]
      }
    }
    if {[llength $::eco_ranking] >= $keep && $total > [lindex $::eco_ranking end 0]} {
      continue
    }
    eco_assign_next $candidates $role_pins $links $keep [lrange $roles 1 end] \
      [dict merge $chosen [list $role $group]] $total
  }
}

# ----------------------------------------------------------------------------
# Bit carriers
# ----------------------------------------------------------------------------

# Layers of a net's wires and vias
proc eco_wire_layers {net} {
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
proc eco_bit_carriers {net complemented} {
  set found [list [list $net $complemented]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set flip [expr {$kind eq "inv" ? !$complemented : $complemented}]
        lappend found {*}[eco_bit_carriers [$output getNet] $flip]
      }
    }
  }
  return $found
}

proc eco_net_distance {net point} {
  set nearest {}
  foreach iterm [$net getITerms] {
    set d [eco_distance [eco_centre [$iterm getInst]] $point]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
    }
  }
  return $nearest
}

proc eco_net_loads {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# The carrier of the wanted polarity nearest a point whose wires keep off
# the frozen layers, so that routing it again leaves those as they are,
# and that takes LOADS more loads under the fanout limit. PLANNED holds
# {net loads} already promised to other gates. Returns {net distance}, or
# nothing where no carrier serves.
proc eco_pick_carrier {carriers complemented point frozen_layers max_fanout loads {planned {}}} {
  set chosen {}
  foreach carrier $carriers {
    lassign $carrier net inverted
    if {$inverted != $complemented} {
      continue
    }
    set on_frozen 0
    foreach layer [eco_wire_layers $net] {
      if {$layer in $frozen_layers} {
        set on_frozen 1
      }
    }
    set promised [expr {[dict exists $planned [$net getName]] ? [dict get $planned [$net getName]] : 0}]
    if {$on_frozen || [eco_net_loads $net] + $promised + $loads > $max_fanout} {
      continue
    }
    set d [eco_net_distance $net $point]
    if {$chosen eq "" || $d < [lindex $chosen 1]} {
      set chosen [list $net $d]
    }
  }
  return $chosen
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# A plan script states its change with the eco_plan procs. A gate's signal
# is low or high (its group's tie nets), a register of the plan by name
# (its bit) or with a leading ! (its complement), a net named by
# eco_plan_net, or else a new net of that name.
set ::eco_plan [dict create prefix eco registers {} nets {} roles {} links {} gates {} moves {} bits {}]

proc eco_plan_register {name pattern} {
  lassign [eco_find_register [ord::get_db_block] $pattern] inst inverted
  dict set ::eco_plan registers $name [list $inst $inverted]
  return $inst
}

proc eco_plan_net {name net} {
  dict set ::eco_plan nets $name $net
}

# The registers whose pins a role's group serves
proc eco_plan_role {role args} {
  foreach name $args {
    if {![dict exists $::eco_plan registers $name]} {
      utl::error FLW 1102 "eco: role $role names $name, which is no register of the plan"
    }
  }
  dict set ::eco_plan roles $role $args
}

# A net of the change joins the groups of two roles.
proc eco_plan_link {first second} {
  dict set ::eco_plan links [linsert [dict get $::eco_plan links] end [list $first $second]]
}

proc eco_plan_gate {role kind pin signal} {
  if {$kind ni $::eco_spare_kinds} {
    utl::error FLW 1103 "eco: $kind is no spare cell kind ($::eco_spare_kinds)"
  }
  dict set ::eco_plan gates [linsert [dict get $::eco_plan gates] end [list $role $kind $pin $signal]]
}

# A register's pin leaves its net for a signal of the plan.
proc eco_plan_move {name pin signal} {
  if {![dict exists $::eco_plan registers $name]} {
    utl::error FLW 1104 "eco: $name is no register of the plan"
  }
  dict set ::eco_plan moves [linsert [dict get $::eco_plan moves] end [list $name $pin $signal]]
}

# Prefix of the nets that the change makes for itself
proc eco_plan_prefix {prefix} {
  dict set ::eco_plan prefix $prefix
}

# {register complemented} of a register bit, or nothing for another signal
proc eco_bit_signal {signal} {
  set complemented [string match !* $signal]
  set name [string trimleft $signal !]
  if {[dict exists $::eco_plan registers $name]} {
    return [list $name $complemented]
  }
  if {$complemented} {
    utl::error FLW 1105 "eco: $signal is the complement of no register of the plan"
  }
  return {}
}

proc eco_new_signal {signal} {
  expr {$signal ni {low high} && ![dict exists $::eco_plan nets $signal] && [eco_bit_signal $signal] eq ""}
}

# Chooses the groups of the roles. Each role takes a group whose cells of
# the kinds its gates use are free. Returns the KEEP cheapest choices.
proc eco_choose_groups {groups keep} {
  set kinds {}
  set seen {}
  foreach gate [dict get $::eco_plan gates] {
    lassign $gate role kind pin
    if {![dict exists $::eco_plan roles $role]} {
      utl::error FLW 1106 "eco: gate $kind/$pin is in role $role, which the plan does not state"
    }
    if {[dict exists $seen "$role $kind $pin"]} {
      utl::error FLW 1107 "eco: pin $kind/$pin of role $role is given twice"
    }
    dict set seen "$role $kind $pin" 1
    dict set kinds $role $kind 1
  }
  set candidates {}
  set role_pins {}
  dict for {role names} [dict get $::eco_plan roles] {
    if {![dict exists $kinds $role]} {
      utl::error FLW 1108 "eco: role $role has no gate"
    }
    dict set candidates $role [eco_free_groups $groups [dict keys [dict get $kinds $role]]]
    dict set role_pins $role [lmap name $names { eco_centre [lindex [dict get $::eco_plan registers $name] 0] }]
  }
  set ranking [eco_assign_groups $candidates $role_pins [dict get $::eco_plan links] $keep]
  if {![llength $ranking]} {
    utl::error FLW 1109 "eco: too few free spare groups for the roles [dict keys $role_pins]"
  }
  return $ranking
}

# Finds a carrier for each register bit of the gates, near the group of
# the gate's role. A bit that no carrier gives in the wanted polarity is
# made from the other polarity by the group's inverter, where the role
# leaves that free. Returns {role signal net distance} of each bit taken.
proc eco_find_bits {groups chosen frozen_layers max_fanout} {
  set gates [dict get $::eco_plan gates]
  set uses {}
  foreach gate $gates {
    lassign $gate role kind pin signal
    if {[eco_bit_signal $signal] ne ""} {
      dict incr uses [list $role $signal]
    }
  }

  # Bits in the wanted polarity
  set planned {}
  set taken {}
  set missing {}
  dict for {key loads} $uses {
    lassign $key role signal
    lassign [eco_bit_signal $signal] name complemented
    lassign [dict get $::eco_plan registers $name] inst inverted
    set point [eco_group_centre [dict get $groups [dict get $chosen $role]]]
    set carriers [eco_bit_carriers [eco_pin_net $inst Q] $inverted]
    set pick [eco_pick_carrier $carriers $complemented $point $frozen_layers $max_fanout $loads $planned]
    if {$pick eq ""} {
      lappend missing [list $role $signal $carriers $point]
      continue
    }
    dict incr planned [[lindex $pick 0] getName] $loads
    dict set ::eco_plan bits $role $signal [lindex $pick 0]
    lappend taken [list $role $signal {*}$pick]
  }

  # Bits made by an inverter
  foreach entry $missing {
    lassign $entry role signal carriers point
    lassign [eco_bit_signal $signal] name complemented
    set group [dict get $chosen $role]
    set cells [dict get $groups $group]
    set other [expr {$complemented ? $name : "!$name"}]
    set inverter_used [llength [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $gates $role] inv]]
    if {[dict exists $::eco_plan bits $role $other]} {
      set net [dict get $::eco_plan bits $role $other]
      set promised [expr {[dict exists $planned [$net getName]] ? [dict get $planned [$net getName]] : 0}]
      set pick [expr {[eco_net_loads $net] + $promised < $max_fanout ? [list $net [eco_net_distance $net $point]] : ""}]
    } else {
      set pick [eco_pick_carrier $carriers [expr {!$complemented}] $point $frozen_layers $max_fanout 1 $planned]
    }
    if {$pick eq "" || $inverter_used || ![dict exists $cells inv] || ![eco_cell_free [dict get $cells inv]]} {
      utl::error FLW 1110 "eco: no net carries $signal near $group off the layers $frozen_layers\
        under the fanout limit of $max_fanout"
    }
    set made [dict get $::eco_plan prefix]_[expr {$complemented ? "n" : "p"}]_$name
    set gates [lmap gate $gates {
      lassign $gate gate_role kind pin gate_signal
      expr {$gate_role eq $role && $gate_signal eq $signal ? [list $role $kind $pin $made] : $gate}
    }]
    lappend gates [list $role inv A $other] [list $role inv Y $made]
    dict incr planned [[lindex $pick 0] getName]
    if {![dict exists $::eco_plan bits $role $other]} {
      dict set ::eco_plan bits $role $other [lindex $pick 0]
      lappend taken [list $role $other {*}$pick]
    }
  }
  dict set ::eco_plan gates $gates
  return $taken
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# An edit of a dont_touch net is refused. Such a net is released for the
# change and kept in ::eco_held, so that it can be held again after routing.
proc eco_release_net {net} {
  if {[$net isDoNotTouch]} {
    dict set ::eco_held [$net getName] 1
    $net setDoNotTouch 0
  }
}

# Moves a pin to a net and keeps the touched nets in ::eco_touched: lost
# where a net gave up a pin, new where it had no wire, and gained else.
proc eco_wire_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      return
    }
    dict set ::eco_touched [$old getName] lost
    eco_release_net $old
    $iterm disconnect
  }
  eco_release_net $net
  $iterm connect $net
  if {![dict exists $::eco_touched [$net getName]]} {
    dict set ::eco_touched [$net getName] [expr {[$net getWire] eq "NULL" ? "new" : "gained"}]
  }
}

# The net of a signal: a new net, a named net or a role's bit
proc eco_signal_net {made role signal} {
  foreach {table key} [list $made $signal [dict get $::eco_plan nets] $signal [dict get $::eco_plan bits] [list $role $signal]] {
    if {[dict exists $table {*}$key]} {
      return [dict get $table {*}$key]
    }
  }
  utl::error FLW 1111 "eco: signal $signal has no net in role $role"
}

# Makes the plan's change on the chosen groups. A net that loses a pin
# loses its wires when it is routed again, since they still reach that
# pin. A net that only gains pins keeps its wires, those on the frozen
# layers too. Returns {instance {group role master}} of each spare used.
proc eco_apply_plan {block groups chosen} {
  set ::eco_touched {}
  set ::eco_held {}
  set made {}
  foreach item [concat [dict get $::eco_plan moves] [dict get $::eco_plan gates]] {
    set signal [lindex $item end]
    if {[eco_new_signal $signal] && ![dict exists $made $signal]} {
      if {[$block findNet $signal] ne "NULL"} {
        utl::error FLW 1112 "eco: net $signal exists"
      }
      dict set made $signal [odb::dbNet_create $block $signal]
      dict set ::eco_touched $signal new
    }
  }

  foreach move [dict get $::eco_plan moves] {
    lassign $move name pin signal
    set inst [lindex [dict get $::eco_plan registers $name] 0]
    if {[eco_bit_signal $signal] ne ""} {
      utl::error FLW 1113 "eco: $name/$pin can move to a net of the plan or a new net, not to $signal"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1114 "eco: [eco_plain_name $inst] has no pin $pin"
    }
    eco_wire_pin $iterm [eco_signal_net $made "" $signal]
  }

  set used {}
  foreach gate [dict get $::eco_plan gates] {
    lassign $gate role kind pin signal
    set group [dict get $chosen $role]
    set inst [dict get $groups $group $kind]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1114 "eco: [eco_plain_name $inst] has no pin $pin"
    }
    dict set used [eco_plain_name $inst] [list $group $role [[$inst getMaster] getName]]
    $inst setDoNotTouch 0
    if {$signal in {low high}} {
      set net [$block findNet ${group}_$signal]
      if {$net eq "NULL"} {
        utl::error FLW 1115 "eco: group $group has no tie net ${group}_$signal"
      }
    } else {
      set net [eco_signal_net $made $role $signal]
    }
    eco_wire_pin $iterm $net
  }

  dict for {name net} $made {
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    set loads [expr {[llength [$net getITerms]] - $drivers}]
    if {$drivers != 1 || $loads < 1} {
      utl::error FLW 1116 "eco: new net $name has $drivers drivers and $loads loads"
    }
  }
  return $used
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Takes the wires off every touched net that lost a pin and holds each
# touched net to the given layers, within global_route -start_incremental
# and -end_incremental.
proc eco_reroute_nets {block layers} {
  dict for {name kind} $::eco_touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$kind eq "lost" && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set_net_routing -layers $layers [get_nets $name]
  }
}

# Detailed route, and antenna repair by metal bridges alone, since a diode
# is a change of the base layers. Returns {routing_faults antenna_faults}.
proc eco_detailed_route {drc_report seed rounds} {
  set route_args [list -output_drc $drc_report -or_seed $seed -verbose 1]
  detailed_route {*}$route_args
  set antenna_faults [check_antennas]
  for {set round 1} {$antenna_faults && $round <= $rounds} {incr round} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
    set antenna_faults [check_antennas]
  }
  list [eco_drc_count $drc_report] $antenna_faults
}

# Length, size and box of each wire, which change where the router moves it
proc eco_wire_signatures {block} {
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

# Untouched nets whose wires the router changed
proc eco_moved_nets {block before} {
  set moved {}
  dict for {name signature} [eco_wire_signatures $block] {
    if {![dict exists $::eco_touched $name]
        && (![dict exists $before $name] || [dict get $before $name] ne $signature)} {
      lappend moved $name
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# {scene {max {slack from to} min {...}}} of the worst path of each scene
proc eco_worst_paths {scenes} {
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

# Worst slack at a pin over every scene, in ns
proc eco_endpoint_slack {pin side} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side -sort_by_slack] 0]
  expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}
}

proc eco_ns {value} {
  expr {$value eq "none" ? "none" : [format %.3f $value]}
}
