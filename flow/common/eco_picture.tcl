# ============================================================================
# eco_picture.tcl
# Picture of the region that a metal change touched
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The nets of the change from the ECO's report, and the box around them
set input [open $::env(ECO_REPORT) r]
set names {}
foreach line [split [read $input] "\n"] {
  if {[regexp {^net\s+(\S+)\s+(lost|gained|new)\s} $line -> name]} {
    lappend names $name
  }
}
close $input
if {![llength $names]} {
  error "eco picture: no net in $::env(ECO_REPORT)"
}

set x0 {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco picture: no net $name in $::env(DEF)"
  }
  set box [$net getTermBBox]
  if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
  if {![info exists y0] || [$box yMin] < $y0} { set y0 [$box yMin] }
  if {![info exists x1] || [$box xMax] > $x1} { set x1 [$box xMax] }
  if {![info exists y1] || [$box yMax] > $y1} { set y1 [$box yMax] }
  select -type Net -name $name -highlight 0
}
set margin [expr {20.0 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {$value / double($dbu)}
}]

# Supply nets and the other signal nets are hidden so that the change shows.
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE)
exit
