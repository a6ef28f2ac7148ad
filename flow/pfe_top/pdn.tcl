add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021), so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# rails in the band and the north strip, M5 straps in the band, M6 over the whole strip, M7, then the mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.54
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# mesh, vdd and vss straps in turn, with a vdd strap through the centre of every vdd bump
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set vdd_x [dict get $bump_x VDD]
set vdd_y [lindex $bump_y 0]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {fmod($vdd_y - $core_bottom, $mesh_pitch)}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {fmod($vdd_x - $core_left, $mesh_pitch)}] -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the stock via arrays break the deck's cut spacing above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions, with an M7 strap along every pin, M6 pairs over the whole height and three more pairs at mid-height
# the drop analysis draws a partition's current at the middle of each pin, so the mid-height pairs give every pin four crossings there
# the M7 offset puts each VSS strap 0.1 um west of its pin pair and each VDD strap 0.1 um east, over part of its own pin
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width 0.288 -spacing 0.104 -pitch 5.4 -offset 1.28 -starts_with GROUND
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.072 -pitch 6.48 -offset 1.98 -starts_with POWER
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.072 -pitch 0.8 -offset 54.62 -number_of_straps 3 \
  -starts_with POWER
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# power sources for the drop analysis, the crossings of the net's m8 and m9 straps under each pad, as a table the sign-off can include
proc strap_centres {net layer} {
  set centres {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
      lappend centres [expr {$layer eq "M9" ? $x : $y}]
    }
  }
  return [lsort -real -unique $centres]
}

set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set reach [expr {$bump_width / 2}]
set sources [open $out/power_sources.toml w]
puts $sources {[power]}
set outside {}
foreach net {VDD VSS} {
  set columns [strap_centres $net M9]
  set rows [strap_centres $net M8]
  set points {}
  set bumps 0
  for {set column 0} {$column < $bump_columns} {incr column} {
    set x [expr {[dict get $bump_x $net] + $column * $bump_pitch}]
    foreach y $bump_y {
      if {$x + $reach > $die_right || $y + $reach > $die_top} {
        lappend outside "$net $x $y"
        continue
      }
      incr bumps
      foreach strap_x $columns {
        if {abs($strap_x - $x) > $reach} continue
        foreach strap_y $rows {
          if {abs($strap_y - $y) <= $reach} { lappend points [format {["M9", %.3f, %.3f]} $strap_x $strap_y] }
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "power: $bumps $net bumps, [llength $points] sources on M9"
}
close $sources
if {[llength $outside] > 0} {
  puts "power: bump sites beyond the die, left out: [join $outside {, }]"
}
