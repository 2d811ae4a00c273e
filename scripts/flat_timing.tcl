# ============================================================================
# flat_timing.tcl
# Setup and hold across the hierarchy, one corner
# ============================================================================

foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which needs the wires
# and the built tree. The SPEF is read again after the constraints because a
# load set after it would stay out of the nets' reduced models.
proc read_parasitics {} {
    read_spef $::env(FLAT_SPEF)
    foreach {instance spef} $::env(FLAT_PARTITION_SPEF) {
        read_spef -path $instance $spef
    }
}

read_parasitics
set ::clock_tree_built 1
set ::env(TIMING_MODE) $::env(FLAT_MODE)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

set summary [open $::env(FLAT_SUMMARY) w]
puts $summary "mode $::env(FLAT_MODE) corner $::env(FLAT_CORNER)"

# Drivers that no SPEF covers would be timed without wires. Those of nets
# without loads (unused SRAM outputs) are counted apart.
report_parasitic_annotation -report_unannotated > $::env(FLAT_SUMMARY).annotation
set unannotated 0
set floating 0
set partial ""
set annotation [open $::env(FLAT_SUMMARY).annotation]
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
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] == 0} {
        incr floating
    } else {
        incr unannotated
    }
}
close $annotation
if {$partial eq ""} {
    error "annotation: no count of partly annotated drivers"
}
puts $summary "annotation unannotated $unannotated floating $floating partial $partial"

# ----------------------------------------------------------------------------
# Registers by level
# ----------------------------------------------------------------------------

set inside 0
set outside 0
foreach register [all_registers -edge_triggered] {
    if {[regexp {^u_tone[0-3]/} [get_full_name $register]]} {
        incr inside
    } else {
        incr outside
    }
}
puts $summary "registers partitions $inside top $outside"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Paths from or to a port are listed apart. Their budgets count from the
# mean clock arrival, which here takes in the partitions' registers, while
# the block's own sign-off counts it over the registers outside them.
proc path_kind {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        return port
    }
    return internal
}

set violators [open $::env(FLAT_SUMMARY).violators w]
foreach {kind delay} {setup max hold min} {
    foreach class {internal port} {
        set worst($class) ""
        set total($class) 0.0
        set failing($class) 0
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set class [path_kind $path]
        set slack [sta::time_sta_ui [$path slack]]
        incr failing($class)
        set total($class) [expr {$total($class) + $slack}]
        if {$worst($class) eq "" || $slack < $worst($class)} {
            set worst($class) $slack
        }
        puts $violators [format "%s %s %.3f %s %s" $kind $class $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1] {
        set class [path_kind $path]
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst($class) eq "" || $slack < $worst($class)} {
            set worst($class) $slack
        }
    }
    foreach class {internal port} {
        if {$worst($class) eq ""} {
            puts $summary "$kind $class none"
        } else {
            puts $summary [format "%s %s worst %.3f tns %.3f failing %d" $kind $class \
                $worst($class) $total($class) $failing($class)]
        }
    }
}

# Worst paths ending inside each partition
foreach {kind delay} {setup max hold min} {
    foreach partition {u_tone0 u_tone1 u_tone2 u_tone3} {
        set path [lindex [find_timing_paths -path_delay $delay -to [get_cells $partition/*] -group_path_count 1] 0]
        if {$path eq ""} {
            puts $summary "$kind $partition none"
        } else {
            puts $summary [format "%s %s %.3f" $kind $partition [sta::time_sta_ui [$path slack]]]
        }
    }
}
close $violators
puts $summary "end"
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(FLAT_PATHS)
