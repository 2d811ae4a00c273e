# ============================================================================
# tone_chan_unconstrained.sdc
# Partition constraints without the output budgets
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints tone_chan.sdc]

unset_output_delay -clock clk_core [get_ports {amp_valid amp_data[*]}]
