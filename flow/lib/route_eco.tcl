source flow/lib/common.tcl

# repair on the routed database, timed on the route stage's extraction: electrical repair, setup by sizing,
# and hold buffers, then the nets whose cells changed or moved are routed again while every other wire stays.
# A level that sets no route_eco passes its routed database on unchanged.
if {![info exists route_eco] || !$route_eco} {
  puts "eco: none at $level"
  exit 0
}

# ECO_RESUME takes the rounds up again after the first, from its database and extraction
set eco_resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]
# ECO_ROUTE_ROUND takes that round up again at its route, in a session of its own, from the database that a route
# stopped on a pin without access wrote
set route_round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 0}]
set eco_input [expr {$route_round ? "$out/5_3_eco_reroute" : $eco_resume ? "$out/5_3_eco" : "$out/5_2_route"}]
read_db $eco_input.odb
read_corners {ss ff}
set_flow_dont_use
set_parasitic_estimate
set_flow_routing_layers
set ::clock_tree_built 1
read_constraints
stop_on_errors eco

# repair estimates the nets that it changes by placement, since the global routes read back from a routed
# database miss pins (RSZ-0074 on run T23), and times the rest on the extraction
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
if {[info exists grt_upper_adjustment]} {
  set_global_routing_layer_adjustment {*}$grt_upper_adjustment
}
if {!$route_round} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $eco_input.spef
  }
  read_constraints
  report_stage eco_before
}
set block [ord::get_db_block]
set violation_report [expr {$eco_resume ? "$out/5_3_eco_drc.rpt" : "$out/5_2_route_drc.rpt"}]

