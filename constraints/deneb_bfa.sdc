# ============================================================================
# deneb_bfa.sdc
# Block timing constraints for modes hr, lr and shift
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# TIMING_MODE picks hr, lr or shift. Without it the main mode hr is read.
set timing_mode hr
if {[info exists ::env(TIMING_MODE)]} {
    set timing_mode $::env(TIMING_MODE)
}

#             clk_core source  clk_core  clk_sys  clk_core setup  adc_* max
set mode_table {
    hr    {   clk_hr             8.680    8.000            0.261        3.9 }
    lr    {   clk_lr            16.000    8.000            0.480        7.2 }
    shift {   scan_clk          40.000   40.000            1.200        7.2 }
}
if {![dict exists $mode_table $timing_mode]} {
    error "deneb_bfa.sdc: unknown mode '$timing_mode'"
}
lassign [dict get $mode_table $timing_mode] core_source core_period sys_period core_setup adc_max
set sys_setup [expr {$sys_period * 0.03}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_hr   -period  8.680      [get_ports clk_hr]
create_clock -name clk_lr   -period 16.000      [get_ports clk_lr]
create_clock -name clk_sys  -period $sys_period [get_ports clk_sys]
create_clock -name ring_clk -period 40.000      [get_ports ring_clk]

if {$timing_mode eq "shift"} {
    create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
    set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
}

# clk_core is defined at the output of the test mux, so one name covers
# every register of the core in each mode. It follows the clock path only,
# not the enable flops of the glitch-free mux, to keep their clock-to-output
# out of its latency.
create_generated_clock -name clk_core -combinational -divide_by 1 \
    -source [get_ports $core_source] -master_clock $core_source \
    [get_pins u_clkmux/u_test_mux/u_cell/Y]

set_clock_uncertainty -setup 0.261       [get_clocks clk_hr]
set_clock_uncertainty -setup 0.480       [get_clocks clk_lr]
set_clock_uncertainty -setup $sys_setup  [get_clocks clk_sys]
set_clock_uncertainty -setup 1.200       [get_clocks ring_clk]
set_clock_uncertainty -setup $core_setup [get_clocks clk_core]
set_clock_uncertainty -hold  0.050       [all_clocks]

# ----------------------------------------------------------------------------
# Mode selection
# ----------------------------------------------------------------------------

# test_mode and scan_en are static in every mode. test_mode selects scan_clk
# at the test NAND pair, bypasses the reset synchronizers and opens the
# partitions' clock gates. scan_en opens the top's clock gates.
set test_value [expr {$timing_mode eq "shift"}]
set_case_analysis $test_value [get_ports test_mode]
# scan_en is high only while the chains shift.
set_case_analysis $test_value [get_ports scan_en]

# In hr and lr the NAND gate of the unused source is held at its idle
# output, so that clk_core has a single master. The enable flops are left
# free: the live enable keeps its clock gating check at its NAND gate, and
# both enables stay visible where they cross to the other source's
# synchronizer and to the running-source synchronizers.
if {$timing_mode eq "hr"} {
    # clk_lr blocked in hr
    set_case_analysis 1 [get_pins u_clkmux/u_nand_lr/u_cell/Y]
}
if {$timing_mode eq "lr"} {
    # clk_hr blocked in lr
    set_case_analysis 1 [get_pins u_clkmux/u_nand_hr/u_cell/Y]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Sample interface (clk_core)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]
set adc_ports [get_ports {adc_valid adc_start adc_data[*]}]

# In shift the ADC pins are held by the tester. They keep the long-range
# budget so that no input is left untimed.
set_input_delay {*}$core_edge -max $adc_max $adc_ports
set_input_delay {*}$core_edge -min 0.5      $adc_ports

# ----------------------------------------------------------------------------
# Result port (clk_sys)
# ----------------------------------------------------------------------------

set sys_edge [at_mean_arrival clk_sys]
set result_ports [get_ports {res_tdata[*] res_tvalid res_tlast}]

set_output_delay {*}$sys_edge -max 4.0 $result_ports
set_output_delay {*}$sys_edge -min 0.0 $result_ports
set_input_delay  {*}$sys_edge -max 4.0 [get_ports res_tready]
set_input_delay  {*}$sys_edge -min 0.0 [get_ports res_tready]

# ----------------------------------------------------------------------------
# Register ring (ring_clk)
# ----------------------------------------------------------------------------

set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_si ring_shift ring_update ring_capture}]

