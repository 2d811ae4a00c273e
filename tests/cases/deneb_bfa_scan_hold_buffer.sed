# ============================================================================
# deneb_bfa_scan_hold_buffer.sed
# Netlist edit that swaps a scan_in hold delay cell for a buffer
# ============================================================================
s/^\( *\)sg13g2_dlygate4sd3_1 hold8978 (\.A(scan_in\[17\]),/\1sg13g2_buf_1 hold8978 (.A(scan_in[17]),/
