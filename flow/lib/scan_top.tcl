# regions end with global placement
# the repair buffers and lockup latches belong to no group, and with the regions kept the legalizer found no
# room for them beside the grouped cells (DPL-0036), so the groups and regions are removed here
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
puts "regions: removed after global placement"

# the port behind a register's clock, through clock gates and repeaters
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops of each clock, and partitions from west to east
set clock_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {clk pclk}} {
    flow_error "scan flop [$inst getName] is clocked from '$source', not clk or pclk"
    continue
  }
  dict lappend clock_flops $source [concat [list $inst] [centre $inst]]
}
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} { lappend channels [concat [list $inst] [centre $inst]] }
}
set channels [lmap entry [lsort -integer -index 1 $channels] { lindex $entry 0 }]

# serpentine through columns, west to east or east to west
proc column_order {flops column_width westward} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / int($column_width * $::dbu)}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} { set keys [lreverse $keys] }
  set order {}
  set upward 1
  foreach column $keys {
    set members [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} { set members [lreverse $members] }
    lappend order {*}[lmap flop $members { lindex $flop 0 }]
    set upward [expr {!$upward}]
  }
  # a chain must not end on the first stage of a synchronizer, so the last flop that is none goes to the end, since
  # a swap of the last two can leave another first stage last, as u_state_sync's was on run T22
  # nor on a flop behind a clock gate: the flop that drives scan_out is a port register, which the plan holds near
  # the mean clock, and run T25's chain 5 ended on access_wdata[0] behind the capture gate, which the top clocks
  # ahead, 104 ps from the mean
  set last [llength $order]
  while {[incr last -1] >= 0 && ([string match *stage_1* [[lindex $order $last] getName]] ||
    [llength [[[[lindex $order $last] findITerm CLK] getNet] getBTerms]] == 0)} {}
  if {$last >= 0 && $last < [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  return $order
}

# the latch holds the data through the high phase, so a later clock at the next level cannot take it a cycle early
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
set lockups 0

# synthesis maps the rtl's latches in the flop vt, and they take the cell of the added ones here
proc place_lockup {inst x y} {
  $inst swapMaster $::lockup_master
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc add_lockup {name clock_net data_net x y} {
  set inst [odb::dbInst_create $::block $::lockup_master $name]
  [$inst findITerm D] connect $data_net
  [$inst findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $::block ${name}_q]
  [$inst findITerm Q] connect $output
  place_lockup $inst $x $y
  incr ::lockups
  return $output
}

# the rtl has a lockup latch on each hand-over between partitions, which the stitch takes as it is
set rtl_lockups 0
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# global placement's repair can buffer a long hand-over on either side of its latch, and the buffers go here, since
# the latch then moves beside the pins: run R6 kept them and its latches' paths into scan_in[4] to [7] of the next
# partition missed setup by 101 to 123 ps after the tree
proc unbuffered_driver {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}

proc buffered_from {net source} {
  while {$net ne $source} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc bypass_buffers {iterm source} {
  set net [$iterm getNet]
  if {$net eq $source} return
  $iterm disconnect
  $iterm connect $source
  remove_dead_net $net
  incr ::bypassed
}

set bypassed 0
proc rtl_lockup {iterm data_net clock_net} {
  set driver [unbuffered_driver [$iterm getNet]]
  if {$driver eq "" || ![string match DLL* [[$driver getMaster] getName]] ||
      ![buffered_from [[$driver findITerm D] getNet] $data_net] || [[$driver findITerm CLK] getNet] ne $clock_net} {
    flow_error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not fed by a lockup latch on clk from the partition before"
    return ""
  }
  bypass_buffers [$driver findITerm D] $data_net
  bypass_buffers $iterm [[$driver findITerm Q] getNet]
  incr ::rtl_lockups
  return $driver
}

proc scan_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $::block $name] }
  return [$iterm getNet]
}

proc link_flops {previous order} {
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [scan_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }
  return $previous
}

# the RTL ties scan_out low, so the tie cell and any buffer behind it go and the port takes the chain
proc drive_scan_out {port net} {
  set tie_net [$port getNet]
  $port disconnect
  remove_dead_net $tie_net
  $port connect $net
}

set band_top [expr {[[[lindex $channels 0] getBBox] yMin] / double($dbu)}]
set channel_top [expr {[[[lindex $channels 0] getBBox] yMax] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm pclk] getNet]]
set core_chains [expr {$scan_chains - 1}]

# chains 0 to 7 cross the partitions on their own chain, then return west through the band's clk flops
set core_flops [lsort -integer -index 2 [dict get $clock_flops clk]]
set count [llength $core_flops]
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set entry [[lindex $channels 0] findITerm "scan_in\[$chain\]"]
  set first [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  if {[$entry getNet] ne $first} {
    $entry disconnect
    $entry connect $first
  }
  for {set index 0} {$index < [llength $channels]} {incr index} {
    set inst [lindex $channels $index]
    set box [$inst getBBox]
    set output [scan_net [$inst findITerm "scan_out\[$chain\]"] "channel_scan_out_${index}_$chain"]
    if {$index < [llength $channels] - 1} {
      set next [[lindex $channels [expr {$index + 1}]] findITerm "scan_in\[$chain\]"]
      set lockup [rtl_lockup $next $output [dict get $clock_nets clk]]
      if {$lockup eq ""} continue
      set x [expr {([$box xMax] + [[[$next getInst] getBBox] xMin]) / 2.0 / $dbu}]
      place_lockup $lockup $x [expr {$channel_top + 0.3}]
    } else {
      set previous [add_lockup scan_lockup_${chain}_$index [dict get $clock_nets clk] $output \
        [expr {[$box xMax] / double($dbu) - 2.0}] [expr {$band_top - 1.0}]]
    }
  }
  set band [lrange $core_flops [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  set previous [link_flops $previous [column_order $band $scan_column_width 1]]
  set port [$block findBTerm "$scan_out_port\[$chain\]"]
  drive_scan_out $port $previous
  lappend lengths [llength $band]
}

# chain 8 holds only the pclk flops at the west end
set order [column_order [dict get $clock_flops pclk] $scan_column_width 0]
set previous [[$block findBTerm "$scan_in_port\[$core_chains\]"] getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block "${scan_in_port}_$core_chains"]
  [$block findBTerm "$scan_in_port\[$core_chains\]"] connect $previous
}
set previous [link_flops $previous $order]
set port [$block findBTerm "$scan_out_port\[$core_chains\]"]
drive_scan_out $port $previous
lappend lengths [llength $order]
puts "scan: $rtl_lockups lockup latches from the rtl placed, $bypassed hand-over nets unbuffered, $lockups added, [llength [dict get $clock_flops clk]] clk and [llength $order] pclk flops in the band"
stop_on_errors place
