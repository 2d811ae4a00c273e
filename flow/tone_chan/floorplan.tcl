# ============================================================================
# floorplan.tcl
# SRAM placement and keep-outs of the tone-channel partition
# ============================================================================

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
if {[llength $srams] != 4} {
  utl::error FLW 901 "expected 4 SRAMs, found [llength $srams]"
}

# The read and write pins of each SRAM lie along one edge of its master.
# North SRAMs are placed as drawn with that edge facing south into the
# logic, south SRAMs are mirrored so that it faces north.
source $::env(FLOW_ROOT)/common/macro_util.tcl

set width  [[[lindex $srams 0] getMaster] getWidth]
set height [[[lindex $srams 0] getMaster] getHeight]
set slots [list \
  [list [$core xMin]            [expr {[$core yMax] - $height}] north] \
  [list [expr {[$core xMax] - $width}] [expr {[$core yMax] - $height}] north] \
  [list [$core xMin]            [$core yMin]                    south] \
  [list [expr {[$core xMax] - $width}] [$core yMin]                    south]]

# The location is set directly, because place_macro moves a macro by part
# of a track to line up its pins and pushed the east SRAMs 10 nm past the
# core.
foreach inst $srams slot $slots {
  lassign $slot x y facing_edge
  $inst setOrient [orient_pins_toward [$inst getMaster] [expr {$facing_edge eq "north" ? "bottom" : "top"}]]
  $inst setLocation $x $y
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A wider keep-out runs along the pin edge so that the router can reach
# the 376 pins there from below.
set halo_pins  [expr {round($::env(MACRO_HALO_PINS) * $dbu)}]
set halo_sides [expr {round($::env(MACRO_HALO_SIDES) * $dbu)}]
foreach inst $srams {
  place_keepout $block $inst $core $halo_pins $halo_sides
}

# ----------------------------------------------------------------------------
# North window passage
# ----------------------------------------------------------------------------

# The 124 signal pins reach the logic through the passage between the two
# northern SRAMs, which is 55 um wide. With cells in it, global routing
# overflowed there by up to three tracks on 11 vertical gcell edges (run
# D1). A soft blockage keeps global placement out of it.
set north [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lrange $srams 0 1]]
set west_box [[lindex $north 0] getBBox]
set east_box [[lindex $north 1] getBBox]
set passage [odb::dbBlockage_create $block \
  [expr {[$west_box xMax] + $halo_sides}] [expr {[$west_box yMin] - $halo_pins}] \
  [expr {[$east_box xMin] - $halo_sides}] [$core yMax]]
$passage setSoft
