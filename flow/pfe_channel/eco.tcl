# hold repair after routing where the routed estimate still misses, rerouting only if cells were added
estimate_parasitics -global_routing
if {[scene_slack ss min] < 0 || [scene_slack ff min] < 0} {
  set cells_before [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  if {[llength [[ord::get_db_block] getInsts]] != $cells_before} {
    detailed_route -output_drc $out/5_2_route_eco_drc.rpt -verbose 1
  }
}

# setup repair where the extracted route still misses, on the routed estimate with a margin for what it reads
# better than extraction, and only the changed nets routed again
extract_routed_parasitics $out/5_2_route_before_eco
set route_setup_margin 15
if {[scene_slack ss max] < 0} {
  puts [format "route: setup slack %.3f ns extracted before the ECO" [expr {[scene_slack ss max] / 1000.0}]]
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $route_setup_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $out/5_2_route_setup_eco_drc.rpt -verbose 1
}
