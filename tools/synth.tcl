# ============================================================================
# synth.tcl
# Synthesis of one level to the kit's cells
# ============================================================================

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sources    [split [string trim [read [open $::env(SYNTH_SOURCES)]]] "\n"]
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first Liberty sets the units.
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $macro_libs {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Without the technology LEF the wire load model of the Liberty is used,
# which roughly doubles the area of a large block.
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEF)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_flatten_separator /
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources

# Registers keep the names and polarity of the RTL so that the sign-off
# register checks and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

link_design $top

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers

report_results
stat -flat > $out_dir/cells.rpt
report_design_area >> $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
