set platform [lindex $argv 0]
set out [file normalize [lindex $argv 1]]
set source_dir [file dirname [file normalize [info script]]]

set vts {RVT LVT SLVT}
array set vt_suffix {RVT R LVT L SLVT SL}
array set corner_tag {ss WC tt TC ff BC}
set macros {fakeram7_64x256 fakeram7_64x28}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc make_variable {text name} {
  set joined [string map [list "\\\n" " "] $text]
  set value ""
  foreach line [split $joined "\n"] {
    if {[regexp "^export\\s+$name\\s*(\\+?)\\??=\\s*(.*)\$" $line -> append rest]} {
      set value [expr {$append eq "+" ? [concat $value $rest] : $rest}]
    }
  }
  return $value
}

set config [read_text $platform/config.mk]
file delete -force $out/lib
file mkdir $out/lib

# liberty per corner and vt
foreach corner {ss tt ff} {
  set templates [make_variable $config $corner_tag($corner)_NLDM_LIB_FILES_T]
  if {[llength $templates] == 0} {
    error "config.mk has no $corner_tag($corner)_NLDM_LIB_FILES_T"
  }
  foreach vt $vts {
    set files {}
    foreach template $templates {
      set name [file tail [string map [list PLACEHOLDER $vt_suffix($vt)] $template]]
      set source $platform/lib/NLDM/$name
      if {[file extension $name] eq ".gz"} {
        set target $out/lib/[file rootname $name]
        exec gzip -dc $source > $target
      } else {
        set target $out/lib/$name
        file copy -force $source $target
      }
      lappend files [file tail $target]
    }
    set lib_files($corner,$vt) $files
  }
}

# dont use, platform patterns first
set platform_dont_use [make_variable $config DONT_USE_CELLS]
set dont_use {}
set dont_use_lines {}
foreach line [split [read_text $source_dir/dont_use.txt] "\n"] {
  if {[string trim $line] eq ""} continue
  set pattern [lindex $line 0]
  set reason [string trim [string range $line [string length $pattern] end]]
  if {$reason eq ""} { error "dont_use.txt: $pattern has no reason" }
  lappend dont_use $pattern
  lappend dont_use_lines "# $pattern: $reason"
}
foreach pattern $platform_dont_use {
  if {$pattern ni $dont_use} { error "platform dont-use pattern $pattern is missing from dont_use.txt" }
}

set clock_cells {}
foreach line [split [read_text $source_dir/clock_cells.txt] "\n"] {
  if {[string trim $line] ne ""} { lappend clock_cells [string trim $line] }
}

# rc from the platform
set layer_rc {}
set via_rc {}
foreach line [split [read_text $platform/setRC.tcl] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    lappend layer_rc $layer [list $r $c]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via r]} {
    lappend via_rc $via $r
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
    set wire_rc($kind) [list $r $c]
  }
}

# per-layer rc of each level, from the fitted columns of its rc fit record (R in ohm/um, C in fF/um), where a layer
# that the fit kept carries the platform's values
proc record_rows {path} {
  set rows {}
  set row {}
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^   \* - (.*)$} $line -> field]} {
      if {[llength $row] > 0} { lappend rows $row }
      set row [list [string trim $field]]
    } elseif {[regexp {^     - (.*)$} $line -> field] && [llength $row] > 0} {
      lappend row [string trim $field]
    } elseif {[llength $row] > 0} {
      lappend rows $row
      set row {}
    }
  }
  return $rows
}

proc fitted_layer_rc {path} {
  global layer_rc
  set header {}
  set fitted {}
  set kept {}
  foreach row [record_rows $path] {
    if {[lindex $row 0] eq "Layer" && "R fitted" in $row} {
      set header $row
    } elseif {$header ne {} && [regexp {^M[1-7]$} [lindex $row 0]] && [llength $row] == [llength $header]} {
      foreach name {{R fitted} {C fitted} {Global-route um}} key {r c length} {
        set value($key) [lindex $row [lsearch -exact $header $name]]
        if {![string is double -strict $value($key)]} { error "$path: [lindex $row 0] has no $name" }
      }
      dict set fitted [lindex $row 0] [list [format %.5e [expr {$value(r) * 1e-3}]] $value(c) $value(length)]
    }
  }
  if {[regexp {\n(M[1-7](?:, M[1-7])*) carry under} [read_text $path] -> names]} {
    set kept [split [string map {, {}} $names]]
  }
  set result {}
  set total 0.0
  foreach {layer rc} $layer_rc {
    if {![dict exists $fitted $layer]} { error "$path has no fitted values for $layer" }
    lassign [dict get $fitted $layer] r c length
    if {$layer in $kept} {
      lassign $rc r c
    }
    lappend result $layer [list $r $c]
    set weight($layer) $length
    set total [expr {$total + $length}]
  }
  if {$total <= 0} { error "$path gives no global-route length" }
  set signal_r 0.0
  set signal_c 0.0
  foreach {layer rc} $result {
    set signal_r [expr {$signal_r + [lindex $rc 0] * $weight($layer) / $total}]
    set signal_c [expr {$signal_c + [lindex $rc 1] * $weight($layer) / $total}]
  }
  return [list $result [list [format %.5e $signal_r] [format %.5e $signal_c]]]
}

