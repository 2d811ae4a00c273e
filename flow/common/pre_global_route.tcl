# ============================================================================
# pre_global_route.tcl
# Port buffers, layer capacity and port diodes before global routing
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Setup repair may take a port buffer out where the path is tight, as it
# did at three ADC inputs of the block, and in run R9 the partition's
# scan_in[2] and scan_in[3] met their chains' first flops with neither a
# port buffer nor a hold cell between. Every data input that meets anything
# but a buffer or delay cell gets a buffer, kept from later repair by
# dont_touch.
set restored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
      || [$net getSigType] eq "CLOCK" || [$bterm getName] in $::env(PORT_BUFFER_SKIP)} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf_|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  lappend restored [$bterm getName]
}
utl::info FLW 943 "ports: buffers restored at [llength $restored] inputs: [join $restored {, }]"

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
