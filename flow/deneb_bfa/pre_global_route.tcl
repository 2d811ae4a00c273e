# ============================================================================
# pre_global_route.tcl
# Partition diodes and clock layers of the block
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

source $::env(FLOW_ROOT)/common/pre_global_route.tcl

# Over the SRAMs, which block Metal1 to Metal4, TopMetal1 is the only
# vertical layer, and a 6.3 um gcell holds two of its tracks. It carries no
# pin escapes, so it keeps its full capacity.
set_global_routing_layer_adjustment TopMetal1 $::env(GRT_ADJUST_TOPMETAL1)

# ----------------------------------------------------------------------------
# Partition diodes
# ----------------------------------------------------------------------------

# The partitions' abstracts carry no antenna values, so neither the router
# nor the antenna check sees the gates behind their pins. A diode is put
# outside each partition input, and beside each gate that a partition
# output drives.
set diode_master [$db findMaster sg13g2_antennanp]
set clearance [expr {round(($::env(MACRO_HALO_SIDES) + 1.0) * $dbu)}]
set inputs 0
set loads 0

proc place_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  # The buffer trees' nets are dont_touch, which refuses any new pin.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tone_chan"} {
    continue
  }
  set outline [$inst getBBox]
  set middle_y [expr {([$outline yMin] + [$outline yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [$pin xMin]
      if {[$pin yMin] > $middle_y} {
        set y [expr {[$outline yMax] + $clearance}]
      } else {
        set y [expr {[$outline yMin] - $clearance - [$diode_master getHeight]}]
      }
      place_diode $block $diode_master $net $x $y partition_diode_$inputs
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isOutputSignal] || [[$cell getMaster] isBlock]} {
          continue
        }
        set box [$cell getBBox]
        place_diode $block $diode_master $net [$box xMax] [$box yMin] gate_diode_$loads
        incr loads
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 942 "antenna: $inputs diodes at partition inputs, $loads at gates driven by partitions"

# ----------------------------------------------------------------------------
# Clock layers
# ----------------------------------------------------------------------------

# Clock nets above the leaves, the trunk among them, run east and west on
# Metal5, with Metal4 and TopMetal1 for their vertical steps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
