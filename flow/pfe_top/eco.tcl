# a routed hold repair reruns the detailed router over the whole top (run E1), so it is left off by default
if {[info exists route_hold_repair] && $route_hold_repair} {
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
}
