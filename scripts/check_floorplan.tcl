cd [file dirname [file dirname [file normalize [info script]]]]

foreach name {LEVEL DATABASE} {
  if {![info exists ::env($name)]} {
    puts "usage: LEVEL=pfe_channel|pfe_top DATABASE=FILE.odb \[SETTINGS=FILE.tcl\] openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl"
    exit 2
  }
}
set level $::env(LEVEL)
set database $::env(DATABASE)
set settings_file flow/$level/setup.tcl
if {[info exists ::env(SETTINGS)]} { set settings_file $::env(SETTINGS) }

set failures 0
proc item {name passed text} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $text]
  if {!$passed} { incr ::failures }
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
  return [join $shown ", "]
}

# targets of the floorplan and scan plan
switch $level {
  pfe_channel {
    set target_utilization 0.52
    set max_layer_allowed M5
    set target_chains 8
    set keepout 2.0
    set edges {
      north {sch_*}
      south {xbar_* bw_* evt_* cfg_* rst_n scan_en clk}
      west {scan_in*}
      east {scan_out*}
    }
    set edge_layers {north M3 south M3 west M4 east M4}
  }
  pfe_top {
    set target_utilization ""
    set max_layer_allowed M7
    set target_chains 9
    set edges {
      north {sch_*}
      south {mesh_*}
      west {apb_* pclk presetn clk rst_n scan_*}
      east {}
    }
    set edge_layers {north M5 south M5 west {M4 M6} east {}}
  }
  default {
    puts "FAIL level $level is neither pfe_channel nor pfe_top"
    exit 1
  }
}

if {![file exists $database]} {
  puts "FAIL database $database does not exist"
  exit 1
}
if {![file exists $settings_file]} {
  puts "FAIL settings $settings_file does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }
puts "checking $database of $level against $settings_file"

# flow settings
interp create settings
if {[catch {settings eval [list source $settings_file]} message]} {
  item settings/read 0 "$settings_file: $message"
}
proc setting {name} {
  if {![settings eval [list info exists $name]]} { return "" }
  return [settings eval [list set $name]]
}
proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} { return "" }
  return [$layer getRoutingLevel]
}
set allowed_level [layer_level $max_layer_allowed]

set utilization_setting [setting utilization]
if {$target_utilization ne ""} {
  item settings/utilization [expr {$utilization_setting ne "" && abs($utilization_setting - $target_utilization) < 1e-6}] \
    "utilization = $utilization_setting (target $target_utilization)"
}
set max_layer_setting [setting max_layer]
set setting_level [expr {$max_layer_setting eq "" ? "" : [layer_level $max_layer_setting]}]
item settings/max_layer [expr {$setting_level ne "" && $setting_level <= $allowed_level}] \
  "max_layer = $max_layer_setting (at most $max_layer_allowed)"
set chains_setting [setting scan_chains]
item settings/scan_chains [expr {$chains_setting eq $target_chains}] "scan_chains = $chains_setting (target $target_chains)"

# routing layers in the database
set block_level [$block getMaxRoutingLayer]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $allowed_level} { lappend high_pins [$bterm getName] }
    }
  }
}
set block_layer [expr {$block_level > 0 ? [[$tech findRoutingLayer $block_level] getName] : "no layer set"}]
item layers/routing [expr {$block_level > 0 && $block_level <= $allowed_level}] \
  "the database routes signals up to $block_layer (at most $max_layer_allowed)"
item layers/pins [expr {[llength $high_pins] == 0}] \
  [expr {[llength $high_pins] ? "pins above $max_layer_allowed: [some $high_pins]" : "every pin is on $max_layer_allowed or below"}]

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  } else {
    continue
  }
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$placed_area / $core_area}]
set unplaced_cells [lmap inst $cells { expr {[$inst getPlacementStatus] in {NONE UNPLACED} ? [$inst getName] : [continue]} }]
item placement [expr {[llength $unplaced_cells] == 0}] \
  [expr {[llength $unplaced_cells] ? "[llength $unplaced_cells] cells not placed: [some $unplaced_cells]" : "every one of [llength $cells] cells is placed"}]
