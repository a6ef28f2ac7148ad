# clock wires on M5, whose resistance is far below the platform's average clock estimate
set_wire_rc -clock -layer $clock_layer

# the tree builder would put the srams on a macro tree of their own, clocked well ahead of the flops,
# so their clock pins leave the net before the tree is built and join a register leaf after it
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# tree from the south-edge clock pin
# without the double-spaced rules, since those nets held most of the last routing violations in the push tracker
set clock_buffers [lmap cell $kit(clock_cells) { string cat $cell _ $flop_suffix }]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels \
  -dont_use_dummy_load -apply_ndr none
repair_clock_nets

proc clock_leaves {net} {
  set leaves {}
  set drives_sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set leaves [concat $leaves [clock_leaves [$output getNet]]]
        }
      }
    } elseif {[string match *DF* [[$inst getMaster] getName]]} {
      set drives_sinks 1
    }
  }
  if {$drives_sinks} { lappend leaves $net }
  return $leaves
}

# the tree builder leaves about 50 ps between its early and late leaves, gated or free, and the scan chains and
# sram inputs then need thousands of hold buffers, so every early gated branch and free leaf is delayed at its
# root by a chain of small buffers until its registers' mean lies within a window below the latest leaves
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set sinks [concat $sinks [clock_sinks [$output getNet]]]
        }
      }
    } elseif {[string match *DF* $master]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_arrival {iterm {property arrival_max_rise}} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $property]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms { set total [expr {$total + [pin_arrival $iterm $::clock_balance_arrival]}] }
  return [expr {$total / [llength $iterms]}]
}

# clock pins that root a gated branch or a free leaf, each with its registers
proc clock_groups {root} {
  set groups {}
  foreach net [clock_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
    }
    if {[string match ICG* $master]} {
      lappend groups [list [$inst findITerm CLK] [clock_sinks $net]]
    } elseif {$direct && [string match BUF* $master] && ![clock_gated $net]} {
      lappend groups [list [$inst findITerm A] [clock_sinks $net]]
    }
  }
  return $groups
}

proc clock_gated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
}

proc clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set nets [concat $nets [clock_nets [$output getNet]]]
      }
    }
  }
  return $nets
}

set delay_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set delay_count 0
proc delay_clock_pin {iterm} {
  global block delay_master delay_count
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $delay_master clock_delay_$delay_count]
  set delayed [odb::dbNet_create $block clock_delayed_$delay_count]
  incr delay_count
  $delayed setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $iterm connect $delayed
  $buffer setLocation [expr {$x - [$delay_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
}

set clock_root [[$block findBTerm $clock_port] getNet]

# push buffer gates drive their leaves
# the word gates' enables come from sch_ret_tag through 17 levels and are checked at the gate's clock pin, so
# each gate is sized up and takes over the root buffer of its branch, and the balancing below then clocks the
# gate later by about the delay saved
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_$flop_suffix]
set merged_gates 0
foreach inst [$block getInsts] {
  if {![string match u_push_buffer.*u_icg [$inst getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root getMaster] getName]]} continue
  set branch [[$root findITerm Y] getNet]
  foreach iterm [lmap iterm [$branch getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] {
    $iterm disconnect
    $iterm connect $gated
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $branch
  $inst swapMaster $gate_master
  incr merged_gates
}
puts "cts: $merged_gates push buffer gates drive their leaves"

# stretched leaves
# the placer spreads the flops of a push tracker entry, so gated leaves span up to 90 um, and the routed wire of
# one with 11 flops over 48 um slewed to 81 ps at tt where its estimate read under 50 (run P9); a leaf whose flops
# span more than the clustering diameter is split in two, each half driven from the same parent by a buffer at
# its own centroid, so that no level is added
set leaf_span 40
set split_count 0
proc split_leaf {net} {
  global block dbu leaf_span split_count
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match *DF* [[[$iterm getInst] getMaster] getName]]} { return }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  if {[llength $sinks] < 2} return
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $leaf_span * $dbu} return

  set sinks [lsort -integer -index [expr {$width > $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  set buffer [[$net getFirstOutput] getInst]
  set master [$buffer getMaster]
  set twin [odb::dbInst_create $block $master clock_split_$split_count]
  set twin_net [odb::dbNet_create $block clock_split_$split_count]
  incr split_count
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$buffer findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach sink [lrange $sinks $half end] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $twin_net
  }
  foreach inst [list $buffer $twin] part [list [lrange $sinks 0 $half-1] [lrange $sinks $half end]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $part { lindex $sink 0 }]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $part { lindex $sink 1 }]] / double([llength $part]))}]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
  split_leaf $net
  split_leaf $twin_net
}
foreach net [lrange [clock_nets $clock_root] 1 end] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  split_leaf $net
}
puts "cts: $split_count leaves split over $leaf_span um"

