# ============================================================================
# scan_util.tcl
# Clock domains and scan cells for the scan scripts
# ============================================================================

# Plain flop to scan flop of the same drive and reset.
set ::scan_cell_map {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::scan_cell_map $master] || [lsearch -exact [dict values $::scan_cell_map] $master] >= 0} {
      lappend flops $inst
    }
  }
  return $flops
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock domain of a flop: the port or clock mux that its clock pin is
# traced back to through buffers, inverters and clock gates, with ":fall"
# after an odd number of inversions.
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName]:fall" : [$bterm getName]}]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "unclocked"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set iterm [$cell findITerm A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set iterm [$cell findITerm A]
      set inverted [expr {!$inverted}]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$cell findITerm CLK]
    } else {
      return [expr {$inverted ? "[$cell getName]:fall" : [$cell getName]}]
    }
  }
  return "unclocked"
}

# A flop whose data comes from another clock domain, from a tie cell or
# from an asynchronous input is taken to be the first stage of a
# synchronizer.
proc synchronizer_first_stage {inst domain async_inputs} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $async_inputs} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
      continue
    }
    if {[string match sg13g2_*df* $master]} {
      return [expr {[clock_domain $cell] ne $domain}]
    }
    return 0
  }
  return 0
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc excluded_from_scan {inst} {
  foreach pattern [env_list SCAN_EXCLUDE] {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return [expr {[clock_domain $inst] in [env_list SCAN_EXCLUDE_DOMAINS]}]
}
