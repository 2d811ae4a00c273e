# ============================================================================
# eco_util.tcl
# Timing, layout and sizing procs of the ECO stage
# ============================================================================

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Writes the layout as DEF, extracts it in a session of its own and reads
# each corner's SPEF into the scenes of that corner. The extraction runs in
# OpenROAD, as sign-off's does. The router's own extraction read a median
# 10% more capacitance a net on the partition of run R4, and read setup
# 0.06 ns worse and hold 0.007 ns better than sign-off there.
proc extract_corners {def spef_dir log} {
  file mkdir $spef_dir
  set scales {}
  foreach corner $::env(CORNERS) {
    lappend scales $corner [dict get $::env(RC_CAP_SCALE) $corner]
  }
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_DIR=$spef_dir EXTRACT_SCALES=$scales \
                openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                $::env(FLOW_ROOT)/common/extract.tcl > $log 2>@1}]} {
    utl::error FLW 960 "extraction of $def failed, see $log"
  }
}

proc eco_parasitics {work label scenes} {
  set def $work/$label.def
  set spef_dir $work/$label
  write_def $def
  extract_corners $def $spef_dir $work/$label.extract.log
  foreach scene $scenes {
    read_spef -corner $scene $spef_dir/[dict get $::eco_scene_corner $scene].spef
  }
  file delete $def
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Worst slack of a scene over every path group, or "none" if no path is
# constrained.
proc eco_worst_slack {side scene} {
  set worst none
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# {scene {setup SLACK hold SLACK}} of every scene
proc eco_slack_table {scenes} {
  set table {}
  foreach scene $scenes {
    dict set table $scene [dict create setup [eco_worst_slack max $scene] hold [eco_worst_slack min $scene]]
  }
  return $table
}

# {pin slack} of each endpoint whose worst slack over all scenes lies
# below the limit
proc eco_violations {side limit} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack >= $limit} {
      continue
    }
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

proc eco_electrical {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# Worst setup or hold slack at a pin in one scene, or "none"
proc eco_pin_slack {pin side scene} {
  set worst none
  foreach end [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $scene] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Layout snapshots
# ----------------------------------------------------------------------------

# {instance {master x y orientation status}} of every instance
proc eco_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set found [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $found
}

# {net pins} of every signal net, the pins sorted by name
proc eco_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# {added {...} removed {...} resized {...} moved {...}} between two
# instance snapshots. Each entry is {name old_master new_master}.
proc eco_cell_changes {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added [list $name - [lindex $now 0]]
      continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      dict lappend changes resized [list $name [lindex $was 0] [lindex $now 0]]
    } elseif {[lrange $was 1 3] ne [lrange $now 1 3]} {
      dict lappend changes moved [list $name [lindex $was 0] [lindex $now 0]]
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed [list $name [lindex $was 0] -]
    }
  }
  return $changes
}

# Nets that have detailed wires
proc eco_wired_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set found [$net getName] 1
    }
  }
  return $found
}

proc eco_box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Removes every filler and returns each as {name master box location
# orientation status}.
proc eco_remove_fillers {block} {
  set removed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::env(FILL_CELLS)} {
      continue
    }
    lappend removed [list [$inst getName] [$master getName] [eco_box $inst] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
  return $removed
}

# Puts back each removed filler that none of the boxes overlaps.
proc eco_restore_fillers {block fillers covered} {
  set db [ord::get_db]
  foreach filler $fillers {
    lassign $filler name master box location orientation status
    lassign $box x0 y0 x1 y1
    set free 1
    foreach other $covered {
      lassign $other u0 v0 u1 v1
      if {$x1 > $u0 && $x0 < $u1 && $y1 > $v0 && $y0 < $v1} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orientation
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
}

# Violations in a report of detailed_route, which is empty when there are
# none. Text ahead of the first entry stops the stage, because the report
# is then not in the form that this count reads.
proc eco_drc_count {file} {
  if {![file exists $file]} {
    utl::error FLW 966 "eco: detailed_route wrote no report $file"
  }
  set count 0
  set input [open $file r]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    } elseif {[string trim $line] ne "" && $count == 0} {
      utl::error FLW 967 "eco: unparsed line in $file: $line"
    }
  }
  close $input
  return $count
}

# ----------------------------------------------------------------------------
# Sizing for hold
# ----------------------------------------------------------------------------

# Family and speed rank of a cell: the rank falls with drive strength, and
# for the delay cells with their delay, so a lower rank is a slower cell.
proc eco_cell_rank {name} {
  if {[regexp {^(.*dlygate4sd)([0-9]+)(_[0-9]+)$} $name -> stem delay drive]} {
    return [list $stem$drive [expr {-$delay}]]
  }
  if {[regexp {^(.*)_([0-9]+)$} $name -> stem drive]} {
    return [list $stem $drive]
  }
  return [list $name 0]
}

# Slower cells of the same family, the nearest first
proc eco_slower_cells {master} {
  lassign [eco_cell_rank $master] family rank
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      lassign [eco_cell_rank $name] other_family other_rank
      if {$other_family ne $family || $other_rank >= $rank} {
        continue
      }
      if {[eco_is_dont_use $name] || [get_lib_cells -quiet $name] eq ""} {
        continue
      }
      lappend found [list $other_rank $name]
    }
  }
  lmap item [lsort -real -decreasing -index 0 $found] { lindex $item 1 }
}

