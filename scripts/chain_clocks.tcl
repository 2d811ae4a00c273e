# ============================================================================
# chain_clocks.tcl
# Clocks of every register in shift mode
# ============================================================================

foreach library $::env(CHAIN_LIBS) {
    read_liberty $library
}
foreach netlist $::env(CHAIN_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHAIN_TOP)

set ::env(TIMING_MODE) shift
read_sdc $::env(CHAIN_SDC)

set report [open $::env(CHAIN_CLOCKS) w]

# Clock ports
# A generated clock is followed back to the clocks that reach the inputs of
# its source cell, because the timer gives no master clock property.
proc clock_port {clock} {
    set source [lindex [get_property $clock sources] 0]
    if {[get_property $clock is_generated] == 0} {
        return [get_full_name $source]
    }
    set ports {}
    set cell [get_property $source instance]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach master [get_property $pin clocks] {
            lappend ports {*}[clock_port $master]
        }
    }
    return [lsort -unique $ports]
}

foreach clock [all_clocks] {
    puts $report "clock [get_name $clock] [clock_port $clock]"
}

# Register clock pins
foreach pin [all_registers -clock_pins] {
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    puts $report "register [get_full_name $pin] [lsort -unique $clocks]"
}
close $report
