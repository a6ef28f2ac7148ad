# proof of the top's func false path through the partitions' scan inputs (constraints of pfe_top, section scan
# inputs of the partitions): with scan_en low, nothing that a partition's scan_in carries reaches a register's state
#
# LEVEL=pfe_channel: every scan_in port reaches, through buffers and inverters alone, only SI pins of scan flops, and
#   each of those flops has its SE driven from the scan_en port through buffers and inverters alone, with an even
#   count of inverters, so that scan_en low selects D at every one of them
# LEVEL=pfe_top: every partition's scan_en pin is driven from the scan_en port in the same way
#
# DATABASE names an odb; or NETLIST and TOP name a verilog netlist that is read on the kit's cells (KIT_DIR)
# every finding is a FAIL line and the script exits 1; it ends with PASS only when it found something to prove and
# every path it followed passed
set level $::env(LEVEL)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {[info exists ::env(DATABASE)]} {
  if {![file exists $::env(DATABASE)]} {
    puts "FAIL $::env(DATABASE) does not exist"
    exit 1
  }
  read_db $::env(DATABASE)
} else {
  source $::env(KIT_DIR)/kit.tcl
  read_lef $kit(tech_lef)
  foreach vt {RVT LVT SLVT} { read_lef $kit(cell_lef,$vt) }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no design was read"
  exit 1
}

# cells that pass a value on, with whether they invert it
proc repeater_kind {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB)} $name]} { return buffer }
  if {[regexp {^INV} $name]} { return inverter }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the input pins that a net reaches through repeaters, each with the count of inverters on the way
proc loads_through_repeaters {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [repeater_kind [$inst getMaster]]
    if {$kind eq ""} {
      lappend found [list $iterm $inversions]
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fail "[pin_name $iterm] drives no net"
      continue
    }
    lappend found {*}[loads_through_repeaters [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
  }
  return $found
}

# the port that drives a pin through repeaters, and the count of inverters on the way, or "" where another cell does
proc source_through_repeaters {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [list [[lindex $bterms 0] getName] $inversions] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set kind [repeater_kind [$inst getMaster]]
    if {$kind eq ""} { return [list "[$inst getName] ([[$inst getMaster] getName])" -1] }
    if {$kind eq "inverter"} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# a pin takes scan_en, with an even count of inverters on the way
proc check_enable {iterm what} {
  set source [source_through_repeaters $iterm]
  if {$source eq ""} {
    fail "$what [pin_name $iterm] has no driver"
  } elseif {[lindex $source 1] < 0} {
    fail "$what [pin_name $iterm] is driven by [lindex $source 0], not from scan_en through repeaters"
  } elseif {[lindex $source 0] ne "scan_en"} {
    fail "$what [pin_name $iterm] is driven from port [lindex $source 0], not scan_en"
  } elseif {[lindex $source 1] % 2} {
    fail "$what [pin_name $iterm] takes scan_en through [lindex $source 1] inverters"
  } else {
    return 1
  }
  return 0
}

if {$level eq "pfe_channel"} {
  set ports 0
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    incr ports
    if {[$bterm getNet] eq "NULL"} {
      fail "[$bterm getName] has no net"
      continue
    }
    foreach load [loads_through_repeaters [$bterm getNet] 0] {
      set iterm [lindex $load 0]
      set master [[$iterm getInst] getMaster]
      if {![string match SDFH* [$master getName]] || [[$iterm getMTerm] getName] ne "SI"} {
        fail "[$bterm getName] reaches [pin_name $iterm] ([$master getName]), not an SI pin"
        continue
      }
      dict set flops [[$iterm getInst] getName] [$bterm getName]
    }
  }
  set enabled 0
  dict for {name port} $flops {
    incr enabled [check_enable [[$block findInst $name] findITerm SE] "SE of the flop that $port reaches,"]
  }
  puts "scan_in proof: $ports scan_in ports reach [dict size $flops] SI pins, $enabled of them behind scan_en"
  if {$ports == 0 || [dict size $flops] == 0} { fail "no scan_in port or SI pin was found" }
} elseif {$level eq "pfe_top"} {
  set pins 0
  set enabled 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm scan_en]
    if {$iterm eq "NULL"} {
      fail "partition [$inst getName] has no scan_en pin"
      continue
    }
    incr pins
    incr enabled [check_enable $iterm "partition pin"]
  }
  puts "scan_in proof: $pins partition scan_en pins, $enabled of them driven from scan_en"
  if {$pins == 0} { fail "no partition was found" }
} else {
  fail "LEVEL $level is neither pfe_channel nor pfe_top"
}

if {$failures > 0} {
  puts "scan_in proof: FAIL, $failures findings"
  exit 1
}
puts "scan_in proof: PASS"
