cd [file dirname [file dirname [file normalize [info script]]]]

if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(DATABASE)]} {
    puts "usage: DATABASE=build/pfe_top/5_1_grt.odb \[CONGESTION=FILE.rpt | GRT_LOG=build/pfe_top/logs/5_1_grt.log\] \[REPORT=FILE\] openroad -exit -no_init -threads 4 scripts/cut_overflow.tcl"
    exit 2
  }
  if {![file exists $::env(DATABASE)]} {
    puts "FAIL database $::env(DATABASE) does not exist"
    exit 1
  }
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# partitions from west to east, and the cut line in the middle of each channel
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
if {[llength $partitions] < 2} {
  puts "FAIL [llength $partitions] partitions found, at least 2 needed for a cut"
  exit 1
}
set die [$block getDieArea]
set band_top [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
# over the partitions only the layers above their obstructions carry wires
set covered {}
foreach inst $partitions {
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL"} { dict set covered [$layer getName] 1 }
  }
}
set cuts {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend cuts [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}

# gcell width, so that a guide of one gcell, which only reaches a pin or a via, is not taken for a crossing
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  puts "FAIL the database has no gcell grid, so it has not been routed globally"
  exit 1
}
set gcell_x [$gcell_grid getGridX]
set gcell_width [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]


# used tracks: nets whose guide on a layer runs across the cut line, once per net, side of the band and layer
array set used {}
set guided_nets 0
set wrong_way 0
set guide_levels {}
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {[llength $guides] == 0} continue
  incr guided_nets
  array unset seen
  foreach guide $guides {
    set box [$guide getBox]
    if {[$box dx] < 2 * $gcell_width} continue
    set layer [$guide getLayer]
    lappend guide_levels [$layer getRoutingLevel]
    set area [expr {([$box yMin] + [$box yMax]) / 2 < $band_top ? "band" : "partitions"}]
    for {set cut 0} {$cut < [llength $cuts]} {incr cut} {
      set x [lindex $cuts $cut]
      if {[$box xMin] < $x && [$box xMax] > $x} {
        if {[$layer getDirection] ne "HORIZONTAL"} { incr wrong_way; continue }
        set key "$cut,[$layer getName],$area"
        if {![info exists seen($key)]} {
          set seen($key) 1
          incr used($key)
        }
      }
    }
  }
}
if {$guided_nets == 0} {
  puts "FAIL no net has route guides, so the database has not been routed globally"
  exit 1
}

# horizontal layers cross a cut, those between the lowest and the highest layer that carries a guide
set levels [lsort -integer -unique $guide_levels]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
  if {[$layer getRoutingLevel] >= [lindex $levels 0] && [$layer getRoutingLevel] <= [lindex $levels end]} { lappend layers $layer }
}

# available tracks: the layer's tracks across the cut, less those under supply straps and obstructions on it
proc blocked_spans {layer x} {
  set spans {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box xMin] >= $x || [$box xMax] <= $x} continue
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
  }
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer || [$box xMin] >= $x || [$box xMax] <= $x} continue
    lappend spans [list [$box yMin] [$box yMax]]
  }
  return $spans
}

proc track_count {layer x low high} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} { return [list 0 0] }
  set key "[$layer getName],$x"
  if {![info exists ::spans_at($key)]} { set ::spans_at($key) [blocked_spans $layer $x] }
  set spans $::spans_at($key)
  set half_pitch [expr {[$layer getPitch] / 2}]
  set tracks 0
  set blocked 0
  foreach y [$grid getGridY] {
    if {$y < $low || $y >= $high} continue
    incr tracks
    foreach span $spans {
      if {$y > [lindex $span 0] - $half_pitch && $y < [lindex $span 1] + $half_pitch} {
        incr blocked
        break
      }
    }
  }
  return [list $tracks $blocked]
}

