source flow/lib/common.tcl

# one corner a session, since with several loaded every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_db $out/6_final.odb
read_corners $corner

# the views are written without a driving cell on the clock port, which would count into every arc, but with the
# edge that the level above gives the pin
set ::clock_tree_built 1
set ::TIMING_VIEW 1
source flow/lib/view_checks.tcl
read_view_constraints
extract_routed_parasitics $out/views/${design}_$corner

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib

# on-chip variation in the check arcs
# write_timing_model leaves the sdc's timing derates out of its setup and hold arcs, so the level above times an input
# path without the variation inside this level (run T27: flat timing read sch_ra_ready[5] 21 ps worse than the views
# did), and each arc takes the difference between the derated and the plain requirement of its worst path
set derated [check_requirements]
unset_timing_derate
set plain [check_requirements]

# check arcs by the edge at the input pin
# write_timing_model times every input from the edge of its driving cell and writes a scalar arc, so the level above
# read a pin that its own wire reached slowly as if the edge were sharp: run T30's flat timing missed setup by 3 ps on
# partition 7's xbar_grant_valid, which the top's wire reached with a 107 ps edge, where the scalar view read 23 ps
# of slack. Each arc becomes a table over the edge at its pin, measured in a session of its own
# (flow/lib/view_edges.tcl), since a driving cell once set takes precedence over any edge set later, and constraints
# read again after the extraction moved the clock-to-output arcs 3.6 to 12 ps later on P24's database.
set edges_file $out/views/${design}_${corner}_edges.tcl
file delete $edges_file
if {[catch {exec [info nameofexecutable] -threads 4 -exit -no_init flow/lib/view_edges.tcl >& $out/logs/7_abstract_${corner}_edges.log} message]} {
  flow_error "abstract: the measurement of the arcs by edge failed ($message), see $out/logs/7_abstract_${corner}_edges.log"
}
stop_on_errors abstract
set channel [open $edges_file]
set edges [read $channel]
close $channel
set view_transitions [dict get $edges transitions]
set by_transition [dict get $edges by_transition]
set driven [dict get $edges driven]
set increases {}
set slopes {}
dict for {key requirement} $derated {
  if {![dict exists $plain $key]} {
    flow_error "abstract: no plain requirement for [join $key { }]"
    continue
  }
  dict set increases $key [expr {max(0.0, $requirement - [dict get $plain $key])}]
  # each entry of an arc's table moves it by what that edge adds to the derated requirement with the driving cell
  if {![dict exists $driven $key]} {
    flow_error "abstract: no requirement for [join $key { }] in the measurement by edge"
    continue
  }
  set row {}
  foreach transition $view_transitions {
    set measured [dict get $by_transition $transition]
    if {![dict exists $measured $key]} {
      flow_error "abstract: no requirement for [join $key { }] with a $transition ps edge at the pin"
      break
    }
    lappend row [expr {[dict get $measured $key] - [dict get $driven $key]}]
  }
  dict set slopes $key $row
}
stop_on_errors abstract

set library $out/views/${design}_$corner.lib
set channel [open $library]
set lines [split [read $channel] "\n"]
close $channel
set patched {}
set templated 0
set pin ""
set related ""
set side ""
set edge ""
set scalar 0
set changed 0
foreach line $lines {
  if {!$templated && [regexp {^\s*lu_table_template\(} $line]} {
    lappend patched "  lu_table_template(view_constraint) {" "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"[join $view_transitions {, }]\");" "  }"
    set templated 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set side ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)} $line -> kind]} {
    set side [expr {$kind eq "setup" ? "max" : "min"}]
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(([^)]*)\)(.*)$} $line -> indent edge template rest]} {
    set scalar [expr {$template eq "scalar"}]
    if {$side ne "" && !$scalar} { flow_error "abstract: $pin has a $template $edge constraint, which the patch can't read" }
    if {$side ne "" && $scalar} { set line "$indent${edge}_constraint(view_constraint)$rest" }
  } elseif {$side ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    set key [list $pin $related $side $edge]
    if {![dict exists $increases $key] || ![dict exists $slopes $key]} {
      flow_error "abstract: the $side arc of $pin from $related ($edge) has no path of its own"
    } else {
      set base [expr {$value + [dict get $increases $key]}]
      set line "$head[join [lmap slope [dict get $slopes $key] { format %.5f [expr {$base + $slope}] }] {, }]$tail"
      incr changed
    }
    set edge ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set side ""
  }
  lappend patched $line
}
if {!$templated} { flow_error "abstract: $library has no table template, ahead of which the edge's template would go" }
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
