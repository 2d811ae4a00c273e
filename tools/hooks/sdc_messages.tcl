# ============================================================================
# sdc_messages.tcl
# Router warnings of constraints that match nothing
# ============================================================================

# A query that finds no object warns "not found", and an exception left
# with an empty list warns that it "does nothing".
proc unmatched_constraints {messages} {
  regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(?: not found\.| does nothing).*$} $messages
}

# Sections of the report of check_setup -verbose, each as {kind count text
# names}. The kinds are input and output for ports without a delay,
# endpoint for unconstrained endpoints, other for every other warning and
# unparsed for a line that fits none.
proc setup_sections {text} {
  set sections {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*?)\.?$} $line -> count what]} {
      set kind other
      if {[string match "input port* missing set_input_delay" $what]} {
        set kind input
      } elseif {[string match "output port* missing set_output_delay" $what]} {
        set kind output
      } elseif {[string match "unconstrained endpoint*" $what]} {
        set kind endpoint
      }
      lappend sections [list $kind $count $what {}]
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && [llength $sections]} {
      set last [lindex $sections end]
      lset sections end [lreplace $last 3 3 [concat [lindex $last 3] [list $name]]]
    } elseif {[string trim $line] ne ""} {
      lappend sections [list unparsed 0 $line {}]
    }
  }
  return $sections
}
