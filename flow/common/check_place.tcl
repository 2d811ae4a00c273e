# ============================================================================
# check_place.tcl
# Constraint, macro and supply checks of a placed level
# ============================================================================

source $::env(TOOL_SDC_MESSAGES)

set block [ord::get_db_block]
set mode  [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "hr"}]
set report_name [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) :
  "$::env(REPORTS_DIR)/check_place_$mode.rpt"}]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow's own copy of the constraints is written back after the
# floorplan and has lost every line that matched nothing, so the project's
# file is read again here with its warnings captured.
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(FLOW_SDC)} sdc_message]
set sdc_log [sta::redirect_string_end]
if {$sdc_error} {
  lappend failures "sdc: $::env(FLOW_SDC) cannot be read: $sdc_message"
}
foreach line [unmatched_constraints $sdc_log] {
  lappend failures "sdc: $line"
}

# Every finding of check_setup fails, with two exceptions. A port without a
# delay, or an endpoint that no clocked path reaches, passes when every path
# through it is timed by an exception such as the set_max_delay of an
# asynchronous input. A name in CHECK_WAIVE passes as well, and both are
# listed in the report.
proc timed_by_exception {kind name} {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  set side [expr {$kind eq "input" ? "-from" : "-to"}]
  if {$object eq "" || [catch {find_timing_paths $side $object -unconstrained -group_path_count 20000} paths]} {
    return 0
  }
  if {[llength $paths] == 0 || [llength $paths] >= 20000} {
    return 0
  }
  foreach path $paths {
    if {[$path slack] > 1e29} {
      return 0
    }
  }
  return 1
}

set setup_name [file rootname $report_name].setup
check_setup -verbose > $setup_name
set setup_file [open $setup_name]
set setup_text [read $setup_file]
close $setup_file

set waived [expr {[info exists ::env(CHECK_WAIVE)] ? $::env(CHECK_WAIVE) : {}}]
set passed {}
foreach section [setup_sections $setup_text] {
  lassign $section kind count what names
  if {$kind eq "unparsed"} {
    lappend failures "setup: unparsed line in $setup_name: $what"
    continue
  }
  if {$kind eq "other"} {
    lappend failures "setup: $count $what"
    continue
  }
  if {[llength $names] != $count} {
    lappend failures "setup: $count $what, but [llength $names] listed"
  }
  foreach name $names {
    if {$name in $waived} {
      lappend passed "waived: $what: $name"
    } elseif {[timed_by_exception $kind $name]} {
      lappend passed "timed by an exception: $what: $name"
    } else {
      lappend failures "setup: $what: $name"
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} {
  lappend failures "macro: the technology has no manufacturing grid"
  set grid 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro: $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro: $name is turned [$inst getOrient]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

global_connect
set supply_count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_count
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] ($kind) is on [$net getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_name w]
puts $report "mode $mode: [llength $macros] macros, $supply_count supply pins, [llength $failures] failures"
foreach item $passed {
  puts $report "PASS $item"
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

foreach failure [lrange $failures 0 19] {
  puts "FAIL check_place: $failure"
}
if {[llength $failures]} {
  utl::error FLW 950 "check_place: [llength $failures] failures in mode $mode, listed in $report_name"
}
utl::info FLW 951 "check_place: mode $mode passed ([llength $macros] macros, $supply_count supply pins)"