set placed_cells [lmap inst $cells { expr {[$inst getPlacementStatus] in {NONE UNPLACED} ? [continue] : $inst} }]
set outline [format "core %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]]]
if {$target_utilization ne ""} {
  item utilization [expr {abs($utilization - $target_utilization) <= 0.05}] \
    [format "%.1f%% of the %s (target %.0f%%, within 5 points)" [expr {100 * $utilization}] $outline [expr {100 * $target_utilization}]]
} else {
  puts [format "info utilization           %.1f%% of the %s, not a target at this level" [expr {100 * $utilization}] $outline]
}

# pins by edge
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set distances [list \
    north [expr {[$::die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$::die yMin]}] \
    west [expr {[$box xMin] - [$::die xMin]}] east [expr {[$::die xMax] - [$box xMax]}]]
  set nearest ""
  foreach {edge distance} $distances {
    if {$distance <= 0.01 * $::dbu && $nearest eq ""} { set nearest $edge }
  }
  return $nearest
}

proc expected_edge {name} {
  foreach {edge patterns} $::edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $edge }
    }
  }
  return none
}

set wrong_edge {}
set wrong_layer {}
set unplaced {}
array set pins_on {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set edge [edge_of $bterm]
  set wanted [expected_edge $name]
  if {$edge ne $wanted} {
    lappend wrong_edge "$name on [expr {$edge eq {} ? {no edge} : $edge}], not $wanted"
    continue
  }
  lappend pins_on($edge) $bterm
  set layers [lsort -unique [lmap box [[lindex [$bterm getBPins] 0] getBoxes] { [$box getTechLayer] getName }]]
  if {[llength $layers] != 1 || [lindex $layers 0] ni [dict get $edge_layers $edge]} {
    lappend wrong_layer "$name on $layers"
  }
}
item pins/placed [expr {[llength $unplaced] == 0}] [expr {[llength $unplaced] ? "unplaced: [some $unplaced]" : "every port has a pin"}]
item pins/edges [expr {[llength $wrong_edge] == 0}] \
  [expr {[llength $wrong_edge] ? [some $wrong_edge] : "every port is on the edge that its prefix is given"}]
item pins/layers [expr {[llength $wrong_layer] == 0}] \
  [expr {[llength $wrong_layer] ? [some $wrong_layer] : "north and south on [dict get $edge_layers north], west [dict get $edge_layers west]"}]

