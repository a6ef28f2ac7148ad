# setup and hold repair after routing, where extraction still misses setup or the estimate misses hold
# setup takes only sizing and vt swaps, since new buffers needed trees from the global routes that the router had
# left incomplete (RSZ-0074, runs P10 and P11), with a margin for what the estimate reads better than extraction,
# and one incremental route then takes every changed net
set route_setup_margin 15
extract_routed_parasitics $out/5_2_route_before_eco
set setup_miss [expr {[scene_slack ss max] < 0}]
if {$setup_miss} {
  puts [format "route: setup slack %.1f ps extracted before the ECO" [expr {[scene_slack ss max] * 1e12}]]
}
estimate_parasitics -placement
set hold_miss [expr {[scene_slack ss min] < 0 || [scene_slack ff min] < 0}]
if {$setup_miss || $hold_miss} {
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning \
      -setup_margin $route_setup_margin
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $out/5_2_route_eco_drc.rpt -verbose 1
}
