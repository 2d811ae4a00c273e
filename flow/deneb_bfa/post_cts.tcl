# ============================================================================
# post_cts.tcl
# Insertion delay of clk_core, SRAM clocks and repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Mean arrival of clk_core at the block's own register clock pins, at the
# slow corner and without derates, as the clock targets count it.
proc mean_core_insertion {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![string match sg13g2_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "INF" || $arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    utl::error FLW 986 "clock trunk: no clk_core register has an arrival"
  }
  return [expr {$total / $count}]
}

# The tree alone arrives early, so delay cells go behind the root buffer
# until the mean insertion lies within the tolerance of the target. They
# sit ahead of every branch, so they add no skew. The cells are tried from
# the slowest to the fastest, and one that overshoots is taken out again.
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

unset_timing_derate
estimate_parasitics -placement
set insertion [mean_core_insertion]
utl::info FLW 987 "clock trunk: mean clk_core insertion [format %.3f $insertion] ns before delay cells"
set target    $::env(CLOCK_INSERTION_TARGET)
set tolerance $::env(CLOCK_INSERTION_TOLERANCE)
set dbu       [$block getDbUnitsPerMicron]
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
    estimate_parasitics -placement
    set previous $insertion
    set insertion [mean_core_insertion]
    if {$insertion > $target + $tolerance} {
      remove_delay_cell $inst
      estimate_parasitics -placement
      set insertion $previous
      break
    }
    lappend delay_cells $master
  }
}
utl::info FLW 988 "clock trunk: delay cells [join $delay_cells {, }], mean clk_core insertion [format %.3f $insertion] ns"
if {$insertion < $target - $tolerance || $insertion > $target + $tolerance} {
  utl::error FLW 989 "clock trunk: mean insertion [format %.3f $insertion] ns not within $tolerance ns of $target ns"
}

# ----------------------------------------------------------------------------
# SRAM clocks and repair
# ----------------------------------------------------------------------------

# The SRAM clock pins go to leaves below the hub, since the trunk's delay
# cells would stop the search for leaves from the mux.
set ::sram_clock_pins [lmap item $::sram_clock_pins {list [lindex $item 0] $::clock_hub_net}]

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
