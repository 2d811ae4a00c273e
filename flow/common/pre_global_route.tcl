# ============================================================================
# pre_global_route.tcl
# Layer capacity and port diodes before global routing
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

# Metal2 carries most pin escapes, so the global router leaves it the
# least, which keeps detailed routing short.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# SRAM hold
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/common/sram_hold.tcl

# ----------------------------------------------------------------------------
# Port diodes
# ----------------------------------------------------------------------------

# The partition's abstract carries no antenna values, so the top's wires
# into an input are never judged against the gates inside. Each input gets
# a diode next to its pin here.
if {[info exists ::env(PORT_DIODES)] && $::env(PORT_DIODES)} {
  set diode_master [$db findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$diode_master getHeight], [$box yMin]))}]
    set diode [odb::dbInst_create $block $diode_master "port_diode_$count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr count
  }
  global_connect
  detailed_placement
  check_placement -verbose
  utl::info FLW 940 "antenna: $count port diodes placed"
}
