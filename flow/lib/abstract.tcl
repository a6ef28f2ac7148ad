source flow/lib/common.tcl

# one corner a session, since with several loaded every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_db $out/6_final.odb
read_corners $corner

# the views are written without a driving cell on the clock port, which would count into every arc
set ::clock_tree_built 1
set ::TIMING_VIEW 1
read_constraints
stop_on_errors abstract
extract_routed_parasitics $out/views/${design}_$corner

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
puts "abstract: $design at $corner"
