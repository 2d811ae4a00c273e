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

# The constraints are read as before the tree, so every port delay counts
# from the ideal clock edge until it is moved to the block's mean arrival
# (Port reference, below). The SPEF is read again after the constraints
# because a load set after it would stay out of the nets' reduced models.
proc read_parasitics {} {
    read_spef $::env(FLAT_SPEF)
    foreach {instance spef} $::env(FLAT_PARTITION_SPEF) {
        read_spef -path $instance $spef
    }
}

read_parasitics
set ::clock_tree_built 0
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
# Port reference
# ----------------------------------------------------------------------------

# Sign-off's port budgets count from the mean clock arrival at the block's
# own registers, where the partitions and the SRAMs are macros. Each port
# delay is moved by that mean, taken as one time. A reference register's
# early or late arrival would add half its own derated spread to the budget.
proc rising_arrival {clock pin} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "port reference: no rising $clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc block_mean {clock} {
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[regexp {^u_tone[0-3]/} [get_full_name $pin]]} {
            continue
        }
        # SRAMs
        set cell [$pin instance]
        if {![string match sg13g2_* [get_property $cell ref_name]]} {
            continue
        }
        # clock gates
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        lassign [rising_arrival $clock $pin] early late
        set total [expr {$total + ($early + $late) / 2.0 - $rise}]
        incr count
    }
    if {$count == 0} {
        error "port reference: $clock reaches no register of the block"
    }
    return [list [expr {$total / $count}] $count]
}

# A port delay on a generated clock also counts the latency to the clock's
# own pin. That latency is taken off again as the check sees it after the
# reconvergence credit: the register's side of the path sets it, late for
# an input's hold and an output's setup, early otherwise.
proc source_latency {clock} {
    set object [lindex [get_clocks $clock] 0]
    if {![get_property $object is_generated]} {
        return {0.0 0.0}
    }
    set sources [get_property $object sources]
    if {[llength $sources] != 1} {
        error "port reference: $clock has [llength $sources] source pins"
    }
    return [rising_arrival $clock [lindex $sources 0]]
}

# The port delays as read, one line each, from the constraints' own writer
write_sdc -digits 6 $::env(FLAT_SUMMARY).sdc
set delays {}
set written [open $::env(FLAT_SUMMARY).sdc]
while {[gets $written line] >= 0} {
    if {![regexp {^set_(input|output)_delay } $line]} {
        continue
    }
    if {![regexp {^(set_(input|output)_delay) (-?[\d.]+) -clock \[get_clocks \{([^\}]+)\}\] ((?:-[a-z_]+ )*)(\[get_ports \{[^\}]+\}\])$} \
            $line -> command direction value clock options ports]
        || [regexp -- {-reference_pin|latency_included|-clock_fall} $options]
        || [regexp -all -- {-min |-max } $options] != 1} {
        error "port reference: line not understood: $line"
    }
    lappend delays [list $command $direction $value $clock $options $ports]
}
close $written
if {[llength $delays] == 0} {
    error "port reference: no port delays in the constraints"
}

# Each port has one clock, so a delay set again without -add_delay replaces
# the one read. With -add_delay the timer would keep both.
if {![sta::crpr_enabled]} {
    error "port reference: the latency taken off needs reconvergence credit"
}
set means {}
set clocked {}
foreach delay $delays {
    lassign $delay command direction value clock options ports
    if {[dict exists $clocked $ports] && [dict get $clocked $ports] ne $clock} {
        error "port reference: $ports has delays on [dict get $clocked $ports] and $clock"
    }
    dict set clocked $ports $clock
    if {![dict exists $means $clock]} {
        lassign [block_mean $clock] mean count
        lassign [source_latency $clock] early late
        dict set means $clock [list $mean $early $late]
        puts $summary [format "reference %s mean %.6f registers %d source %.6f %.6f" \
            $clock $mean $count $early $late]
    }
    lassign [dict get $means $clock] mean early late
    set setup [string match "*-max*" $options]
    set latency [expr {($direction eq "input") != $setup ? $late : $early}]
    if {$direction eq "input"} {
        set moved [expr {$value + $mean - $latency}]
    } else {
        set moved [expr {$value - $mean + $latency}]
    }
    regsub -- {-add_delay ?} $options {} options
    eval "$command $moved -clock \[get_clocks {$clock}\] $options $ports"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Paths from or to a port are listed apart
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

# Worst path of every port
foreach {kind delay} {setup max hold min} {
    foreach {side ports} [list from [all_inputs] to [all_outputs]] {
        foreach port [lsort [lmap object $ports { get_full_name $object }]] {
            set port_worst ""
            set far_end ""
            foreach path [find_timing_paths -path_delay $delay -$side [get_ports $port] -group_path_count 1 \
                              -endpoint_path_count 1] {
                set slack [sta::time_sta_ui [$path slack]]
                if {$port_worst eq "" || $slack < $port_worst} {
                    set port_worst $slack
                    set far [expr {$side eq "from" ? "endpoint" : "startpoint"}]
                    set far_end [get_full_name [get_property $path $far]]
                }
            }
            if {$port_worst eq ""} {
                puts $summary "port $kind $port none"
            } else {
                puts $summary [format "port %s %s %.3f %s" $kind $port $port_worst $far_end]
            }
        }
    }
}
puts $summary "end"
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(FLAT_PATHS)
