# ============================================================================
# clock_report.tcl
# Clock arrival at every register and SRAM clock pin
# ============================================================================

foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
foreach netlist $::env(CLOCK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CLOCK_TOP)

set ::env(TIMING_MODE) $::env(CLOCK_MODE)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Arrivals are physical delays, so the constraints' derates are taken off.
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(CLOCK_SPEF)
foreach {instance spef} $::env(CLOCK_PARTITION_SPEF) {
    read_spef -path $instance $spef
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set report [open $::env(CLOCK_DUMP) w]
puts $report "mode $::env(CLOCK_MODE) corner $::env(CLOCK_CORNER)"

foreach pin [all_registers -clock_pins] {
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {$clocks eq ""} {
        puts $report "sink [get_full_name $pin] - -"
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    puts $report "sink [get_full_name $pin] [join [lsort -unique $clocks] ,] $arrival"
}

# ----------------------------------------------------------------------------
# Port-path registers
# ----------------------------------------------------------------------------

# A clock gate whose enable comes from a port ends a port path too, but it
# is timed by its clock-gating check against its own clock pin and is no
# register of the port budgets, so it is listed apart.
foreach pattern $::env(CLOCK_INPUT_PORTS) {
    foreach port [get_ports $pattern -filter "direction == input"] {
        foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
            set kind port_register
            if {[string match $::env(CLOCK_GATE_CELLS) [get_property $cell ref_name]]} {
                set kind port_gate
            }
            puts $report "$kind [get_full_name $port] [get_full_name $cell]"
        }
    }
}
foreach pattern $::env(CLOCK_OUTPUT_PORTS) {
    foreach port [get_ports $pattern -filter "direction == output"] {
        foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
            puts $report "port_register [get_full_name $port] [get_full_name $cell]"
        }
    }
}
puts $report "end"
close $report
