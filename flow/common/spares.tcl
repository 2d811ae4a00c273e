# ============================================================================
# spares.tcl
# Spare cell groups on a grid over the logic
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Obstacles and the north band
# ----------------------------------------------------------------------------

# Soft blockages count as well, because they cover the channels between
# partitions and the strips along the core edge.
set obstacles {}
set band_floor [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [box_list [$inst getBBox]]
    set band_floor [expr {max($band_floor, [[$inst getBBox] yMax])}]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [box_list [$blockage getBBox]]
}

set input_registers {}
set input_patterns [expr {[info exists ::env(SPARE_BAND_REGISTERS)] ? $::env(SPARE_BAND_REGISTERS) : {}}]
if {[llength $input_patterns]} {
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $input_patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend input_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {![llength $input_registers]} {
    utl::error FLW 961 "spares: no register matches $input_patterns"
  }
}

# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------

set tie_low  [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set masters  [list $tie_low $tie_high]
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "spares: no cell $name"
  }
  lappend masters $master
}
set group_width 0
set group_area  0.0
foreach master $masters {
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set clock_inst_name [join [lrange [split $::env(SPARE_CLOCK_PIN) /] 0 end-1] /]
set clock_pin [lindex [split $::env(SPARE_CLOCK_PIN) /] end]
set clock_inst [$block findInst $clock_inst_name]
if {$clock_inst eq "NULL" || [$clock_inst findITerm $clock_pin] eq "NULL"
    || [[$clock_inst findITerm $clock_pin] getNet] eq "NULL"} {
  utl::error FLW 963 "spares: clock pin $::env(SPARE_CLOCK_PIN) not found or not connected"
}
set clock_net [[$clock_inst findITerm $clock_pin] getNet]

# Registers and the nets on their clock pins. A spare flop takes the clock
# of most registers in its grid cell, so that the block's spares serve the
# ring, the result port and the clock mux as well as the core. Where
# SPARE_UNGATED is set, a register behind a clock gate counts for the
# gate's own clock, since a spare on a bank's gated net would be clocked
# only when the bank loads.
proc ungated_clock {net} {
  if {!$::env(SPARE_UNGATED)} {
    return $net
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [[$gate findITerm CLK] getNet] eq "NULL"} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return $net
}

set ::clocked_registers {}
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || ![$inst isPlaced]
      || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::clocked_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [ungated_clock [$clock_iterm getNet]]]
}

