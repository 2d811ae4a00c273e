# ============================================================================
# deneb_bfa_capture.sdc
# Block timing constraints for the scan capture cycle
# ============================================================================

# Only the project's capture timing reads this file. The flow, the views and
# sign-off read deneb_bfa.sdc, so a change here never touches a layout.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# A capture cycle pulses one group of clocks, once: scan_clk alone, or
# clk_sys and ring_clk together. The clocks of the other group stay low
# from their last shift edge to their next one. Each pulse comes at least
# one period after the last shift edge of every clock, and one period
# before the next.
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
create_clock -name clk_sys  -period 40.000 [get_ports clk_sys]
create_clock -name ring_clk -period 40.000 [get_ports ring_clk]

# In test_mode the test NAND pair passes scan_clk alone, as in shift.
create_generated_clock -name clk_core -combinational -divide_by 1 \
    -source [get_ports scan_clk] -master_clock scan_clk \
    [get_pins u_clkmux/u_test_mux/u_cell/Y]

set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ----------------------------------------------------------------------------
# Held pins
# ----------------------------------------------------------------------------

# test_mode selects scan_clk, bypasses the reset synchronizers and opens the
# partitions' clock gates. With scan_en low the flops take their functional
# inputs and the top's gates follow their enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the resets inactive through the whole test. They reach
# the registers straight through the synchronizers' bypass.
set_case_analysis 1 [get_ports {core_rst_n sys_rst_n ring_rst_n}]

# clk_hr and clk_lr are held low through the whole test. Their six
# registers (the mux enables and their synchronizers) are on no chain and
# never launch or capture, and the test mux blocks both sources.
set_case_analysis 0 [get_ports {clk_hr clk_lr}]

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

# The tester drives the ADC pins, on the budget of mode shift.
set_input_delay {*}$core_edge -max 7.2 $adc_ports
set_input_delay {*}$core_edge -min 0.5 $adc_ports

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

# The last flop of each chain drives its scan_out from the capture pulse
# on, and the kit's scan flops check their scan data whatever scan_en is,
# so the scan ports keep the budgets of shift: a quarter of the period, on
# the clock of the registers at the port's end of the chain.
set chain_clock {}
foreach clock {clk_sys ring_clk} {
    foreach register [all_registers -clock $clock -cells] {
        dict set chain_clock [get_full_name $register] $clock
    }
}

proc scan_port_clock {port chain_clock} {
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

set clock_edge [dict create clk_core $core_edge clk_sys $sys_edge ring_clk $ring_edge]

foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set clock [scan_port_clock $port $chain_clock]
    set edge [dict get $clock_edge $clock]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$edge -max 10.0 $port
        set_input_delay {*}$edge -min  0.0 $port
    } else {
        set_output_delay {*}$edge -max 10.0 $port
        set_output_delay {*}$edge -min  0.0 $port
    }
}

# ----------------------------------------------------------------------------
# Crossings between the capture groups
# ----------------------------------------------------------------------------

# Setup between the groups stays timed at one period, the least time from
# the last shift edge, which launched the data, to the other group's
# capture pulse. Hold is false because the launching clock does not pulse
# in the capture cycle of the other group, so its data stays steady from
# the last shift edge until the next one.

# Result FIFO: write pointer and words into clk_sys
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sys]
# Result FIFO: read pointer into clk_core
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_core]
# Register ring: held configuration, update request and status acknowledge
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
# Register ring: held status, status request and the update acknowledges
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]

# clk_sys and ring_clk pulse together and share no path. Any path between
# them is timed in full.
