# ============================================================================
# tone_chan.sdc
# Partition timing constraints for modes hr, lr and shift
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# TIMING_MODE picks hr, lr or shift. Without it the main mode hr is read.
set timing_mode hr
if {[info exists ::env(TIMING_MODE)]} {
    set timing_mode $::env(TIMING_MODE)
}

#             clk_core  clk_core setup
set mode_table {
    hr    {      8.680           0.261 }
    lr    {     16.000           0.480 }
    shift {     40.000           1.200 }
}
if {![dict exists $mode_table $timing_mode]} {
    error "tone_chan.sdc: unknown mode '$timing_mode'"
}
lassign [dict get $mode_table $timing_mode] core_period core_setup

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup $core_setup [get_clocks clk_core]
set_clock_uncertainty -hold  0.050       [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode selection
# ----------------------------------------------------------------------------

# test_mode is static in every mode and forces the clock gate open in shift.
set test_value [expr {$timing_mode eq "shift"}]
set_case_analysis $test_value [get_ports test_mode]
# scan_en is high only while the chains shift.
set_case_analysis $test_value [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets (clk_core)
# ----------------------------------------------------------------------------

# The budgets are the top's share of the cycle, counted from the mean clock
# arrival at this partition's registers. Figures are for the slow corner:
# clock-to-output 0.31 ns, repeated wire 0.44 ns/mm, 5% derate and 0.8 ns
# of clock skew allowed between a top register and this partition, rounded
# up to 0.5 ns. The minimum of 0.0 ns is below the fast clock-to-output of
# 0.14 ns.

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]

# Distribution registers in the north band, 0.1 to 0.3 mm from the pin
# window: 0.50 ns of path and 0.8 ns of skew
set stream_ports [get_ports {smp_valid smp_data[*] seq_run seq_first seq_first_trace seq_last_trace seq_pos[*]}]
set_input_delay {*}$core_edge -max 1.5 $stream_ports
set_input_delay {*}$core_edge -min 0.0 $stream_ports

# Working configuration in the loop column or the band, up to 5 mm away:
# 2.64 ns of path and 0.8 ns of skew
set config_ports [get_ports {cfg_tone_on cfg_tone_freq[*]}]
set_input_delay {*}$core_edge -max 3.5 $config_ports
set_input_delay {*}$core_edge -min 0.0 $config_ports

# Synchronized core reset, through the test bypass and the top's reset tree
# over up to 5 mm: 3.2 ns of path and 0.8 ns of skew
set_input_delay {*}$core_edge -max 4.0 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]

# Return register in the loop column, one or two column pitches of 1.48 mm
# from this pin window: 1.55 ns of path and setup and 0.8 ns of skew
set sum_ports [get_ports {amp_valid amp_data[*]}]
set_output_delay {*}$core_edge -max 2.5 $sum_ports
set_output_delay {*}$core_edge -min 0.0 $sum_ports

# Scan ports get 30% of the period on each side: the top's quarter and its
# feedthrough to the south pin window.
set scan_budget [expr {0.30 * $core_period}]
set_input_delay  {*}$core_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0.0          [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0          [get_ports {scan_out[*]}]
