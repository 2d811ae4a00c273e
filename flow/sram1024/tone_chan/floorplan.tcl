# ============================================================================
# floorplan.tcl
# SRAM stack and keep-outs of the partition, 1024x32 option
# ============================================================================

source $::env(FLOW_ROOT)/common/macro_util.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  utl::error FLW 901 "expected 2 SRAMs, found [llength $srams]"
}

# Both SRAMs stand at the west edge, one on the core's top and one on its
# bottom, with their pin edges facing each other across the channel
# between them. The capture registers and the adder sit in that channel,
# and the logic fills the east part of the core.
set height [[[lindex $srams 0] getMaster] getHeight]
set slots [list \
  [list [$core xMin] [expr {[$core yMax] - $height}] bottom] \
  [list [$core xMin] [$core yMin]                    top]]

foreach inst $srams slot $slots {
  lassign $slot x y side
  $inst setOrient [orient_pins_toward [$inst getMaster] $side]
  $inst setLocation $x $y
}
set channel [expr {double([$core yMax] - [$core yMin] - 2 * $height) / $dbu}]
utl::info FLW 906 "floorplan: SRAM channel of [format %.2f $channel] um"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A wider keep-out runs along the pin edge so that the router can reach
# the 380 pins there from the channel.
set halo_pins  [expr {round($::env(MACRO_HALO_PINS) * $dbu)}]
set halo_sides [expr {round($::env(MACRO_HALO_SIDES) * $dbu)}]
foreach inst $srams {
  place_keepout $block $inst $core $halo_pins $halo_sides
}
