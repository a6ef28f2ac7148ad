source flow/lib/common.tcl

# one corner a session, since with several loaded every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_db $out/6_final.odb
read_corners $corner

# the views are written without a driving cell on the clock port, which would count into every arc, but with the
# edge that the level above gives the pin
set ::clock_tree_built 1
set ::TIMING_VIEW 1
read_constraints
stop_on_errors abstract
if {[info exists view_clock_transition]} {
  set_input_transition [dict get $view_clock_transition $corner] [get_ports clk]
}
extract_routed_parasitics $out/views/${design}_$corner

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib

# on-chip variation in the check arcs
# write_timing_model leaves the sdc's timing derates out of its setup and hold arcs, so the level above times an input
# path without the variation inside this level (run T27: flat timing read sch_ra_ready[5] 21 ps worse than the views
# did), and each arc takes the difference between the derated and the plain requirement of its worst path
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

set derated [check_requirements]
unset_timing_derate
set plain [check_requirements]
set increases {}
dict for {key requirement} $derated {
  if {![dict exists $plain $key]} {
    flow_error "abstract: no plain requirement for [join $key { }]"
    continue
  }
  dict set increases $key [expr {max(0.0, $requirement - [dict get $plain $key])}]
}
stop_on_errors abstract

set library $out/views/${design}_$corner.lib
set channel [open $library]
set lines [split [read $channel] "\n"]
close $channel
set patched {}
set pin ""
set related ""
set side ""
set edge ""
set scalar 0
set changed 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set side ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)} $line -> kind]} {
    set side [expr {$kind eq "setup" ? "max" : "min"}]
  } elseif {[regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line -> edge template]} {
    set scalar [expr {$template eq "scalar"}]
    if {$side ne "" && !$scalar} { flow_error "abstract: $pin has a $template $edge constraint, which the patch can't read" }
  } elseif {$side ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    set key [list $pin $related $side $edge]
    if {![dict exists $increases $key]} {
      flow_error "abstract: the $side arc of $pin from $related ($edge) has no path of its own"
    } else {
      set line [format "%s%.5f%s" $head [expr {$value + [dict get $increases $key]}] $tail]
      incr changed
    }
    set edge ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set side ""
  }
  lappend patched $line
}
stop_on_errors abstract
set channel [open $library w]
puts -nonewline $channel [join $patched "\n"]
close $channel
set worst [lindex [lsort -real -decreasing -stride 2 -index 1 $increases] 1]
puts [format "abstract: %d check arcs take the derates, at most %.1f ps" $changed [expr {$worst eq "" ? 0 : $worst}]]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
puts "abstract: $design at $corner"
