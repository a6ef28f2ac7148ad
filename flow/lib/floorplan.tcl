source flow/lib/common.tcl

read_physical
read_corners ss
read_verilog $out/1_synth.v
link_design $design
set_flow_dont_use
read_constraints
stop_on_errors floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

source flow/$level/floorplan.tcl

# taps, with the rows next to every macro cut back by its keep-out
tapcell -distance 25 \
  -tapcell_master $kit(tap_cell)_$flop_suffix \
  -endcap_master $kit(tap_cell)_$flop_suffix \
  -halo_width_x $macro_keepout \
  -halo_width_y $macro_keepout

source flow/$level/pdn.tcl

check_macros
check_supplies
stop_on_errors floorplan

report_design_area
source scripts/utilization.tcl
write_db $out/2_floorplan.odb
