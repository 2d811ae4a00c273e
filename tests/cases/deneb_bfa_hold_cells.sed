# ============================================================================
# deneb_bfa_hold_cells.sed
# Netlist edit that swaps every hold delay cell for a buffer
# ============================================================================
s/^\( *\)sg13g2_dlygate4sd[123]_1 \(hold[0-9]* \)/\1sg13g2_buf_1 \2/