# Worst setup slack over every scene
proc eco_worst_setup {} {
  set worst none
  foreach end [find_timing_paths -path_delay max -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each endpoint that misses the hold margin gets slower cells on its worst
# path, one cell at a time. A swap stays only if it leaves setup met, adds
# no slew, capacitance or fanout violation and no hold miss elsewhere. The
# swaps of an endpoint are taken back unless together they meet the margin,
# which leaves that endpoint to buffering. Returns {instance old new} of
# each kept swap.
proc eco_size_for_hold {margin setup_floor endpoint_limit} {
  set kept {}
  set misses [eco_violations min $margin]
  set electrical [eco_electrical]
  set count 0
  dict for {pin slack} $misses {
    if {[incr count] > $endpoint_limit} {
      break
    }
    set end [lindex [find_timing_paths -to [get_pins $pin] -path_delay min] 0]
    if {$end eq "" || [set slack [get_property $end slack]] >= $margin} {
      continue
    }
    set points [get_property $end points]
    set start_inst [[get_property [lindex $points 0] pin] instance]
    set end_inst [[get_property [lindex $points end] pin] instance]
    set cells {}
    foreach point [lrange $points 1 end-1] {
      set inst [[get_property $point pin] instance]
      if {$inst eq $start_inst || $inst eq $end_inst} {
        continue
      }
      dict set cells [get_full_name $inst] $inst
    }
    set swaps {}
    set current $slack
    dict for {name inst} $cells {
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
        continue
      }
      set master [[$db_inst getMaster] getName]
      set best ""
      set best_slack $current
      foreach candidate [eco_slower_cells $master] {
        replace_cell $inst $candidate
        set trial [eco_pin_worst_hold $pin]
        if {$trial > $best_slack && [eco_worst_setup] >= $setup_floor
            && [eco_no_worse $electrical [eco_electrical]]
            && [eco_no_new_misses $misses [eco_violations min $margin]]} {
          set best $candidate
          set best_slack $trial
        }
        replace_cell $inst $master
      }
      if {$best ne ""} {
        replace_cell $inst $best
        lappend swaps [list $inst $master $best]
        set current $best_slack
        if {$current >= $margin} {
          break
        }
      }
    }
    if {$current >= $margin} {
      foreach swap $swaps {
        lappend kept [list [get_full_name [lindex $swap 0]] {*}[lrange $swap 1 2]]
      }
      set misses [eco_violations min $margin]
    } else {
      foreach swap [lreverse $swaps] {
        replace_cell [lindex $swap 0] [lindex $swap 1]
      }
      if {[llength $swaps]} {
        utl::info FLW 961 "eco: sizing reached [format %.3f $current] ns at $pin, left to buffering"
      }
    }
  }
  return $kept
}

proc eco_pin_worst_hold {pin} {
  set end [lindex [find_timing_paths -to [get_pins $pin] -path_delay min] 0]
  get_property $end slack
}

proc eco_no_worse {before after} {
  foreach was $before now $after {
    if {$now > $was} {
      return 0
    }
  }
  return 1
}

# Every endpoint that misses now missed before, by at least as much
proc eco_no_new_misses {before after} {
  dict for {pin slack} $after {
    if {![dict exists $before $pin] || $slack < [dict get $before $pin] - 1e-4} {
      return 0
    }
  }
  return 1
}

proc eco_is_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
