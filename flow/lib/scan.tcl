# the flow's own scan insertion fails on ASAP7, so flops are swapped and stitched here in odb
proc scan_swap {suffix scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp "^DFFHQNx(\\d)_ASAP7_75t_$suffix\$" [$master getName] -> drive]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$suffix]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
  }
  return $swapped
}

# chain k takes the k-th band of flops from the bottom and walks it west to east in columns that alternate
# up and down, so that it runs from its scan input on the west edge to its scan output on the east edge
# a net left without loads or ports loses its driver, and so on back through buffers to the tie cell
proc remove_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    if {![string match TIE* [[$driver getMaster] getName]] && ![string match BUF* [[$driver getMaster] getName]]} return
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs { remove_dead_net $input }
}

proc scan_stitch {chains scan_in scan_out column_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set columns {}
    foreach flop $band {
      dict lappend columns [expr {[lindex $flop 1] / int($column_width * $dbu)}] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set members [lsort -integer -index 2 [dict get $columns $column]]
      if {!$upward} { set members [lreverse $members] }
      set order [concat $order $members]
      set upward [expr {!$upward}]
    }

    # a chain must not end on the first stage of a synchronizer
    if {[llength $order] > 1 && [string match *stage_1* [[lindex $order end 0] getName]]} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      }
      set previous [$output getNet]
    }

    # the RTL ties scan_out low, so the tie cell and any buffer behind it go and the port takes the last flop
    set port [$block findBTerm "$scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    remove_dead_net $tie_net
    $port connect $previous
    lappend lengths [llength $order]
  }
  return $lengths
}
