# ============================================================================
# tone_chan_eco_hold.sdc
# Partition constraints of the 1024x32 option with one SRAM pin held longer
# ============================================================================

source [file join [file dirname [info script]] .. .. .. constraints tone_chan.sdc]

# A hold miss for the ECO stage to mend, at the write address of the
# option's lower SRAM, as the released build's case sets one.
set_min_delay 1.00 -to [get_pins {u_accum/u_sum1/u_mem/A_ADDR[1]}]
