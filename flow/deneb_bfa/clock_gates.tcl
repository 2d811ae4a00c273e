# ============================================================================
# clock_gates.tcl
# Clock gates of the block cloned down to leaf size
# ============================================================================

# Each clock gate of the RTL loads a whole bank, up to 789 registers spread
# over the die. The tree builder grows trees only for the nets that it is
# given and does not balance a gated net against the free ones, so every
# gate is cloned here until each copy drives at most one leaf of
# registers of one place. The copies are then sinks of the tree beside the
# free registers, and a gated register arrives one gate delay after them.

set block [ord::get_db_block]
set gate_leaf $::env(CTS_LEAF_SIZE)

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a list of pins at the median of their wider extent until each part
# holds at most the leaf size.
proc split_pins {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [inst_center [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [inst_center [$pin getInst]] $axis] $pin]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_pins [lrange $sorted $half end] $size]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $gate_leaf} {
    continue
  }

  set parts [split_pins $sinks $gate_leaf]
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_leaf$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }

    # at the centre of its registers
    set x 0
    set y 0
    foreach iterm $part {
      lassign [inst_center [$iterm getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set count [llength $part]
    $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
    $copy setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 970 "clock gates: [$gate getName] drives [llength $sinks] registers in [llength $parts] copies"
}
utl::info FLW 971 "clock gates: [llength $gates] gates, $copies copies added"
