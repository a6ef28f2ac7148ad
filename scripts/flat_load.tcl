cd [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set out_dir [setting FLAT_OUT build/flat]
file mkdir $out_dir
set corners {ss ff}
set modes {func shift}

# the first lines of a session report, up to a blank line, are its figures
proc report_figures {file} {
  set figures {}
  if {![file exists $file]} { return $figures }
  set channel [open $file]
  while {[gets $channel line] > 0} {
    if {[llength $line] == 2} { dict set figures {*}$line }
  }
  close $channel
  return $figures
}

# sessions
# each corner and mode gets its own sta session, since the liberty of two corners must never meet in one load,
# and the calling script has set level, report_name and session_script
if {![info exists ::env(FLAT_CORNER)]} {
  set sta_binary [info nameofexecutable]
  set rows {}
  set failed 0
  foreach corner $corners {
    foreach mode $modes {
      set session ${report_name}_${corner}_$mode
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_MODE) $mode
      puts "$report_name: $corner $mode, log in $out_dir/$session.log"
      file delete $out_dir/$session.txt
      set start [clock seconds]
      set status [catch {exec $sta_binary -no_init -exit -threads 2 $session_script >& $out_dir/$session.log}]
      set minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
      set figures [report_figures $out_dir/$session.txt]
      if {$status} {
        set failed 1
        set result [expr {[dict size $figures] ? "FAIL" : "ERROR"}]
        foreach line [split [exec tail -5 $out_dir/$session.log] "\n"] { puts "  $line" }
      } else {
        set result pass
      }
      puts "$report_name: $corner $mode $result in $minutes min"
      lappend rows [list $corner $mode $result $minutes $figures]
    }
  }
  unset ::env(FLAT_CORNER) ::env(FLAT_MODE)

  set keys {}
  foreach row $rows {
    foreach key [dict keys [lindex $row 4]] {
      if {$key ni $keys} { lappend keys $key }
    }
  }
  set summary [open $out_dir/${report_name}_summary.txt w]
  puts $summary [format "%-6s %-6s %-6s %7s %s" corner mode result minutes [join $keys " "]]
  foreach row $rows {
    lassign $row corner mode result minutes figures
    set values [lmap key $keys {
      format %[string length $key]s [if {[dict exists $figures $key]} { dict get $figures $key } else { list - }]
    }]
    puts $summary [format "%-6s %-6s %-6s %7s %s" $corner $mode $result $minutes [join $values " "]]
  }
  puts $summary "\nreports in $out_dir/${report_name}_CORNER_MODE.txt, logs beside them"
  close $summary
  puts [exec cat $out_dir/${report_name}_summary.txt]
  exit $failed
}

# session settings
set corner $::env(FLAT_CORNER)
set mode [setting FLAT_MODE func]
set session ${report_name}_${corner}_$mode
set problems {}

proc problem {message} {
  puts "problem: $message"
  lappend ::problems $message
}

proc stop_on_problems {step} {
  if {[llength $::problems]} {
    puts "$step failed with [llength $::problems] problems"
    exit 1
  }
}

if {[info commands ::ord::get_db] ne ""} {
  problem "run this script in sta, whose network keeps the partition hierarchy that read_spef -path needs"
}
if {$level ni {pfe_top pfe_channel}} { problem "level $level is neither pfe_top nor pfe_channel" }
if {$mode ni $modes} { problem "mode $mode is not one of $modes" }
stop_on_problems setup

set kit_dir [setting FLAT_KIT build/kit]
source $kit_dir/kit.tcl
if {$corner ni $kit(corners)} { problem "corner $corner is not one of $kit(corners)" }

# the partition's name and count come from the top's flow settings
interp create settings
settings eval [list source flow/pfe_top/setup.tcl]
set partition [settings eval {set partition}]
set partition_count [settings eval {set partition_count}]
interp delete settings

