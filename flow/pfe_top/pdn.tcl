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

# m9 straps run through the bump sites, vdd and vss columns 50 um apart, and m8 crosses them
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set mesh_width 1.6
set vdd_x [dict get $bump_x VDD]
set vss_x [dict get $bump_x VSS]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {10.0 - $mesh_width}] -pitch 20.0 \
  -offset [expr {5.0 - $mesh_width / 2}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$vss_x - $vdd_x - $mesh_width}] -pitch $bump_pitch \
  -offset [expr {$vdd_x - $mesh_width / 2 - $core_left}] -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the stock via arrays break the deck's cut spacing above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions, whose M5 supply straps are their pins, joined by the M6 straps that cross them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# power sources for the drop analysis, one at every bump site that lies on the die
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set sources [open $out/power_sources.toml w]
set outside {}
foreach net {VDD VSS} {
  set points {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    set x [expr {[dict get $bump_x $net] + $column * $bump_pitch}]
    foreach y $bump_y {
      if {$x + $mesh_width / 2 > $die_right - $core_left || $y > $die_top} {
        lappend outside "$net $x $y"
        continue
      }
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "power: [llength $points] $net sources on M9"
}
close $sources
if {[llength $outside] > 0} {
  puts "power: bump sites beyond the die, left out: [join $outside {, }]"
}
