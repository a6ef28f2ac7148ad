set level pfe_top
set report_name timing
set session_script [file normalize [info script]]
source [file join [file dirname $session_script] flat_load.tcl]

proc ns {ps} { format %.3f [expr {$ps / 1000.0}] }

# setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# registers by owner, the partition instance or the band
set channel_names [lmap channel $channels { get_full_name $channel }]
set owners [concat $channel_names top]
foreach owner $owners {
  set clock_pins($owner) {}
  set data_pins($owner) {}
}
foreach pin [all_registers -clock_pins] {
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner ni $channel_names} { set owner top }
  lappend clock_pins($owner) $pin
}
foreach pin [all_registers -data_pins] {
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner ni $channel_names} { set owner top }
  lappend data_pins($owner) $pin
}
set channel_clock_pins [concat {*}[lmap owner $channel_names { set clock_pins($owner) }]]
set channel_data_pins [concat {*}[lmap owner $channel_names { set data_pins($owner) }]]

# find_timing_paths frees the paths of its previous call, so each is kept as slack, start and end
proc worst_paths {side count args} {
  foreach {option pins} $args {
    if {![llength $pins]} { return {} }
  }
  set found {}
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  # the count holds for each path group, so several clocks can return more
  return [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
}

proc path_line {path} {
  lassign $path slack start end
  format "%8s  %s -> %s" [ns $slack] $start $end
}

# crossings
# partition to partition runs through a partition output pin, so it also finds a path back into the same partition
set path_count 10
set channel_outputs [get_pins -quiet -filter "direction == output" [lmap owner $channel_names { string cat $owner /* }]]
set crossings {}
foreach side {max min} {
  dict set crossings $side channel_to_top [worst_paths $side $path_count -from $channel_clock_pins -to $data_pins(top)]
  dict set crossings $side top_to_channel [worst_paths $side $path_count -from $clock_pins(top) -to $channel_data_pins]
  dict set crossings $side channel_to_channel [worst_paths $side $path_count -from $channel_clock_pins -through $channel_outputs -to $channel_data_pins]
}

proc worst_crossing {side} {
  set slacks {}
  dict for {direction paths} [dict get $::crossings $side] {
    if {[llength $paths]} { lappend slacks [lindex $paths 0 0] }
  }
  if {![llength $slacks]} { return - }
  return [ns [tcl::mathfunc::min {*}$slacks]]
}

# judgement
# setup is judged at every corner: the slow corner does not bound it, since on run T25 shift setup read -1.002 ns
# at ff on the scan enable's tree, which an earlier version of this script reported without judging
if {$setup_wns < 0} { problem "setup slack [ns $setup_wns] ns at $corner in $mode" }
if {$hold_wns < 0} { problem "hold slack [ns $hold_wns] ns at $corner in $mode" }

sta::redirect_string_begin
check_setup -verbose
set setup_check [string trim [sta::redirect_string_end]]
if {$setup_check ne ""} { problem "check_setup reports: [lindex [split $setup_check "\n"] 0]" }

# report
set report [open $out_dir/$session.txt w]
puts $report "setup_wns_ns [ns [expr {min(0, $setup_wns)}]]"
puts $report "setup_tns_ns [ns $setup_tns]"
puts $report "hold_wns_ns [ns [expr {min(0, $hold_wns)}]]"
puts $report "hold_tns_ns [ns $hold_tns]"
puts $report "crossing_setup_ns [worst_crossing max]"
puts $report "crossing_hold_ns [worst_crossing min]"
puts $report "annotated_pct $annotated_percent"
puts $report ""
puts $report "$level at $corner in $mode, flat over [llength $channels] instances of $partition"
foreach file $inputs { puts $report "  $file" }
puts $report [join $reference_lines "\n"]
puts $report "setup slack [ns $setup_wns] ns, hold slack [ns $hold_wns] ns"

puts $report "\nparasitic annotation"
puts $report [join $annotation_lines "\n"]

puts $report "\ncheck_setup"
puts $report [expr {$setup_check eq "" ? "clean" : $setup_check}]

set titles {
  channel_to_top "partition register to band register"
  top_to_channel "band register to partition register"
  channel_to_channel "partition register to partition register"
}
foreach side {max min} check {setup hold} {
  puts $report "\nworst $check paths: slack ns, start -> end"
  foreach path [worst_paths $side $path_count] {
    puts $report [path_line $path]
  }
  dict for {direction title} $titles {
    puts $report "\n$title, $check: slack ns, start -> end"
    set paths [dict get $crossings $side $direction]
    if {![llength $paths]} { puts $report "  none" }
    foreach path $paths { puts $report [path_line $path] }
  }
}

dict for {direction title} $titles {
  foreach side {max min} check {setup hold} {
    set paths [dict get $crossings $side $direction]
    if {![llength $paths] || [lindex $paths 0 0] >= 0} continue
    lassign [lindex $paths 0] slack start end
    sta::redirect_string_begin
    report_checks -path_delay $side -from [get_pins $start] -to [get_pins $end] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3
    puts $report "\nworst failing path, $title, $check\n[string trim [sta::redirect_string_end]]"
  }
}

puts $report "\nproblems"
puts $report [expr {[llength $problems] ? [join $problems "\n"] : "none"}]
close $report
puts "$session: setup [ns $setup_wns] ns, hold [ns $hold_wns] ns, crossings [worst_crossing max] / [worst_crossing min] ns, report in $out_dir/$session.txt"
exit [expr {[llength $problems] > 0}]
