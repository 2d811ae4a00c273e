# ============================================================================
# clock_gates.tcl
# Clock gates of the block cloned down to leaf size
# ============================================================================

# Each clock gate of the RTL loads a whole bank, up to 789 registers spread
# over the die, and the tree builder grows no tree behind a gate when it is
# given the nets to build on. Every gate is therefore cloned here until
# each copy serves at most one leaf of registers of one place, through a
# buffer of its own, since the kit's only gate with a scan enable is of
# the smallest drive (seven registers behind it saw 1.7 ns of slew). The
# copies are sinks of the tree beside the free registers, and the builder
# starts them early by the delay behind them.

set block [ord::get_db_block]
set gate_leaf $::env(CTS_LEAF_SIZE)
set gate_buffer [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER)]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of pins into the given number of parts of near equal size,
# each time across the wider extent of the pins, at the share of the parts
# on either side.
proc split_pins {pins parts} {
  if {$parts <= 1} {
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
  set left_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $left_parts / $parts)}]
  return [concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $left_parts] \
    [split_pins [lrange $sorted $cut end] [expr {$parts - $left_parts}]]]
}

# Half-perimeter of the registers of a list of pins, in database units
proc pins_span {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [inst_center [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A part whose registers lie further apart than the span limit is halved
# again, down to a single register.
proc tighten_pins {pins span} {
  if {[llength $pins] <= 1 || [pins_span $pins] <= $span} {
    return [list $pins]
  }
  set parts {}
  foreach part [split_pins $pins 2] {
    set parts [concat $parts [tighten_pins $part $span]]
  }
  return $parts
}

set gate_span [expr {round($::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]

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
  set parts {}
  foreach part [split_pins $sinks [expr {([llength $sinks] + $gate_leaf - 1) / $gate_leaf}]] {
    set parts [concat $parts [tighten_pins $part $gate_span]]
  }
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set copy $gate
      set gated $output
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block "[$output getName]_leaf$index"]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
      incr copies
    }

    # buffer to the registers
    set buffer [odb::dbInst_create $block $gate_buffer "[$gate getName]_leaf${index}_buffer"]
    set leaf [odb::dbNet_create $block "[$output getName]_leaf${index}_buffered"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $leaf
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $leaf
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
    foreach inst [list $copy $buffer] {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
    incr index
  }
  utl::info FLW 970 "clock gates: [$gate getName] drives [llength $sinks] registers in [llength $parts] copies"
}
utl::info FLW 971 "clock gates: [llength $gates] gates, $copies copies and [expr {$copies + [llength $gates]}] buffers added"

# ----------------------------------------------------------------------------
# Enable trees
# ----------------------------------------------------------------------------

# The copies of a gate share its enable and its scan enable. Left to the
# repair after the tree, which times mode hr, the held bank's enable became
# a ladder of 30 buffers and inverters in 9 levels (release 3.0, run D13),
# and set shift's worst path from the ring reset. A net that reaches more
# than ENABLE_TREE_MIN gate pins gets a balanced tree here instead.
source $::env(FLOW_ROOT)/common/buffer_tree.tcl

proc gate_pin_leaf {pin iterm} {
  expr {[[$iterm getMTerm] getName] eq $pin && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]}
}

foreach pin {GATE SCE} {
  set enables {}
  foreach gate $gates {
    set enable [[$gate findITerm $pin] getNet]
    if {$enable eq "NULL" || [lsearch -exact $enables $enable] >= 0} {
      continue
    }
    lappend enables $enable
    set source [$enable getFirstOutput]
    if {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
      continue
    }
    set count [llength [lmap iterm [$enable getITerms] {expr {[gate_pin_leaf $pin $iterm] ? $iterm : [continue]}}]]
    if {$count > $::env(ENABLE_TREE_MIN)} {
      build_buffer_tree $enable [list gate_pin_leaf $pin] enable_tree $::env(RESET_TREE_FANOUT) $::env(RESET_TREE_ROOT)
    }
  }
}