# stretched branches
# the twins above hang on their parent's net, so the root of a push tracker entry drove up to 14 buffers over 156 um,
# and on run R9's route those nets took 41 to 88 ps of wire where the estimate read 30 to 40, which set the skew;
# a branch over branch_span is split once in two like a leaf, and the gate above it is sized up for the second load
set branch_span 80
set branch_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_$flop_suffix]
set branch_count 0
proc split_branch {net} {
  global block dbu branch_span branch_count branch_gate_master split_count
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  if {[llength $loads] < 4} return
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $branch_span * $dbu} return

  set buffer [[$net getFirstOutput] getInst]
  set parent [[$buffer findITerm A] getNet]
  set parent_driver [$parent getFirstOutput]
  if {$parent_driver eq "NULL"} return
  set gate [$parent_driver getInst]
  if {[string match ICG* [[$gate getMaster] getName]] && [[$gate getMaster] getName] ne [$branch_gate_master getName]} {
    $gate swapMaster $branch_gate_master
  }
  set loads [lsort -integer -index [expr {$width > $height ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  set master [$buffer getMaster]
  set twin [odb::dbInst_create $block $master clock_split_$split_count]
  set twin_net [odb::dbNet_create $block clock_split_$split_count]
  incr split_count
  incr branch_count
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $parent
  [$twin findITerm Y] connect $twin_net
  foreach load [lrange $loads $half end] {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $twin_net
  }
  foreach inst [list $buffer $twin] part [list [lrange $loads 0 $half-1] [lrange $loads $half end]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 0 }]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / double([llength $part]))}]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
}
foreach net [lrange [clock_nets $clock_root] 1 end] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![clock_gated $net]} continue
  split_branch $net
}
puts "cts: $branch_count gated branches split over $branch_span um"

