set design pfe_top
set rtl_files [concat rtl/pfe_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/pfe_pkg.sv]]]
set blackboxes {pfe_channel}
set sdc_file constraints/pfe_top.sdc

# synthesis
# the first vt gives the flops and the clock buffers
# SLVT serves the chain stages, whose gates the floorplan swaps, and repair, since with it synthesis put 39% of
# the top's cells in SLVT against the 25% allowed
set vts {LVT RVT SLVT}
set synth_vts {LVT RVT}
set chain_vt SLVT
set abc_delay_ps 1111
# each crossbar stage keeps its hierarchy, so a chain bit stays one AO21 a stage
set keep_hierarchy 1
# one reset register per destination, as the reset pipeline intends
set keep_registers {pfe_reset_ctrl}

# partition views
# PARTITION_VIEWS names another folder with the same files, such as an abstract taken before the partition is routed
set partition pfe_channel
set partition_views build/pfe_channel/views
if {[info exists ::env(PARTITION_VIEWS)]} { set partition_views $::env(PARTITION_VIEWS) }
# synthesis takes the partition from its rtl as a blackbox, so the views join the kit only for openroad
if {[info commands yosys] eq ""} {
  lappend kit(macros) $partition
  set kit(macro_lef,$partition) $partition_views/$partition.lef
  set kit(macro_lib,$partition) $partition_views/${partition}_ss.lib
  set kit(macro_gds,$partition) $partition_views/$partition.gds
  # a provisional abstract may hold the slow view alone, which then serves every corner
  foreach corner {ss tt ff} {
    if {[file exists $partition_views/${partition}_$corner.lib]} {
      set kit(macro_lib,$partition,$corner) $partition_views/${partition}_$corner.lib
    }
  }
}

# floorplan
set partition_count 8
set channel_width 10.0
set end_margin 6.0
set band_height 42.0
set strip_rows 7
set min_layer M2
set max_layer M7
# the router keeps clock nets that drive no register pin (the trunk, branches and taps) on M6 and M7, since on
# the band's M4 their global routes took the partition pins' clock 500 ps later than the tree's estimate and
# 14 ps after the port registers in place of the partition's insertion before them (run T7)
set clock_min_layer M6
set pin_layer_vertical M5
set pin_layer_horizontal M4
set clock_pin_layer M6
set mesh_pin_tracks 3

# power grid
set bump_pitch 50.0
set bump_x {VDD 20.0 VSS 45.0}
set bump_y {28.0 78.0 128.0}
set bump_columns 19
set bump_width 16.0
set mesh_width 1.5
set mesh_pitch 5.0

# placement
# a smaller step than the default 1.04, since the strip's placement once
# diverged (GPL-0307) with the partitions as fixed blocks
set global_place_options {-max_phi_coef 1.03}
# above the 25% at which the regions are sized, so that their rows keep room for the buffers of their nets
set place_density 0.45
# chain gates in rows by port under the flit pin of their bit, the ports' bands from the partitions' edge down
set scripted_place flow/pfe_top/stages.tcl
set chain_port_order {1 2 0 3}
# 38 rows a port take the band's height, so that a row carries 7.8 hops of 297 bits on the 9.1 tracks of M4 and
# M6 that a row gives after the straps, where 32 rows gave 9.3 hops a row and sent them onto M2 and into jogs of
# 20 to 50 um on M5, at 3.9 kohm a hop (run T11)
set chain_rows_per_port 38
set chain_edge_rows 2
# percent below the slew limit that repair aims at, since routed wires come out slower than the estimate
set slew_margin 10
# um, longer than a hop between stages, whose nets repair leaves alone
set max_wire_length 150
set scan_chains 9
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_column_width 5.0
# chains 0 to 7 run through the partitions before the band, so the top has its own stitch
set scan_stitch_script flow/lib/scan_top.tcl
# the scan enable's port buffer, which buffer_ports leaves out under the func case analysis (run T22's sign-off)
set scan_enable_buffer BUFx6f_ASAP7_75t
# the enable's tree below it (flow/lib/scan_enable_tree.tcl): at most 24 SE pins a leaf buffer, and 8 buffers a
# buffer above the leaves, so that a leaf's net stays inside about 30 um of the band
set scan_enable_tree_fanout {24 8}
set scan_enable_tree_cells {BUFx6f_ASAP7_75t BUFx12f_ASAP7_75t}
set scan_lockup_cell DLLx1_ASAP7_75t_R

