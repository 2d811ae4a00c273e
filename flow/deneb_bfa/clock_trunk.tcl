# ============================================================================
# clock_trunk.tcl
# Clock mux placement and clk_core trunk of the block
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

source $::env(FLOW_ROOT)/deneb_bfa/clock_gates.tcl

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# As in the partition, the SRAMs are kept out of the tree builder's reach
# and hung on register leaves afterwards. The partitions stay on the net,
# and the builder starts them early by the insertion delay of their views.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "tone_chan"} {
    continue
  }
  foreach pin $::env(SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 984 "clock trunk: [$inst getName]/$pin is not connected"
    }
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 985 "clock trunk: [llength $::sram_clock_pins] SRAM clock pins detached"

# ----------------------------------------------------------------------------
# Clock mux beside the clock pins
# ----------------------------------------------------------------------------

set pin_x 0
foreach name $::env(CLOCK_MUX_PINS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 980 "clock trunk: no pin $name"
  }
  incr pin_x [lindex [box_center [$bterm getBBox]] 0]
}
set pin_x [expr {$pin_x / [llength $::env(CLOCK_MUX_PINS)]}]

# The whole mux, with its handshake flops, sits in the top rows right
# below the pins, so that both sources reach their NAND gates by the same
# short wire.
set mux_x [expr {$pin_x - [microns 10.0]}]
set mux_y [expr {[$core yMax] - 3 * $row_height}]
set mux_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clkmux\\?/} [$inst getName]]} {
    $inst setLocation $mux_x $mux_y
    $inst setPlacementStatus PLACED
    lappend mux_cells $inst
  }
}
if {![llength $mux_cells]} {
  utl::error FLW 981 "clock trunk: no cell of u_clkmux found"
}
utl::info FLW 982 "clock trunk: [llength $mux_cells] cells of u_clkmux moved beside the clock pins"

# ----------------------------------------------------------------------------
# Root buffer
# ----------------------------------------------------------------------------

set mux_output [[$block findInst $::env(CLOCK_MUX_OUTPUT)] findITerm Y]
set core_net [$mux_output getNet]
set sinks {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
  }
}

# Every NAND gate of the mux drives one input of like size. The test
# pair's output therefore drives a single buffer, the one whose input
# comes nearest a NAND input, and the tree hangs behind it.
set nand_load [[[$block findInst $::env(CLOCK_MUX_OUTPUT)] getMaster] findMTerm A]
set nand_capacitance [get_property [lindex [get_lib_pins */[[$nand_load getMaster] getName]/A] 0] capacitance]
set root_master ""
set best_difference 0
foreach lib_cell [get_lib_cells */sg13g2_buf_*] {
  set capacitance [get_property [lindex [get_lib_pins */[get_name $lib_cell]/A] 0] capacitance]
  set difference [expr {abs($capacitance - $nand_capacitance)}]
  if {$root_master eq "" || $difference < $best_difference} {
    set root_master [get_name $lib_cell]
    set best_difference $difference
  }
}

# ----------------------------------------------------------------------------
# Trunk along the north band
# ----------------------------------------------------------------------------

# Buffers at even steps from the mux to the middle of the strip. The last
# one drives the hub, from which the tree builder grows the branches.
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set trunk_y [expr {[$core yMax] - 5 * $row_height}]
set hub_x [expr {([$core xMin] + [$core xMax]) / 2}]
set step [microns $::env(CLOCK_TRUNK_STEP)]
set stages [expr {max(1, int(ceil(double(abs($hub_x - $mux_x)) / $step)))}]

proc add_stage {master name input output_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

foreach iterm $sinks {
  $iterm disconnect
}
set trunk_nets [list $core_net]
set net [add_stage $root_master clock_root_buffer $core_net clock_root [expr {$mux_x + [microns 4.0]}] $mux_y]
lappend trunk_nets $net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set x [expr {$mux_x + ($hub_x - $mux_x) * $stage / $stages}]
  set name [expr {$stage == $stages ? $::env(CLOCK_HUB_NET) : "clock_trunk_$stage"}]
  set net [add_stage [$trunk_master getName] clock_trunk_buffer_$stage $net $name $x $trunk_y]
  lappend trunk_nets $net
}
set ::clock_hub_net [$net getName]
foreach iterm $sinks {
  $iterm connect $net
}
utl::info FLW 983 "clock trunk: root $root_master, $stages trunk buffers, [llength $sinks] sinks on $::clock_hub_net"

# ----------------------------------------------------------------------------
# Wide, double-spaced rule
# ----------------------------------------------------------------------------

create_ndr -name clock_trunk -width {Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
check_placement -verbose
