set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]

proc stage_of_cell {inst} {
  if {[regexp {^g_stage\[(\d+)\]\.u_xbar_stage/} [string map {\\ ""} [$inst getName]] -> index]} { return $index }
  return -1
}

proc port_of_cell {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set field_width {mesh_push_valid 1 mesh_push_flit 1 mesh_push_data 256 mesh_push_addr 34 mesh_push_channel 3 mesh_push_slice 2}
  if {[regexp {^g_port\[(\d+)\]\.} $name -> port]} { return $port }
  if {[regexp {^(mesh_push_\w+)\[(\d+)\]} $name -> bus bit] && [dict exists $field_width $bus]} {
    return [expr {$bit / [dict get $field_width $bus]}]
  }
  return -1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# partitions from west to east, and the flit pins of each by net
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} { lappend partitions [list [[$inst getBBox] xMin] $inst] }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
set partition_bottom [[[lindex $partitions 0] getBBox] yMin]
set flit_pin {}
for {set index 0} {$index < [llength $partitions]} {incr index} {
  set pins {}
  foreach iterm [[lindex $partitions $index] getITerms] {
    if {![string match xbar_flit_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x [$iterm getNet]]
  }
  set rank 0
  foreach pin [lsort -integer -index 0 $pins] {
    dict set flit_pin [lindex $pin 1] [list $index [lindex $pin 0] $rank]
    incr rank
  }
}

# the flit pin behind a cell, through the stage's own logic
# the wide search also follows the port decode's fan-out, through which alone the valid and channel bits' gates
# reach a flit pin, since they take no field of the flit; left out, those gates stood off their rows without
# repeaters and the valid bit's hops took 160 to 317 ps at global route (run T17)
proc flit_source {inst depth {wide 0}} {
  global flit_pin
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $flit_pin $net]} { return [dict get $flit_pin $net] }
  }
  if {$depth >= ($wide ? 8 : 3)} { return "" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {!$wide && [llength [$net getITerms]] > 8} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set other [$driver getInst]
      if {[stage_of_cell $other] != [stage_of_cell $inst]} continue
      set found [flit_source $other [expr {$depth + 1}] $wide]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# chain gates: stage cells whose output leaves the stage, under the flit pin that they take
set gates {}
set gate_pin {}
foreach inst [$block getInsts] {
  set index [stage_of_cell $inst]
  if {$index < 0} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set leaves 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [stage_of_cell [$load getInst]] != $index} { set leaves 1 }
  }
  if {!$leaves} continue
  set source [flit_source $inst 0]
  if {$source eq ""} { set source [flit_source $inst 0 1] }
  if {$source eq "" || [lindex $source 0] != $index} continue
  lappend gates $inst
  dict set gate_pin $inst $source
}

# port of a gate, from where its chain ends
set gate_port {}
proc chain_port {inst depth} {
  global gate_port
  if {[dict exists $gate_port $inst]} { return [dict get $gate_port $inst] }
  set port -1
  set net [output_net $inst]
  if {$net ne "NULL" && $depth < 24} {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[[$other getMaster] isBlock]} continue
      set port [port_of_cell $other]
      if {$port < 0} { set port [chain_port $other [expr {$depth + 1}]] }
      if {$port >= 0} break
    }
  }
  dict set gate_port $inst $port
  return $port
}

# rows of the band by port, from the partitions' edge down, and taps already in them
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y < $partition_bottom} { dict set rows $y $row }
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] > $partition_bottom} continue
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_x {y left width} {
  global taken site_width
  set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$left + $step * $site_width}] [expr {$left - $step * $site_width}]] {
      set clear 1
      foreach interval $intervals {
        if {$candidate < [lindex $interval 1] && [lindex $interval 0] < $candidate + $width} { set clear 0; break }
      }
      if {$clear} { return $candidate }
    }
  }
  return ""
}

