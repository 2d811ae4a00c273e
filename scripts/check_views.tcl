# ============================================================================
# check_views.tcl
# Block timing from the hand-off views, one mode and corner
# ============================================================================

source $::env(TOOL_SDC_MESSAGES)

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Recovery, removal and clock gating checks
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The mean clock arrival of the port budgets is taken from the wires and
# the built tree, so the SPEF comes first. It is read once more after the
# constraints, whose loads would otherwise miss the nets' reduced models.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
set ::env(TIMING_MODE) $::env(VIEWS_MODE)
read_sdc $::env(VIEWS_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $::env(VIEWS_SPEF)

set summary [open $::env(VIEWS_SUMMARY) w]
puts $summary "mode $::env(VIEWS_MODE) corner $::env(VIEWS_CORNER)"
puts $summary "instances [llength [get_cells *]]"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Drivers of nets without loads, such as the unused SRAM outputs, are
# counted apart.
report_parasitic_annotation -report_unannotated > $::env(VIEWS_SUMMARY).annotation
set unannotated 0
set floating 0
set partial ""
set annotation [open $::env(VIEWS_SUMMARY).annotation]
while {[gets $annotation line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
        break
    }
    if {$line eq "" || [string match "Found *" $line]} {
        continue
    }
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
        error "annotation: no pin '$line'"
    }
    set net [get_nets -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr floating
    } else {
        incr unannotated
        puts $summary "unannotated $line"
    }
}
close $annotation
if {$partial eq ""} {
    error "annotation: no count of partly annotated drivers"
}
puts $summary "annotation unannotated $unannotated floating $floating partial $partial"

# ----------------------------------------------------------------------------
# Unconstrained ports and endpoints
# ----------------------------------------------------------------------------

# A port without a delay, or an endpoint that no clocked path reaches,
# counts as constrained when every path through it is timed by an exception,
# as the set_max_delay of an asynchronous reset is. A name in VIEWS_WAIVE
# counts as well. Both are listed.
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

set setup_name $::env(VIEWS_SUMMARY).setup
check_setup -verbose > $setup_name
set setup_file [open $setup_name]
set setup_text [read $setup_file]
close $setup_file

foreach section [setup_sections $setup_text] {
    lassign $section kind count what names
    if {$kind eq "unparsed"} {
        puts $summary "setup unparsed $what"
        continue
    }
    if {$kind eq "other"} {
        puts $summary "setup other $count $what"
        continue
    }
    if {[llength $names] != $count} {
        puts $summary "setup count $kind $count [llength $names]"
    }
    foreach name $names {
        if {$name in $::env(VIEWS_WAIVE)} {
            puts $summary "setup waived $kind $name"
        } elseif {[timed_by_exception $kind $name]} {
            puts $summary "setup excepted $kind $name"
        } else {
            puts $summary "setup unconstrained $kind $name"
        }
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# The worst of every check, as the sign-off figures are: setup, recovery,
# clock gating and output paths late, their counterparts early.
foreach {kind delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    set ends ""
    if {$path ne ""} {
        set ends "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
    puts $summary [format "worst %s %.6f %s" $kind $worst $ends]
}
puts $summary "end"
close $summary

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 4 > $::env(VIEWS_PATHS)
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 4 >> $::env(VIEWS_PATHS)
