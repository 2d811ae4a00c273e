# ============================================================================
# grt_rules.tcl
# Global-route estimates on the kit's extraction rules
# ============================================================================

# The 1024x32 option loads this file as LAYER_PARASITICS_FILE. On layer
# values alone, laypnr prices each global route with a lead of Metal2 from
# every pin to its gcell's centre, about 0.5 fF a pin at the slow corner,
# which the routed net does not have. Once extraction rules are named, its
# estimate ends the routes at the pins. Placement estimates keep the layer
# values of layer_rc.tcl.
source $::env(FLOW_ROOT)/common/layer_rc.tcl

if {[info commands ::estimate_parasitics_on_layers] eq ""} {
  rename ::estimate_parasitics ::estimate_parasitics_on_layers
  proc ::estimate_parasitics {args} {
    if {"-global_routing" in $args} {
      set_extraction_rules_file $::env(EXTRACT_RULES)
    } else {
      source $::env(FLOW_ROOT)/common/layer_rc.tcl
    }
    ::estimate_parasitics_on_layers {*}$args
  }
}