set fitted_records {}
set fit_runs [expr {$argc > 2 ? [lindex $argv 2] : "$source_dir/rc_fit_runs.txt"}]
foreach line [split [string trim [read_text $fit_runs]] "\n"] {
  lassign $line fitted_level record
  lappend fitted_records $fitted_level $record [fitted_layer_rc $record]
}

proc platform_path {text name} {
  global platform
  return [string map [list {$(PLATFORM_DIR)} $platform] [make_variable $text $name]]
}

set tech_lef [platform_path $config TECH_LEF]
set site [make_variable $config PLACE_SITE]

set kit [open $out/kit.tcl w]
puts $kit "set kit(dir) \[file dirname \[file normalize \[info script\]\]\]"
puts $kit "set kit(platform) [list $platform]"
puts $kit "set kit(vts) [list $vts]"
puts $kit "set kit(corners) {ss tt ff}"
foreach vt $vts {
  puts $kit "set kit(suffix,$vt) $vt_suffix($vt)"
}
puts $kit ""
puts $kit "# liberty, cell libraries first so that ps and fF set the units"
foreach corner {ss tt ff} {
  foreach vt $vts {
    set paths [lmap name $lib_files($corner,$vt) { string cat "\$kit(dir)/lib/" $name }]
    puts $kit "set kit(lib,$corner,$vt) \"[join $paths { }]\""
  }
}
puts $kit "set kit(voltage,ss) [make_variable $config WC_VOLTAGE]"
puts $kit "set kit(voltage,tt) [make_variable $config TC_VOLTAGE]"
puts $kit "set kit(voltage,ff) [make_variable $config BC_VOLTAGE]"
puts $kit ""
puts $kit "# sram views, typical only, used at every corner"
puts $kit "set kit(macros) [list $macros]"
foreach macro $macros {
  puts $kit "set kit(macro_lib,$macro) [list $platform/lib/NLDM/$macro.lib]"
  puts $kit "set kit(macro_lef,$macro) [list $platform/lef/$macro.lef]"
}
puts $kit ""
puts $kit "# physical views"
puts $kit "set kit(tech_lef) [list $tech_lef]"
foreach vt $vts {
  puts $kit "set kit(cell_lef,$vt) [list $platform/lef/asap7sc7p5t_28_$vt_suffix($vt)_1x_220121a.lef]"
  puts $kit "set kit(gds,$vt) [list $platform/gds/asap7sc7p5t_28_$vt_suffix($vt)_220121a.gds]"
}
puts $kit "set kit(site) $site"
puts $kit "set kit(tracks) [list [platform_path $config MAKE_TRACKS]]"
puts $kit "set kit(layer_map) [list [platform_path $config KLAYOUT_TECH_FILE]]"
puts $kit "set kit(tap_cell) TAPCELL_ASAP7_75t"
puts $kit "set kit(tie_hi) {TIEHIx1_ASAP7_75t H}"
puts $kit "set kit(tie_lo) {TIELOx1_ASAP7_75t L}"
puts $kit "set kit(fill_cells) [list [lmap name [make_variable $config FILL_CELLS_T] { string trimright $name _ }]]"
puts $kit ""
puts $kit "# dont use"
foreach line $dont_use_lines { puts $kit $line }
puts $kit "set kit(dont_use) [list $dont_use]"
puts $kit ""
puts $kit "# clock tree buffers, suffixed with the flop vt"
puts $kit "set kit(clock_cells) [list $clock_cells]"
puts $kit ""
puts $kit "# rc of the platform's correlation"
puts $kit "set kit(layer_rc) [list $layer_rc]"
puts $kit "set kit(via_rc) [list $via_rc]"
puts $kit "set kit(wire_rc,signal) [list $wire_rc(signal)]"
puts $kit "set kit(wire_rc,clock) [list $wire_rc(clock)]"
puts $kit ""
puts $kit "# rc that the stages estimate with, fitted per layer to each level's extraction, and the signal wire's rc as"
puts $kit "# the mean of the layers weighted by their global-route length"
foreach {fitted_level record values} $fitted_records {
  puts $kit "# $fitted_level: $record"
  puts $kit "set kit(layer_rc,$fitted_level) [list [lindex $values 0]]"
  puts $kit "set kit(wire_rc,signal,$fitted_level) [list [lindex $values 1]]"
}
close $kit

set list [open $out/dont_use.txt w]
puts $list [join $dont_use "\n"]
close $list

set list [open $out/clock_cells.txt w]
puts $list [join $clock_cells "\n"]
close $list

set list [open $out/lef.txt w]
puts $list $tech_lef
foreach vt $vts { puts $list $platform/lef/asap7sc7p5t_28_$vt_suffix($vt)_1x_220121a.lef }
foreach macro $macros { puts $list $platform/lef/$macro.lef }
close $list