# inputs
set netlists [list [setting FLAT_CHANNEL_NETLIST build/$partition/6_final.v]]
set channel_spef [setting FLAT_CHANNEL_SPEF build/$partition/6_final.spef]
set inputs [list $channel_spef {*}$netlists]
if {$level eq "pfe_top"} {
  lappend netlists [setting FLAT_TOP_NETLIST build/pfe_top/6_final.v]
  set top_spef [setting FLAT_TOP_SPEF build/pfe_top/6_final.spef]
  lappend inputs [lindex $netlists end] $top_spef
}
set sdc_file [setting FLAT_SDC constraints/$level.sdc]
lappend inputs $sdc_file
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} { problem "$file is missing or empty" }
}
stop_on_problems inputs
puts "$session: $level at $corner in $mode from [join $inputs {, }]"

# liberty, cells before the sram views so that ps and fF set the units
# known liberty warnings, 1111 on the dont-use RVT FF XOR cells and 1212 as in the platform
suppress_msg 1111 1212
foreach vt $kit(vts) {
  foreach lib $kit(lib,$corner,$vt) {
    read_liberty $lib
  }
}
foreach macro $kit(macros) {
  if {[info exists kit(macro_lib,$macro,$corner)]} {
    read_liberty $kit(macro_lib,$macro,$corner)
  } else {
    read_liberty $kit(macro_lib,$macro)
  }
}

# netlists
foreach netlist $netlists {
  read_verilog $netlist
}
sta::redirect_string_begin
set link_failed [catch {link_design $level} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$link_failed} { problem "link_design $level: $message" }

# fill and tap cells have no liberty and no pins, so only they may stay black boxes
set physical_cells [concat $kit(tap_cell) $kit(fill_cells)]
set suffixes [lmap vt $kit(vts) { set kit(suffix,$vt) }]
foreach line [split $link_log "\n"] {
  if {[regexp {module (\S+) not found} $line -> module]} {
    if {![regexp {^(.+)_([A-Z]+)$} $module -> base suffix] || $base ni $physical_cells || $suffix ni $suffixes} {
      problem "cell $module is not linked: $line"
    }
  } elseif {[regexp {^(Warning|Error)} $line]} {
    problem "link: $line"
  }
}
stop_on_problems link

set channels {}
if {$level eq "pfe_top"} {
  set channels [get_cells -quiet -filter "ref_name == $partition" *]
  if {[llength $channels] != $partition_count} {
    problem "the top has [llength $channels] instances of $partition, not $partition_count"
  }
  foreach channel $channels {
    if {![get_property $channel is_hierarchical]} {
      problem "[get_full_name $channel] is not linked to the $partition netlist"
    }
  }
  stop_on_problems partitions
}

# parasitics
# the top's spef must come first, because the nets that cross into a partition keep only the
# spef read first at their top-level name and drop a partition's network read before it
proc read_parasitics {file args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set source [string trim "$file $args"]
  if {$failed} {
    problem "read_spef $source: $message"
  }
  set warnings [regexp -all -line {^Warning} $log]
  if {$warnings} {
    problem "$source gave $warnings warnings, so it does not fit the netlist"
  }
}

if {$level eq "pfe_top"} {
  read_parasitics $top_spef
  foreach channel $channels {
    read_parasitics $channel_spef -path [get_full_name $channel]
  }
} else {
  read_parasitics $channel_spef
}

# annotation coverage
# a driver on a net without loads has nothing to annotate, every other one must be complete
proc has_loads {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} { set found 1 }
  }
  $pins finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_log [sta::redirect_string_end]
set section ""
set unannotated {}
set floating {}
set partial {}
foreach line [split $annotation_log "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial"} {
      lappend partial $driver
      continue
    }
    if {[has_loads [sta::find_pin $driver]]} {
      lappend unannotated $driver
    } else {
      lappend floating $driver
    }
  }
}
set driver_count [expr {[llength [get_pins -hierarchical -quiet -filter "direction == output && is_hierarchical == 0" *]] + [llength [all_inputs]]}]
set incomplete [expr {[llength $unannotated] + [llength $partial]}]
set annotated_percent [format %.3f [expr {100.0 * ($driver_count - $incomplete - [llength $floating]) / ($driver_count - [llength $floating])}]]
set annotation_lines [list \
  "drivers $driver_count, of which [llength $floating] drive no load" \
  "unannotated [llength $unannotated], partially annotated [llength $partial], complete $annotated_percent%"]
