# open block, or DESIGN_DB as .odb
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(DESIGN_DB)]} {
    puts stderr "utilization: no block is open and DESIGN_DB is not set"
    exit 1
  }
  read_db $::env(DESIGN_DB)
}

set block [ord::get_db_block]
set to_um2 [expr {1.0 / pow([$block getDbUnitsPerMicron], 2)}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] * $to_um2}]
if {$core_area <= 0} {
  puts stderr "utilization: the block has no core area"
  exit 1
}

# fill and decap cells count as free space, taps as used
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "utilization_pct %.2f (cells %.1f, taps %.1f, macros %.1f of %.1f um2 core)" \
  $utilization_pct $cell_area $tap_area $macro_area $core_area]
puts "placed_cells $cells"
