# ============================================================================
# extract.tcl
# Sign-off extraction of a routed DEF, one SPEF a corner
# ============================================================================

# The session reads the layout from LEF and DEF, as sign-off does, so the
# cut layers keep the technology LEF's via resistances. The routed database
# holds the platform's estimates for them instead.
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set raw $::env(EXTRACT_DIR)/extracted.spef
write_spef $raw

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Each corner scales the capacitance of the one extraction and keeps its
# resistance.
set input [open $raw r]
set text [read $input]
close $input
set header_end [string first "*NAME_MAP" $text]
set header [string range $text 0 [expr {$header_end - 1}]]
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $header unit_line unit_value unit_name]} {
  error "extract: no *C_UNIT line in the header of $raw"
}
foreach {corner scale} $::env(EXTRACT_SCALES) {
  set unit [format %g [expr {$unit_value * $scale}]]
  set scaled [string map [list $unit_line "*C_UNIT $unit $unit_name"] $header]
  set output [open $::env(EXTRACT_DIR)/$corner.spef w]
  puts -nonewline $output $scaled
  puts -nonewline $output [string range $text $header_end end]
  close $output
  puts "extract: $corner.spef with *C_UNIT $unit $unit_name"
}
file delete $raw