# leaf buffers to their flops
# a leaf within the span can still have its buffer far off, as one of 9 flops 36 um below its buffer slewed to
# 67 ps at tt (run P12), so a leaf buffer with a flop farther than half the span goes to the centroid of its flops
set moved_leaves 0
foreach net [lrange [clock_nets $clock_root] 1 end] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $sinks] == 0 || [llength [lsearch -all -inline -not [lmap iterm $sinks { string match *DF* [[[$iterm getInst] getMaster] getName] }] 1]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far 0
  set total_x 0
  set total_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    incr total_x $x
    incr total_y $y
  }
  if {$far <= $leaf_span * $dbu / 2} continue
  set buffer [$driver getInst]
  $buffer setLocation [expr {$total_x / [llength $sinks] - [[$buffer getMaster] getWidth] / 2}] [expr {$total_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  incr moved_leaves
}
puts "cts: $moved_leaves leaf buffers moved to their flops"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [lsearch -all -inline -not -index 1 [clock_groups $clock_root] {}]
set group_means [lsort -real [lmap group $groups { mean_arrival [lindex $group 1] }]]
set target [lindex $group_means [expr {int([llength $group_means] * $clock_balance_percentile / 100.0)}]]
for {set round 0} {$round < 6} {incr round} {
  set delayed 0
  foreach group $groups {
    lassign $group pin sinks
    if {[mean_arrival $sinks] < $target - $clock_balance_window} {
      delay_clock_pin $pin
      incr delayed
    }
  }
  estimate_parasitics -placement
  set arrivals [lmap iterm [clock_sinks $clock_root] { pin_arrival $iterm $clock_balance_arrival }]
  puts [format "cts: balance round %d, %d of %d groups delayed towards %.1f ps, registers from %.1f to %.1f ps" \
    $round $delayed [llength $groups] $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  if {$delayed == 0} break
}

# word gates up to the target
# a word gate's enable is checked about 108 ps ahead of its registers, and the window above left it 6 ps short of
# setup at global route and 4 ps at sign-off (run R1), so a word gate whose registers lie below the target is
# delayed until they reach it, which keeps them within the spread of the other registers
proc is_word_gate {pin} {
  foreach {pattern lead} $::place_gate_leads {
    if {[string match $pattern [[$pin getInst] getName]]} { return 1 }
  }
  return 0
}
set word_groups [lmap group $groups { if {![is_word_gate [lindex $group 0]]} continue; set group }]
set gate_delays 0
for {set round 0} {$round < 3} {incr round} {
  set delayed 0
  foreach group $word_groups {
    lassign $group pin sinks
    if {[mean_arrival $sinks] < $target} {
      delay_clock_pin $pin
      incr delayed
    }
  }
  if {$delayed == 0} break
  incr gate_delays $delayed
  estimate_parasitics -placement
}
foreach group $word_groups {
  lassign $group pin sinks
  puts [format "cts: %s registers at %.1f ps" [[$pin getInst] getName] [mean_arrival $sinks]]
}
puts [format "cts: %d delay buffers on %d word gates towards %.1f ps" $gate_delays [llength $word_groups] $target]

# each sram gets a buffer of its own beside its clock pin, fed from the nearest free register leaf or one of its
# ancestors, whichever clocks it a set lead ahead of the registers that drive its inputs, since the sram needs
# 50 ps of hold at every corner and a lead costs fewer cells than hold buffers on 300 inputs
set sram_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
estimate_parasitics -placement
set index 0
foreach entry $sram_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    if {[clock_gated $leaf]} continue
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set sram [[$pin getInst] getName]
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input && name != clk"]
  set launch_pins [get_pins -quiet -of_objects [get_fanin -to $inputs -startpoints_only -only_cells -flat] -filter "name == CLK"]
  set launch [expr {[tcl::mathop::+ {*}[lmap launch_pin $launch_pins { get_property $launch_pin $clock_balance_arrival }]] \
    / max(1, [llength $launch_pins])}]
  set target [expr {$launch - $sram_clock_lead}]

  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  while {1} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} break
    set feed_arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $clock_balance_arrival]
    if {$feed_arrival + $sram_buffer_delay <= $target} break
    set upper [[$driver getInst] findITerm A]
    if {$upper eq "NULL" || [$upper getNet] eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set feed [$upper getNet]
  }

  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - [$sram_buffer getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend sram_launch [list $pin $launch]
  incr index
}

# the wire from a far ancestor to the buffer eats into the lead, so a buffer that falls short climbs one level more
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set climbed 0
  foreach entry $sram_launch {
    lassign $entry pin launch
    if {$launch - [pin_arrival $pin $clock_balance_arrival] >= $sram_clock_lead - $clock_balance_window} continue
    set input [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} continue
    $input disconnect
    $input connect $upper
    incr climbed
  }
  if {$climbed == 0} break
}

estimate_parasitics -placement
foreach entry $sram_launch {
  lassign $entry pin launch
  puts [format "cts: %s clocked at %.1f ps, %.1f ps ahead of its input registers" [[$pin getInst] getName] \
    [pin_arrival $pin $clock_balance_arrival] [expr {$launch - [pin_arrival $pin $clock_balance_arrival]}]]
}

