source flow/lib/common.tcl
source flow/lib/grt_blockages.tcl

# GRT_RESUME starts again from the routed database before any change, to try another repair on the same routes
set grt_resume [expr {[info exists ::env(GRT_RESUME)] && $::env(GRT_RESUME)}]
read_db [expr {$grt_resume ? "$out/5_1_grt_routed.odb" : "$out/4_cts.odb"}]
read_corners {ss ff}
set_flow_dont_use
set_parasitic_estimate
set_flow_routing_layers
set ::clock_tree_built 1
read_constraints
stop_on_errors grt

# global route with the congestion map
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
if {[info exists grt_upper_adjustment]} {
  set_global_routing_layer_adjustment {*}$grt_upper_adjustment
}
if {!$grt_resume} {
  set grt_options {}
  if {![info exists grt_congestion_iterations]} { set grt_congestion_iterations 30 }
  if {[info exists grt_allow_congestion] && $grt_allow_congestion} { lappend grt_options -allow_congestion }
  if {[info exists grt_critical_nets_percentage]} {
    # the router ranks nets by their slack on the placement estimate
    estimate_parasitics -placement
    lappend grt_options -critical_nets_percentage $grt_critical_nets_percentage
  }
  if {[info exists grt_resistance_aware] && $grt_resistance_aware} { lappend grt_options -resistance_aware }
  grt_release_obstructions
  global_route -congestion_iterations $grt_congestion_iterations -congestion_report_file $out/5_1_grt_congestion.rpt -verbose \
    {*}$grt_options
  grt_restore_obstructions
  # the routed database before any change, from which a later stage of repair can start again
  if {[info exists grt_checkpoint] && $grt_checkpoint} {
    write_db $out/5_1_grt_routed.odb
  }
}

# repair on the routed estimate, rerouting only what changed
estimate_parasitics -global_routing
# the register nearest the mean clock moves with the routed estimate, and the port budgets with it
read_constraints
report_stage grt_before_repair
set grt_setup_margin [stage_margin grt]
if {![info exists grt_setup_options]} { set grt_setup_options {} }
if {![info exists grt_hold_repair]} { set grt_hold_repair 1 }
set grt_repair_on [expr {![info exists grt_repair] || $grt_repair}]
# the clock changes are routed in an incremental round of their own, and the tree is reported on the new routes
if {[info exists grt_clock_script]} {
  # a second round measures the first one's buffers on their own routes and corrects what is left
  if {![info exists grt_clock_rounds]} { set grt_clock_rounds 1 }
  for {set clock_round 1} {$clock_round <= $grt_clock_rounds} {incr clock_round} {
    source $grt_clock_script
    global_route -start_incremental
    apply_clock_changes
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -allow_congestion -congestion_report_file $out/5_1_grt_congestion_clock.rpt
    # the estimate starts afresh, since the buffers made in odb left it inconsistent for the repair (EST-0104 in
    # run T15), which a placement estimate ahead of the routed one clears
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    read_constraints
    report_stage grt_after_clock
    report_clock_balance
  }
}
if {$grt_repair_on} {
  global_route -start_incremental
  if {[info exists max_fanout]} {
    set_max_fanout $max_fanout [current_design]
  }
  if {![info exists grt_repair_design] || $grt_repair_design} {
    repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
  }
  # removing buffers during the incremental route underflowed an edge's usage (GRT-0228 in run P6), so they stay
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $grt_setup_margin {*}$grt_setup_options
  if {$grt_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {[info exists grt_shift_repair] && $grt_shift_repair} {
    # the scan enable tree and the chains under the shift constraints, with the func endpoints left out
    set ::SIGNOFF_MODE shift
    unset_case_analysis [get_ports $scan_enable]
    read_constraints
    estimate_parasitics -global_routing
    if {![info exists grt_repair_design] || $grt_repair_design} {
      repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
    }
    set func_endpoints [concat [all_outputs] [func_data_pins]]
    set_false_path -to $func_endpoints
    repair_timing -setup -skip_pin_swap -skip_buffer_removal
    if {$grt_hold_repair && (![info exists grt_shift_hold_repair] || $grt_shift_hold_repair)} {
      repair_timing -hold -hold_margin $hold_margin
    }
    reset_paths $func_endpoints
    set ::SIGNOFF_MODE func
    read_constraints
    estimate_parasitics -global_routing
    if {[info exists grt_setup_after_shift] && $grt_setup_after_shift} {
      # reset_paths resets each side alone, which leaves a false path set on both in force, so the func endpoints
      # are freed on both sides at once before they are repaired again
      set reset_keys(-to) $func_endpoints
      set reset_flags {}
      set reset_error 0
      sta::reset_path_cmd NULL {} [sta::parse_to_arg reset_keys reset_flags reset_error] min_max
      repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $grt_setup_margin
      if {$grt_hold_repair} {
        repair_timing -hold -hold_margin $hold_margin
      }
    }
  }
}
if {$grt_repair_on} {
  detailed_placement
  check_placement -verbose
  # the repair's buffers can leave a few congested edges after the incremental
  # route; they are reported and left to the detailed router
  global_route -end_incremental -allow_congestion -congestion_report_file $out/5_1_grt_congestion_incremental.rpt
}

# hold in shift on the scan enable, by delay buffers at its root where the level names a cell
source flow/lib/scan_enable_delay.tcl

global_connect
check_macros
check_supplies
check_constraints
stop_on_errors grt

estimate_parasitics -global_routing
report_stage grt
write_db $out/5_1_grt.odb
