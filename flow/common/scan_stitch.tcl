# ============================================================================
# scan_stitch.tcl
# Stitch scan chains by location after global placement
# ============================================================================

source $::env(FLOW_ROOT)/common/scan_util.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set max_length   $::env(SCAN_MAX_LENGTH)
set async_inputs [env_list SCAN_ASYNC_INPUTS]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set domains [dict create]
foreach inst [scan_flops $block] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  dict lappend domains [clock_domain $inst] $inst
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# Every domain first gets the chains that its length limit needs, and the
# ports left over go one at a time to the domain with the longest chains.
set ports [env_list SCAN_PORTS]
set chain_count [dict create]
set needed 0
dict for {domain flops} $domains {
  set count [expr {([llength $flops] + $max_length - 1) / $max_length}]
  dict set chain_count $domain $count
  incr needed $count
}
if {$needed > [llength $ports]} {
  utl::error FLW 920 "scan: $needed chains needed, [llength $ports] scan ports"
}
for {set spare [expr {[llength $ports] - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chain_count $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------

# Flops are ordered along a serpentine over bands of the layout, and each
# chain takes a run of the order, so that its flops are neighbours.
set band [expr {round(40.0 * $dbu)}]
proc serpentine_key {inst band} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}

proc compare_keys {a b} {
  foreach ka $a kb $b {
    if {$ka < $kb} {
      return -1
    }
    if {$ka > $kb} {
      return 1
    }
  }
  return 0
}

# Net of a scan port, past the buffer that port buffering may have put on it.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set cell [[lindex $loads 0] getInst]
      if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        set net [[$cell findITerm X] getNet]
      }
    }
  }
  return $net
}

# The flop that a flop's Q feeds alone, through buffers at most. Until
# stitching a scan data pin shares the net of its D pin, so it is not
# counted. The stages of a synchronizer are linked so.
proc sole_follower {inst domain} {
  set net [[$inst findITerm Q] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return ""
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm X] getNet]
      continue
    }
    if {[string match sg13g2_*df* $master] && [[$load getMTerm] getName] eq "D"
        && [clock_domain $cell] eq $domain} {
      return $cell
    }
    return ""
  }
  return ""
}

# Runs of flops that each feed the next alone, as units of the scan order.
# Every synchronizer is such a run, also one whose first stage takes its
# data through logic, like the FIFO's foreign-reset synchronizers.
proc synchronizer_units {flops domain async_inputs} {
  set member [dict create]
  foreach inst $flops {
    dict set member [$inst getName] 1
  }
  set follower [dict create]
  set led [dict create]
  foreach inst $flops {
    set next [sole_follower $inst $domain]
    if {$next ne "" && [dict exists $member [$next getName]] && $next ne $inst} {
      dict set follower [$inst getName] $next
      dict set led [$next getName] 1
    }
  }
  set taken [dict create]
  set units {}
  foreach inst $flops {
    if {![dict exists $follower [$inst getName]] || [dict exists $led [$inst getName]]} {
      continue
    }
    set unit [list $inst]
    dict set taken [$inst getName] 1
    while {[dict exists $follower [[lindex $unit end] getName]]} {
      set next [dict get $follower [[lindex $unit end] getName]]
      if {[dict exists $taken [$next getName]]} {
        break
      }
      lappend unit $next
      dict set taken [$next getName] 1
    }
    lappend units $unit
  }
  foreach inst $flops {
    if {![dict exists $taken [$inst getName]]} {
      lappend units [list $inst]
    }
  }
  return $units
}

set buffer_master [$db findMaster sg13g2_buf_1]
set report {}
set port_index 0
dict for {domain flops} $domains {
  # A synchronizer is placed in the order by its first stage.
  set keyed {}
  foreach unit [synchronizer_units $flops $domain $async_inputs] {
    lappend keyed [list [serpentine_key [lindex $unit 0] $band] $unit]
  }
  set ordered {}
  foreach item [lsort -command {apply {{a b} {compare_keys [lindex $a 0] [lindex $b 0]}}} $keyed] {
    lappend ordered [lindex $item 1]
  }

  # Chains are cut between units only, so that every stage of a
  # synchronizer but the last feeds the next stage and nothing else.
  set chains [dict get $chain_count $domain]
  set target [expr {double([llength $flops]) / $chains}]
  set runs {}
  set run {}
  set placed 0
  foreach unit $ordered {
    set run_end [expr {[llength $runs] + 1}]
    if {[llength $run] && [llength $runs] < $chains - 1
        && $placed + [llength $unit] / 2.0 > $run_end * $target} {
      lappend runs $run
      set run {}
    }
    lappend run $unit
    incr placed [llength $unit]
  }
  lappend runs $run

  foreach units $runs {
    lassign [split [lindex $ports $port_index] :] scan_in scan_out
    incr port_index

    # A chain must not end on the first stage of a synchronizer.
    for {set tail [expr {[llength $units] - 1}]} {$tail > 0} {incr tail -1} {
      set unit [lindex $units $tail]
      if {[llength $unit] > 1 || ![synchronizer_first_stage [lindex $unit 0] $domain $async_inputs]} {
        break
      }
    }
    if {$tail != [llength $units] - 1} {
      set last [lindex $units $tail]
      set units [linsert [lreplace $units $tail $tail] end $last]
    }
    set members [concat {*}$units]
    set last_unit [lindex $units end]
    if {[llength $last_unit] == 1 && [synchronizer_first_stage [lindex $members end] $domain $async_inputs]} {
      utl::error FLW 922 "scan: chain $scan_out ends on a synchronizer"
    }
    if {[llength $members] > $max_length} {
      utl::error FLW 925 "scan: chain $scan_out has [llength $members] flops, over $max_length"
    }

    set previous [port_net $block $scan_in]
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # The chain's last flop drives the scan output through a new buffer in
    # place of the tie-off that the RTL left there.
    set out_net [[$block findBTerm $scan_out] getNet]
    set driver [net_driver $out_net]
    if {$driver ne ""} {
      set old_cell [$driver getInst]
      if {![regexp {^sg13g2_(buf|tie)} [[$old_cell getMaster] getName]]} {
        utl::error FLW 924 "scan: $scan_out is driven by [$old_cell getName], not by a tie-off"
      }
      odb::dbInst_destroy $old_cell
    }
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port_index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set box [$last getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    lappend report [format "%-14s %-36s %5d  %s .. %s" $scan_out $domain [llength $members] \
      [[lindex $members 0] getName] [$last getName]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Tie-offs that no longer drive anything are removed.
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}

set chain_file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $chain_file [format "%-14s %-36s %5s  %s" port domain flops "first .. last"]
foreach line $report {
  puts $chain_file $line
}
close $chain_file
utl::info FLW 923 "scan: [llength $report] chains stitched"