# port registers onto the tree net nearest the mean arrival at both corners, since port budgets count from the
# mean, and input registers a little ahead of it, since an input with a delay of 0 from the mean must meet hold
# at FF with only its port buffer, where a hold buffer would cost nearly twice its delay in setup at SS
estimate_parasitics -placement
set all_sinks [clock_sinks $clock_root]
set mean_late [expr {[tcl::mathop::+ {*}[lmap iterm $all_sinks { pin_arrival $iterm arrival_max_rise }]] / [llength $all_sinks]}]
set mean_early [expr {[tcl::mathop::+ {*}[lmap iterm $all_sinks { pin_arrival $iterm arrival_min_rise }]] / [llength $all_sinks]}]
proc port_register_error {late early lead} {
  return [expr {max(abs($late - $::mean_late + $lead), abs($early - $::mean_early + $lead))}]
}

set input_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  lappend input_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
set output_registers {}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port]} continue
  lappend output_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
set output_registers [lsort -unique $output_registers]
set port_registers {}
# by name, since handles sort by address and the taps' capacity makes the order count
set candidates [lsort -unique [concat $input_registers $output_registers]]
foreach inst [lmap entry [lsort -index 0 [lmap inst $candidates { list [$inst getName] $inst }]] { lindex $entry 1 }] {
  if {![string match *DF* [[$inst getMaster] getName]]} continue
  set lead [expr {[lsearch -exact -sorted $output_registers $inst] < 0 ? $input_register_lead : 0.0}]
  lappend port_registers [list $inst $lead]
}

# candidate taps are the clock pins of free registers and buffers, never on a gated branch or an sram's own net,
# each with its arrival, so that a register takes the net of the nearby tap whose time suits it best
set taps {}
foreach net [lrange [clock_nets $clock_root] 1 end] {
  if {[clock_gated $net] || [string match sram_clock_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend taps [list $net [pin_arrival $iterm arrival_max_rise] [pin_arrival $iterm arrival_min_rise] $x $y]
  }
}
set tap_nets [lsort -unique [lmap entry $taps { lindex $entry 0 }]]

# a tap net takes a few port registers at most and only if it is a leaf, since loading a branch or a stretched
# leaf broke the clock slew limit once the pins covered the whole south edge
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} { return 0 }
  }
  return 1
}
set leaf_taps {}
foreach tap $taps {
  if {[is_leaf [lindex $tap 0]]} { lappend leaf_taps $tap }
}
set taps $leaf_taps
set added {}

set moved 0
foreach entry $port_registers {
  lassign $entry inst lead
  set clock_pin [$inst findITerm CLK]
  set best_error [port_register_error [pin_arrival $clock_pin arrival_max_rise] [pin_arrival $clock_pin arrival_min_rise] $lead]
  if {$best_error <= $port_register_window} continue
  set net [$clock_pin getNet]
  if {[lsearch -exact -sorted $tap_nets $net] < 0} continue
  lassign [$clock_pin getAvgXY] found x y
  set best $net
  foreach tap $taps {
    lassign $tap candidate tap_late tap_early tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > $port_register_reach * $dbu} continue
    if {[dict exists $added $candidate] && [dict get $added $candidate] >= $port_registers_per_tap} continue
    set error [port_register_error $tap_late $tap_early $lead]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best ne $net} {
    $clock_pin connect $best
    dict incr added $best
    incr moved
  }
}

estimate_parasitics -placement
set worst 0
foreach entry $port_registers {
  set clock_pin [[lindex $entry 0] findITerm CLK]
  set offset [port_register_error [pin_arrival $clock_pin arrival_max_rise] [pin_arrival $clock_pin arrival_min_rise] 0.0]
  if {$offset > $port_register_limit} {
    puts [format "cts: port register %s stays %.1f ps from the mean" [[lindex $entry 0] getName] $offset]
  }
  set worst [expr {max($worst, $offset)}]
}
puts [format "cts: %d of %d port registers moved, worst %.1f ps from the mean of %.1f ps late and %.1f ps early" \
  $moved [llength $port_registers] $worst $mean_late $mean_early]
