set limit_pct 25.0

# open block, or DESIGN_DB as .odb or as a netlist, whose hardened blocks count at their own level
set masters {}
if {[ord::get_db_block] eq "NULL" && ![info exists ::env(DESIGN_DB)]} {
  puts stderr "slvt_share: no block is open and DESIGN_DB is not set"
  exit 1
}
if {[ord::get_db_block] eq "NULL" && [file extension $::env(DESIGN_DB)] ne ".odb"} {
  set netlist [open $::env(DESIGN_DB) r]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\($} $line -> master]} { lappend masters $master }
  }
  close $netlist
} else {
  if {[ord::get_db_block] eq "NULL"} { read_db $::env(DESIGN_DB) }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
  }
}

set cells 0
set slvt_cells 0
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt_cells }
}
if {$cells == 0} {
  puts stderr "slvt_share: the block has no standard cells"
  exit 1
}
set slvt_share_pct [expr {100.0 * $slvt_cells / $cells}]
puts [format "slvt_share_pct %.2f (%d of %d cells, limit %.0f%%)" $slvt_share_pct $slvt_cells $cells $limit_pct]
if {$slvt_share_pct > $limit_pct} {
  puts stderr "slvt_share: over the limit"
  exit 1
}
