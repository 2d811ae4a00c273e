# ============================================================================
# tone_chan_eco_hold.sdc
# Partition constraints with one SRAM address pin held longer
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints tone_chan.sdc]

# A hold miss for the ECO stage to mend. The partition of run G1 meets a
# minimum delay of 0.65 ns at this pin by 0.070 ns at the fast corner (run
# R4's partition missed it by 0.21 ns), so 1.00 ns leaves it about 0.28 ns
# short in every mode.
set_min_delay 1.00 -to [get_pins {u_accum/u_sum3/u_mem/A_ADDR[1]}]
