# ============================================================================
# tone_chan_eco_hold.sdc
# Partition constraints with one SRAM address pin held longer
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints tone_chan.sdc]

# A hold miss for the ECO stage to mend. The partition of run R4 meets hold
# at this pin by 0.443 ns at the fast corner, so a minimum delay of 0.65 ns
# leaves it 0.21 ns short in every mode.
set_min_delay 0.65 -to [get_pins {u_accum/u_sum3/u_mem/A_ADDR[1]}]
