# ============================================================================
# report_paths.tcl
# Failing-path breakdown by the place-and-route tool
# ============================================================================

# Logic, wire and skew share of the worst late path of every register.
report_failing_paths -format tsv -max_count 40 -file [file rootname $::env(REPORT)].failing.tsv
