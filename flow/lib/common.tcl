set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source $::env(KIT_DIR)/kit.tcl
source flow/$level/setup.tcl
set_thread_count 4

set flop_vt [lindex $vts 0]
set flop_suffix $kit(suffix,$flop_vt)
set flow_errors {}

# ps of setup that a stage's repair keeps above its estimate, from the level's frozen stage margins
proc stage_margin {stage} {
  global stage_margins
  if {![info exists stage_margins] || ![dict exists $stage_margins $stage]} {
    error "no frozen stage margin for $stage"
  }
  return [dict get $stage_margins $stage]
}

proc flow_error {message} {
  global flow_errors
  puts "flow error: $message"
  lappend flow_errors $message
}

proc stop_on_errors {stage} {
  global flow_errors
  if {[llength $flow_errors] > 0} {
    puts "$stage failed with [llength $flow_errors] errors"
    exit 1
  }
}

proc read_physical {} {
  global kit vts
  read_lef $kit(tech_lef)
  foreach vt $vts {
    read_lef $kit(cell_lef,$vt)
  }
  foreach macro $kit(macros) {
    read_lef $kit(macro_lef,$macro)
  }
}

# cell libraries go before the sram views, whose ns and pF would otherwise set the units
proc read_corners {corners} {
  global kit vts
  # known liberty warnings, 1111 on the dont-use RVT FF XOR cells and 1212 as in the platform
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners {*}$corners
  set ::flow_corners $corners
  foreach corner $corners {
    foreach vt $vts {
      foreach lib $kit(lib,$corner,$vt) {
        read_liberty -corner $corner $lib
      }
    }
    # a hardened partition has a view for each corner, an sram only a typical one
    foreach macro $kit(macros) {
      if {[info exists kit(macro_lib,$macro,$corner)]} {
        read_liberty -corner $corner $kit(macro_lib,$macro,$corner)
      } else {
        read_liberty -corner $corner $kit(macro_lib,$macro)
      }
    }
  }
}

proc set_flow_dont_use {} {
  global kit
  foreach pattern $kit(dont_use) {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

proc set_parasitic_estimate {} {
  global kit level clock_layer
  foreach {layer rc} $kit(layer_rc,$level) {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
  }
  foreach {via r} $kit(via_rc) {
    set_layer_rc -via $via -resistance $r
  }
  lassign $kit(wire_rc,signal,$level) resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  set_wire_rc -clock -layer $clock_layer
}

proc set_flow_routing_layers {} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
}

# a pattern in the sdc that matches nothing fails the stage, where sta would only warn
rename ::sta::sta_warn ::sta::sta_warn_unchecked
set ::sdc_unmatched {}
proc ::sta::sta_warn {id message} {
  if {[info exists ::reading_sdc] && $::reading_sdc && $id in {101 143 349 351 353 354 355 356 357 359 361 363 366}} {
    lappend ::sdc_unmatched "STA-$id $message"
  }
  ::sta::sta_warn_unchecked $id $message
}

proc read_constraints {} {
  global sdc_file
  set ::reading_sdc 1
  set ::sdc_unmatched {}
  set failed [catch {uplevel #0 [list source $sdc_file]} message]
  set ::reading_sdc 0
  if {$failed} {
    flow_error "$sdc_file: $message"
  }
  foreach item $::sdc_unmatched {
    flow_error "$sdc_file matches nothing: $item"
  }
}

proc check_constraints {} {
  foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    flow_error "check_setup: [lindex $problem 0] [lrange $problem 1 10]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      flow_error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      flow_error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        flow_error "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "checked [llength $macros] macros"
}

proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {[incr unconnected] <= 10} {
          flow_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$unconnected > 10} {
    flow_error "[expr {$unconnected - 10}] more supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || $message == 0} {
      flow_error "check_power_grid -net $net failed: $message"
    }
  }
}

# data pins of registers and macros other than the scan input and enable
proc func_data_pins {} {
  set pins [get_pins -quiet [all_registers -data_pins] -filter "name != SI && name != SE"]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pins [concat $pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name != clk"]]
    }
  }
  return $pins
}

# openroad has no reset_path command, so these call what it would
proc reset_hold_paths {pins} {
  set keys(-to) $pins
  set flags {}
  set arg_error 0
  set to [sta::parse_to_arg keys flags arg_error]
  sta::reset_path_cmd NULL {} $to min
}

proc reset_paths {pins} {
  foreach side {min max} {
    set keys(-to) $pins
    set flags {}
    set arg_error 0
    set to [sta::parse_to_arg keys flags arg_error]
    sta::reset_path_cmd NULL {} $to $side
  }
}

proc extract_routed_parasitics {prefix} {
  global kit
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  write_spef $prefix.spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $prefix.spef
  }
}

proc scene_slack {scene min_max} {
  return [sta::worst_slack_scene [sta::find_scene $scene] $min_max]
}

proc scene_tns {scene min_max} {
  return [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]
}

