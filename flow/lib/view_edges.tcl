source flow/lib/common.tcl

# how each check arc of a timing view changes with the edge at its input pin, for flow/lib/abstract.tcl, which starts
# this session after it has written the view and the extraction: the requirement of each arc's worst path, derated,
# with an ideal edge of each size at every data input, and with the constraints' driving cell. The driving cell gives
# way to those edges while the constraints are read for them, and is read last, since once set it takes precedence
# over any edge set later.
set corner $::env(VIEW_CORNER)
read_db $out/6_final.odb
read_corners $corner
foreach scene $::flow_corners {
  read_spef -corner $scene $out/views/${design}_$corner.spef
}
set ::clock_tree_built 1
set ::TIMING_VIEW 1
source flow/lib/view_checks.tcl

# ps of edge at the input pins, from the sharpest that a port buffer gives to the slew limit
set transitions {10 20 40 80 160 320}
set by_transition {}
proc view_input_edge {transition ports} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  foreach port $ports {
    if {[get_full_name $port] in $clock_ports} {
      flow_error "abstract: the constraints give clock port [get_full_name $port] a driving cell, which the views leave out"
    }
  }
  set_input_transition $transition $ports
}
rename set_driving_cell constraints_set_driving_cell
foreach transition $transitions {
  proc set_driving_cell {args} "view_input_edge $transition \[lindex \$args end\]"
  read_view_constraints
  dict set by_transition $transition [check_requirements]
}
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
read_view_constraints
set driven [check_requirements]
stop_on_errors abstract

set channel [open $out/views/${design}_${corner}_edges.tcl w]
puts $channel [list transitions $transitions by_transition $by_transition driven $driven]
close $channel
puts "abstract: [dict size $driven] check arcs measured at [llength $transitions] edges at $corner"