proc centre_x {bterm} { set box [$bterm getBBox]; return [microns [expr {([$box xMin] + [$box xMax]) / 2}]] }
proc centre_y {bterm} { set box [$bterm getBBox]; return [microns [expr {([$box yMin] + [$box yMax]) / 2}]] }
proc placed_pins {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getFirstPinPlacementStatus] ne "NONE"} { lappend found $bterm }
  }
  return $found
}
proc span_x {bterms} {
  set xs [lmap bterm $bterms { centre_x $bterm }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc near {a b {tolerance 0.1}} { return [expr {abs($a - $b) <= $tolerance}] }
set core_um [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_um core_left core_bottom core_right core_top

if {$level eq "pfe_channel"} {

  # north pins in interface order
  set groups {}
  foreach pattern {sch_dmd_* sch_ra_* sch_ret_*} {
    set pins [placed_pins $pattern]
    lappend groups [expr {[llength $pins] ? [span_x $pins] : {-1 -1}}]
  }
  set ordered [expr {[lindex $groups 0 0] >= 0 && [lindex $groups 1 0] >= 0 && [lindex $groups 2 0] >= 0 &&
                     [lindex $groups 0 1] < [lindex $groups 1 0] && [lindex $groups 1 1] < [lindex $groups 2 0]}]
  item pins/north_order $ordered [format "sch_dmd_* %.1f to %.1f, sch_ra_* %.1f to %.1f, sch_ret_* %.1f to %.1f um" {*}[concat {*}$groups]]

  # clock at the centre of the south edge
  set clock_x [expr {[$block findBTerm clk] eq "NULL" ? -1 : [centre_x [$block findBTerm clk]]}]
  set die_centre [expr {[microns [expr {[$die xMin] + [$die xMax]}]] / 2}]
  item pins/clock [near $clock_x $die_centre 0.5] [format "clk at x = %.2f um, the edge's centre at %.2f" $clock_x $die_centre]

  # scan ends of one chain at one height
  set uneven {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || ![near [centre_y $scan_in] [centre_y $scan_out] 0.05]} { lappend uneven $chain }
  }
  item pins/scan_heights [expr {[llength $uneven] == 0}] \
    [expr {[llength $uneven] ? "chains whose scan_in and scan_out differ in height: [some $uneven]" : "scan_in\[j\] and scan_out\[j\] at one height"}]

  # macros: buffer halves flush in the south corners, stream table column on the west edge
  set buffer_rams {}
  set table_rams {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    switch [[$inst getMaster] getName] {
      fakeram7_64x256 { lappend buffer_rams $inst }
      fakeram7_64x28 { lappend table_rams $inst }
    }
  }
  item macros/count [expr {[llength $buffer_rams] == 2 && [llength $table_rams] == 4 && [llength $macros] == 6}] \
    "[llength $buffer_rams] fakeram7_64x256 and [llength $table_rams] fakeram7_64x28 of [llength $macros] macros (2 and 4)"

  # the 64x256 stand against the west and east edges, lifted off the south edge by whole 2.16 um steps
  set lift [expr {ceil([setting buffer_lift] / 2.16 - 1e-9) * 2.16}]
  set lifted_bottom [expr {ceil($core_bottom / 0.048 - 1e-9) * 0.048 + $lift}]
  set south_west ""
  set south_east ""
  foreach inst $buffer_rams {
    lassign [box_um $inst] left bottom right top
    if {[near $left $core_left] && [near $bottom $lifted_bottom] && [$inst getOrient] eq "MY"} { set south_west $inst }
    if {[near $right $core_right] && [near $bottom $lifted_bottom] && [$inst getOrient] eq "R0"} { set south_east $inst }
  }
  item macros/south_west [expr {$south_west ne ""}] [format "a fakeram7_64x256 in MY against the west edge at %.3f um" $lifted_bottom]
  item macros/south_east [expr {$south_east ne ""}] [format "a fakeram7_64x256 in R0 against the east edge at %.3f um" $lifted_bottom]

  # each 64x28 stands one stack gap above the macro below it
  set stack_gap 0.48
  set stacked {}
  if {$south_west ne ""} {
    set expected [expr {[lindex [box_um $south_west] 3] + $stack_gap}]
    foreach inst $table_rams {
      lassign [box_um $inst] left bottom right top
      if {![near $left $core_left] || ![near $bottom $expected] || [$inst getOrient] ne "MY"} {
        lappend stacked [format "%s %s at %.2f %.2f, not MY at %.2f %.2f" [$inst getName] [$inst getOrient] $left $bottom $core_left $expected]
      }
      set expected [expr {$top + $stack_gap}]
    }
  } else {
    lappend stacked "no south-west fakeram7_64x256 to stack on"
  }
  item macros/table_column [expr {[llength $stacked] == 0}] \
    [expr {[llength $stacked] ? [some $stacked] : "fakeram7_64x28 ways 0 to 3 in MY on the west edge, 0.48 um apart above the south-west SRAM"}]

  # south pins over the whole edge, the flit bits spread over at least 80% of the core's width
  set inset [setting south_pin_inset]
  set outside {}
  set flit_x {}
  foreach bterm [expr {[info exists pins_on(south)] ? $pins_on(south) : {}}] {
    set x [centre_x $bterm]
    if {$x < $core_left + $inset - 0.1 || $x > $core_right - $inset + 0.1} { lappend outside [$bterm getName] }
    if {[string match xbar_flit_* [$bterm getName]]} { lappend flit_x $x }
  }
  set flit_span [expr {[llength $flit_x] ? [tcl::mathfunc::max {*}$flit_x] - [tcl::mathfunc::min {*}$flit_x] : 0}]
  item pins/south_span [expr {[llength $outside] == 0 && $flit_span >= 0.8 * ($core_right - $core_left)}] \
    [expr {[llength $outside] ? "south pins beyond the inset: [some $outside]" : [format "flit pins over %.1f of %.1f um" $flit_span [expr {$core_right - $core_left}]]}]

  # keep-outs: no cell within the halo of a macro
  set crowded {}
  foreach inst $macros {
    lassign [box_um $inst] left bottom right top
    set ring [list [expr {$left - $keepout}] [expr {$bottom - $keepout}] [expr {$right + $keepout}] [expr {$top + $keepout}]]
    set count 0
    foreach cell $placed_cells {
      lassign [box_um $cell] cell_left cell_bottom cell_right cell_top
      if {$cell_left < [lindex $ring 2] - 1e-3 && $cell_right > [lindex $ring 0] + 1e-3 &&
          $cell_bottom < [lindex $ring 3] - 1e-3 && $cell_top > [lindex $ring 1] + 1e-3} { incr count }
    }
    if {$count} { lappend crowded "[$inst getName] ($count cells)" }
  }
  item keepouts [expr {[llength $crowded] == 0}] \
    [expr {[llength $crowded] ? "cells within $keepout um of [some $crowded]" : "no cell within $keepout um of any of the [llength $macros] macros"}]

} else {

  # partitions in a row against the north edge, channel order west to east
  set partitions {}
  set misplaced {}
  for {set channel 0} {$channel < 8} {incr channel} {
    set inst [$block findInst u_channel_$channel]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "pfe_channel"} {
      lappend misplaced "u_channel_$channel missing"
      continue
    }
    lappend partitions $inst
    if {[$inst getOrient] ne "R0"} { lappend misplaced "u_channel_$channel in [$inst getOrient]" }
    if {$core_top - [lindex [box_um $inst] 3] > 2.5} { lappend misplaced "u_channel_$channel is not against the north edge" }
  }
  set gaps {}
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set gap [expr {[lindex [box_um $east] 0] - [lindex [box_um $west] 2]}]
    lappend gaps [format %.1f $gap]
    if {$gap <= 0 || $gap > 12.0} { lappend misplaced "[$west getName] to [$east getName] is $gap um apart" }
    if {![near [lindex [box_um $east] 1] [lindex [box_um $west] 1]]} { lappend misplaced "[$east getName] is not in line" }
  }
  item macros/partitions [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [some $misplaced] : "eight partitions in R0 along the north edge, channels of $gaps um"}]

  # channels between partitions hold no cells
  set crowded {}
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lassign [box_um $west] - bottom right top
    set left [lindex [box_um $east] 0]
    set count 0
    foreach cell $placed_cells {
      lassign [box_um $cell] cell_left cell_bottom cell_right cell_top
      if {$cell_left < $left - 1e-3 && $cell_right > $right + 1e-3 && $cell_bottom < $top - 1e-3 && $cell_top > $bottom + 1e-3} { incr count }
    }
    if {$count} { lappend crowded "[$west getName] to [$east getName] ($count cells)" }
  }
  if {[llength $partitions] != 8} { lappend crowded "the partitions are not all placed" }
  item keepouts [expr {[llength $crowded] == 0}] \
    [expr {[llength $crowded] ? "cells in the channels: [some $crowded]" : "no cell in the channels between partitions"}]

  # scheduler pins above their partition, mesh pins astride their cut
  set astray {}
  foreach bterm [expr {[info exists pins_on(north)] ? $pins_on(north) : {}}] {
    if {![regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} { set bus [$bterm getName]; set bit 0 }
    set width [llength [placed_pins "$bus*"]]
    set channel [expr {$bit / max(1, $width / 8)}]
    set inst [lindex $partitions $channel]
    if {$inst eq ""} continue
    lassign [box_um $inst] left - right
    set x [centre_x $bterm]
    if {$x < $left || $x > $right} { lappend astray [$bterm getName] }
  }
  if {[llength $partitions] != 8} { lappend astray "the partitions are not all placed" }
  item pins/north_channels [expr {[llength $astray] == 0}] \
    [expr {[llength $astray] ? "sch_* pins outside their partition's span: [some $astray]" : "every sch_* pin above its partition"}]

  set astray {}
  if {[llength $partitions] == 8} {
    for {set port 0} {$port < 4} {incr port} {
      set cut [expr {([lindex [box_um [lindex $partitions [expr {2 * $port}]]] 2] + [lindex [box_um [lindex $partitions [expr {2 * $port + 1}]]] 0]) / 2}]
      set xs {}
      foreach bterm [expr {[info exists pins_on(south)] ? $pins_on(south) : {}}] {
        if {![regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} continue
        set width [llength [placed_pins "$bus*"]]
        if {$bit / max(1, $width / 4) == $port} { lappend xs [centre_x $bterm] }
      }
      set mean [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : -1}]
      if {![near $mean $cut 5.0]} { lappend astray [format "port %d centred at %.1f, its cut at %.1f um" $port $mean $cut] }
    }
  } else {
    lappend astray "the partitions are not all placed"
  }
  item pins/south_ports [expr {[llength $astray] == 0}] \
    [expr {[llength $astray] ? [some $astray] : "mesh_* pins of each port centred on its cut"}]
}

