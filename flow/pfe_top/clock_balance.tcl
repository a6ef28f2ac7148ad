# the tree is balanced again on the global routes, since the routed west branch took the west partitions' pins
# 110 ps after the east ones at global route and 200 ps after them at sign-off, where the placement estimate had
# them within 5 ps (run R1)
set clock_buffers [lmap cell $kit(clock_cells) { string cat $cell _ $flop_suffix }]
set delay_buffer [lindex $clock_buffers 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/pfe_top/clock_lib.tcl

set insertion_min [clock_tree_path $kit(macro_lib,$partition) $clock_port min]
set insertion_max [clock_tree_path $kit(macro_lib,$partition) $clock_port max]
set insertion [expr {($insertion_min + $insertion_max) / 2}]

# partitions from west to east, their taps, and the roots of the band's registers by kind
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} { lappend partitions [list [[$inst getBBox] xMin] $inst] }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
set taps {}
set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_tap_(\d+)$} $name -> index]} {
    dict set taps $index [[$inst findITerm Y] getNet]
  } elseif {[regexp {^clock_(port|gate|north|register)_(\d+)$} $name -> kind index]} {
    dict set roots $index,$kind [[$inst findITerm Y] getNet]
  } elseif {[regexp {^clock_delay_(.+)_(\d+)$} $name -> root count]} {
    if {![info exists delay_count($root)] || $delay_count($root) < $count} { set delay_count($root) $count }
  }
}
if {[dict size $taps] != [llength $partitions] || [dict size $roots] == 0} {
  flow_error "the clock tree has [dict size $taps] taps for [llength $partitions] partitions and [dict size $roots] roots"
}
stop_on_errors grt

set_propagated_clock [all_clocks]
register_clock_pins
set clock_estimate -global_routing
set below {}
dict for {key net} $roots { dict set below $key [registers_below $net] }

proc pin_arrivals {} {
  return [lmap index [lsort -integer [dict keys $::taps]] { format %.1f [expr {[arrival [tap_pin $index]] * 1e12}] }]
}

# the delay nearest a root comes off first, where a root is later than the target
proc remove_delay {net count} {
  set root [[$net getFirstOutput] getInst]
  set input [$root findITerm A]
  set removed 0
  while {$removed < $count} {
    set delay [[[$input getNet] getFirstOutput] getInst]
    if {![string match clock_delay_* [$delay getName]]} break
    set upstream [[$delay findITerm A] getNet]
    set output [$input getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    $input connect $upstream
    incr removed
  }
  return $removed
}

# taps first, each partition pin brought to the latest one, so that a partition and its part of the band move together
update_arrivals
puts "grt: partition pins before the balance [pin_arrivals] ps"
for {set round 0} {$round < 3} {incr round} {
  set latest [tcl::mathfunc::max {*}[lmap index [dict keys $taps] { arrival [tap_pin $index] }]]
  set added 0
  dict for {index net} $taps {
    set count [expr {round(($latest - [arrival [tap_pin $index]]) / 24e-12)}]
    if {$count > 0} {
      add_delay $net $count
      incr added $count
    }
  }
  puts "grt: tap round $round, $added delay buffers added"
  if {$added == 0} break
  update_arrivals
}
puts "grt: partition pins after the balance [pin_arrivals] ps"

# then the roots to the mean pin plus the partition's insertion, in both directions
for {set round 0} {$round < 4} {incr round} {
  update_arrivals
  set pins [lmap index [dict keys $taps] { arrival [tap_pin $index] }]
  set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $insertion}]
  set changed 0
  dict for {key net} $roots {
    set count [expr {round(($target - [mean_arrival [dict get $below $key]]) / 24e-12)}]
    if {$count > 0} {
      add_delay $net $count
      incr changed $count
    } elseif {$count < 0} {
      incr changed [remove_delay $net [expr {-$count}]]
    }
  }
  puts "grt: root round $round, $changed delay buffers added or removed"
  if {$changed == 0} break
}

update_arrivals
set spread {}
dict for {key net} $roots {
  lappend spread [expr {[mean_arrival [dict get $below $key]] * 1e12}]
}
puts [format "grt: root means from %.1f to %.1f ps, target %.1f ps" [tcl::mathfunc::min {*}$spread] \
  [tcl::mathfunc::max {*}$spread] [expr {$target * 1e12}]]
