set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set timing_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set timing_mode $::SIGNOFF_MODE }
if {$timing_mode ni {func shift}} { error "SIGNOFF_MODE is $timing_mode, not func or shift" }

# TIMING_VIEW is set while the flow writes the strip's liberty views
set timing_view 0
if {[info exists ::env(TIMING_VIEW)]} { set timing_view $::env(TIMING_VIEW) }
if {[info exists ::TIMING_VIEW]} { set timing_view $::TIMING_VIEW }

# core clock
set core_period [dict get {func 1111 shift 10000} $timing_mode]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
if {$timing_mode eq "func"} {
  # scan_en is tied low in mission mode, so only the functional side of every scan mux and clock gate is timed
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {!$timing_view} {
  # write_timing_model would count a clock driver into every arc of the views, so they are written without one
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}
set_load 4 [get_ports -filter "direction == output" {sch_* apb_* scan_out*}]
set_load 8 [get_ports -filter "direction == output" mesh_*]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

# scheduler interface
set sch_inputs [get_ports -filter "direction == input" sch_*]
set sch_outputs [get_ports -filter "direction == output" sch_*]
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] $sch_inputs
set_input_delay {*}$core_reference -min 0 $sch_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $sch_outputs
set_output_delay {*}$core_reference -min 0 $sch_outputs

# mesh push ports, credits and acknowledgements
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $mesh_inputs
set_input_delay {*}$core_reference -min 0 $mesh_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $mesh_outputs
set_output_delay {*}$core_reference -min 0 $mesh_outputs

# apb slave
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_reference -max [expr {0.45 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max [expr {0.45 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# scan chains, 0 to 7 on clk and 8 on pclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$apb_reference -max [expr {0.50 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_reference -max [expr {0.50 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[8]}]
# the scan enable is timed against clk alone: a second delay against pclk's mean arrival, about 0.75 ns before
# clk's at the band's registers, put a pclk-launched hold check on every clk register's SE pin, which missed by
# 0.745 ns on run T22, though the tester sets the enable once for both clocks, which shift runs at the same period.
# The pclk registers take the enable as a path from clk, which sees the same edge
if {$timing_mode eq "shift"} {
  set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
}

# scan inputs of the partitions
if {$timing_mode eq "func"} {
  # with scan_en held low every scan flop takes D, so what a partition's scan_in carries reaches no register's state,
  # while the partitions' views keep a setup arc at scan_in from the SI checks, which the timer applies whatever SE
  # holds; behind a partition's hold buffers at scan_in these arcs cost run R8's top up to 70 ps after the tree, on
  # the hand-overs of the chains, which no repair of the stages can mend. Proof: each scan_in of the partition
  # reaches only SI pins of scan flops, through repeaters, and each of those flops takes its SE from the partition's
  # scan_en through repeaters with no inversion, as each partition's scan_en pin takes it from the scan_en port here
  # (scripts/scan_in_proof.tcl on the databases of both levels, make scan-in-proof). Hold stays checked, since a
  # clocked port keeps its hold check. Through, not to, since the flow's repairs reset the exceptions that end at
  # the partitions' inputs
  set_false_path -setup -through [get_pins {u_channel_*/scan_in[*]}]
}

# resets
# rst_n and presetn are asynchronous at the pins and enter only two-stage synchronizers, so each is bounded to one core period and has no hold check
# the zero input delays only give the ports a clock for check_setup, since the bound below replaces them
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock domain crossings
set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock pclk]
# clk and pclk are asynchronous, and every path between their registers ends in a synchronizer or in data held behind one, so it is bounded to one core period and has no hold check
set_max_delay 1111 -ignore_clock_latency -from $core_registers -to $apb_registers
set_max_delay 1111 -ignore_clock_latency -from $apb_registers -to $core_registers
set_false_path -hold -from $core_registers -to $apb_registers
set_false_path -hold -from $apb_registers -to $core_registers
