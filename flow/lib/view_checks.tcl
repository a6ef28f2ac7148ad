# procedures that flow/lib/abstract.tcl and flow/lib/view_edges.tcl share to measure a view's check arcs

# the constraints as the views are timed: no driving cell on the clock port, which would count into every arc, but
# the edge that the level above gives the pin
proc read_view_constraints {} {
  global view_clock_transition corner
  read_constraints
  stop_on_errors abstract
  if {[info exists view_clock_transition]} {
    set_input_transition [dict get $view_clock_transition $corner] [get_ports clk]
  }
}

# the requirement of each data input's worst path to a register, by pin, clock, side and edge, in ps
proc check_requirements {} {
  set found {}
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1 -endpoint_path_count 1] {
          set clock [get_property $path endpoint_clock]
          if {$clock eq "NULL" || $clock eq ""} continue
          set points [get_property $path points]
          set start [get_property [lindex $points 0] arrival]
          set end [get_property [lindex $points end] arrival]
          set required [expr {[get_property $path slack] + $end}]
          set internal [expr {$end - $start}]
          # setup requirement grows with the data path and falls with the capture clock, hold the other way
          set requirement [expr {$side eq "max" ? $internal - $required : ($end - [get_property $path slack]) - $internal}]
          set key [list $name [get_full_name [lindex [get_property $clock sources] 0]] $side $edge]
          if {![dict exists $found $key] || $requirement > [dict get $found $key]} { dict set found $key $requirement }
        }
      }
    }
  }
  return $found
}

