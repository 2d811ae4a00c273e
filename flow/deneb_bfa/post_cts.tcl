# ============================================================================
# post_cts.tcl
# Insertion delay of clk_core, SRAM clocks and repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock leaves
# ----------------------------------------------------------------------------

# Nets below the hub, through the tree's buffers and inverters, that see
# the clock uninverted and whose every load is the clock pin of a register.
# A net that also drives clock gates or partitions arrives a gate and its
# buffer ahead of the registers behind them: hung on such nets, SRAM clock
# pins of run K1 came 0.22 ns before the earliest register at the slow
# corner on sign-off's parasitics (run K8).
proc register_leaves {root_net} {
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
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^sg13g2_(buf|inv)_} $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {[string match sg13g2_inv_* $name] ? !$inverted : $inverted}]]
          }
        }
        incr others
      } elseif {[string match sg13g2_* $name] && ![string match $::env(CLOCK_GATE_CELLS) $name]
                && ![$master isBlock]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers && !$others && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM clock pin takes the nearest register leaf that still has room
# under the fanout limit. The pins are connected there for the insertion
# estimate below, and handed to the shared step as they are, which hangs
# each on the leaf chosen here. Where the build moves SRAM read clock pins
# one tree level ahead after the repair (SRAM_READ_CLOCK_PINS), the
# estimate counts those pins on that net already.
set max_loads $::env(CTS_MAX_FANOUT)
set dbu [$block getDbUnitsPerMicron]
set leaves [register_leaves [$block findNet $::clock_hub_net]]
set planned [dict create]
set read_pins [expr {[info exists ::env(SRAM_READ_CLOCK_PINS)] ? $::env(SRAM_READ_CLOCK_PINS) : {}}]
set hung {}
foreach item $::sram_clock_pins {
  set iterm [lindex $item 0]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set loads [expr {[llength [$leaf getITerms]] - 1}]
    if {[dict exists $planned [$leaf getName]]} {
      incr loads [dict get $planned [$leaf getName]]
    }
    if {$loads >= $max_loads} {
      continue
    }
    set driver [[$leaf getFirstOutput] getInst]
    set driver_box [$driver getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x)
                        + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 978 "clock trunk: no register leaf has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend hung [list $iterm [$best getName]]
  set net $best
  if {[[$iterm getMTerm] getName] in $read_pins} {
    # The shared step hangs the pin on the leaf before the move, so the
    # leaf keeps room for it.
    dict incr planned [$best getName]
    set net [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  }
  $iterm connect $net
  utl::info FLW 977 "clock trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
 [format %.1f [expr {$best_distance / double($dbu)}]] um"
}
set ::sram_clock_pins $hung

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Earliest and latest arrival of clk_core at the block's register and SRAM
# clock pins in one mode, at the slow corner and without derates, as the
# clock targets count it. The partitions' registers lie behind their clock
# pins and are left out; on the sign-off runs they fell within the top's
# range but for 0.02 ns.
proc core_insertion_range {mode} {
  delete_generated_clock -all
  delete_clock -all
  unset_case_analysis [get_pins $::env(CLOCK_MUX_IDLE_PINS)]
  set ::env(TIMING_MODE) $mode
  read_sdc $::env(FLOW_SDC)
  unset ::env(TIMING_MODE)
  set_propagated_clock [all_clocks]
  unset_timing_derate
  estimate_parasitics -placement
  set low ""
  set high ""
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "tone_chan"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "INF" || $arrival eq ""} {
      continue
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  if {$low eq ""} {
    utl::error FLW 986 "clock trunk: no clk_core sink has an arrival in mode $mode"
  }
  return [list $low $high]
}

# Middle of the spread over both functional modes, as the routed block will
# show it: the estimate's middle plus the allowance for routing and
# sign-off's extraction (CLOCK_INSERTION_ALLOWANCE).
proc core_insertion_middle {} {
  lassign [core_insertion_range lr] lr_low lr_high
  lassign [core_insertion_range hr] hr_low hr_high
  set low [expr {min($hr_low, $lr_low)}]
  set high [expr {max($hr_high, $lr_high)}]
  set middle [expr {($low + $high) / 2.0 + $::env(CLOCK_INSERTION_ALLOWANCE)}]
  utl::info FLW 987 "clock trunk: clk_core sinks [format %.3f $low] to [format %.3f $high] ns\
 estimated, middle with allowance [format %.3f $middle] ns"
  return $middle
}

# The tree alone arrives early, so delay cells go behind the root buffer
# until that middle lies within the tolerance of the target. They sit ahead
# of every branch, so they add no skew. The cells are tried from the
# slowest to the fastest, and one that overshoots is taken out again.
proc remove_delay_cell {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set loads [$output_net getITerms]
  foreach iterm $loads {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# The clock nets above the leaves are priced on the layers that they will
# be routed on (pre_global_route.tcl). On the signal layers the estimate of
# run R12's tree read 0.52 ns more insertion with the fitted wire values,
# and 0.25 ns more with the platform's (run R13).
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

set insertion [core_insertion_middle]
set target    $::env(CLOCK_INSERTION_TARGET)
set tolerance $::env(CLOCK_INSERTION_TOLERANCE)
set root_box  [[$block findInst clock_root_buffer] getBBox]
set delay_cells {}
foreach master $::env(CLOCK_DELAY_CELLS) {
  while {$insertion < $target - $tolerance && [llength $delay_cells] < 40} {
    set root_net [[[$block findInst clock_root_buffer] findITerm X] getNet]
    set x [expr {[$root_box xMax] / double($dbu) + 2.0 * [llength $delay_cells]}]
    set y [expr {[$root_box yMin] / double($dbu)}]
    set cell [insert_buffer -buffer_cell $master -net [$root_net getName] -location [list $x $y] \
      -buffer_name clock_delay_cell -net_name clock_delay]
    set inst [$block findInst [get_full_name $cell]]
    set previous $insertion
    set insertion [core_insertion_middle]
    if {$insertion > $target + $tolerance} {
      remove_delay_cell $inst
      set insertion $previous
      break
    }
    lappend delay_cells $master
  }
}
utl::info FLW 988 "clock trunk: delay cells [join $delay_cells {, }], middle of clk_core with allowance [format %.3f $insertion] ns"
if {$insertion < $target - $tolerance || $insertion > $target + $tolerance} {
  utl::error FLW 989 "clock trunk: middle [format %.3f $insertion] ns not within $tolerance ns of $target ns"
}

# The SRAM pins leave the tree again until the shared step hangs them.
foreach item $::sram_clock_pins {
  [lindex $item 0] disconnect
}

# ----------------------------------------------------------------------------
# SRAM clocks and repair
# ----------------------------------------------------------------------------

# The idle pins of the clock mux were held for the tree builder only.
unset_case_analysis [get_pins $::env(CLOCK_MUX_IDLE_PINS)]
# The repair after the tree aims for a setup margin of the block's own
# (CTS_SETUP_MARGIN). With none, the block's worst setup after the tree
# read 0.41 ns where the layout after global routing read 0.94 ns with the
# same estimate and sign-off 1.00 ns (run L9), since the repairs on the
# global routes lift it later.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
source $::env(FLOW_ROOT)/common/post_cts.tcl
set ::env(SETUP_SLACK_MARGIN) $setup_margin

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/deneb_bfa/shift_repair.tcl
repair_shift_mode -placement
detailed_placement
check_placement -verbose
report_metrics 4 "cts after shift-mode repair"
