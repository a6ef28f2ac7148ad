# hold buffers of a routed level counted by the endpoint class that they serve
set level $::env(LEVEL)
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "build/$level/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

proc is_hold {inst} { string match hold* [$inst getName] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# the clock gate or tree root behind a clock pin
proc clock_source_kind {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return free }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return gated }
    set net [input_net [$driver getInst]]
  }
  return free
}

# source of a hold chain: an input port, or a cell that is not a hold buffer
proc chain_source {inst} {
  while {[is_hold $inst]} {
    set net [input_net $inst]
    if {$net eq "NULL"} { return unknown }
    if {[llength [$net getBTerms]]} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return unknown }
    set inst [$driver getInst]
  }
  return cell
}

set counts [dict create]
set endpoints [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set net [output_net $inst]
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_hold $load]} { lappend kinds chain; continue }
    set master [$load getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      set kind sram
    } elseif {[chain_source $inst] eq "port"} {
      set kind port
    } elseif {$pin eq "SI"} {
      set kind scan
    } elseif {[$master isSequential]} {
      set clock_net NULL
      foreach clock_iterm [$load getITerms] {
        if {[[$clock_iterm getMTerm] getSigType] eq "CLOCK" || [[$clock_iterm getMTerm] getName] eq "CLK"} { set clock_net [$clock_iterm getNet] }
      }
      set kind [expr {$clock_net eq "NULL" ? "free" : [clock_source_kind $clock_net]}]
    } else {
      set kind logic
    }
    lappend kinds $kind
    dict set endpoints "[$load getName]/$pin" $kind
  }
  set kinds [lsort -unique [lsearch -all -inline -not $kinds chain]]
  if {![llength $kinds]} { set kinds chain }
  set key [join $kinds +]
  dict incr counts $key
}
puts "hold_buffers: [tcl::mathop::+ {*}[dict values $counts]] in $database"
dict for {kind count} $counts { puts [format "hold_class: %-12s %5d buffers" $kind $count] }
set by_kind [dict create]
dict for {pin kind} $endpoints { dict incr by_kind $kind }
dict for {kind count} $by_kind { puts [format "hold_endpoints: %-12s %5d" $kind $count] }
