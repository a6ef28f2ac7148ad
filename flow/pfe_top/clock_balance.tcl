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
  } elseif {[regexp {^clock_(port|gate|north|register|flit)_(\d+)$} $name -> kind index]} {
    dict set roots $index,$kind [[$inst findITerm Y] getNet]
  } elseif {[regexp {^clock_delay_(.+)_(\d+)$} $name -> root count]} {
    if {![info exists delay_count($root)] || $delay_count($root) < $count} { set delay_count($root) $count }
  }
}
if {[dict size $taps] != [llength $partitions] || [dict size $roots] == 0} {
  flow_error "the clock tree has [dict size $taps] taps for [llength $partitions] partitions and [dict size $roots] roots"
}
stop_on_errors grt

# the registers below the cells that the level names in clock_lag_cells, which the roots' means leave out
proc lagged_registers {} {
  global clock_lag_cells block
  set lagged {}
  if {![info exists clock_lag_cells]} { return $lagged }
  foreach {name count} $clock_lag_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach iterm [registers_below [$output getNet]] { dict set lagged $iterm 1 }
      }
    }
  }
  return $lagged
}

set_propagated_clock [all_clocks]
register_clock_pins
set clock_estimate -global_routing
set below {}
set lagged [lagged_registers]
dict for {key net} $roots {
  dict set below $key [lmap iterm [registers_below $net] { expr {[dict exists $lagged $iterm] ? [continue] : $iterm} }]
}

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

# the changes are found on the global routes and made once the incremental route has started, since the routes
# cannot be estimated again until it ends
# taps first, each partition pin brought to the latest one, so that a partition and its part of the band move together
update_arrivals
set pin_times {}
dict for {index net} $taps { dict set pin_times $index [arrival [tap_pin $index]] }
set latest [tcl::mathfunc::max {*}[dict values $pin_times]]
set clock_changes {}
set tap_delay {}
dict for {index net} $taps {
  set count [expr {round(($latest - [dict get $pin_times $index]) / 24e-12)}]
  dict set tap_delay $index [expr {$count * 24e-12}]
  if {$count > 0} { lappend clock_changes $net $count }
}
puts "grt: partition pins [pin_arrivals] ps, [tcl::mathop::+ 0 {*}[lmap {net count} $clock_changes { set count }]] delay buffers ahead of the taps"

# then the roots to the latest pin plus the partition's insertion, less their kind's lead, in both directions
set target [expr {$latest + $insertion}]
set root_changes 0
dict for {key net} $roots {
  lassign [split $key ,] index kind
  set expected [expr {[mean_arrival [dict get $below $key]] + [dict get $tap_delay $index]}]
  set count [expr {round(($target - [root_lead $kind] - $expected) / 24e-12)}]
  if {$count != 0} {
    lappend clock_changes $net $count
    incr root_changes $count
  }
}
puts [format "grt: roots to %.1f ps, %d delay buffers added or removed" [expr {$target * 1e12}] $root_changes]

# the port selects of the long legs take their clock from a lead buffer ahead of their root, its delay buffers
# and its local tree. A select drives its port's AO21 in every bit of its stage through a buffer tree of
# about 75 ps, which the flit bits do not have, and on run T23's routed top the legs of seven hops from the
# selects missed setup by 0.098 ns while those from the flit registers kept 23 ps. A select has 805 ps of setup
# to spare, and a leg of five hops or more keeps its hold, so the lead costs neither setup nor hold. It is useful
# skew against the skew target: the led pins come about 180 ps ahead of the band's mean, and run T25's skew over
# both levels read 269.6 ps at SS against T22's 148.4 ps.
proc clock_root_of {iterm} {
  # up the tree from a register's clock pin to the root buffer over it
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {^clock_(port|gate|north|register|flit)_\d+$} [$inst getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc apply_clock_leads {} {
  global clock_lead_hops clock_lead_cells block dbu delay_buffer
  if {![info exists clock_lead_hops] || [llength [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] clock_lead_*]]} return
  # the led cells by the root over them, the selects of the long legs and the cells that the level names
  set leads {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_stage\[(\d+)\]\.u_xbar_stage/selected\[(\d+)\]} $name -> stage port]} {
      if {[select_hops $stage $port] < $clock_lead_hops} continue
    } elseif {![info exists clock_lead_cells] || $name ni $clock_lead_cells} continue
    set root [clock_root_of [$inst findITerm CLK]]
    if {$root eq ""} { flow_error "no clock root over [$inst getName]"; continue }
    dict lappend leads [$root getName] $inst
  }
  set moved 0
  dict for {root_name insts} $leads {
    set root [$block findInst $root_name]
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix / double($dbu) / [llength $insts]}]
      set y [expr {$y + $iy / double($dbu) / [llength $insts]}]
    }
    # the lead's input is ahead of the root's delay buffers too, which a later round may change
    set input [[$root findITerm A] getNet]
    while {1} {
      set upstream [[$input getFirstOutput] getInst]
      if {![string match "clock_delay_[$root getName]_*" [$upstream getName]]} break
      set input [[$upstream findITerm A] getNet]
    }
    set output [clock_buffer clock_lead_[string map {clock_ ""} $root_name] $delay_buffer $x $y $input]
    foreach inst $insts {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $output
      incr moved
    }
    puts "grt: clock lead from ahead of $root_name to [join [lmap inst $insts { $inst getName }] {, }]"
  }
  puts "grt: $moved clock pins on lead buffers: port selects of legs of $clock_lead_hops hops or more, and [llength [expr {[info exists clock_lead_cells] ? $clock_lead_cells : {}}]] cells named"
  # the roots' means leave the led cells out from here on
  set led {}
  dict for {root_name insts} $leads { foreach inst $insts { dict set led [$inst findITerm CLK] 1 } }
  dict for {key iterms} $::below {
    dict set ::below $key [lmap iterm $iterms { expr {[dict exists $led $iterm] ? [continue] : $iterm} }]
  }
}

# the cells that the level names in clock_lag_cells take their clock behind delay buffers of their own at their
# clock pin, for paths into the registers below them that cross the strip and leave them only to ports of pclk,
# bounded without clock latency
proc apply_clock_lags {} {
  global clock_lag_cells block delay_buffer
  if {![info exists clock_lag_cells] || [llength [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] clock_lag_*]]} return
  foreach {name count} $clock_lag_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      flow_error "no cell $name for a clock lag"
      continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    set net [$clock_pin getNet]
    for {set step 1} {$step <= $count} {incr step} {
      set net [clock_buffer clock_lag_${step}_[regsub -all {[^A-Za-z0-9]} $name _] $delay_buffer \
        [expr {$x / $::dbu - 0.5 * $step}] [expr {$y / $::dbu}] $net]
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts "grt: clock lag of $count delay buffers ahead of $name"
  }
}

proc apply_clock_changes {} {
  apply_clock_leads
  apply_clock_lags
  set added 0
  set removed 0
  foreach {net count} $::clock_changes {
    if {$count > 0} {
      add_delay $net $count
      incr added $count
    } else {
      incr removed [remove_delay $net [expr {-$count}]]
    }
  }
  puts "grt: clock tree balanced with $added delay buffers added and $removed removed"
}

# figures on the global routes once the changes are routed
proc report_clock_balance {} {
  update_arrivals
  set means {}
  dict for {key net} $::roots { lappend means [expr {[mean_arrival [dict get $::below $key]] * 1e12}] }
  puts "grt: partition pins after the balance [pin_arrivals] ps"
  puts [format "grt: root means after the balance from %.1f to %.1f ps" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
