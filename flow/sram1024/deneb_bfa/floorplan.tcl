# ============================================================================
# floorplan.tcl
# Columns, partitions and SRAMs of the block, 1024x32 option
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
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  utl::error FLW 902 "expected 4 partitions and 2 SRAMs, found [llength $partitions] and [llength $srams]"
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# West to east: u_tone0, u_tone1, the loop column, u_tone2, u_tone3.
source $::env(FLOW_ROOT)/deneb_bfa/columns.tcl
set columns [block_columns $block]
foreach inst $partitions column {0 1 3 4} {
  lassign [lindex $columns $column] x y
  $inst setOrient R0
  $inst setLocation $x $y
}

# ----------------------------------------------------------------------------
# Loop column SRAMs
# ----------------------------------------------------------------------------

# The loop column is one SRAM wide. Its two SRAMs face each other across
# a channel, which holds the registers that meet their pins, so that no pin
# edge faces the band. The top SRAM sits LOOP_SRAM_INSET below the
# partitions' top edge and the lower one on the core's south edge.
lassign [lindex $columns 2] loop_x loop_y loop_x_high loop_y_high
set sram_width  [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set inset_y [expr {round($::env(LOOP_SRAM_INSET) * $dbu)}]
set sram_x  [expr {($loop_x + $loop_x_high - $sram_width) / 2}]
set top_y   [expr {$loop_y_high - $inset_y - $sram_height}]
set low_y   [$core yMin]
set channel [expr {$top_y - $low_y - $sram_height}]
if {$channel < round($::env(LOOP_CHANNEL_MIN) * $dbu)} {
  utl::error FLW 903 "floorplan: loop column channel of [expr {double($channel) / $dbu}] um, below LOOP_CHANNEL_MIN"
}
set slots [list [list $sram_x $top_y bottom] [list $sram_x $low_y top]]

foreach inst $srams slot $slots {
  lassign $slot x y side
  $inst setOrient [orient_pins_toward [$inst getMaster] $side]
  $inst setLocation $x $y
}
utl::info FLW 906 "floorplan: loop column channel of [format %.2f [expr {double($channel) / $dbu}]] um"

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
    set width_max $::env(CHANNEL_MAX_WIDTH)
    if {$sram eq [lindex $srams 0]} {
      set width_max $::env(TOP_CHANNEL_MAX_WIDTH)
    }
    if {$x_high - $x_low > round($width_max * $dbu)} {
      continue
    }
    set blockage [odb::dbBlockage_create $block $x_low [$sram_box yMin] $x_high [$sram_box yMax]]
    $blockage setSoft
    incr channels
  }
}
utl::info FLW 907 "floorplan: soft blockages in $channels channels beside the loop SRAMs"

# ----------------------------------------------------------------------------
# Band's lowest rows
# ----------------------------------------------------------------------------

# The band's lowest rows carry the buses into the partitions' north
# windows and the nets that leave the loop column's corridors. With cells
# in them, one or two gcell edges right above the east corridor stayed a
# track over whatever the layer adjustments (runs D7 to D10). A soft
# blockage keeps global placement out of BAND_ROUTING_HEIGHT above the
# partitions.
set band_low [lindex [lindex $columns 0] 3]
set band_rows [odb::dbBlockage_create $block [$core xMin] $band_low [$core xMax] \
  [expr {$band_low + round($::env(BAND_ROUTING_HEIGHT) * $dbu)}]]
$band_rows setSoft
