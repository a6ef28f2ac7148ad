proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# partitions, sized by their abstract
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} { lappend partitions [list [$inst getName] $inst] }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] { lindex $entry 1 }]
if {[llength $partitions] != $partition_count} {
  error "expected $partition_count instances of $partition, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# x on 0.432 um keeps sites, M3 and M5 tracks of every copy on the top's grid, y on 2.16 um keeps rows and M4
set x_grid 0.432
set y_grid 2.16
set row_height 0.27
set core_margin 1.08
set channel [snap $channel_width $x_grid]
set margin [snap $end_margin $x_grid]
set partition_y [snap_up $band_height $y_grid]
set partition_top [expr {$partition_y + $partition_height}]
set die_width [expr {2 * $margin + $partition_count * $partition_width + ($partition_count - 1) * $channel}]
set die_height [expr {$partition_top + $strip_rows * $row_height + $core_margin}]
puts [format "floorplan: partition %.3f x %.3f um, channels %.3f um, band %.3f um, die %.3f x %.3f um, ratio %.2f:1" \
  $partition_width $partition_height $channel $partition_y $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit(tracks)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# partitions in a row from west to east, channel 0 first
set partition_x {}
for {set index 0} {$index < $partition_count} {incr index} {
  set inst [lindex $partitions $index]
  set x [expr {$margin + $index * ($partition_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
  $inst setPlacementStatus FIRM
  lappend partition_x $x
  puts [format "partition %s R0 at %.3f %.3f" [$inst getName] $x $partition_y]
}
proc partition_left {index} { return [lindex $::partition_x $index] }
proc partition_right {index} { return [expr {[lindex $::partition_x $index] + $::partition_width}] }
proc cut_x {index} { return [expr {([partition_right $index] + [partition_left [expr {$index + 1}]]) / 2}] }

# no rows in the channels or beside the end partitions, since rows that short get no taps
# the channels take no placement blockage besides, because the placer counts a blockage into the fixed area of
# every region and then finds no room in any (GPL-0302)
set macro_keepout 0.0
cut_rows -halo_width_x [expr {$margin - $core_margin + 0.01}] -halo_width_y 0 -row_min_width 14.0

# the rows that touch the partitions go, since the followpin rail on their shared edge lies half inside every
# partition's M2 obstruction (8 shorts on the south edge in run T11, 9 on the north edge in run R1)
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] == round($partition_y * $dbu) || [$box yMin] == round($partition_top * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed rows on the partitions' south and north edges removed"

# pins
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc track_list {layer_name edge} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  return [expr {$edge in {top bottom} ? [$grid getGridX] : [$grid getGridY]}]
}

proc nearest_track {tracks position} {
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set index [expr {round(($position * $::dbu - [lindex $tracks 0]) / double($step))}]
  set index [expr {max(0, min([llength $tracks] - 1, $index))}]
  return $index
}

proc put_pin {name edge layer_name track} {
  set layer [$::tech findLayer $layer_name]
  set width [microns [$layer getWidth]]
  set length [expr {max(4 * $width, ceil(1000.0 * [$layer getArea] / $width) / 1000.0)}]
  set inset [expr {$length / 2}]
  set position [microns $track]
  switch $edge {
    top { set location [list $position [expr {$::die_height - $inset}]] }
    bottom { set location [list $position $inset] }
    left { set location [list $inset $position] }
  }
  set size [expr {$edge in {top bottom} ? [list $width $length] : [list $length $width]}]
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

# names spread from the centre outwards by steps of whole tracks
proc pins_centred {names edge layer_name centre tracks_apart} {
  set tracks [track_list $layer_name $edge]
  set first [expr {[nearest_track $tracks $centre] - ([llength $names] - 1) * $tracks_apart / 2}]
  if {$first < 0 || $first + ([llength $names] - 1) * $tracks_apart >= [llength $tracks]} {
    error "[llength $names] pins do not fit on $edge around $centre um"
  }
  foreach name $names {
    put_pin $name $edge $layer_name [lindex $tracks $first]
    incr first $tracks_apart
  }
}

proc pins_spread {names edge layer_name start end} {
  set tracks [track_list $layer_name $edge]
  set step [expr {($end - $start) / [llength $names]}]
  set pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit on $edge between $start and $end um"
  }
  set position [expr {$start + $step / 2}]
  foreach name $names {
    put_pin $name $edge $layer_name [lindex $tracks [nearest_track $tracks $position]]
    set position [expr {$position + $step}]
  }
}

# north: each sch_* pin straight above the partition pin that it feeds or is fed by
set north_tracks [track_list $pin_layer_vertical top]
array set taken {}
set north_count 0
foreach name [port_names sch_*] {
  set net [[$block findBTerm $name] getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $partition_master} { set target $iterm }
  }
  if {$target eq ""} { error "port $name does not reach a partition" }
  set box [$target getBBox]
  set index [nearest_track $north_tracks [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  while {[info exists taken($index)]} { incr index }
  set taken($index) $name
  put_pin $name top $pin_layer_vertical [lindex $north_tracks $index]
  incr north_count
}
puts "pins: $north_count sch_* pins above their partition pins"

# south: each push port centred on the cut between partitions 2p and 2p+1, in the field order of the flit
set port_count [expr {$partition_count / 2}]
set mesh_fields {mesh_push_valid mesh_push_flit mesh_push_slice mesh_push_channel mesh_push_addr mesh_push_data
  mesh_credit mesh_ack_valid mesh_ack_accept mesh_ack_slice}
for {set port 0} {$port < $port_count} {incr port} {
  set names {}
  foreach field $mesh_fields {
    set bits [port_names "$field\\\[*"]
    set width [expr {[llength $bits] / $port_count}]
    if {$width == 0 || [llength $bits] % $port_count} { error "$field has [llength $bits] bits, not a multiple of $port_count" }
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$field\[[expr {$port * $width + $bit}]\]"
    }
  }
  pins_centred $names bottom $pin_layer_vertical [cut_x [expr {2 * $port}]] $mesh_pin_tracks
  set mesh_span [expr {[llength $names] * $mesh_pin_tracks * [microns [[$tech findLayer $pin_layer_vertical] getPitch]]}]
  puts [format "pins: port %d, %d mesh_* pins centred on x = %.3f um" $port [llength $names] [cut_x [expr {2 * $port}]]]
}

# west: clock at mid-height of the band, scan and core reset below it, apb above
set band_middle [expr {($core_bottom + $partition_y) / 2}]
pins_centred $clock_port left $clock_pin_layer $band_middle 1
set lower [concat [port_names scan_in*] [port_names scan_out*] scan_en rst_n]
set upper [concat presetn pclk [port_names apb_*]]
pins_spread $lower left $pin_layer_horizontal [expr {$core_bottom + 1.0}] [expr {$band_middle - 1.0}]
pins_spread $upper left $pin_layer_horizontal [expr {$band_middle + 1.0}] [expr {$partition_y - 1.0}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no edge in the floorplan"
  }
}

# chain stages in SLVT, port merges and answer wires in LVT
# at SS an LVT stage took 122 ps with or without a repeater on its hop, which left the partition 7 to port 0
# chain 113 ps short at placement (runs T5 and T5r), and SLVT gates are about 17% faster
proc to_vt {inst suffix} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t)_(R|L|SL)$} $name -> base current]} { return 0 }
  if {$current eq $suffix} { return 0 }
  set twin [[ord::get_db] findMaster ${base}_$suffix]
  if {$twin eq "NULL"} { error "$name has no ${base}_$suffix twin" }
  $inst swapMaster $twin
  return 1
}
proc to_lvt {inst} { return [to_vt $inst L] }
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
# the driver behind any buffers and inverters, those included
proc drivers_through {net} {
  set found {}
  set inst [driver_of $net]
  while {$inst ne "" && [is_repeater $inst]} {
    lappend found $inst
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst ne ""} { lappend found $inst }
  return $found
}
# the chain gates are the stage cells whose output leaves the stage, and the rest of a stage stays in LVT,
# since all of the stages in SLVT came to 30% of the top's cells
proc stage_prefix {inst} {
  if {[regexp {^(g_stage\\?\[\d+\\?\])} [$inst getName] -> prefix]} { return $prefix }
  return ""
}
set swapped 0
set stage_cells 0
set chain_gates 0
set upsized 0
foreach inst [$block getInsts] {
  if {![string match g_stage*u_xbar_stage/* [$inst getName]]} continue
  incr stage_cells
  set suffix L
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [stage_prefix [$load getInst]] ne [stage_prefix $inst]} { set suffix $kit(suffix,$chain_vt) }
    }
  }
  if {$suffix ne "L"} { incr chain_gates }
  incr swapped [to_vt $inst $suffix]
  if {[string match AO21x1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_$suffix]
    incr upsized
  }
}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {![string match xbar_grant_* [[$iterm getMTerm] getName]]} continue
    foreach driver [drivers_through [$iterm getNet]] {
      if {![[$driver getMaster] isBlock]} { incr swapped [to_lvt $driver] }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {![string match mesh_push_* [$bterm getName]]} continue
  set register [lindex [drivers_through [$bterm getNet]] end]
  if {$register eq "" || [$register findITerm D] eq "NULL"} continue
  foreach driver [drivers_through [[$register findITerm D] getNet]] {
    incr swapped [to_lvt $driver]
  }
}
puts "vt: $swapped cells swapped, $chain_gates of $stage_cells chain stage cells in $chain_vt, $upsized chain gates at x2"

# scan flops
# the swap goes ahead of the chain's dont-touch nets as well, since it reconnects the stages' registers
# flops take their scan twin here, ahead of the groups, because the swap recreates each flop, and a flop swapped
# later in placement has lost its group, so every register of the band was placed without its region
source flow/lib/scan.tcl
puts "scan: [scan_swap $flop_suffix $scan_enable] flops swapped to SDFH ahead of the placement groups"

# chain stages keep their own buffers, and the wires from stage to stage get none
# the nets are marked rather than the cells, since the supply connection passes over cells that may not be touched
# repair in global placement replaced the stages' buffers and buffered the hops with RVT cells of no region, which
# the placer pushed to the foot of the band, 30 um off the chain, so a hop took 160 ps where the bare AO21 takes 105
proc stage_index {inst} {
  if {[regexp {^g_stage\[(\d+)\]\.u_xbar_stage/} [string map {\\ ""} [$inst getName]] -> index]} { return $index }
  return -1
}
set kept_buffers 0
set bare_hops 0
foreach inst [$block getInsts] {
  set index [stage_index $inst]
  if {$index < 0} continue
  if {[is_repeater $inst]} {
    # a register's output stays free, since the scan stitch joins the next register's scan input to it
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "" && [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} continue
      [$iterm getNet] setDoNotTouch 1
    }
    incr kept_buffers
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set outside 1
    foreach load [$net getITerms] {
      if {$load ne $iterm && [stage_index [$load getInst]] == $index} { set outside 0 }
    }
    if {$outside && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 1
      incr bare_hops
    }
  }
}
puts "chain: $kept_buffers stage buffers kept, $bare_hops nets between stages left unbuffered"

# placement regions
# members are found by name, since synthesis keeps the names of registers and of the kept modules
# each channel bank goes under its partition and each port bank with its port
# configuration that is used across the band (wait time-out, throttle time) stands at its centre with its clock
# gates, so that no hop to or from it is longer than half the strip
proc region_of {name} {
  set name [string map {\\ ""} $name]
  set field_width {mesh_push_valid 1 mesh_push_flit 1 mesh_push_data 256 mesh_push_addr 34 mesh_push_channel 3 mesh_push_slice 2}
  if {[regexp {^(?:g_stage|g_bucket)\[(\d+)\]\.} $name -> index]} { return stage_$index }
  if {[regexp {^channel_reset_n\[(\d+)\]} $name -> index]} { return stage_$index }
  if {[regexp {^u_regs\.(?:u_wait_timeout_gate|u_throttle_time_gate)\.} $name]} { return centre }
  if {[regexp {^u_regs\.g_bank\[(\d+)\]\.u_bank} $name -> index]} { return events_$index }
  if {[regexp {^u_regs\.g_port_bank\[(\d+)\]\.u_bank} $name -> port]} { return port_$port }
  # synthesis names these configuration registers after the port inputs that they feed
  if {[regexp {^g_port\[\d+\]\.(?:u_arbiter\.wait_timeout|u_throttle\.throttle_time)\[} $name]} { return centre }
  if {[regexp {^g_port\[(\d+)\]\.} $name -> port]} { return port_$port }
  if {[regexp {^answer_(?:valid|drop)\[(\d+)\]} $name -> bit]} { return port_[expr {$bit / $::partition_count}] }
  if {[regexp {^(mesh_push_\w+)\[(\d+)\]} $name -> bus bit] && [dict exists $field_width $bus]} {
    return port_[expr {$bit / [dict get $field_width $bus]}]
  }
  if {[regexp {^(u_regs|u_apb_bridge|u_reset_ctrl|apb_|access|read_error|bucket_|cfg_|regs_reset_n|core_reset_pclk_n)} $name]} { return west }
  return ""
}

set region_of_inst {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set region_name [region_of [$inst getName]]
  if {$region_name ne ""} { dict set region_of_inst $inst $region_name }
}

# synthesis merges the copies of the last reset stages into one register each, which then serves every unit
# a lone copy stands at the centre of the band, where the plan has the middle stage of the reset pipeline
set reset_copies {}
dict for {inst region_name} $region_of_inst {
  if {[regexp {^(channel_reset_n|g_bucket\[\d+\]\.u_bucket\.rst_n)} [string map {\\ ""} [$inst getName]] -> kind]} {
    dict lappend reset_copies [regsub {\d+} $kind N] $inst
  }
}
dict for {kind copies} $reset_copies {
  if {[llength $copies] == 1} { dict set region_of_inst [lindex $copies 0] centre }
}

# the ports' copies of the wait and throttle times are equal, so synthesis keeps port 0's alone, which served port
# 3 at -0.060 ns after global route from port 0's region (run R8). A lone set stands at the centre, like the reset
# copies.
set copy_ports {}
set copy_insts {}
dict for {inst region_name} $region_of_inst {
  if {[regexp {^g_port\[(\d+)\]\.(u_arbiter\.limit_\w+|u_throttle\.hold_time)\[?} [string map {\\ ""} [$inst getName]] -> port kind]} {
    dict set copy_ports $kind $port 1
    dict lappend copy_insts $kind $inst
  }
}
dict for {kind ports} $copy_ports {
  if {[dict size $ports] > 1} continue
  foreach inst [dict get $copy_insts $kind] { dict set region_of_inst $inst centre }
}

# the unnamed logic joins a region through its loads, once all of them are settled
# a cell whose loads lie in one region joins it, and one that feeds several regions, or only partitions and
# ports, is left to the placer, since joining by any neighbour let one early pick spread along a whole cone
# loads on nets of high fanout (clock, reset, scan enable, configuration) say nothing about a cell's place
set max_fanout 16
set settled {}
set pending {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[dict exists $region_of_inst $inst]} {
    dict set settled $inst [list [dict get $region_of_inst $inst]]
  } else {
    lappend pending $inst
  }
}

set pass 0
while {[llength $pending] > 0} {
  set waiting {}
  set done {}
  foreach inst $pending {
    set found {}
    set ready 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_fanout} continue
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other eq $inst} continue
        if {[dict exists $settled $other]} {
          foreach region_name [dict get $settled $other] { dict set found $region_name 1 }
        } elseif {![[$other getMaster] isBlock]} {
          set ready 0
        }
      }
    }
    if {$ready} { lappend done $inst [dict keys $found] } else { lappend waiting $inst }
  }
  if {[llength $done] == 0} break
  set joined 0
  foreach {inst found} $done {
    dict set settled $inst $found
    if {[llength $found] == 1} {
      dict set region_of_inst $inst [lindex $found 0]
      incr joined
    }
  }
  set pending $waiting
  incr pass
}

# a cell left over goes with its drivers where they lie in one region, and the logic under a partition's pins
# goes with that partition's stage, so that a signal for several regions fans out from its source
set stage_of {}
for {set index 0} {$index < $partition_count} {incr index} { dict set stage_of [lindex $partitions $index] stage_$index }
set loose {}
foreach inst $pending { if {![dict exists $region_of_inst $inst]} { lappend loose $inst } }
dict for {inst found} $settled {
  if {[llength $found] != 1} { lappend loose $inst }
}
set decided {}
foreach inst $loose { dict set decided $inst 0 }
set followed 0
while {[llength $loose] > 0} {
  set waiting {}
  set done {}
  foreach inst $loose {
    set found {}
    set ready 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_fanout} continue
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set other [$source getInst]
        if {[dict exists $stage_of $other]} {
          dict set found [dict get $stage_of $other] 1
        } elseif {[dict exists $region_of_inst $other]} {
          dict set found [dict get $region_of_inst $other] 1
        } elseif {[dict exists $decided $other] && ![dict get $decided $other]} {
          set ready 0
        }
      }
    }
    if {$ready} { lappend done $inst [dict keys $found] } else { lappend waiting $inst }
  }
  if {[llength $done] == 0} break
  foreach {inst found} $done {
    dict set decided $inst 1
    if {[llength $found] == 1} {
      dict set region_of_inst $inst [lindex $found 0]
      incr followed
    }
  }
  set loose $waiting
}
puts "regions: $pass passes by loads, $followed cells by drivers, [dict size $region_of_inst] cells grouped"

set region_area {}
dict for {inst region_name} $region_of_inst {
  set master [$inst getMaster]
  dict set region_area $region_name [expr {([dict exists $region_area $region_name] ? [dict get $region_area $region_name] : 0.0) \
    + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# sizes from the grouped area at the region density, so that the band keeps room for the cells of no group
# the ports take the lower part of the band, astride their cut and 14 um wider than their pins each side, the
# stages the upper part against their partition, the event banks the middle rows under their partition, and the
# centre group the middle rows at the centre of the strip
# stage 0 starts at the west end of its partition's south pins
set region_density 0.25
set band_split [snap [expr {$core_bottom + 0.45 * ($partition_y - $core_bottom)}] $row_height]
set region_boxes {}
for {set port 0} {$port < $port_count} {incr port} {
  set centre [cut_x [expr {2 * $port}]]
  set width [expr {$mesh_span + 28.0}]
  set height [snap_up [expr {[dict get $region_area port_$port] / $region_density / $width}] $row_height]
  set top [expr {min($core_bottom + $height, $band_split)}]
  dict lappend region_boxes port_$port [list [expr {$centre - $width / 2}] $core_bottom [expr {$centre + $width / 2}] $top]
}
set south_pins {}
foreach iterm [[lindex $partitions 0] getITerms] {
  if {![string match xbar_* [[$iterm getMTerm] getName]]} continue
  lassign [$iterm getAvgXY] found x y
  lappend south_pins [microns $x]
}
set stage_0_left [snap [expr {[tcl::mathfunc::min {*}$south_pins] - 2.0}] $x_grid]
for {set index 0} {$index < $partition_count} {incr index} {
  set left [expr {$index == 0 ? $stage_0_left : [partition_left $index]}]
  set right [partition_right $index]
  set height [snap_up [expr {[dict get $region_area stage_$index] / $region_density / ($right - $left)}] $row_height]
  set bottom [expr {max($partition_y - $height, $band_split + $row_height)}]
  dict lappend region_boxes stage_$index [list $left $bottom $right $partition_y]
}
set middle [expr {$die_width / 2}]
set bottom [expr {$band_split + $row_height}]
set height [expr {[lindex [dict get $region_boxes stage_1] 0 1] - $row_height - $bottom}]
set width [snap_up [expr {[dict get $region_area centre] / $region_density / $height}] $x_grid]
set centre_left [expr {$middle - $width / 2}]
set centre_right [expr {$middle + $width / 2}]
dict lappend region_boxes centre [list $centre_left $bottom $centre_right [expr {$bottom + $height}]]

# each partition's event bank takes the middle rows under it, between its port and its stage, so that the
# counters leave the west end, where they filled the band to half and overflowed the global route beside
# port 0 (runs T15 to T18)
for {set index 0} {$index < $partition_count} {incr index} {
  set left [expr {$index == 0 ? $stage_0_left : [partition_left $index]}]
  set right [partition_right $index]
  if {$right > $centre_left && $left < $centre_left} { set right [expr {$centre_left - 1.0}] }
  if {$left < $centre_right && $right > $centre_right} { set left [expr {$centre_right + 1.0}] }
  set top [lindex [dict get $region_boxes stage_$index] 0 1]
  dict lappend region_boxes events_$index [list $left $bottom $right $top]
}

# the west group keeps the lower rows west of port 0 and the strip west of stage 0
set west_right [expr {[lindex [dict get $region_boxes port_0] 0 0] - 1.0}]
dict lappend region_boxes west [list $core_left $core_bottom $west_right $band_split] \
  [list $core_left $band_split $stage_0_left $partition_y]
set groups {}
dict for {region_name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  dict set groups $region_name [odb::dbGroup_create $region $region_name]
}
set count {}
dict for {inst region_name} $region_of_inst {
  [dict get $groups $region_name] addInst $inst
  dict incr count $region_name
}
dict for {region_name boxes} $region_boxes {
  set area 0.0
  set spans {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    lappend spans [format "%.1f to %.1f x %.1f to %.1f" $x1 $x2 $y1 $y2]
  }
  puts [format "region %-8s %5d cells, %7.1f um2 in %s um (%.0f%%)" $region_name [dict get $count $region_name] \
    [dict get $region_area $region_name] [join $spans ", "] [expr {100.0 * [dict get $region_area $region_name] / $area}]]
}
