set level pfe_top
if {[info exists ::env(FLAT_LEVEL)]} { set level $::env(FLAT_LEVEL) }
set report_name skew_$level
set session_script [file normalize [info script]]
source [file join [file dirname $session_script] flat_load.tcl]

set clock_name clk
set skew_limit 100
set port_window 25
set clock [get_clocks $clock_name]
if {![$clock is_propagated]} { problem "$clock_name is not propagated" }
stop_on_problems clock

# arrivals
# the rising arrival at each register clock pin, midway between early and late as the sign-off takes it,
# with the srams left out as in the mean that the sdc counts its port budgets from
worst_slack -max
set channel_names [lmap channel $channels { get_full_name $channel }]
set arrival {}
set owner_of {}
set inverted {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $kit(macros)} continue
  set register [get_full_name $cell]
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock_name]} {
    lappend inverted $register
    continue
  }
  dict set arrival $register [expr {[lindex [dict values [dict get $rising $clock_name]] 0] * 1e12}]
  set owner [lindex [split $register /] 0]
  dict set owner_of $register [expr {$level eq $partition || $owner in $channel_names ? "partition" : "band"}]
}
if {![dict size $arrival]} { problem "no register of $clock_name has a rising clock arrival" }
stop_on_problems arrivals

# port-path registers
# registers at the end of every path from the ports and at the start of every path to them,
# with enough paths to each output that every register feeding it is seen
proc path_registers {paths_per_end args} {
  set found {}
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 -endpoint_path_count $paths_per_end -unique_paths_to_endpoint] {
    foreach end {startpoint endpoint} {
      set pin [get_property $path $end]
      if {[get_property $pin is_port]} continue
      set register [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $::arrival $register]} { dict set found $register 1 }
    }
  }
  return [dict keys $found]
}

proc owned {owner registers} {
  lmap register $registers {
    if {[dict get $::owner_of $register] ne $owner} continue
    set register
  }
}

if {$level eq "pfe_top"} {
  set port_pins [get_pins -filter "direction == input" [lmap instance $channel_names { string cat $instance /sch_* }]]
  set port_registers [path_registers 1 -through $port_pins]
  set port_pins [get_pins -filter "direction == output" [lmap instance $channel_names { string cat $instance /sch_* }]]
  lappend port_registers {*}[path_registers 100 -through $port_pins]
  set port_kinds {partition sch_* band mesh_*}
  set port_registers [owned partition $port_registers]
  set band_registers [path_registers 1 -from [get_ports -filter "direction == input" mesh_*]]
  lappend band_registers {*}[path_registers 100 -to [get_ports -filter "direction == output" mesh_*]]
  lappend port_registers {*}[owned band $band_registers]
} else {
  set port_kinds {partition sch_*}
  set port_registers [path_registers 1 -from [get_ports -filter "direction == input" sch_*]]
  lappend port_registers {*}[path_registers 100 -to [get_ports -filter "direction == output" sch_*]]
}
set port_registers [lsort -unique $port_registers]

# figures
proc stats {registers} {
  if {![llength $registers]} { return {- - -} }
  set values [lmap register $registers { dict get $::arrival $register }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [expr {$high - $low}] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]
}

proc ps {value} {
  if {$value eq "-"} { return - }
  return [format %.1f $value]
}

lassign [stats [dict keys $arrival]] skew mean count
set offsets {}
foreach register $port_registers {
  dict set offsets $register [expr {[dict get $arrival $register] - $mean}]
}
set ranked [lsort -real -decreasing -index 1 [lmap {register offset} $offsets { list $register [expr {abs($offset)}] }]]
set worst_offset -
if {[llength $ranked]} { set worst_offset [lindex $ranked 0 1] }

set figures [list skew_ps [ps $skew] mean_ps [ps $mean] port_offset_ps [ps $worst_offset]]
set level_lines {}
foreach owner {partition band} {
  set registers [owned $owner [dict keys $owner_of]]
  if {![llength $registers]} continue
  lassign [stats $registers] level_skew level_mean level_count
  set level_ports [owned $owner $port_registers]
  set level_offset -
  if {[llength $level_ports]} {
    set level_offset [tcl::mathfunc::max {*}[lmap register $level_ports { expr {abs([dict get $offsets $register])} }]]
  }
  lappend figures ${owner}_skew_ps [ps $level_skew] ${owner}_mean_ps [ps $level_mean] ${owner}_port_offset_ps [ps $level_offset]
  lappend level_lines [format "%-10s %9d %9.1f %9.1f %9d %9s" $owner $level_count $level_skew $level_mean [llength $level_ports] [ps $level_offset]]
}