set_input_delay  {*}$ring_edge -max 16.0 $ring_inputs
set_input_delay  {*}$ring_edge -min  0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 16.0 [get_ports ring_so]
set_output_delay {*}$ring_edge -min  0.0 [get_ports ring_so]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Each scan port is timed on the clock of the registers at its end of the
# chain, because the top's own chains also shift on clk_sys and ring_clk. A
# port that reaches no such register (before stitching, or a partition's
# chain) stays on clk_core. The budget is a quarter of that clock's period,
# 10 ns at the 25 MHz shift rate.
set chain_clock {}
foreach clock {clk_sys ring_clk} {
    foreach register [all_registers -clock $clock -cells] {
        dict set chain_clock [get_full_name $register] $clock
    }
}

# Synthesis has no fan-in queries, and its chains are not stitched yet.
proc scan_port_clock {port chain_clock} {
    if {[info commands get_fanin] eq ""} {
        return clk_core
    }
    if {[get_property $port direction] eq "input"} {
        set registers [get_fanout -from $port -endpoints_only -only_cells -flat -trace_arcs all]
    } else {
        set registers [get_fanin -to $port -startpoints_only -only_cells -flat -trace_arcs all]
    }
    foreach register $registers {
        set name [get_full_name $register]
        if {[dict exists $chain_clock $name]} {
            return [dict get $chain_clock $name]
        }
    }
    return clk_core
}

set clock_edge   [dict create clk_core $core_edge   clk_sys $sys_edge   ring_clk $ring_edge]
set clock_period [dict create clk_core $core_period clk_sys $sys_period ring_clk 40.000]

foreach port [get_ports {scan_in[*]}] {
    set clock [scan_port_clock $port $chain_clock]
    set budget [expr {0.25 * [dict get $clock_period $clock]}]
    set_input_delay {*}[dict get $clock_edge $clock] -max $budget $port
    set_input_delay {*}[dict get $clock_edge $clock] -min 0.0     $port
}

foreach port [get_ports {scan_out[*]}] {
    set clock [scan_port_clock $port $chain_clock]
    set budget [expr {0.25 * [dict get $clock_period $clock]}]
    set_output_delay {*}[dict get $clock_edge $clock] -max $budget $port
    set_output_delay {*}[dict get $clock_edge $clock] -min 0.0     $port
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n sys_rst_n ring_rst_n}]

# The reset pins are asynchronous to every clock and released through
# synchronizers, so their paths are bounded rather than timed against a clock.
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
# Removal needs no check at the synchronizers, which take a late release as
# one cycle more.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Result FIFO crossing (clk_core and clk_sys)
# ----------------------------------------------------------------------------

# Gray pointers, FIFO words and foreign resets between asynchronous clocks.
# The bound keeps pointer skew under one clk_sys period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sys]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sys]
# Read pointer and foreign reset back to the write side
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Register ring crossing (clk_core and ring_clk)
# ----------------------------------------------------------------------------

# Held configuration and its request, and the status acknowledge. The data
# is held while the request is synchronized.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
# Held status and its request, and the configuration acknowledge
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Clock mux handshake (clk_hr, clk_lr and clk_core)
# ----------------------------------------------------------------------------

# Each enable crosses to the other source's synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_hr] -to [get_clocks clk_lr]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_hr] -to [get_clocks clk_lr]
# Each enable crosses to the other source's synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_lr] -to [get_clocks clk_hr]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_lr] -to [get_clocks clk_hr]

# The select register crosses into the source domains, and the running-source
# flags come back. The source that drives clk_core is the same clock as
# clk_core and is timed normally, so only the other sources are bounded.
foreach source {clk_hr clk_lr} {
    if {$source eq $core_source} {
        continue
    }
    # Select into the source's synchronizer
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $source]
    # Hold has no meaning between asynchronous clocks
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $source]
    # Running-source flag into clk_core
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $source] -to [get_clocks clk_core]
    # Hold has no meaning between asynchronous clocks
    set_false_path -hold -from [get_clocks $source] -to [get_clocks clk_core]
}
