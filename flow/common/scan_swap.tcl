# ============================================================================
# scan_swap.tcl
# Swap flops for scan flops after the floorplan
# ============================================================================

source $::env(FLOW_ROOT)/common/scan_util.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set swapped 0
set skipped 0
foreach inst [scan_flops $block] {
  set master [[$inst getMaster] getName]
  if {![dict exists $::scan_cell_map $master]} {
    continue
  }
  if {[excluded_from_scan $inst]} {
    incr skipped
    continue
  }

  # The scan flop has two pins more than the plain one, so it replaces it
  # as a new instance of the same name.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $::scan_cell_map $master]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  # The scan data pin follows the functional data until stitching.
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $connections D]
  incr swapped
}

utl::info FLW 910 "scan: $swapped flops swapped, $skipped kept out of the chains"
