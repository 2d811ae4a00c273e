# ============================================================================
# share_ties.tcl
# Shared tie cells at macro pins
# ============================================================================

set block [ord::get_db_block]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span_of {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Median cuts until each group fits the fanout and the span
proc split_ties {items fanout span} {
  if {[llength $items] <= $fanout && [span_of $items] <= $span} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_ties [lrange $sorted 0 $half-1] $fanout $span] [split_ties [lrange $sorted $half end] $fanout $span]
}

# ----------------------------------------------------------------------------
# Ties at macro pins
# ----------------------------------------------------------------------------

# The floorplan gives every tied pin a tie cell of its own, and the repair
# shares those of standard cells but not those at macro pins, so each SRAM
# kept 256 ties (release 2.0, run L11). A tie cell has no limit of its own in the
# library, so the library's default fanout of 8 holds. Ties under
# dont_touch, such as the spare groups', are left as they are.
set span [expr {round($::env(TIE_SHARE_SPAN) * [$block getDbUnitsPerMicron])}]
set before 0
set after  0
foreach master $::env(TIE_SHARE_CELLS) {
  set loads [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} {
      continue
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend pins $iterm
      }
    }
    set macros [lsort -unique [lmap iterm $pins {[$iterm getInst] getName}]]
    if {[llength $macros] != 1 || ![[[[lindex $pins 0] getInst] getMaster] isBlock]} {
      continue
    }
    foreach iterm $pins {
      dict lappend loads [lindex $macros 0] [concat [pin_center $iterm] [list $iterm $inst]]
    }
  }

  dict for {macro items} $loads {
    incr before [llength [lsort -unique [lmap item $items {lindex $item 3}]]]
    foreach group [split_ties $items $::env(TIE_SHARE_FANOUT) $span] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set keep ""
      foreach item $group {
        set box [[lindex $item 3] getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$keep eq "" || $distance < $nearest} {
          set keep [lindex $item 3]
          set nearest $distance
        }
      }
      foreach iterm [$keep getITerms] {
        if {[$iterm isOutputSignal]} {
          set shared [$iterm getNet]
        }
      }
      foreach item $group {
        lassign $item x y iterm tie
        if {$tie eq $keep} {
          continue
        }
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $shared
        if {[llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
        }
      }
      # The repair after the tree gave 816 ties back when it judged the
      # shared nets (run D9), so they stay as shared here.
      $keep setDoNotTouch 1
      $shared setDoNotTouch 1
      incr after
    }
  }
}
utl::info FLW 1132 "ties: $before tie cells at macro pins shared as $after, fanout at most\
  $::env(TIE_SHARE_FANOUT) within $::env(TIE_SHARE_SPAN) um"
