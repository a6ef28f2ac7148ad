set kit_dir [file normalize [lindex $argv 0]]
set errors {}

proc fail {message} {
  global errors
  lappend errors $message
}

proc check_file {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  } elseif {[file size $path] == 0} {
    fail "empty $path"
  } else {
    return 1
  }
  return 0
}

if {![check_file $kit_dir/kit.tcl]} {
  puts stderr [join $errors "\n"]
  exit 1
}
source $kit_dir/kit.tcl

foreach list {dont_use.txt clock_cells.txt lef.txt} {
  check_file $kit_dir/$list
}

# liberty, five files per corner and vt
foreach corner $kit(corners) {
  foreach vt $kit(vts) {
    if {![info exists kit(lib,$corner,$vt)]} {
      fail "kit.tcl has no liberty for $corner $vt"
      continue
    }
    if {[llength $kit(lib,$corner,$vt)] != 5} {
      fail "$corner $vt has [llength $kit(lib,$corner,$vt)] liberty files, 5 expected"
    }
    foreach lib $kit(lib,$corner,$vt) {
      if {![check_file $lib]} continue
      set channel [open $lib r]
      set head [read $channel 4096]
      close $channel
      if {![regexp {\nlibrary\s*\(} $head]} { fail "$lib has no library group" }
    }
  }
}

# physical views
foreach key [concat tech_lef tracks layer_map \
    [lmap vt $kit(vts) { string cat cell_lef, $vt }] \
    [lmap vt $kit(vts) { string cat gds, $vt }] \
    [lmap macro $kit(macros) { string cat macro_lib, $macro }] \
    [lmap macro $kit(macros) { string cat macro_lef, $macro }]] {
  if {![info exists kit($key)]} {
    fail "kit.tcl has no $key"
  } else {
    check_file $kit($key)
  }
}
set channel [open $kit_dir/lef.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
  check_file $line
}
close $channel

# cell names from the cell lefs
set cells {}
foreach vt $kit(vts) {
  if {![file isfile $kit(cell_lef,$vt)]} continue
  set channel [open $kit(cell_lef,$vt) r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} { lappend cells $name }
  }
  close $channel
}

# every pattern must match, so that a typo cannot free cells
foreach pattern $kit(dont_use) {
  if {[llength [lsearch -all -glob $cells $pattern]] == 0} {
    fail "dont-use pattern $pattern matches no cell"
  }
}
foreach vt $kit(vts) {
  foreach base [concat $kit(clock_cells) $kit(tap_cell) [lindex $kit(tie_hi) 0] [lindex $kit(tie_lo) 0]] {
    set name ${base}_$kit(suffix,$vt)
    if {$name ni $cells} { fail "$name is not in the $vt cell lef" }
  }
}
foreach macro $kit(macros) {
  if {![file isfile $kit(macro_lef,$macro)]} continue
  set channel [open $kit(macro_lef,$macro) r]
  set text [read $channel]
  close $channel
  if {![regexp "MACRO $macro\\s" $text]} { fail "$kit(macro_lef,$macro) does not define $macro" }
}

if {[llength $errors] > 0} {
  puts stderr "kit check failed:\n[join $errors "\n"]"
  exit 1
}
puts "kit check passed: [llength $kit(corners)] corners, [llength $kit(vts)] vts, [llength $kit(dont_use)] dont-use patterns, [llength $kit(clock_cells)] clock cells"