# worst endpoints with their start, slack and logic depth, for the designers
proc report_worst_paths {scene count args} {
  set lines {}
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set stages 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr stages }
    }
    lappend lines [format "%8.3f %3d  %s -> %s" [expr {[get_property $path slack] / 1000.0}] $stages \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $lines
}

proc report_stage {stage} {
  global out
  set lines {}
  lappend lines [format "setup_wns_ss_ns %.3f" [expr {min(0, [scene_slack ss max]) * 1e9}]]
  lappend lines [format "setup_tns_ss_ns %.3f" [expr {[scene_tns ss max] * 1e9}]]
  lappend lines [format "setup_slack_ss_ns %.3f" [expr {[scene_slack ss max] * 1e9}]]
  foreach scene $::flow_corners {
    lappend lines [format "hold_slack_${scene}_ns %.3f" [expr {[scene_slack $scene min] * 1e9}]]
  }
  foreach line $lines { puts "$stage: $line" }
  set report [open $out/${stage}_report.txt w]
  puts $report [join $lines "\n"]
  puts $report "\nworst setup paths at ss: slack ns, stages, start -> end"
  puts $report [join [report_worst_paths ss 20] "\n"]
  puts $report "\nworst register to register paths at ss"
  puts $report [join [report_worst_paths ss 20 -from [all_registers -clock_pins] -to [all_registers -data_pins]] "\n"]
  close $report
  source scripts/utilization.tcl
  source scripts/slvt_share.tcl
}

# slvt cells go back to lvt, those with most setup slack first and each only while its own worst path keeps the
# floor (ps), until the level's share is under its limit (percent)
proc give_back_slvt {stage setup_floor limit_pct} {
  set cells {}
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    lappend cells $inst
    if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> base]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend outputs [$iterm getMTerm] }
    }
    if {[llength $outputs] != 1} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack < $setup_floor} continue
    lappend slvt [list $slack $inst $pin ${base}L $master]
  }
  set count [llength [lsearch -all -regexp [lmap inst $cells { [$inst getMaster] getName }] {_SL$}]]
  set allowed [expr {int(floor($limit_pct / 100.0 * [llength $cells]))}]
  set swaps 0
  foreach entry [lsort -real -decreasing -index 0 $slvt] {
    if {$count <= $allowed} break
    lassign $entry slack inst pin slower master
    set cell [get_cells [$inst getName]]
    replace_cell $cell [lindex [get_lib_cells */$slower] 0]
    if {[get_property $pin slack_max] < $setup_floor} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    incr count -1
    incr swaps
  }
  puts [format "%s: %d slvt cells back to lvt, slvt share %.1f%% (limit %.0f%%)" $stage $swaps \
    [expr {100.0 * $count / [llength $cells]}] $limit_pct]
}

# the buffers of a hold path still inside the margin go back towards the hold vt one step at a time, each only while
# setup at ss keeps the floor (ps), since a repair that sped them up leaves no buffer slow enough at ff and fast enough
# at ss for the narrow windows of the band inputs; the step between lets run T26's input sch_ra_ready[2], 1.1 ps short
# of hold at ff with 8 ps of setup, take a slower buffer where the whole step to the hold vt cost more than its setup
proc swap_hold_buffers_back {stage hold_margin setup_floor} {
  global kit hold_buffer_vt
  set steps {}
  foreach vt {SLVT LVT RVT} {
    if {[info exists kit(suffix,$vt)]} { lappend steps $kit(suffix,$vt) }
  }
  set hold_step [lsearch $steps $kit(suffix,$hold_buffer_vt)]
  set swaps 0
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} continue
      lappend cells [get_cells -of_objects $pin]
    }
    lappend candidates [list [get_property $path endpoint] $cells]
  }
  foreach entry $candidates {
    lassign $entry endpoint cells
    foreach cell $cells {
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t_)([A-Z]+)$} $master -> base suffix]} continue
      set step [lsearch $steps $suffix]
      if {$step < 0 || $step >= $hold_step} continue
      if {[get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack] >= $hold_margin} break
      set kept $master
      for {set next [expr {$step + 1}]} {$next <= $hold_step} {incr next} {
        set worst_before [scene_slack ss max]
        set slower $base[lindex $steps $next]
        replace_cell $cell [lindex [get_lib_cells */$slower] 0]
        set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss -to $endpoint] 0] slack]
        set worst_after [scene_slack ss max]
        if {$setup < $setup_floor || ($worst_after < $worst_before && $worst_after < $setup_floor * 1e-12)} {
          replace_cell $cell [lindex [get_lib_cells */$kept] 0]
          break
        }
        set kept $slower
        incr swaps
        puts [format "%s: %s from %s to %s, setup %.1f ps at ss" $stage [get_full_name $cell] $master $slower $setup]
        if {[get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack] >= $hold_margin} break
      }
    }
  }
  puts "$stage: $swaps buffers back to the hold vt"
  return $swaps
}
