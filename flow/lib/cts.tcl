source flow/lib/common.tcl

read_db $out/3_place.odb
read_corners {ss ff}
set_flow_dont_use
set_parasitic_estimate
set_flow_routing_layers
read_constraints
stop_on_errors cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/$level/clock.tcl
detailed_placement
check_placement -verbose

# port budgets follow the tree, so the sdc is read again once it is built and estimated
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_skew
report_stage cts_before_repair

# setup, then hold at ss and ff in func and hold of the chains in shift
# hold buffers are taken from the slowest vt, and the sram inputs alone need about five each
repair_timing -setup -skip_pin_swap -setup_margin [stage_margin cts]
# the repair can take the share of slvt over the level's limit (30.4% on run T28's tree, limit 25%, where run T27's
# took it to 20.8%), so the cells with slack to spare give it back
if {[info exists cts_slvt_floor]} {
  give_back_slvt cts $cts_slvt_floor $slvt_limit
}
set fast_buffers {}
foreach vt $vts {
  if {$vt ne $hold_buffer_vt} {
    lappend fast_buffers {*}[get_lib_cells -quiet */BUF*_ASAP7_75t_$kit(suffix,$vt)]
  }
}
set_dont_use $fast_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set ::SIGNOFF_MODE shift
unset_case_analysis [get_ports $scan_enable]
read_constraints
# shift adds only the scan inputs and enables, the rest holds as in func, whose setup this pass cannot see
set func_endpoints [concat [all_outputs] [func_data_pins]]
set_false_path -hold -to $func_endpoints
estimate_parasitics -placement
if {![info exists cts_shift_hold_repair] || $cts_shift_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
reset_hold_paths $func_endpoints
unset_dont_use $fast_buffers
set_flow_dont_use
set ::SIGNOFF_MODE func
read_constraints
detailed_placement
check_placement -verbose

global_connect
check_macros
check_supplies
check_constraints
stop_on_errors cts

estimate_parasitics -placement
report_clock_skew
report_stage cts
write_db $out/4_cts.odb