proc local_clock {x y half default} {
  set counts [dict create]
  foreach register $::clocked_registers {
    lassign $register register_x register_y net
    if {abs($register_x - $x) <= $half && abs($register_y - $y) <= $half} {
      dict incr counts $net
    }
  }
  set best $default
  set best_count 0
  dict for {net count} $counts {
    if {$count > $best_count} {
      set best $net
      set best_count $count
    }
  }
  return $best
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc cell_kind {master} {
  regsub {^sg13g2_} [$master getName] {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# A grid point takes a group when the group's row segment, centred on the
# point, is free. Above the highest macro, in the block's north band, a
# point takes one only if its grid cell holds an input register.
set half [expr {$pitch / 2}]
set offset_x $half
set offset_y $half
if {[info exists ::env(SPARE_GRID_OFFSET)]} {
  lassign $::env(SPARE_GRID_OFFSET) offset_x offset_y
  set offset_x [expr {round($offset_x * $dbu)}]
  set offset_y [expr {round($offset_y * $dbu)}]
}
set report {}
set counts [dict create logic 0 band 0]
set clock_counts [dict create]
set spare_flops {}
set cells 0
for {set row_index 0} {[$core yMin] + $row_index * $pitch + $offset_y < [$core yMax]} {incr row_index} {
  set y [expr {[$core yMin] + $row_index * $pitch + $offset_y}]
  for {set column 0} {[$core xMin] + $column * $pitch + $offset_x < [$core xMax]} {incr column} {
    set x [expr {[$core xMin] + $column * $pitch + $offset_x}]

    set region logic
    if {$y > $band_floor} {
      set region band

      # The band's lowest rows carry the buses into the partitions' north
      # windows. A group there left a gcell edge a track over (runs R9 and
      # R11, 30 um above the partitions).
      if {$y - $band_floor < round($::env(SPARE_BAND_CLEARANCE) * $dbu)} {
        continue
      }
    }
    if {$region in $::env(SPARE_REGISTER_REGIONS)} {
      set near 0
      foreach register $input_registers {
        lassign $register register_x register_y
        if {abs($register_x - $x) <= $half && abs($register_y - $y) <= $half} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
    }

    set place ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$y < [$row_box yMin] || $y >= [$row_box yMax]} {
        continue
      }
      set site_width [[$row getSite] getWidth]
      set start [expr {[$row_box xMin] + round(double($x - $group_width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
      set box [list $start [$row_box yMin] [expr {$start + $group_width}] [$row_box yMax]]
      if {$start < [$row_box xMin] || [lindex $box 2] > [$row_box xMax]} {
        continue
      }
      set free 1
      foreach obstacle $obstacles {
        if {[box_overlaps $box $obstacle]} {
          set free 0
          break
        }
      }
      if {$free} {
        set place [list $box [$row getOrient]]
        break
      }
    }
    if {$place eq ""} {
      continue
    }
    lassign $place box orient

    set prefix [format "spare_%02d_%02d" $column $row_index]
    set low  [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set cell_x [lindex $box 0]
    set group_clock [local_clock $x $y $half $clock_net]
    set group {}
    foreach master $masters {
      set inst [odb::dbInst_create $block $master ${prefix}_[cell_kind $master]]
      $inst setOrient $orient
      $inst setLocation $cell_x [lindex $box 1]
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      lappend group $inst
    }

    # Pins named in SPARE_HIGH_PINS are tied high and the rest low, which
    # keeps each tie cell within the fanout limit of 8.
    [output_iterm [lindex $group 0]] connect $low
    [output_iterm [lindex $group 1]] connect $high
    foreach inst [lrange $group 2 end] {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $group_clock
        } elseif {[$mterm getName] in $::env(SPARE_HIGH_PINS)} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }

    # The flop stays free, because the tree builder stops at a dont_touch
    # sink (ODB-0370).
    foreach inst $group {
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    dict incr counts $region
    incr cells [llength $group]
    dict incr clock_counts [$group_clock getName]
    lappend spare_flops [lindex $group end]
    lappend report [format "%-14s %-6s %9.2f %9.2f  %s" $prefix $region \
      [expr {double([lindex $box 0]) / $dbu}] [expr {double([lindex $box 1]) / $dbu}] [$group_clock getName]]
  }
}

if {![llength $report]} {
  utl::error FLW 964 "spares: no free grid point at a pitch of $::env(SPARE_PITCH) um"
}

# A clock domain of SPARE_MIN_DOMAIN registers or more that won no group
# takes over the flop of the group nearest to its registers' centre, from a
# domain that keeps another.
set domains [dict create]
foreach register $::clocked_registers {
  lassign $register register_x register_y net
  dict lappend domains [$net getName] [list $register_x $register_y]
}
dict for {net points} $domains {
  if {[llength $points] < $::env(SPARE_MIN_DOMAIN) || [dict exists $clock_counts $net]} {
    continue
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  set best_distance 0
  foreach flop $spare_flops {
    set iterm [$flop findITerm CLK]
    if {[dict get $clock_counts [[$iterm getNet] getName]] < 2} {
      continue
    }
    set box [$flop getBBox]
    set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  set iterm [$best findITerm CLK]
  dict incr clock_counts [[$iterm getNet] getName] -1
  $iterm disconnect
  $iterm connect [$block findNet $net]
  dict incr clock_counts $net
  set group [join [lrange [split [$best getName] _] 0 2] _]
  set report [lmap line $report {
    if {[lindex $line 0] eq $group} {
      format "%-14s %-6s %9.2f %9.2f  %s" {*}[lrange $line 0 3] $net
    } else {
      set line
    }
  }]
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set groups [llength $report]
set summary [format "%d groups (%d in the logic, %d in the band), %d cells, %.1f um2" $groups \
  [dict get $counts logic] [dict get $counts band] $cells [expr {$groups * $group_area}]]
set report_file [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report_file [format "%-14s %-6s %9s %9s  %s" group region x y clock]
foreach line $report {
  puts $report_file $line
}
set clocks [join [lmap {net count} $clock_counts {format "%s %d" $net $count}] ", "]
puts $report_file "# $summary, flops by clock net: $clocks"
close $report_file
utl::info FLW 960 "spares: $summary, flops by clock net: $clocks"