set placed 0
set ties 0
set unplaced {}
set per_port {0 0 1 0 2 0 3 0}
foreach inst $gates {
  set port [chain_port $inst 0]
  set band [lsearch -exact $chain_port_order $port]
  if {$band < 0} { lappend unplaced [$inst getName]; continue }
  lassign [dict get $gate_pin $inst] index pin_x rank
  set row_index [expr {$band * $chain_rows_per_port + $rank % $chain_rows_per_port}]
  set y [expr {$partition_bottom - ($chain_edge_rows + $row_index + 1) * $row_height}]
  if {![dict exists $rows $y]} { lappend unplaced [$inst getName]; continue }
  set width [[$inst getMaster] getWidth]
  set origin [[dict get $rows $y] getOrigin]
  set left [expr {[lindex $origin 0] + round(($pin_x - $width / 2.0 - [lindex $origin 0]) / $site_width) * $site_width}]
  set x [free_x $y $left $width]
  if {$x eq ""} { lappend unplaced [$inst getName]; continue }
  dict lappend taken $y [list $x [expr {$x + $width}]]
  $inst setOrient [[dict get $rows $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend scripted_cells $inst
  set group [$inst getGroup]
  if {$group ne "NULL"} { $group removeInst $inst }
  dict incr per_port $port
  incr placed

  # a constant input of a stage's first gate comes from a tie cell of its own, which goes beside it
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set tie [$driver getInst]
    if {[llength [[$iterm getNet] getITerms]] != 2} continue
    set tie_width [[$tie getMaster] getWidth]
    set tie_x [free_x $y [expr {$x + $width}] $tie_width]
    if {$tie_x eq ""} continue
    dict lappend taken $y [list $tie_x [expr {$tie_x + $tie_width}]]
    $tie setOrient [[dict get $rows $y] getOrient]
    $tie setLocation $tie_x $y
    $tie setPlacementStatus FIRM
    set tie_group [$tie getGroup]
    if {$tie_group ne "NULL"} { $tie_group removeInst $tie }
    lappend scripted_cells $tie
    incr ties
  }
}
puts "chain: $placed gates in rows by port under their flit pins, [join [lmap {port count} $per_port { string cat "port $port " $count }] {, }], $ties tie cells beside them"
if {[llength $unplaced]} {
  puts "chain: [llength $unplaced] gates left to the placer, first [lindex $unplaced 0]"
}

# one repeater half way along each hop between two gates of a row, as the plan has it
# the routed hops of run R1 took 94 to 223 ps each where the bare AO21 takes about 105, since a hop's jogs gave it
# up to 3.9 kohm and 47 fF and the slew grew from stage to stage, so a repeater halves the wire that each cell drives
# and restores the slew; the repeaters are LVT, since SLVT ones would take the top past its SLVT share
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set gate_location {}
foreach inst $gates {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    lassign [$inst getLocation] x y
    dict set gate_location $inst [list $x $y]
  }
}
set repeaters 0
set short_hops 0
set hop_index 0
foreach inst [dict keys $gate_location] {
  set net [output_net $inst]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {![dict exists $gate_location $next]} continue
  lassign [dict get $gate_location $inst] x y
  lassign [dict get $gate_location $next] next_x next_y
  if {$next_y != $y || abs($next_x - $x) < 40.0 * $dbu} {
    incr short_hops
    continue
  }
  set width [$repeater_master getWidth]
  set middle [expr {($x + $next_x) / 2}]
  set origin [[dict get $rows $y] getOrigin]
  set left [expr {[lindex $origin 0] + round(($middle - $width / 2.0 - [lindex $origin 0]) / $site_width) * $site_width}]
  set repeater_x [free_x $y $left $width]
  if {$repeater_x eq ""} continue
  incr hop_index
  set repeater [odb::dbInst_create $block $repeater_master chain_repeater_$hop_index]
  set far [odb::dbNet_create $block chain_repeater_${hop_index}_out]
  $net setDoNotTouch 0
  $load disconnect
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $far
  $load connect $far
  $net setDoNotTouch 1
  $far setDoNotTouch 1
  dict lappend taken $y [list $repeater_x [expr {$repeater_x + $width}]]
  $repeater setOrient [[dict get $rows $y] getOrient]
  $repeater setLocation $repeater_x $y
  $repeater setPlacementStatus FIRM
  lappend scripted_cells $repeater
  incr repeaters
}
puts "chain: $repeaters repeaters half way along the hops, $short_hops hops under 40 um or across rows left bare"
