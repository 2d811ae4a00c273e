# ============================================================================
# notes_dump_comma.sed
# Arrival dump edit that writes one arrival with a comma
# ============================================================================
0,/^sink register u_tone2\//s/^\(sink register u_tone2\/.* [0-9]*\)\.\([0-9]*\)$/\1,\2/