# rounds of repair and route, each timed on the last extraction, until the extraction meets hold and holds setup
# by the level's goal, or the level's count of rounds is spent: run P20's first round left two registers 1.1 and
# 0.2 ps short of hold at ff after the route had moved their wires
if {![info exists route_eco_rounds]} { set route_eco_rounds 1 }
if {![info exists route_eco_setup_goal]} { set route_eco_setup_goal 0 }
for {set round [expr {$route_round ? $route_round : $eco_resume ? 2 : 1}]} {$round <= $route_eco_rounds} {incr round} {
  if {$round != $route_round} {
    # each cell's master and place before the repair, to find what it changed
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }

    global_route -start_incremental
    if {[info exists max_fanout]} {
      set_max_fanout $max_fanout [current_design]
    }
    repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
    if {[info exists route_eco_scan_out_offset]} {
      source flow/lib/scan_out_clock.tcl
    }
    # loads still over the slew limit on the extraction take a buffer of their own at their centre, since the
    # repair left a BUFx16f net of eight loads up to 48.5 ps over on run R8's partition through three rounds
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
    set slow_loads {}
    foreach line [split $slew_report "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} continue
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin_name
    }
    # the buffer is built in the database, since insert_buffer stopped on signal 11 there
    set slew_buffers 0
    dict for {net_name pin_names} $slow_loads {
      set sum_x 0
      set sum_y 0
      foreach pin_name $pin_names {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set db_net [sta::sta_to_db_net [get_nets $net_name]]
      if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
      incr slew_buffers
      set name slew_buffer_${round}_$slew_buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
      set buffered_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $db_net
      [$buffer findITerm Y] connect $buffered_net
      foreach pin_name $pin_names {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        $iterm disconnect
        $iterm connect $buffered_net
      }
      $buffer setLocation [expr {$sum_x / [llength $pin_names]}] [expr {$sum_y / [llength $pin_names]}]
      $buffer setPlacementStatus PLACED
      puts "eco: round $round, [llength $pin_names] loads of $net_name over the slew limit take the buffer $name"
    }
    # setup is repaired only where the extraction misses it, since sizing for setup swaps cells to faster ones whose
    # hold then needs buffers: on run T23's routed top 1,350 cells were resized and 616 hold buffers followed, and the
    # route that took them all again started from 20,494 violations
    # the repair aims a few ps above the route stage's extraction, since sign-off's extraction of run P20 read a path
    # 0.6 ps short that the stage had met
    if {![info exists route_eco_setup_options]} { set route_eco_setup_options {} }
    if {![info exists route_eco_setup_margin]} { set route_eco_setup_margin 0 }
    # after the first round the setup repair sizes alone, since the global routes of an incremental round miss pins
    # and buffering stopped on them (RSZ-0074 in run T26's second round)
    set round_options [expr {$round > 1 ? "-skip_buffering" : ""}]
    # pin swaps are allowed, since on run R5's partition they took the word gate enables from -3.8 to +0.6 ps
    if {[scene_slack ss max] * 1e12 < $route_eco_setup_margin} {
      repair_timing -setup -skip_buffer_removal -skip_gate_cloning -setup_margin $route_eco_setup_margin \
        {*}$round_options {*}$route_eco_setup_options
    }
    # clock gates whose enable is still inside the margin take the fastest vt, which the repair never gives a clock
    # cell: run R5's partition kept two push buffer word gates' enables 3.8 ps short through three rounds
    set fastest [lindex $vts end]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $route_eco_setup_margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![string match ICG* $master]} continue
      set faster [regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$kit(suffix,$fastest)"]
      if {$faster eq $master || [[ord::get_db] findMaster $faster] eq "NULL"} continue
      replace_cell [$inst getName] $faster
      puts [format "eco: %s from %s to %s, enable at %.1f ps" [$inst getName] $master $faster [get_property $path slack]]
    }
    # hold buffers come from the hold vt, as at the tree: run P20's repair took SLVT BUFx2, whose 9 ps at ff left
    # grant_valid 0.85 ps short through three rounds
    set fast_buffers {}
    foreach vt $vts {
      if {$vt ne $hold_buffer_vt} { lappend fast_buffers {*}[get_lib_cells -quiet */BUF*_ASAP7_75t_$kit(suffix,$vt)] }
    }
    set_dont_use $fast_buffers
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use $fast_buffers
    set_flow_dont_use
    # and where the windows of the band inputs leave no room for a buffer, their faster ones go back to the hold vt
    swap_hold_buffers_back eco $hold_margin 5.0

    # the cells that repair left as they were stay where they are, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
      if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # the wires of every net on a new, resized or moved cell are destroyed, so that the router takes them again
    set changed 0
    set nets {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
      incr changed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
      }
    }
    set removed 0
    foreach name [dict keys $before] {
      if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    # the nets that the detailed router left in a violation are routed again too
    set violation_nets 0
    if {[file exists $violation_report]} {
      set report [open $violation_report]
      foreach line [split [read $report] "\n"] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach token [regexp -all -inline {net:\S+} $line] {
          set net [$block findNet [string range $token 4 end]]
          if {$net eq "NULL"} { flow_error "the route's violation report names net [string range $token 4 end], which is not in the database"; continue }
          if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} continue
          dict set nets [$net getName] $net
          incr violation_nets
        }
      }
      close $report
    }
    stop_on_errors eco
    set rerouted 0
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
    puts "eco: round $round, $changed cells new, resized or moved, $removed removed, $violation_nets nets in the route's violations, wires of $rerouted nets destroyed"
    # no congestion report file here: in an incremental round after read_db the router wrote it under a garbled name
    global_route -end_incremental -allow_congestion
  }


  set_thread_count $route_threads
  set route_options {}
  if {[info exists route_end_iteration]} {
    lappend route_options -droute_end_iter $route_end_iteration
  }
  # the router can stop on a pin of an untouched net that has lost its access point beside the changes (DRT-1231
  # on run T23's top), so that net loses its wires too and the route starts again, a few times at most
  set first_attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
  for {set attempt $first_attempt} {1} {incr attempt} {
    # the router's output is copied to a file of its own, since the error thrown carries the message's id alone
    utl::teeFileBegin $out/logs/5_3_eco_route_${round}_$attempt.log
    set failed [catch {detailed_route -output_drc $out/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_options} message]
    utl::teeFileEnd
    if {!$failed} break
    set channel [open $out/logs/5_3_eco_route_${round}_$attempt.log]
    set text [read $channel]
    close $channel
    set pin_name ""
    regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name
    if {$attempt >= 6 || $pin_name eq ""} {
      flow_error "detailed route: $message"
      break
    }
    set net ""
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [$inst findITerm $mterm_name] ne "NULL"} { set net [[$inst findITerm $mterm_name] getNet] }
    if {$net eq "" || $net eq "NULL"} {
      flow_error "detailed route stopped on pin '$pin_name' without access, which names no net: $message"
      break
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco: round $round, route attempt $attempt stopped on [$net getName] at $pin_name, whose wires are destroyed too"
    # the route starts again in a new session, since a second route in the session that stopped left 549 shorts and
    # spacing violations on run R8's partition that three more routes kept
    write_db $out/5_3_eco_reroute.odb
    set ::env(ECO_ROUTE_ROUND) $round
    set ::env(ECO_ROUTE_ATTEMPT) [expr {$attempt + 1}]
    exit [catch {exec [info nameofexecutable] -exit -no_init flow/lib/route_eco.tcl >@ stdout 2>@ stderr}]
  }
  stop_on_errors eco

  # the nets in the violations that the route leaves lose their wires and are routed again, a few times at most,
  # since run T28's first round kept 117 violations through the router's last eight iterations
  for {set cleanup 1} {[detailed_route_num_drvs] > 0 && $cleanup <= 3} {incr cleanup} {
    set cleared 0
    set report [open $out/5_3_eco_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {![regexp {^\s*srcs:} $line]} continue
      foreach token [regexp -all -inline {net:\S+} $line] {
        set net [$block findNet [string range $token 4 end]]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    close $report
    puts "eco: round $round, [detailed_route_num_drvs] violations, the wires of their $cleared nets destroyed and routed again"
    if {[catch {detailed_route -output_drc $out/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_options} message]} {
      flow_error "detailed route of the violations' nets: $message"
      break
    }
  }
  stop_on_errors eco
  # a repair that leaves the route with violations fails the stage, so that nothing is built on a broken route
  puts "eco: round $round, [detailed_route_num_drvs] violations after detailed route"
  if {[detailed_route_num_drvs] > 0} {
    flow_error "the route after round $round of the repair has [detailed_route_num_drvs] violations"
  }
  global_connect
  check_macros
  check_supplies
  check_constraints
  stop_on_errors eco
  # extraction drops the router's patches, so each round's database is written before it
  write_db $out/5_3_eco.odb
  # the next round's repair needs an estimate beneath the extraction, without which it took wire load models
  # (EST-0027) and left run R8's partition with four pins over the slew limit at sign-off
  estimate_parasitics -placement
  extract_routed_parasitics $out/5_3_eco
  read_constraints
  puts [format "eco: round %d, setup %.4f ns, hold %.4f / %.4f ns (ss / ff), %d pins over the slew limit on its extraction" \
    $round [expr {[scene_slack ss max] * 1e9}] [expr {[scene_slack ss min] * 1e9}] [expr {[scene_slack ff min] * 1e9}] \
    [sta::max_slew_violation_count]]
  if {[scene_slack ss max] * 1e12 >= $route_eco_setup_goal && [scene_slack ss min] >= 0 && [scene_slack ff min] >= 0 &&
      [sta::max_slew_violation_count] == 0} break
  set violation_report $out/5_3_eco_drc.rpt
}

report_stage eco
