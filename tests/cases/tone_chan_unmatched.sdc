# ============================================================================
# tone_chan_unmatched.sdc
# Partition constraints with a port that does not exist
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints tone_chan.sdc]

# A phase offset port that the partition never had
set_input_delay -clock clk_core -max 3.0 [get_ports {cfg_tone_phase[*]}]