# clock tree
set clock_port clk
set clock_layer M6
set hold_margin 10
# setup slack in ps that an slvt cell keeps when it goes back to lvt after that repair, and the level's share of slvt in
# percent (flow/lib/cts.tcl)
set cts_slvt_floor 100
set slvt_limit 24
set hold_buffer_vt RVT
set hold_buffer_percent 40
# farthest sink from a leaf buffer, in um (flow/pfe_top/clock.tcl)
set clock_leaf_reach 40
# the scan inputs are not repaired for hold in shift, since with the stages' registers that repair recomputed the
# required times under the false paths of every func endpoint for each buffer and had not ended after 57 minutes
# (run T16), nor after 16 minutes with 300 iterations allowed (run T17)
set cts_shift_hold_repair 0

# global route
# layers above the cells keep 15% for the detailed router rather than 25%, since the band's legs need them
set grt_upper_adjustment {M4-M7 0.15}
# the few gcells left over after the router's rounds are reported and left to the detailed router; fifteen
# rounds, since with the partitions' M6 counted five left 2,796 of overflow in two minutes (run T7)
# the global route sees M6 over the partitions as the detailed router does (flow/lib/grt_blockages.tcl)
set grt_block_obstructions {pfe_channel M5}
set grt_allow_congestion 1
# the nets of least slack take the shortest routes, since without them the router sent the seven-stage legs over
# the partitions on M6, 30 to 50 fF a hop in place of about 22, and the route missed setup by 0.704 ns (run T8)
set grt_critical_nets_percentage 10
# the critical nets take their layers by resistance, since on run T26's routes the read of bank 7 crossed the strip
# with up to 104 um a hop on M2 (46 ohm/um against 12 on M6); on T26's tree the global routes then read the chains
# at -0.023 ns in place of -0.160 and the read of bank 7 at +0.090 in place of -0.053, before any repair
set grt_resistance_aware 1
set grt_congestion_iterations 15
set grt_shift_repair 1
# the func endpoints are freed on both sides after the shift pass and repaired again, since without it they stayed
# false paths, and run T15's global route reported -0.270 ns on the reset's clock gate enables alone where its
# chains missed by 0.479 ns
set grt_setup_after_shift 1
# the routed database is kept before any change, so that a repair can be tried again without routing again
set grt_checkpoint 1
# the tree is balanced again on the global routes, ahead of the repair
set grt_clock_script flow/pfe_top/clock_balance.tcl
# two rounds, since the first round's buffers come out of the global route other than estimated, and left the
# roots 965 to 1,101 ps apart, which a second round brought to 1,079 to 1,101 ps (run T20)
set grt_clock_rounds 2
# the port selects of legs of this many hops or more take their clock ahead of their root (flow/pfe_top/clock_balance.tcl)
set clock_lead_hops 5
# the flit registers of the stages with a leg of seven hops, 0 and 7, take a root of their own, set 60 ps ahead of
# the target at ss (flow/pfe_top/clock.tcl): on run T25's sign-off those legs missed setup by 0.041 ns at ss, the
# flit registers' inputs kept 866 ps or more, and the legs of one hop from the same registers kept 37 ps of hold
# at ff, where the lead comes to about 35 ps, so that the repair of hold buffers the one-hop legs only
set clock_flit_lead_hops 7
set clock_root_leads {flit 60}
# and so do the access registers, whose address reaches bank 7 across the strip for a read that registers in the
# access cycle: run T23's routed top missed it by 0.102 ns, and on T23's global routes a lead took it off the
# worst paths. The capture gate clocks the address, write data and write flag; what they feed at the west end
# gets hold buffers
set clock_lead_cells {u_apb_bridge.u_capture_gate.u_icg access$_SDFF_PN0_}
# the answer gate of the apb bridge takes its clock behind delay buffers of its own (count after the name): the banks'
# read values reach the bridge's answer registers through a chain of one AND-OR a bank along the strip, and on run
# R8's routes the read of bank 7 missed setup by 25 ps with the answer registers clocked 126 ps before bank 7's read
# registers. The answer registers feed only apb_prdata and apb_pslverr on pclk, which are bounded without clock
# latency and kept 0.8 ns of setup there; the repair after global route buffers the short reads for hold
set clock_lag_cells {u_apb_bridge.u_answer_gate.u_icg 3}
# repair after global route, bounded, which needs a route without overflow: with overflow left repair_design had
# not ended its first pass after 30 minutes on run T6 and after 10 to 25 minutes on runs T17 to T19, while T22's
# repair took ten minutes in all and brought setup from -0.160 to -0.087 ns
set grt_repair 1
set grt_repair_design 1
set grt_setup_options {-max_iterations 1000}
# func hold is repaired again after global route, which on a route without overflow is quick, where with the
# overflow of run T15 each hold buffer sent its nets through the global router again
set grt_hold_repair 1
# hold in shift is left to sign-off's figure, since the scan inputs behind the tree, unrepaired at the tree stage,
# came to 1,611 endpoints and -0.72 ns at global route (run T22), more than a bounded repair can buffer
set grt_shift_hold_repair 0
# the scan enable's hold in shift is met by delay buffers at its root instead: without the enable's second delay
# against pclk, run T23's routed top missed it by 107 ps at ss and 79 ps at ff on 44 SE pins, with 4.5 ns of setup
# to spare. On T23's global routes the same pins missed by 3.4 ps alone, since the extraction moved the band's
# register clocks up to 100 ps from the estimate, so the chain aims 120 ps above hold on the estimate, which two
# rounds of at most 24 buffers cover at the 32 ps (ss) and 16 ps (ff) a buffer measured there
set scan_enable_delay_cell BUFx2_ASAP7_75t
set scan_enable_delay_rounds 2
set scan_enable_delay_max 24
set scan_enable_hold_margin 120

