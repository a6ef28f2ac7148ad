set level pfe_top
set report_name arrivals
set session_script [file normalize [info script]]
source [file join [file dirname $session_script] flat_load.tcl]

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# partition input pins by group, arrival against the mean clock arrival of the partition's registers
set groups {cfg_* bw_* xbar_grant_* rst_n}
set report [open $out_dir/$session.txt w]
puts $report "group channel side min_ps max_ps pins"
if {[catch {
foreach channel $channels {
  set name [get_full_name $channel]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $name/* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set reference [mean $arrivals]
  foreach group $groups {
    set early {}
    set late {}
    foreach port [get_pins -filter "direction == input" $name/$group] {
      # a hierarchical pin has no timing of its own, so its first loads inside stand in for it
      set net [get_nets -quiet [string map {[ \[ ] \]} [get_full_name $port]]]
      if {$net eq ""} { set net [get_nets -quiet [get_full_name $port]] }
      if {$net eq ""} { error "no net inside [get_full_name $port]" }
      foreach pin [get_pins -quiet -filter "direction == input" -of_objects $net] {
      if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
      foreach edge {rise fall} {
        set value [get_property $pin arrival_min_$edge]
        if {$value ne "" && $value < 1e9} { lappend early [expr {$value - $reference}] }
        set value [get_property $pin arrival_max_$edge]
        if {$value ne "" && $value > -1e9} { lappend late [expr {$value - $reference}] }
      }
      }
    }
    if {![llength $early]} continue
    puts $report [format "%-14s %s %.1f %.1f %d" $group $name [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength [get_pins -filter "direction == input" $name/$group]]]
  }
}
} message]} { puts "arrivals failed: $::errorInfo"; exit 1 }
close $report
puts [exec cat $out_dir/$session.txt]
