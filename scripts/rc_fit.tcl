cd [file dirname [file dirname [file normalize [info script]]]]

foreach name {STEP DATABASE OUT LEVEL} {
  if {![info exists ::env($name)]} {
    puts "usage: STEP=routed|estimate DATABASE=FILE.odb OUT=FILE.tsv LEVEL=LEVEL \[KIT_DIR=build/kit\] \[FRAGMENT=FILE.tcl\]\
      openroad -exit -no_init -threads 2 scripts/rc_fit.tcl"
    exit 2
  }
}
set step $::env(STEP)
set kit_dir build/kit
if {[info exists ::env(KIT_DIR)]} { set kit_dir $::env(KIT_DIR) }
foreach file [list $::env(DATABASE) $kit_dir/kit.tcl] {
  if {![file exists $file]} {
    puts "FAIL $file does not exist"
    exit 1
  }
}
source $kit_dir/kit.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6 V7}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    lappend nets $net
  }
  return $nets
}

proc cut_of {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  return [[[$via getBottomLayer] getUpperLayer] getName]
}

# routed length per layer and vias per cut, along the wire's centre line
proc dump_routed {file} {
  global dbu layers cuts
  set channel [open $file w]
  puts $channel [join [concat net type $layers $cuts] "\t"]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set unrouted 0
  set nets [signal_nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    array unset length
    array unset vias
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set point [$path_shape cget -point]
        if {[$shape isVia]} {
          incr vias([cut_of $shape])
        } else {
          set layer [[$path_shape cget -layer] getName]
          set run [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
          set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $run : $run}]
        }
        set x [$point getX]
        set y [$point getY]
      }
    }
    set row [list [$net getName] [$net getSigType]]
    foreach layer $layers {
      lappend row [format %.3f [expr {[info exists length($layer)] ? double($length($layer)) / $dbu : 0.0}]]
    }
    foreach cut $cuts {
      lappend row [expr {[info exists vias($cut)] ? $vias($cut) : 0}]
    }
    puts $channel [join $row "\t"]
  }
  close $channel
  puts "rc_fit: [llength $nets] nets, $unrouted without a routed wire"
}

proc set_kit_rc {} {
  global kit
  foreach {layer rc} $kit(layer_rc,$::env(LEVEL)) {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
  }
  foreach {via resistance} $kit(via_rc) {
    set_layer_rc -via $via -resistance $resistance
  }
}

proc wire_caps {} {
  estimate_parasitics -global_routing
  set scene [sta::cmd_scene]
  set caps {}
  foreach net $::sta_nets {
    lappend caps [expr {[$net wire_capacitance $scene max] * 1e15}]
  }
  return $caps
}

proc signal_nets_of {names} {
  return [lmap name $names { $::block findNet $name }]
}