foreach driver [lrange $unannotated 0 9] { lappend annotation_lines "  unannotated $driver" }
foreach driver [lrange $partial 0 9] { lappend annotation_lines "  partially annotated $driver" }
foreach line $annotation_lines { puts "annotation: $line" }
if {$incomplete} {
  problem "$incomplete drivers are not fully annotated by the spef"
}
stop_on_problems parasitics

# constraints
# a pattern or filter that matches nothing fails the session, where sta would only warn or carry on
set ::reading_sdc 0
set ::sdc_unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  if {$::reading_sdc && [string match "*not found*" $message]} {
    lappend ::sdc_unmatched "STA-$id $message"
  }
  ::sta::sta_warn_unchecked $id $message
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
  rename ::$command ::${command}_unchecked
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::COMMAND_unchecked {*}$args]]
    if {$::reading_sdc && ![llength $found] && "-quiet" ni $args} {
      lappend ::sdc_unmatched "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# the sign-off helper finds the macros in the openroad database, which sta has not got, so it is told their
# names each time the sdc has sourced it, to keep the srams out of the mean clock arrival as in the flow
trace add execution source leave [list apply {{macros args} {
  if {[info commands ::clock_arrival::macros] ne ""} {
    proc ::clock_arrival::macros {} [list return $macros]
  }
}} $kit(macros)]

# the top's port budgets count from the register nearest the mean arrival at the top's own registers, as in the top's
# sign-off, where each partition is a view without registers of its own; flat, the helper would take the partitions'
# registers into the mean too, and on run T27 it then chose a partition register 79 ps after the top's mean as the
# reference of every budget; FLAT_REFERENCE_ALL=1 keeps the partitions' registers in, which the reference check must fail
set reference_excluded {}
if {$level eq "pfe_top" && ![setting FLAT_REFERENCE_ALL 0]} {
  set reference_excluded [lmap channel $channels { string cat [get_full_name $channel] / }]
}
trace add execution source leave [list apply {{excluded args} {
  if {![llength $excluded] || [info procs ::clock_arrival::latencies] eq ""} return
  if {[string match "*flat_reference*" [info body ::clock_arrival::latencies]]} return
  catch {rename ::clock_arrival::latencies_all ""}
  rename ::clock_arrival::latencies ::clock_arrival::latencies_all
  proc ::clock_arrival::latencies {{skip {}}} [string map [list EXCLUDED [list $excluded]] {
    # flat_reference: the partitions' registers are left out of the mean and of the choice of reference
    set kept {}
    dict for {clock pins} [latencies_all $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set inside 0
        foreach prefix EXCLUDED {
          if {[string first $prefix $name] == 0} { set inside 1; break }
        }
        if {!$inside} { dict set kept $clock $pin $corners }
      }
    }
    return $kept
  }]
}} $reference_excluded]

# clock path slew limits, which the skew check reads
set clock_slew_limits {}
rename ::set_max_transition ::set_max_transition_unchecked
proc ::set_max_transition {args} {
  lassign [lsearch -all -inline -not -glob $args -*] limit objects
  sta::parse_clk_cell_port_args $objects clocks cells ports
  if {[llength $clocks] && ("-clock_path" in $args || "-data_path" ni $args)} {
    lappend ::clock_slew_limits [list $limit $clocks]
  }
  uplevel 1 [list ::set_max_transition_unchecked {*}$args]
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set ::reading_sdc 1
set sdc_failed [catch {uplevel #0 [list source $sdc_file]} message]
set ::reading_sdc 0
if {$sdc_failed} { problem "$sdc_file: $message" }
foreach item [lsort -unique $::sdc_unmatched] {
  problem "$sdc_file matches nothing: $item"
}

# the budgets' reference registers, each of which must be a register of the level whose sdc is read
set reference_lines {}
if {![array exists ::clock_arrival::chosen]} { problem "$sdc_file sets no budget from a reference register" }
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock_label reference
  lappend reference_lines "budget reference of $clock_label: $reference"
  set owner [lindex [split $reference /] 0]
  if {$level eq "pfe_top" && $owner in [lmap channel $channels { get_full_name $channel }]} {
    problem "the budget reference of $clock_label is $reference, inside a partition, not a register of the top"
  }
}
foreach line $reference_lines { puts "constraints: $line" }
stop_on_problems constraints

# clk and pclk have no common period, and the sdc bounds every path between them
suppress_msg 1010
