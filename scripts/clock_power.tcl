# ============================================================================
# clock_power.tcl
# Register clocks and clock-only power of a routed level
# ============================================================================

foreach library $::env(CLOCK_POWER_LIBS) {
    read_liberty $library
}
read_db $::env(CLOCK_POWER_ODB)
read_sdc $::env(CLOCK_POWER_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef $::env(CLOCK_POWER_SPEF)
set divider ""
set file [open $spef]
while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $file
if {$divider eq ""} {
    error "no *DIVIDER in $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

# ----------------------------------------------------------------------------
# Clock-only activity
# ----------------------------------------------------------------------------

# Every data input is held still, so a register's internal power is that of
# its clock pin alone. The timer derives a generated clock's activity from
# the gates of the mux, at about a quarter of its rate, so the source pin of
# each generated clock is given two edges a period. Its period is known only
# once timing has been found.
sta::find_timing_cmd 1
set_power_activity -input -density 0 -duty 0.5
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        set_power_activity -pins [get_property $clock sources] \
            -density [expr {2.0 / [get_property $clock period]}] -duty 0.5
    }
}

# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------

proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc clock_names {pins} {
    set names {}
    foreach pin $pins {
        foreach clock [get_property $pin clocks] {
            lappend names [get_name $clock]
        }
    }
    set names [lsort -unique $names]
    return [expr {[llength $names] ? [join $names ,] : "-"}]
}

set out [open $::env(CLOCK_POWER_OUT) w]
set scene [sta::cmd_scene]
foreach clock [all_clocks] {
    puts $out "clock [get_name $clock] [get_property $clock period]"
}

set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [plain $inst] 1
    puts $out "register [plain $inst] [clock_names [get_pins -of_objects $inst]]\
        [sta::instance_power $inst $scene]"
}

# Any other cell with a clock on one of its pins is part of a clock network
set network [dict create]
foreach pin [get_pins *] {
    if {![llength [get_property $pin clocks]]} {
        continue
    }
    set inst [get_cells -of_objects $pin]
    set name [plain $inst]
    if {[dict exists $registers $name] || [dict exists $network $name]} {
        continue
    }
    dict set network $name 1

    # A gate of the mux with a constant output is known by its inputs
    set clocks [clock_names [get_pins -of_objects $inst -filter "direction == output"]]
    if {$clocks eq "-"} {
        set clocks [clock_names [get_pins -of_objects $inst]]
    }
    puts $out "network $name $clocks [sta::instance_power $inst $scene]"
}
puts $out "end [dict size $registers] [dict size $network]"
close $out
