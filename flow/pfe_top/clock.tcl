# clock wires on M6, the trunk layer along the band
set_wire_rc -clock -layer $clock_layer

# one tree from the west pin to the partition clock pins and the band's registers
# the partitions' liberty gives their insertion delay, which the tree builder matches at the band's registers
set clock_buffers [lmap cell $kit(clock_cells) { string cat $cell _ $flop_suffix }]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels \
  -dont_use_dummy_load
repair_clock_nets

# partition clock pins and their drivers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  set pin [$inst findITerm $clock_port]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  lassign [$pin getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  puts [format "cts: %s clock pin at %.1f %.1f, driven by %s %.1f um away" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [[$driver getInst] getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
}
