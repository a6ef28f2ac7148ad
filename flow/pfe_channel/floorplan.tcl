proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# size from the synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# widths on 0.432 um keep sites, M3 and M5 tracks aligned in every copy, heights on 2.16 um rows and M4 tracks
set core_width [round_up [expr {sqrt($core_target / $aspect_ratio)}] 0.432]
set core_height [round_up [expr {$core_width * $aspect_ratio}] 2.16]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2 + macros %.1f um2 at %.0f%% = %.1f um2 of core" \
  $cell_area $macro_area [expr {100 * $utilization}] $core_target]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2, %.1f%%), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit(tracks)

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# macros: buffer halves lifted off the south corners, stream table ways above the west one
# the band under them carries the flit register's wiring to the south pins, which then cover the whole edge
# the sram pins sit on M4 at a 48 nm pitch from the macro origin, so every origin is put on the M4 track grid
set m4_pitch 0.048
proc macros_of {master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}
set buffer_rams [macros_of fakeram7_64x256]
set table_rams [macros_of fakeram7_64x28]
if {[llength $buffer_rams] != 2 || [llength $table_rams] != 4} {
  error "expected 2 fakeram7_64x256 and 4 fakeram7_64x28, found [llength $buffer_rams] and [llength $table_rams]"
}

# the lift is whole 2.16 um steps, so that the sram pins keep the offset to rows and tracks that routed clean in
# its corner, where at 20 um a pin met the sram's own supply on M4 (run P8)
set ram_bottom [expr {[round_up $core_bottom $m4_pitch] + [round_up $buffer_lift 2.16]}]
set west_ram [lindex $buffer_rams 0]
set east_ram [lindex $buffer_rams 1]
set buffer_width [microns [[$west_ram getMaster] getWidth]]
set buffer_height [microns [[$west_ram getMaster] getHeight]]
place_macro -macro_name [$west_ram getName] -location [list $core_left $ram_bottom] -orientation MY
place_macro -macro_name [$east_ram getName] -location [list [expr {$core_right - $buffer_width}] $ram_bottom] -orientation R0

set table_height [microns [[[lindex $table_rams 0] getMaster] getHeight]]
set table_width [microns [[[lindex $table_rams 0] getMaster] getWidth]]
# the lowest sram pin lies 48 nm above the macro's edge, so a macro abutting from below leaves it no access
set stack_gap 0.48
set table_y [round_up [expr {$ram_bottom + $buffer_height + $stack_gap}] $m4_pitch]
foreach inst $table_rams {
  place_macro -macro_name [$inst getName] -location [list $core_left $table_y] -orientation MY
  set table_y [round_up [expr {$table_y + $table_height + $stack_gap}] $m4_pitch]
}
set table_top $table_y

foreach inst $macros {
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
}

# keep-outs: 2 um of rows cut round every macro, then 4 um on the pin side where only repair cells go
# the fakeram inputs need about 50 ps of hold buffering, which the soft strip leaves room for
set macro_keepout 2.0
set buffer_strip 4.0
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
  $blockage setSoft
}
set west_pins [expr {$core_left + $buffer_width + $macro_keepout}]
set east_pins [expr {$core_right - $buffer_width - $macro_keepout}]
set table_pins [expr {$core_left + $table_width + $macro_keepout}]
soft_blockage $west_pins $ram_bottom [expr {$west_pins + $buffer_strip}] [expr {$ram_bottom + $buffer_height}]
soft_blockage [expr {$east_pins - $buffer_strip}] $ram_bottom $east_pins [expr {$ram_bottom + $buffer_height}]
soft_blockage $table_pins [expr {$ram_bottom + $buffer_height + $macro_keepout}] [expr {$table_pins + $buffer_strip}] $table_top

# pins, spread evenly on their edge in bit order, each on a routing track
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names edge start end layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set tracks [expr {$edge in {top bottom} ? [$grid getGridX] : [$grid getGridY]}]
  set width [microns [$layer getWidth]]
  set length [expr {ceil(1000.0 * [$layer getArea] / $width) / 1000.0}]
  set step [expr {($end - $start) / [llength $names]}]
  if {$step < 2 * [microns [$layer getPitch]]} {
    error "[llength $names] pins do not fit on $edge between $start and $end um"
  }
  set position [expr {$start + $step / 2}]
  foreach name $names {
    set track [lindex $tracks [expr {round(($position * $::dbu - [lindex $tracks 0]) / [$layer getPitch])}]]
    set track [microns $track]
    set inset [expr {$length / 2}]
    switch $edge {
      top { set location [list $track [expr {$::die_height - $inset}]] }
      bottom { set location [list $track $inset] }
      left { set location [list $inset $track] }
      right { set location [list [expr {$::die_width - $inset}] $track] }
    }
    set size [expr {$edge in {top bottom} ? [list $width $length] : [list $length $width]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# north: scheduler interface, demand, read-ahead and return from west to east
set north_groups [list [port_names sch_dmd_*] [port_names sch_ra_*] [port_names sch_ret_*]]
set north_pins [llength [concat {*}$north_groups]]
set north_start [expr {$core_left + 4.0}]
set north_span [expr {$core_right - 4.0 - $north_start}]
foreach group $north_groups {
  set north_end [expr {$north_start + $north_span * [llength $group] / $north_pins}]
  spread_pins $group top $north_start $north_end $pin_layer_vertical
  set north_start $north_end
}

# south: the clock in the middle of the edge with the control pins beside it, near the request and reset logic,
# and the flit bits in field order over the rest of the edge, so that each bit's chain gates in the band can
# stand under its pin
set clock_x [expr {$die_width / 2}]
spread_pins $clock_port bottom [expr {$clock_x - 0.1}] [expr {$clock_x + 0.1}] $pin_layer_vertical
set control_pins {}
foreach pattern {cfg_* bw_* rst_n scan_en xbar_req_* xbar_grant_* evt_*} {
  set control_pins [concat $control_pins [port_names $pattern]]
}
set flit_pins {}
foreach pattern {xbar_flit_valid xbar_flit_port* xbar_flit_flit xbar_flit_slice* xbar_flit_addr* xbar_flit_data*} {
  set flit_pins [concat $flit_pins [port_names $pattern]]
}
set flit_half [expr {[llength $flit_pins] / 2}]
set control_half [expr {[llength $control_pins] / 2}]
set west_south [concat [lrange $flit_pins 0 [expr {$flit_half - 1}]] [lrange $control_pins 0 [expr {$control_half - 1}]]]
set east_south [concat [lrange $control_pins $control_half end] [lrange $flit_pins $flit_half end]]
spread_pins $west_south bottom [expr {$core_left + $south_pin_inset}] [expr {$clock_x - 0.5}] $pin_layer_vertical
spread_pins $east_south bottom [expr {$clock_x + 0.5}] [expr {$core_right - $south_pin_inset}] $pin_layer_vertical

# west and east: scan chain ends above the macros, chain 0 lowest
set scan_bottom [expr {$table_top + $macro_keepout + 2.0}]
spread_pins [port_names scan_in*] left $scan_bottom [expr {$core_top - 4.0}] $pin_layer_horizontal
spread_pins [port_names scan_out*] right $scan_bottom [expr {$core_top - 4.0}] $pin_layer_horizontal

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no edge in the floorplan"
  }
}
