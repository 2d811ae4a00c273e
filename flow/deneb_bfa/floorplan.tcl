# ============================================================================
# floorplan.tcl
# Columns, partitions and SRAMs of the Deneb-BFA block
# ============================================================================

source $::env(FLOW_ROOT)/common/macro_util.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros by kind
# ----------------------------------------------------------------------------

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "tone_chan"} {
    lappend partitions $inst
  } else {
    lappend srams $inst
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set srams      [lsort -command $by_name $srams]
if {[llength $partitions] != 4 || [llength $srams] != 4} {
  utl::error FLW 902 "expected 4 partitions and 4 SRAMs, found [llength $partitions] and [llength $srams]"
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# West to east: u_tone0, u_tone1, the loop column, u_tone2, u_tone3.
lassign $::env(COLUMN_ORIGIN) origin_x origin_y
set column_x {}
for {set column 0} {$column < 5} {incr column} {
  lappend column_x [expr {round(($origin_x + $column * $::env(COLUMN_PITCH)) * $dbu)}]
}
set base_y [expr {round($origin_y * $dbu)}]

foreach inst $partitions column {0 1 3 4} {
  $inst setOrient R0
  $inst setLocation [lindex $column_x $column] $base_y
}

# ----------------------------------------------------------------------------
# Loop column SRAMs
# ----------------------------------------------------------------------------

# The SRAMs sit where a partition holds its own: two under the north band
# with their pins facing south, two along the south edge facing north.
set partition_master [[lindex $partitions 0] getMaster]
set column_width  [$partition_master getWidth]
set column_height [$partition_master getHeight]
set sram_width  [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set inset_x [expr {round(2.40 * $dbu)}]
set inset_y [expr {round(3.78 * $dbu)}]
set loop_x [lindex $column_x 2]
set slots [list \
  [list [expr {$loop_x + $inset_x}] [expr {$base_y + $column_height - $inset_y - $sram_height}] bottom] \
  [list [expr {$loop_x + $column_width - $inset_x - $sram_width}] [expr {$base_y + $column_height - $inset_y - $sram_height}] bottom] \
  [list [expr {$loop_x + $inset_x}] [expr {$base_y + $inset_y}] top] \
  [list [expr {$loop_x + $column_width - $inset_x - $sram_width}] [expr {$base_y + $inset_y}] top]]

foreach inst $srams slot $slots {
  lassign $slot x y side
  $inst setOrient [orient_pins_toward [$inst getMaster] $side]
  $inst setLocation $x $y
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_pins  [expr {round($::env(MACRO_HALO_PINS) * $dbu)}]
set halo_sides [expr {round($::env(MACRO_HALO_SIDES) * $dbu)}]
set sram_sides [expr {round($::env(SRAM_HALO_SIDES) * $dbu)}]
foreach inst $srams {
  place_keepout $block $inst $core $halo_pins $sram_sides
}
foreach inst $partitions {
  place_keepout $block $inst $core $halo_sides $halo_sides
}

# ----------------------------------------------------------------------------
# Channels beside the loop SRAMs
# ----------------------------------------------------------------------------

# The 20 um channels between the partitions and the loop column's SRAMs
# are the only way past an SRAM on the lower layers for the nets that climb
# to the band. The placer filled them with logic, and in run R10 global
# routing then overflowed there by up to two tracks on 13 vertical gcell
# edges. Soft blockages keep global placement out of them.
set channels 0
foreach sram $srams {
  set sram_box [$sram getBBox]
  foreach partition $partitions {
    set partition_box [$partition getBBox]
    if {[$partition_box xMax] <= [$sram_box xMin]} {
      set x_low  [$partition_box xMax]
      set x_high [$sram_box xMin]
    } elseif {[$partition_box xMin] >= [$sram_box xMax]} {
      set x_low  [$sram_box xMax]
      set x_high [$partition_box xMin]
    } else {
      continue
    }
    if {$x_high - $x_low > round($::env(CHANNEL_MAX_WIDTH) * $dbu)} {
      continue
    }
    set blockage [odb::dbBlockage_create $block $x_low [$sram_box yMin] $x_high [$sram_box yMax]]
    $blockage setSoft
    incr channels
  }
}
utl::info FLW 907 "floorplan: soft blockages in $channels channels beside the loop SRAMs"
