# ============================================================================
# notes_arrivals.tcl
# Clock arrival at every sink, one mode and corner
# ============================================================================

foreach library $::env(NOTES_LIBS) {
    read_liberty $library
}
foreach netlist $::env(NOTES_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(NOTES_TOP)

set ::env(TIMING_MODE) $::env(NOTES_MODE)
read_sdc $::env(NOTES_SDC)
set_propagated_clock [all_clocks]

# Arrivals are physical delays, so the constraints' derates are taken off.
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(NOTES_SPEF)
foreach {instance spef} $::env(NOTES_PARTITION_SPEF) {
    read_spef -path $instance $spef
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set dump [open $::env(NOTES_DUMP) w]
puts $dump "mode $::env(NOTES_MODE) corner $::env(NOTES_CORNER) top $::env(NOTES_TOP)"
foreach library $::env(NOTES_LIBS) {
    puts $dump "input library $library"
}
foreach netlist $::env(NOTES_NETLISTS) {
    puts $dump "input netlist $netlist"
}
puts $dump "input constraints $::env(NOTES_SDC)"
puts $dump "input parasitics $::env(NOTES_SPEF)"
foreach {instance spef} $::env(NOTES_PARTITION_SPEF) {
    puts $dump "input parasitics $spef $instance"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# An arrival counts from the clock's own edge, so a falling-edge register
# behind an inverter is not a half period late.
set edge_time {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [$clock waveform] rise fall
    dict set edge_time "$name ^" [sta::time_sta_ui $rise]
    dict set edge_time "$name v" [sta::time_sta_ui $fall]
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]
    puts $dump [format "clock %s period %.6f source %s" $name [sta::time_sta_ui [$clock period]] [join $sources ,]]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Each rising transition at a clock pin gives one line with the clock and
# edge that cause it, early and late. A pin that no clock rises at keeps
# a line of its own, which the tables refuse.
foreach pin [all_registers -clock_pins] {
    set kind register
    if {[get_property [$pin instance] ref_name] eq $::env(NOTES_SRAM_CELL)} {
        set kind sram
    }
    set name [get_full_name $pin]

    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set rising 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge early late]} {
            error "arrival: line not understood at $name: $line"
        }
        if {$early eq "---" && $late eq "---"} {
            continue
        }
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "arrival: no early and late time at $name: $line"
        }
        if {![dict exists $edge_time "$clock $edge"]} {
            error "arrival: unknown clock $clock at $name"
        }
        set start [dict get $edge_time "$clock $edge"]
        set edge_name [expr {$edge eq "^" ? "rise" : "fall"}]
        puts $dump [format "sink %s %s %s %s %.6f %.6f" $kind $name $clock $edge_name \
            [expr {$early - $start}] [expr {$late - $start}]]
        incr rising
    }
    if {$rising == 0} {
        puts $dump "sink $kind $name - - - -"
    }
}
puts $dump "end"
close $dump