# per layer, the means over the gcells under a net's guides of three measures, 0 on a layer without guides:
# usage over capacity, other nets' guide runs over capacity, and usage over capacity of the layers below and above
# the grid's usage counts the capacity that the layer adjustment and the obstructions take as well as the wires,
# so the guide runs stand in for the wires alone
proc route_densities {nets} {
  global layers
  set grid [$::block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]

  # guide runs of every net, a run being a guide that spans gcells along its layer's direction
  array unset ::gcell_runs
  foreach net [signal_nets] {
    foreach guide [$net getGuides] {
      lassign [guide_cells $guide $grid_x $grid_y] name first_x last_x first_y last_y run
      if {!$run} continue
      for {set x $first_x} {$x <= $last_x} {incr x} {
        for {set y $first_y} {$y <= $last_y} {incr y} {
          incr ::gcell_runs($name,$x,$y)
        }
      }
    }
  }

  set densities {}
  foreach net $nets {
    array unset sums
    array unset counts
    foreach guide [$net getGuides] {
      lassign [guide_cells $guide $grid_x $grid_y] name first_x last_x first_y last_y run
      if {$name eq ""} continue
      set index [lsearch $layers $name]
      set neighbours [lmap other [lrange $layers [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
        if {$other eq $name} continue
        set other
      }]
      for {set x $first_x} {$x <= $last_x} {incr x} {
        for {set y $first_y} {$y <= $last_y} {incr y} {
          set capacity [gcell_capacity $grid $name $x $y]
          set runs [expr {[info exists ::gcell_runs($name,$x,$y)] ? $::gcell_runs($name,$x,$y) - $run : 0}]
          set adjacent {}
          foreach other $neighbours {
            if {[gcell_capacity $grid $other $x $y] > 0} { lappend adjacent [gcell_density $grid $other $x $y] }
          }
          incr counts($name)
          add sums(density,$name) [gcell_density $grid $name $x $y]
          add sums(runs,$name) [expr {$capacity > 0 ? min(1.0, max(0, $runs) / double($capacity)) : 0.0}]
          add sums(adjacent,$name) [expr {[llength $adjacent] ? [tcl::mathop::+ {*}$adjacent] / [llength $adjacent] : 0.0}]
        }
      }
    }
    set density [dict create]
    foreach kind {density runs adjacent} {
      foreach layer $layers {
        dict set density ${kind}_$layer [expr {[info exists counts($layer)] ? $sums($kind,$layer) / $counts($layer) : 0.0}]
      }
    }
    lappend densities $density
  }
  return $densities
}

proc add {variable value} {
  upvar $variable sum
  set sum [expr {[info exists sum] ? $sum + $value : $value}]
}

# layer name, gcell range, and whether the guide is a run
proc guide_cells {guide grid_x grid_y} {
  set layer [$guide getLayer]
  set name [$layer getName]
  if {$name ni $::layers} { return {{} 0 -1 0 -1 0} }
  set box [$guide getBox]
  set first_x [grid_index $grid_x [$box xMin]]
  set last_x [grid_index $grid_x [expr {[$box xMax] - 1}]]
  set first_y [grid_index $grid_y [$box yMin]]
  set last_y [grid_index $grid_y [expr {[$box yMax] - 1}]]
  set run [expr {[$layer getDirection] eq "HORIZONTAL" ? $last_x > $first_x : $last_y > $first_y}]
  return [list $name $first_x $last_x $first_y $last_y $run]
}

proc gcell_capacity {grid name x y} {
  if {![info exists ::gcell_capacity($name,$x,$y)]} {
    set ::gcell_capacity($name,$x,$y) [$grid getCapacity [[ord::get_db_tech] findLayer $name] $x $y]
  }
  return $::gcell_capacity($name,$x,$y)
}

proc gcell_density {grid name x y} {
  set key $name,$x,$y
  if {![info exists ::gcell_density($key)]} {
    set capacity [gcell_capacity $grid $name $x $y]
    set ::gcell_density($key) [expr {$capacity > 0 ? min(1.0, [$grid getUsage [[ord::get_db_tech] findLayer $name] $x $y] / double($capacity)) : 0.0}]
  }
  return $::gcell_density($key)
}

proc grid_index {lines coordinate} {
  return [expr {max(0, [lsearch -sorted -integer -bisect $lines $coordinate])}]
}

# global-route estimate with the kit's values, with FRAGMENT's, and the
# estimator's own length per layer
proc dump_estimate {file} {
  global kit layers
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners ss
  foreach vt $kit(vts) {
    foreach lib $kit(lib,ss,$vt) { read_liberty -corner ss $lib }
  }
  foreach macro $kit(macros) {
    read_liberty -corner ss $kit(macro_lib,$macro)
  }
  if {[$::block getGCellGrid] eq "NULL"} {
    puts "FAIL $::env(DATABASE) has no global route"
    exit 1
  }

  set ::sta_nets {}
  set names {}
  foreach net [signal_nets] {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    lappend ::sta_nets $sta_net
    lappend names [$net getName]
  }
  set columns [list net kit_ff]

  set_kit_rc
  set estimates [list [wire_caps]]

  # sink and driver pins, and the global route's usage along each net
  lappend estimates [lmap net [signal_nets_of $names] { expr {[llength [$net getITerms]] + [llength [$net getBTerms]]} }]
  lappend columns pins
  set densities [route_densities [signal_nets_of $names]]
  foreach kind {density runs adjacent} {
    foreach layer $layers {
      lappend estimates [lmap density $densities { dict get $density ${kind}_$layer }]
      lappend columns ${kind}_$layer
    }
  }

  # a layer's capacitance of 1 fF/um makes the estimate its length in um
  foreach layer $layers {
    foreach other $layers {
      set_layer_rc -layer $other -resistance 1e-3 -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
    }
    lappend estimates [wire_caps]
    lappend columns grt_$layer
  }

  if {[info exists ::env(FRAGMENT)]} {
    set_kit_rc
    source $::env(FRAGMENT)
    lappend estimates [wire_caps]
    lappend columns fit_ff
  }

  set channel [open $file w]
  puts $channel [join $columns "\t"]
  for {set index 0} {$index < [llength $names]} {incr index} {
    set row [list [lindex $names $index]]
    foreach column $estimates {
      lappend row [format %.4f [lindex $column $index]]
    }
    puts $channel [join $row "\t"]
  }
  close $channel
  puts "rc_fit: [llength $names] nets estimated"
}

switch $step {
  routed {
    dump_routed $::env(OUT)
  }
  estimate {
    dump_estimate $::env(OUT)
  }
  default {
    puts "FAIL STEP is $step, neither routed nor estimate"
    exit 2
  }
}
