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
set clock_buffers [lmap cell $kit(clock_cells) { string cat $cell _ $flop_suffix }]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels \
  -dont_use_dummy_load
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

# each sram gets a buffer of its own beside its clock pin, fed from the net ahead of the nearest register leaf of
# its root that no clock gate lies behind, so that it is clocked with the flops and not after a long leaf wire
set sram_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set index 0
foreach entry $sram_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - [$sram_buffer getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s through %s" [[$pin getInst] getName] [$feed getName] [$buffer getName]]
  incr index
}

# port registers onto the tree net nearest the mean arrival, since port budgets count from the mean
# and a late input register cannot meet both the 85% input budget and hold from a delay of 0
proc clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set nets [concat $nets [clock_nets [$output getNet]]]
      }
    }
  }
  return $nets
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival $clock_port ss]
set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path startpoint]
}
set port_registers {}
foreach pin $port_pins {
  if {[get_property $pin is_port]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match *DF* [[$inst getMaster] getName]]} {
    lappend port_registers $inst
  }
}

set candidates {}
foreach net [lrange [clock_nets [[$block findBTerm $clock_port] getNet]] 1 end] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found x y
  lappend candidates [list $net [pin_arrival $driver] $x $y]
}

set moved 0
foreach inst [lsort -unique $port_registers] {
  set clock_pin [$inst findITerm CLK]
  set arrival [pin_arrival $clock_pin]
  if {abs($arrival - $mean) <= $port_register_window} continue
  set net [$clock_pin getNet]
  if {[lsearch -exact [lmap entry $candidates { lindex $entry 0 }] $net] < 0} continue
  set wire_delay [expr {$arrival - [pin_arrival [$net getFirstOutput]]}]
  lassign [$clock_pin getAvgXY] found x y
  set best $net
  set best_error [expr {abs($arrival - $mean)}]
  foreach entry $candidates {
    lassign $entry candidate driver_arrival driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $port_register_reach * $dbu} continue
    set error [expr {abs($driver_arrival + $wire_delay - $mean)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best ne $net} {
    $clock_pin connect $best
    incr moved
  }
}
estimate_parasitics -placement
set worst 0
foreach inst [lsort -unique $port_registers] {
  set offset [expr {[pin_arrival [$inst findITerm CLK]] - $mean}]
  if {abs($offset) > $port_register_window} {
    puts [format "cts: port register %s stays %.1f ps from the mean" [$inst getName] $offset]
  }
  set worst [expr {max($worst, abs($offset))}]
}
puts [format "cts: %d of %d port registers moved, worst %.1f ps from the mean of %.1f ps at ss" \
  $moved [llength [lsort -unique $port_registers]] $worst $mean]
