# Constraints must name only objects that exist, each pattern on its own. The original queries run with
# -quiet, because OpenSTA's own warning fails inside a proc that passes {*}$args.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY -quiet {*}$args]
      if {"-quiet" in $args} {
        return $found
      }
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-of_objects -filter -hsc}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {[llength $found] == 0} {
        error "QUERY $args matches nothing"
      }
      if {"-of_objects" ni $options} {
        foreach pattern $patterns {
          if {[llength [::loose_QUERY -quiet {*}$options $pattern]] == 0} {
            error "QUERY: $pattern matches nothing"
          }
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}