# scan: every flop a scan flop, chains from scan_in[k] to scan_out[k]
set plain_flops {}
set scan_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC|SDF)} $name] && ![string match DLLx1* $name]} {
    lappend plain_flops "[$inst getName] ($name)"
  }
}
item scan/flops [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
  [expr {[llength $plain_flops] ? "flops that are not SDFH: [some $plain_flops]" : "[llength $scan_flops] flops, every one SDFH"}]

# chains are traced back from scan_out, through buffers, inverters, lockup latches and partitions
proc scan_predecessor {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] NULL] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set cell [$master getName]
    if {[string match SDFH* $cell]} { return [list flop $inst [[$inst findITerm SI] getNet]] }
    if {[string match DLLx1* $cell]} { return [list latch $inst [[$inst findITerm D] getNet]] }
    if {[regexp {^(BUF|INV|HB)} $cell]} { return [list buffer $inst [[$inst findITerm A] getNet]] }
    if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
      return [list block $inst [[$inst findITerm "scan_in\[$bit\]"] getNet]]
    }
    return [list other $inst NULL]
  }
  return [list undriven "" NULL]
}

set chain_problems {}
set lengths {}
array set on_chain {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set end [$block findBTerm "scan_out\[$chain\]"]
  if {$end eq "NULL" || [$end getNet] eq "NULL"} {
    lappend chain_problems "scan_out\[$chain\] is missing or unconnected"
    continue
  }
  set net [$end getNet]
  set flops 0
  set reached ""
  while {$net ne "NULL"} {
    lassign [scan_predecessor $net] kind inst next
    if {$kind eq "port"} {
      set reached $inst
      break
    }
    if {$kind in {other undriven}} {
      set driver [expr {$inst eq "" ? "nothing" : "[$inst getName] ([[$inst getMaster] getName])"}]
      lappend chain_problems "chain $chain meets $driver at net [$net getName] after $flops flops"
      break
    }
    if {$kind eq "flop"} {
      if {[info exists on_chain([$inst getName])]} {
        lappend chain_problems "chain $chain meets [$inst getName] twice"
        break
      }
      set on_chain([$inst getName]) $chain
      incr flops
    }
    set net $next
  }
  lappend lengths $flops
  if {$reached ne "" && $reached ne "scan_in\[$chain\]"} { lappend chain_problems "chain $chain starts at $reached" }
  if {$reached eq "" && $net eq "NULL"} { lappend chain_problems "chain $chain has an unconnected scan input after $flops flops" }
}
set off_chain [expr {[llength $scan_flops] - [array size on_chain]}]
if {$off_chain > 0} { lappend chain_problems "$off_chain SDFH flops are on no chain" }
item scan/chains [expr {[llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? [some $chain_problems] : "$target_chains chains of [join $lengths {, }] flops"}]

# scan enables reach scan_en through buffers only
array set enable_of {}
proc reaches_scan_enable {net} {
  if {[info exists ::enable_of($net)]} { return $::enable_of($net) }
  set reached 0
  if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] scan_en] >= 0} {
    set reached 1
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
        set reached [reaches_scan_enable [[$inst findITerm A] getNet]]
      }
    }
  }
  set ::enable_of($net) $reached
  return $reached
}
set loose_enables {}
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![reaches_scan_enable $net]} { lappend loose_enables [$inst getName] }
}
item scan/enables [expr {[llength $loose_enables] == 0 && [llength $scan_flops] > 0}] \
  [expr {[llength $scan_flops] == 0 ? "no SDFH flops" : [llength $loose_enables] ? "SE pins not driven from scan_en: [some $loose_enables]" : "[llength $scan_flops] SE pins driven from scan_en"}]

if {$failures} {
  puts "FLOORPLAN FAIL: $failures items missed"
  exit 1
}
puts "FLOORPLAN PASS"
