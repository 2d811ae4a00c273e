# ============================================================================
# macro_util.tcl
# Orientation and keep-out helpers for placed macros
# ============================================================================

# Orientation that turns the edge of a master holding its signal pins to
# the given side of the layout (bottom or top).
proc orient_pins_toward {master side} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set pins_low [expr {$sum / $count < [$master getHeight] / 2.0}]
  if {$pins_low == ($side eq "bottom")} {
    return R0
  }
  return MX
}

# Hard placement blockage around a placed macro, wider on its pin edge.
# Sides that meet the core boundary get none.
proc place_keepout {block inst core halo_pins halo_sides} {
  set box [$inst getBBox]
  set pins_bottom [expr {[$inst getOrient] eq "R0"}]
  set left   [expr {[$box xMin] > [$core xMin] ? $halo_sides : 0}]
  set right  [expr {[$box xMax] < [$core xMax] ? $halo_sides : 0}]
  set bottom [expr {[$box yMin] > [$core yMin] ? ($pins_bottom ? $halo_pins : $halo_sides) : 0}]
  set top    [expr {[$box yMax] < [$core yMax] ? ($pins_bottom ? $halo_sides : $halo_pins) : 0}]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  $inst setPlacementStatus FIRM
  return $blockage
}
