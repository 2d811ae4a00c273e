# ============================================================================
# capture_timing.tcl
# Flat setup and hold of the scan capture cycle, one corner
# ============================================================================

# The flat timing of the other modes, read with the capture constraints
# (FLAT_SDC), writes the slack summary and the worst paths. The capture
# figures follow in a summary of their own.
source $::env(TOOL_SDC_MESSAGES)
source [file join [file dirname [info script]] flat_timing.tcl]

set capture [open $::env(CAPTURE_SUMMARY) w]
puts $capture "capture corner $::env(FLAT_CORNER)"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set setup_report $::env(CAPTURE_SUMMARY).setup
check_setup -verbose > $setup_report
set report_file [open $setup_report]
set sections [setup_sections [read $report_file]]
close $report_file

set unconstrained {}
set endpoint_sections 0
foreach section $sections {
    lassign $section kind count what names
    if {$kind eq "unparsed"} {
        error "check_setup: line not understood: $what"
    }
    if {[llength $names] != $count} {
        error "check_setup: $count $what, but [llength $names] listed"
    }
    if {$kind eq "endpoint"} {
        incr endpoint_sections
        set unconstrained [concat $unconstrained $names]
    } else {
        puts $capture "warning $kind $count [string map {{ } _} $what]"
    }
}
if {$endpoint_sections > 1} {
    error "check_setup: $endpoint_sections lists of unconstrained endpoints"
}

set unconstrained [lsort -unique $unconstrained]
set listing [open $::env(CAPTURE_UNCONSTRAINED) w]
foreach name $unconstrained {
    puts $listing $name
}
close $listing
puts $capture "unconstrained [llength $unconstrained]"

# ----------------------------------------------------------------------------
# Worst path of each clock
# ----------------------------------------------------------------------------

proc path_clock {path side} {
    set clock [get_property $path ${side}_clock]
    if {$clock eq ""} {
        return none
    }
    return [get_name $clock]
}

proc path_line {label path} {
    format "%s %.3f %s %s %s %s" $label [sta::time_sta_ui [$path slack]] \
        [path_clock $path startpoint] [path_clock $path endpoint] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set capture_clocks {clk_core clk_sys ring_clk}
foreach {kind delay} {setup max hold min} {
    foreach clock $capture_clocks {
        set path [lindex [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 \
                              -endpoint_path_count 1] 0]
        if {$path eq ""} {
            puts $capture "worst $kind $clock none"
        } else {
            puts $capture [path_line "worst $kind $clock" $path]
        }
    }
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Setup and hold of every pair of clocks as timed, and hold of the pairs
# whose hold is false as it would be if both clocks pulsed together
proc pair_worst {delay from to} {
    set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set failing [llength $paths]
    if {$failing == 0} {
        set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
                       -group_path_count 1 -endpoint_path_count 1]
    }
    set worst [worst_path $paths]
    if {$worst eq ""} {
        return "none"
    }
    return "[string trimleft [path_line {} $worst]] failing $failing"
}

foreach from $capture_clocks {
    foreach to $capture_clocks {
        if {$from ne $to} {
            puts $capture "pair setup $from $to [pair_worst max $from $to]"
            puts $capture "pair hold $from $to [pair_worst min $from $to]"
        }
    }
}

foreach {from to} {clk_core clk_sys clk_sys clk_core ring_clk clk_core clk_core ring_clk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    puts $capture "together hold $from $to [pair_worst min $from $to]"
}

# ----------------------------------------------------------------------------
# Scan enable change
# ----------------------------------------------------------------------------

# scan_en changes at the clocks' falling edge, once between the last shift
# pulse and the capture pulse and once before the next shift pulse. Timed
# from that edge at the pin, its setup is taken at the following pulse and
# its hold at the pulse before, at every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
set change 20.0
set_input_delay $change -clock [get_clocks scan_clk] [get_ports scan_en]
foreach clock {clk_sys ring_clk} {
    set_input_delay $change -clock [get_clocks $clock] -add_delay [get_ports scan_en]
}
puts $capture "scan_en change $change"
foreach {kind delay} {setup max hold min} {
    set path [worst_path [find_timing_paths -path_delay $delay -from [get_ports scan_en] -group_path_count 1 \
                              -endpoint_path_count 1]]
    if {$path eq ""} {
        error "scan_en: no $kind path from the pin"
    }
    puts $capture [path_line "scan_en $kind" $path]
}

puts $capture "end"
close $capture
