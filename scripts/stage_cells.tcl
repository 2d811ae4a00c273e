# ============================================================================
# stage_cells.tcl
# Instances of one stage database by name and master
# ============================================================================

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set out [open $::env(STAGE_OUT) w]

# Fill is counted by master, since the filled stages hold about a million
set fill [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        dict incr fill [$master getName]
        continue
    }
    puts $out "inst [string map {\\ {}} [$inst getName]] [$master getName] [$master getType]"
}
dict for {name count} $fill {
    puts $out "fill $name $count"
}
puts $out "end [llength [$block getInsts]]"
close $out