# judgement
if {$skew > $skew_limit} { problem [format "skew %.1f ps over %d ps" $skew $skew_limit] }
foreach {kind pattern} $port_kinds {
  if {![llength [owned $kind $port_registers]]} { problem "no $kind register lies on a path from or to the $pattern ports" }
}
set misses [lmap item $ranked {
  if {[lindex $item 1] <= $port_window} continue
  lindex $item 0
}]
if {[llength $misses]} {
  problem "[llength $misses] port-path registers lie more than $port_window ps from the mean arrival"
}

# clock tree slew
# read only where the sdc limits the clock path, at every pin from the clock source to the register clock pins
set slew_lines {}
set worst_slew "-"
foreach limit $clock_slew_limits {
  lassign $limit slew_limit limit_clocks
  foreach limit_clock $limit_clocks {
    set pending [lmap source [$limit_clock sources] { lindex [$source vertices] end }]
    set seen {}
    set over {}
    while {[llength $pending]} {
      set vertex [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      set pin [$vertex pin]
      if {[dict exists $seen $pin]} continue
      dict set seen $pin 1
      set slew [get_property $pin slew_max]
      if {$worst_slew eq "-" || $slew > $worst_slew} { set worst_slew $slew }
      if {$slew > $slew_limit} { lappend over [list $slew [get_full_name $pin]] }
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational} && [sta::is_clock [$edge to_pin]]} {
          lappend pending [$edge to]
        }
      }
      $edges finish
    }
    lappend slew_lines "[get_name $limit_clock]: [dict size $seen] tree pins against $slew_limit ps, [llength $over] over"
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
      lappend slew_lines [format "  %.1f ps at %s" {*}$item]
    }
    if {[llength $over]} { problem "[llength $over] pins of the [get_name $limit_clock] tree have a slew over $slew_limit ps" }
  }
}
lappend figures clock_slew_ps [ps $worst_slew]

# report
set report [open $out_dir/$session.txt w]
foreach {key value} $figures { puts $report "$key $value" }
puts $report ""
puts $report "$level at $corner in $mode, rising arrival of $clock_name at every register clock pin, srams left out"
foreach file $inputs { puts $report "  $file" }
puts $report [format "skew %.1f ps over %d registers (limit %d ps), mean %.1f ps" $skew $count $skew_limit $mean]
puts $report "port-path registers against the mean, limit $port_window ps: [llength $port_registers], worst [ps $worst_offset] ps"
if {[llength $inverted]} {
  puts $report "left out, with no upright rising clock: [llength $inverted] registers, such as [join [lrange $inverted 0 4] {, }]"
}

puts $report "\nby level: registers, skew ps, mean ps, port-path registers, worst offset ps"
puts $report [join $level_lines "\n"]

puts $report "\nport-path registers furthest from the mean: offset ps, register"
foreach item [lrange $ranked 0 19] {
  lassign $item register distance
  puts $report [format "%8.1f  %s" [dict get $offsets $register] $register]
}

set sorted [lsort -real -stride 2 -index 1 $arrival]
puts $report "\nearliest registers: arrival ps, register"
foreach {register time} [lrange $sorted 0 19] { puts $report [format "%8.1f  %s" $time $register] }
puts $report "\nlatest registers: arrival ps, register"
foreach {register time} [lrange $sorted end-19 end] { puts $report [format "%8.1f  %s" $time $register] }

puts $report "\nclock tree slew"
puts $report [expr {[llength $clock_slew_limits] ? [join $slew_lines "\n"] : "the sdc sets no clock path slew limit"}]

puts $report "\nproblems"
puts $report [expr {[llength $problems] ? [join $problems "\n"] : "none"}]
close $report
puts "$session: skew [ps $skew] ps, mean [ps $mean] ps, worst port register [ps $worst_offset] ps from the mean, report in $out_dir/$session.txt"
exit [expr {[llength $problems] > 0}]
