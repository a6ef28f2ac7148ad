# output registers beside their pins, after global placement, for the outputs that port_register_outputs names:
# the register that drives such a pin through inverters and buffers alone, and those cells, go to the pin when
# the placer left the register more than port_register_distance um from it. Legalization comes with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set name [$bterm getName]
  if {![llength [lmap pattern $port_register_outputs { if {[string match $pattern $name]} { set pattern } else { continue } }]]} continue
  set net [$bterm getNet]
  set cells {}
  set register ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[regexp {^(SDF|DFF)} $master]} {
      set register $inst
      break
    }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  if {$register eq ""} {
    flow_error "output $name is not driven by a register through inverters and buffers alone"
    continue
  }
  incr checked
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$register getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $port_register_distance * $dbu} continue
  set core [$block getCoreArea]
  set target_x [expr {max([$core xMin], min([$core xMax], $pin_x))}]
  set target_y [expr {max([$core yMin], min([$core yMax], $pin_y))}]
  foreach inst $cells {
    $inst setLocation [expr {$target_x - [[$inst getMaster] getWidth] / 2}] $target_y
  }
  incr moved
}
stop_on_errors place
puts "place: $moved of $checked output registers moved beside their pins"