# overflow that the router reported, by the cut whose gcells it lies in
# the report gives a gcell's overflow by direction, not by layer
array set overflow {}
array set row_overflow {all,Horizontal 0 all,Vertical 0}
# rows of gcells are summed in bands of this height, in um
set row_band 4.0
set congestion_read 0
if {[info exists ::env(CONGESTION)]} {
  if {![file exists $::env(CONGESTION)]} {
    fail "congestion report $::env(CONGESTION) does not exist"
  } else {
    set channel [open $::env(CONGESTION)]
    set text [read $channel]
    close $channel
    set congestion_read 1
    set records [regexp -all -inline \
      {violation type: (Horizontal|Vertical) congestion[^\n]*\n[^\n]*\n[^\n]*overflow:(\d+)[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
    set entries [regexp -all {violation type:} $text]
    if {[llength $records] / 7 != $entries} {
      fail "read [expr {[llength $records] / 7}] of $entries entries in $::env(CONGESTION)"
    }
    foreach {match direction amount x1 y1 x2 y2} $records {
      set row [expr {int(floor($y1 / $row_band))}]
      incr row_overflow($row,$direction) $amount
      incr row_overflow(all,$direction) $amount
      if {$direction ne "Horizontal"} continue
      for {set cut 0} {$cut < [llength $cuts]} {incr cut} {
        set x [microns [lindex $cuts $cut]]
        if {$x1 <= $x && $x2 >= $x} {
          set area [expr {($y1 + $y2) / 2 < [microns $band_top] ? "band" : "partitions"}]
          incr overflow($cut,$area) $amount
        }
      }
    }
  }
}

# without a congestion report, the router's own final table in its log: the router writes no report when no gcell
# overflows, and only a total of 0 on every layer then gives each cut and each row of gcells an overflow of 0,
# since their overflow is part of that total
set router_total ""
if {!$congestion_read && [info exists ::env(GRT_LOG)]} {
  if {![file exists $::env(GRT_LOG)]} {
    fail "global route log $::env(GRT_LOG) does not exist"
  } else {
    set channel [open $::env(GRT_LOG)]
    set text [read $channel]
    close $channel
    set start [string last "Final congestion report:" $text]
    set layer_count 0
    if {$start >= 0} {
      foreach line [split [string range $text $start end] "\n"] {
        if {[regexp {^(\S+)\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> name max_h max_v total]} {
          if {$name eq "Total"} {
            set router_total $total
            break
          }
          incr layer_count
        }
      }
    }
    if {$router_total eq "" || $layer_count == 0} {
      fail "no final congestion table with a total in $::env(GRT_LOG)"
      set router_total ""
    } elseif {$router_total > 0} {
      fail "the router's total overflow is $router_total in $::env(GRT_LOG), and no congestion report says where"
    }
  }
}
set overflow_zero [expr {$router_total eq "0"}]

# table
set lines {}
lappend lines [format "%-5s %-5s %-10s %7s %7s %7s %7s %6s" cut layer area tracks supply free used fill]
set total_overflow 0
for {set cut 0} {$cut < [llength $cuts]} {incr cut} {
  set x [lindex $cuts $cut]
  set name_of_cut "$cut|[expr {$cut + 1}]"
  foreach {area low high} [list band [$die yMin] $band_top partitions $band_top [$die yMax]] {
    set area_used 0
    set area_free 0
    foreach layer $layers {
      set name [$layer getName]
      if {$area eq "partitions" && [dict exists $covered $name]} continue
      lassign [track_count $layer $x $low $high] tracks blocked
      set free [expr {$tracks - $blocked}]
      set count [expr {[info exists used($cut,$name,$area)] ? $used($cut,$name,$area) : 0}]
      if {$tracks == 0 && $count == 0} continue
      incr area_used $count
      incr area_free $free
      lappend lines [format "%-5s %-5s %-10s %7d %7d %7d %7d %5.0f%%" $name_of_cut $name $area $tracks $blocked $free $count \
        [expr {$free > 0 ? 100.0 * $count / $free : 0}]]
    }
    set over [expr {[info exists overflow($cut,$area)] ? $overflow($cut,$area) : 0}]
    incr total_overflow $over
    lappend lines [format "%-5s %-5s %-10s %7s %7s %7d %7d %5.0f%%  overflow %s" $name_of_cut all $area "" "" $area_free $area_used \
      [expr {$area_free > 0 ? 100.0 * $area_used / $area_free : 0}] [expr {$congestion_read || $overflow_zero ? $over : "not read"}]]
  }
}
if {$wrong_way > 0} {
  lappend lines "$wrong_way guides on vertical layers cross a cut"
}
lappend lines [format "cuts at x = %s um, band below y = %.3f um, %d nets with guides" \
  [join [lmap x $cuts { format %.3f [microns $x] }] ", "] [microns $band_top] $guided_nets]
if {$congestion_read} {
  lappend lines "router overflow across the cuts: $total_overflow"
  lappend lines "\nrouter overflow by rows of gcells, in bands of $row_band um from the die's foot"
  lappend lines [format "%-17s %10s %10s" rows horizontal vertical]
  set rows [lsearch -all -inline -not [lmap key [array names row_overflow] { lindex [split $key ,] 0 }] all]
  foreach row [lsort -integer -unique $rows] {
    set horizontal [expr {[info exists row_overflow($row,Horizontal)] ? $row_overflow($row,Horizontal) : 0}]
    set vertical [expr {[info exists row_overflow($row,Vertical)] ? $row_overflow($row,Vertical) : 0}]
    lappend lines [format "%6.1f to %6.1f um %10d %10d" [expr {$row * $row_band}] [expr {($row + 1) * $row_band}] $horizontal $vertical]
  }
  lappend lines [format "%-17s %10d %10d" total $row_overflow(all,Horizontal) $row_overflow(all,Vertical)]
} elseif {$overflow_zero} {
  lappend lines "router overflow across the cuts and in every row of gcells: 0, from the router's total of 0 on every layer in $::env(GRT_LOG)"
} else {
  lappend lines "router overflow not read: CONGESTION names no report and GRT_LOG no log with a total of 0"
  fail "the overflow at the cuts and rows was not read"
}
puts [join $lines "\n"]
if {[info exists ::env(REPORT)]} {
  set channel [open $::env(REPORT) w]
  puts $channel [join $lines "\n"]
  close $channel
}
if {[llength $failures] > 0} { exit 1 }