# detailed route
# the router alone runs wider, pinned so that its result repeats
set route_threads 8
# twelve passes of the detailed router, since eight left 301 violations beside port 0, falling by about a fifth a
# pass (run T8)
set route_end_iteration 12
# repair on the routed database, timed on the route stage's extraction (flow/lib/route_eco.tcl), for the misses that
# the estimates did not show: on run T23's routed top, hold on 22 partition inputs and scan inputs, and two slews
set route_eco 1
# ps of setup that the repair on the routed database aims above the route stage's extraction
set route_eco_setup_margin 5
# up to three rounds of repair and route on the routed database, since a round of the top's detailed route takes 15
# to 30 minutes where the partition's takes five, T25's one round left setup at -0.041 ns on its extraction, which
# sign-off read alike, and T27 needed a third round after two; the rounds end as soon as the extraction meets both
set route_eco_rounds 3
# scan_out flops on a led root are delayed to this many ps before the mesh port registers' mean (flow/lib/scan_out_clock.tcl)
set route_eco_scan_out_offset 40

# stage margins
# ps of setup that the repair at placement, after the tree and after global route keeps above the stage's estimate,
# which is the lead of that estimate over the extracted sign-off in the stage correlation of run T25, the top's first
# run to route without violations and sign off on its extraction; make correlation-pfe_top checks them
set stage_margins {place 130 cts 60 grt 45}
