# the scan enable's buffer tree, built after global placement from the port buffer down, for a level that sets
# scan_enable_tree_fanout. Without it the shift repair buffered the enable along its Steiner tree, and on run T25
# that came out as one chain of about 60 BUFx24 with 70 to 90 SE pins each, 5.4 ns from the port buffer to the
# last SE pin at ss (shift setup -1.142 ns, 217 to 592 SE pins over the slew limit).
# The loads are cut in two at the median of the longer side of their box until each group has at most the
# level's fanout, and each group gets a buffer at its centre; the buffers so made are the loads of the next level,
# until the port buffer drives no more than the fanout of the upper levels. Every SE pin is then as many levels
# from the port as any other, and the repair in shift that follows mends the long wires between the levels.
# Legalization comes with the rest of the placement.
proc enable_tree_groups {points limit} {
  if {[llength $points] <= $limit} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [enable_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [enable_tree_groups [lrange $sorted $half end] $limit]]
}

proc enable_tree_loads {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { flow_error "scan enable load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location" }
    lappend points [list $x $y $iterm]
  }
  return $points
}

if {[info exists scan_enable_tree_fanout]} {
  set block [ord::get_db_block]
  set enable_loads [[[$block findBTerm $scan_enable] getNet] getITerms]
  if {[llength $enable_loads] != 1} {
    flow_error "the scan enable port drives [llength $enable_loads] pins, not one port buffer, before its tree"
  }
  stop_on_errors place
  set root [[[lindex $enable_loads 0] getInst] findITerm Y]
  lassign $scan_enable_tree_fanout leaf_fanout branch_fanout
  lassign $scan_enable_tree_cells leaf_cell branch_cell
  set tree_level 0
  set tree_buffers 0
  while {1} {
    set net [$root getNet]
    set points [enable_tree_loads $net]
    stop_on_errors place
    set limit [expr {$tree_level == 0 ? $leaf_fanout : $branch_fanout}]
    if {$tree_level > 0 && [llength $points] <= $branch_fanout} break
    set master [[ord::get_db] findMaster [expr {$tree_level == 0 ? $leaf_cell : $branch_cell}]_$flop_suffix]
    set groups [enable_tree_groups $points $limit]
    set index 0
    foreach group $groups {
      set name scan_enable_tree_${tree_level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set x 0.0
      set y 0.0
      foreach point $group {
        lassign $point load_x load_y iterm
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "place: scan enable tree level $tree_level, [llength $points] loads in [llength $groups] groups of at most $limit"
    incr tree_buffers $index
    incr tree_level
  }
  puts "place: scan enable tree of $tree_buffers buffers in $tree_level levels below the port buffer, which drives [llength $points]"
}
