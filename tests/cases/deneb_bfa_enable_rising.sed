# ============================================================================
# deneb_bfa_enable_rising.sed
# Netlist edit that clocks the clk_hr enable on the rising edge
# ============================================================================
/\\u_clkmux\/en_hr\$_DFF_N_ /,/;/s/\.CLK([^)]*)/.CLK(clk_hr)/
