# ============================================================================
# spef_caps_x3.awk
# Every capacitance of a SPEF times 3
# ============================================================================

/^\*D_NET / { $3 = $3 * 3; print; next }
/^\*CAP/    { capacitances = 1; print; next }
/^\*(RES|CONN|END)/ { capacitances = 0 }
capacitances && NF >= 3 { $NF = $NF * 3 }
{ print }
