# ============================================================================
# deneb_bfa_sync_hr_bypass.sed
# Netlist edit that feeds the clk_hr enable from the first stage
# ============================================================================
/\\u_clkmux\/en_hr\$_DFF_N_ /,/;/s/\.D([^)]*)/.D(\\u_clkmux\/u_sync_hr\/stage[0] )/
