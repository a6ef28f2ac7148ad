set design pfe_channel
set rtl_files {
  rtl/pfe_pkg.sv
  rtl/pfe_clock_gate.sv
  rtl/pfe_sram_64x28.sv
  rtl/pfe_sram_64x256.sv
  rtl/pfe_request_tap.sv
  rtl/pfe_stream_detector.sv
  rtl/pfe_readahead_queue.sv
  rtl/pfe_push_tracker.sv
  rtl/pfe_push_buffer.sv
  rtl/pfe_push_scheduler.sv
  rtl/pfe_channel.sv
}
set blackboxes {}
set sdc_file constraints/pfe_channel.sdc

# synthesis
# the first vt gives the flops and the clock buffers
set vts {LVT RVT SLVT}
set abc_delay_ps 1111

# floorplan
set utilization 0.52
# core height over width, so that eight partitions, their channels and the
# band give the strip its 6:1 outline
set aspect_ratio 1.02
set min_layer M2
set max_layer M5
set clock_min_layer M4
set pin_layer_vertical M3
set pin_layer_horizontal M4
# um of rows under the 64x256 srams for the flit register's wiring to the south pins
set buffer_lift 19.44
set south_pin_inset 2.0

# placement
set place_density 0.62
# percent below the slew limit that repair aims at, since routed wires come out slower than the estimate
set slew_margin 10
# um, since a 73 um net with 22 loads met the slew limit on the estimate and missed it by 59 ps extracted (run P5)
set max_wire_length 50
# ps by which the tree clocks each push buffer word gate ahead of its registers, since the gate drives its leaves
# (108 at ss in run P16). Placement times the gates' enables against it, because with the clock still ideal it
# placed the tag compare as if the enables had that much more time.
set place_gate_leads {u_push_buffer.g_half*.g_word*.u_gate.u_icg 108}
# the request outputs' registers go beside their pins after global placement (flow/lib/port_registers.tcl), since
# on run P21 the register of xbar_req_port[0] stood 70 um from its pin and missed the 80% output budget by 1.7 ps
# at sign-off, while its D input kept 188 ps and its loads inside 742 ps. The top has 3.6 ps on those pins.
set port_register_outputs {xbar_req_*}
set port_register_distance 15
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_column_width 3.0

# clock tree
set clock_port clk
set clock_layer M5
# ps from its target within which a port register stays on its net, and the plan's limit from the mean
set port_register_window 8
set port_register_limit 25
set input_register_lead 10
# ps below the mean at which a gated branch or free leaf gets another delay buffer
set clock_balance_window 8
set clock_balance_percentile 90
# balanced at the fast corner, where hold binds
set clock_balance_arrival arrival_min_rise
# ps at the fast corner by which an sram clock leads the registers that drive its inputs
set sram_clock_lead 45
set sram_buffer_delay 12
set port_register_reach 40
set port_registers_per_tap 6
# ps, since hold inside a block reads a few ps worse in flat timing of the top
set hold_margin 10
set hold_buffer_vt RVT
set hold_buffer_percent 40

# global route
# the scan enable tree meets hold in shift only if repaired again after the clock tree
set grt_shift_repair 1
# loads per driver after global route, since a BUFx6f with 83 loads read 218 ps on the estimate and slewed to
# 359 ps extracted (run P14). Placement repair keeps no limit, because one there moved the whole placement (run P15).
set max_fanout 64
# the shift pass repairs the long wires that the func setup repair leaves behind it, which cost the word gate
# enables 25 ps (run P16), so func setup and hold are repaired once more after it
set grt_setup_after_shift 1

# detailed route
# the router alone runs wider, pinned so that its result repeats
set route_threads 8
# the last passes clear a few markers each, so the route stops after a fixed count and reports what is left
set route_end_iteration 20
# repair and the nets of the route's last violations once more on the routed database (flow/lib/route_eco.tcl), since
# run P19's route left four shorts at a 64x256 SRAM's pins among the hold buffers of the wider input hold budget
set route_eco 1
# ps of setup that the repair on the routed database aims above the route stage's extraction
set route_eco_setup_margin 5
# rounds of repair and route on the routed database, until its extraction meets hold and holds setup by the goal
set route_eco_rounds 3
# ps of setup that ends the rounds, since the first round of run P20 stopped at +0.6 ps on the stage's extraction
# and sign-off's extraction read the same output path, xbar_req_port[0], 1.2 ps lower
set route_eco_setup_goal 2

# timing views
# ps of rising edge at the clock pin by corner, the mean of what run T27's taps gave the eight partition pins (35.5 to
# 39.3 ps at ss, 25.5 to 29.1 at tt, 20.4 to 24.0 at ff), since with an ideal edge the views clocked the partition
# about 10 ps early and flat timing read the request crossings 5 ps worse than the top did (run T29)
set view_clock_transition {ss 37.5 tt 27.5 ff 22.0}

# stage margins
# ps of setup that the repair at placement, after the tree and after global route keeps above the stage's estimate,
# which is the lead of that estimate over the extracted sign-off in the stage correlation of the release run R1;
# make correlation-pfe_channel checks them
set stage_margins {place 5 cts 5 grt 0}
