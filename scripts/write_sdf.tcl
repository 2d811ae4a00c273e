# ============================================================================
# write_sdf.tcl
# Cell and wire delays of a layout for simulation
# ============================================================================

foreach library $::env(SDF_LIBS) {
    read_liberty $library
}
read_db $::env(ODB)

# A placed layout is estimated in this session. Its estimate read back from
# a SPEF file stopped the timer with an internal error in write_sdf.
if {$::env(SPEF) eq ""} {
    source $::env(PLATFORM_RC)
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
}

# No constraints are read, because the case analysis of a mode would leave
# the arcs of the other modes out of the file. Ports are driven and loaded
# as in the constraints.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

write_sdf -compute_unused_arcs -divider / -digits 4 $::env(SDF)
