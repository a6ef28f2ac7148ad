source flow/lib/common.tcl
source flow/lib/scan.tcl

# gates that the tree clocks ahead of their registers, timed so while the clock is still ideal
proc set_gate_leads {} {
  global place_gate_leads
  if {![info exists place_gate_leads]} return
  foreach {pattern lead} $place_gate_leads {
    set gates [get_cells $pattern]
    set_clock_latency [expr {-$lead}] [get_pins -of_objects $gates -filter "name == CLK"]
    set_clock_latency 0 [get_pins -of_objects $gates -filter "name == GCLK"]
  }
}

read_db $out/2_floorplan.odb
read_corners {ss ff}
set_flow_dont_use
set_parasitic_estimate
set_flow_routing_layers

# scan flops before placement, so that the placer sees their size
set swapped [scan_swap $flop_suffix $scan_enable]
puts "scan: $swapped flops swapped to SDFH"

read_constraints
set_gate_leads
stop_on_errors place

# cells that the level places by script, held through global placement and legalized with the rest after it
set scripted_cells {}
if {[info exists scripted_place]} {
  source $scripted_place
}

# global placement
if {![info exists global_place_options]} {
  set global_place_options {}
}
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1 {*}$global_place_options
foreach inst $scripted_cells { $inst setPlacementStatus PLACED }

if {[info exists port_register_outputs]} {
  source flow/lib/port_registers.tcl
}

# chains by location
if {[info exists scan_stitch_script]} {
  source $scan_stitch_script
} else {
  set lengths [scan_stitch $scan_chains $scan_in_port $scan_out_port $scan_column_width]
}
puts "scan: [llength $lengths] chains of [join $lengths {, }] flops"

# electrical repair and legalization
estimate_parasitics -placement
buffer_ports -inputs -outputs
# buffer_ports skips an input under case analysis, so a level that names a cell gives the scan enable its port
# buffer here, from which the shift repair below builds the enable's tree
if {[info exists scan_enable_buffer]} {
  set enable_net [[[ord::get_db_block] findBTerm $scan_enable] getNet]
  set enable_buffer [insert_buffer -net [get_nets [$enable_net getName]] -buffer_cell ${scan_enable_buffer}_$flop_suffix \
    -buffer_name input_$scan_enable]
  puts "place: port buffer [get_full_name $enable_buffer] on $scan_enable"
}
source flow/lib/scan_enable_tree.tcl
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length

# the scan enable is constant under the func constraints, which repair then
# skips, so its buffer tree is built under the shift constraints
set ::SIGNOFF_MODE shift
unset_case_analysis [get_ports $scan_enable]
read_constraints
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
set ::SIGNOFF_MODE func
read_constraints
set_gate_leads
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# setup repair
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin [stage_margin place]
detailed_placement
check_placement -verbose

# checks that fail the stage
global_connect
check_macros
check_supplies
check_constraints
stop_on_errors place

# reports
estimate_parasitics -placement
report_stage place
write_db $out/3_place.odb
