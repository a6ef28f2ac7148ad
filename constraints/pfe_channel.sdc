set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set timing_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set timing_mode $::SIGNOFF_MODE }
if {$timing_mode ni {func shift}} { error "SIGNOFF_MODE is $timing_mode, not func or shift" }

# TIMING_VIEW is set while the flow writes the partition's liberty views
set timing_view 0
if {[info exists ::env(TIMING_VIEW)]} { set timing_view $::env(TIMING_VIEW) }
if {[info exists ::TIMING_VIEW]} { set timing_view $::TIMING_VIEW }

# core clock
set core_period [dict get {func 1111 shift 10000} $timing_mode]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakeram macros have a typical view only, so their delays take a 10% derate both ways
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# scan enable
if {$timing_mode eq "func"} {
  # scan_en is tied low in mission mode, so only the functional side of every scan mux and clock gate is timed
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {!$timing_view} {
  # write_timing_model would count a clock driver into every arc of the views, so they are written without one
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

# scheduler interface
set sch_inputs [get_ports -filter "direction == input" sch_*]
set sch_outputs [get_ports -filter "direction == output" sch_*]
# the scheduler's inputs come from the top's pins, which the top times from the mean clock of its own registers,
# and under the derates at ff those registers come ahead of the partition's: on run T23's routed top (P18's views)
# sch_ret_tag missed hold at the partition pins by 52 ps, into the beat tag registers on a late branch, and the
# other scheduler inputs by 4.7 ps at most. So the partition holds sch_ret_tag from 60 ps and the rest from 15 ps
# before its mean clock; all of them from 60 ps (run P19) took 636 hold buffers and left two shorts at an SRAM's pins
set_input_delay {*}$core_reference -max [expr {0.45 * $core_period}] $sch_inputs
# the read-ahead ready lines reach the pins behind the top's hold buffers, and on run T27's flat timing
# sch_ra_ready[5] missed setup by 14.5 ps into the read-ahead queue entries, where the partition's own budget had
# kept 44 ps, so they get 52% of the period
set_input_delay {*}$core_reference -max [expr {0.52 * $core_period}] [get_ports sch_ra_ready]
set_input_delay {*}$core_reference -min -15 $sch_inputs
set_input_delay {*}$core_reference -min -60 [get_ports sch_ret_tag*]
# on run T29's flat timing sch_ra_ready[0] missed hold by 2 ps at FF into one queue entry and kept at least 7 ps of
# setup at SS into another, through hold buffers in the top that cost about twice at SS what they give at FF, so the
# partition holds the ready lines from 30 ps and puts its own buffers on the short branches
set_input_delay {*}$core_reference -min -30 [get_ports sch_ra_ready]
set_output_delay {*}$core_reference -max [expr {0.45 * $core_period}] $sch_outputs
set_output_delay {*}$core_reference -min 0 $sch_outputs

# crossbar requests, tokens and events to the band
set top_outputs [get_ports -filter "direction == output" {xbar_* bw_* evt_*}]
set_output_delay {*}$core_reference -max [expr {0.80 * $core_period}] $top_outputs
set_output_delay {*}$core_reference -min 0 $top_outputs

# grants, tokens, configuration and the pipelined reset from the band
# the top holds every one of these at least 30 ps after the mean clock at ff, so the partition needs no hold
# buffers on them, and the tokens come from the bucket under the partition, so they keep half the period
# the configuration and the reset reach the partition pins by 69% and 46% of the period at ss on run T30's routed
# top (scripts/port_arrivals.tcl), and at 85% the hold buffers that their registers need at ff left no setup at ss:
# run R3 missed setup on cfg_distance[5] by 0.33 ps and hold on rst_n by 3.4 ps, so they get 80% and 60%
foreach {pattern share} {xbar_grant_* 0.85 bw_* 0.50 cfg_* 0.80 rst_n 0.60} {
  set ports [get_ports -filter "direction == input" $pattern]
  set_input_delay {*}$core_reference -max [expr {$share * $core_period}] $ports
  set_input_delay {*}$core_reference -min 30 $ports
}

# scan chains
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports scan_in*]
# the top's chains enter from its registers and lockup latches, whose clocks come early alike (run T23: -25 ps at
# ff on scan_in[5] of partition 0)
set_input_delay {*}$core_reference -min -60 [get_ports scan_in*]
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
if {$timing_mode eq "shift"} {
  set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
}
