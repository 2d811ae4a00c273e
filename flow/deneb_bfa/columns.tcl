# ============================================================================
# columns.tcl
# Column positions of the Deneb-BFA block
# ============================================================================

# The strip holds, from west to east, u_tone0, u_tone1, the loop column,
# u_tone2 and u_tone3. A partition column is as wide as the partition's
# die, the loop column is LOOP_COLUMN_WIDTH wide, and COLUMN_CHANNEL
# separates neighbours. Every column starts at COLUMN_ORIGIN's height and
# is as tall as a partition. Results are in database units.
proc block_columns {block} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster tone_chan]
  if {$master eq "NULL"} {
    utl::error FLW 908 "columns: no master tone_chan"
  }
  lassign $::env(COLUMN_ORIGIN) origin_x origin_y
  set widths [list [$master getWidth] [$master getWidth] \
                   [expr {round($::env(LOOP_COLUMN_WIDTH) * $dbu)}] \
                   [$master getWidth] [$master getWidth]]
  set channel [expr {round($::env(COLUMN_CHANNEL) * $dbu)}]
  set x [expr {round($origin_x * $dbu)}]
  set y [expr {round($origin_y * $dbu)}]
  set columns {}
  foreach width $widths {
    lappend columns [list $x $y [expr {$x + $width}] [expr {$y + [$master getHeight]}]]
    set x [expr {$x + $width + $channel}]
  }
  return $columns
}
