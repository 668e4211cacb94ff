# Top floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the design
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ofp_top

# Find the partitions and the accumulator memories
set block [ord::get_db_block]
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $flow_master} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set partitions $index $inst
  } elseif {$master eq $memory_master} {
    lappend memories $inst
  }
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3} || [llength $memories] != 2} {
  error "floorplan: expected u_flow0 to u_flow3 and two $memory_master, found [dict keys $partitions] and [llength $memories]"
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]

# Measure the partition from its abstract
set master [[ord::get_db] findMaster $flow_master]
set flow_width [dbu [$master getWidth]]
set flow_height [dbu [$master getHeight]]
puts [format "floorplan: partition %.2f x %.2f um" $flow_width $flow_height]

# Size the die: three partitions and two channels across, two rows, a channel and the north margin up
set across [expr {3 * $flow_width + 2 * $channel + 2 * $edge_margin}]
set upright [expr {2 * (2 * $flow_height + $channel + $north_margin + $edge_margin)}]
set die_width [snap_up [expr {max($across, $upright)}] $die_grid]
set die_height [expr {$die_width / 2}]
set notch_x [expr {$die_width / 3}]
set notch_y [expr {$die_height / 2}]
puts [format "floorplan: die %.2f x %.2f um (across %.2f, upright %.2f), notch %.2f x %.2f um" \
  $die_width $die_height $across $upright $notch_x $notch_y]

# Draw the L outline; the notch is left out of die and core
set outline [list $notch_x 0 $die_width 0 $die_width $die_height 0 $die_height 0 $notch_y $notch_x $notch_y]
initialize_floorplan -die_area $outline -core_area $outline -site $site

# Lay tracks on the cells' grid: columns of a site, rows of a ninth of the row height
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partitions: north row under the margin, south row a channel below it
set north_y [snap_down [expr {$die_height - $north_margin - $flow_height}] $macro_grid]
set south_y [snap_up [expr {$north_y - $channel - $flow_height}] $macro_grid]
set east_x [snap_down [expr {$die_width - $edge_margin - $flow_width}] $macro_grid]
set middle_x [snap_up [expr {$east_x - $channel - $flow_width}] $macro_grid]
set west_x [snap_up $edge_margin $macro_grid]
set partition_places [dict create \
  0 [list $west_x $north_y R0] \
  1 [list $middle_x $south_y R0] \
  2 [list $east_x $south_y MY] \
  3 [list $east_x $north_y MY]]
dict for {index place} $partition_places {
  lassign $place x y orientation
  place_macro -macro_name [[dict get $partitions $index] getName] -location [list $x $y] -orientation $orientation -exact
}
if {$west_x + $flow_width > $notch_x || $north_y < $notch_y || $middle_x < $notch_x} {
  error "floorplan: a partition reaches into the notch"
}

# Bound the top logic between the partitions and under the north margin
set top_left [expr {$west_x + $flow_width}]
set top_right $east_x
set top_bottom [expr {$south_y + $flow_height}]
set top_top [expr {$die_height - $north_margin}]
puts [format "floorplan: top logic %.2f %.2f %.2f %.2f um" $top_left $top_bottom $top_right $top_top]

# Place both accumulator memories under the north margin, pins facing south, a corridor between them
set memory_width [dbu [[[lindex $memories 0] getMaster] getWidth]]
set memory_height [dbu [[[lindex $memories 0] getMaster] getHeight]]
set memory_y [snap_down [expr {$top_top - $memory_gap - $memory_height}] $macro_grid]
set side_strip [expr {($top_right - $top_left - 2 * $memory_width - $memory_corridor) / 2}]
set memory_west_x [snap_up [expr {$top_left + $side_strip}] $macro_grid]
set memory_east_x [snap_up [expr {$memory_west_x + $memory_width + $memory_corridor}] $macro_grid]
place_macro -macro_name [[lindex $memories 0] getName] -location [list $memory_west_x $memory_y] -orientation R0 -exact
place_macro -macro_name [[lindex $memories 1] getName] -location [list $memory_east_x $memory_y] -orientation R0 -exact

# Keep rows in the top logic only, clear of the partitions and the memories
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [dbu [$box yMin]]
  set row_top [dbu [$box yMax]]
  set site_width [dbu [[$row getSite] getWidth]]
  set first [expr {max([dbu [$box xMin]], $top_left + $partition_halo)}]
  set last [expr {min([dbu [$box xMax]], $top_right - $partition_halo)}]
  set first [snap_up $first $site_width]
  set count [expr {int(floor(($last - $first) / $site_width + 1e-6))}]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$row_y < $top_bottom + $partition_halo || $row_top > $top_top || $count <= 0} {
    continue
  }
  odb::dbRow_create $block $name $site [microns $first] [microns $row_y] $orient HORIZONTAL $count [microns $site_width]
}
cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo

# Keep global placement off the areas without rows; it spreads into them otherwise
create_blockage -region [list 0 0 $die_width [expr {$top_bottom + $partition_halo}]]
create_blockage -region [list 0 $top_top $die_width $die_height]
create_blockage -region [list 0 $top_bottom [expr {$top_left + $partition_halo}] $top_top]
create_blockage -region [list [expr {$top_right - $partition_halo}] $top_bottom $die_width $top_top]
foreach memory $memories {
  set box [$memory getBBox]
  create_blockage -region [list [expr {[dbu [$box xMin]] - $memory_halo}] [expr {[dbu [$box yMin]] - $memory_halo}] \
    [expr {[dbu [$box xMax]] + $memory_halo}] [expr {[dbu [$box yMax]] + $memory_halo}]]
}

# Keep the notch free for the sensor receiver
# The routing obstruction stops a micron short of the inner edges, so that the event pins there stay reachable.
foreach layer $routing_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    0 0 [microns [expr {$notch_x - $notch_clearance}]] [microns [expr {$notch_y - $notch_clearance}]]
}

# Place event pins on both notch edges next to the inner corner
set event_data [port_names {ev_data[*]}]
set event_top [lrange $event_data 0 31]
set event_side [concat [lrange $event_data 32 63] ev_valid ev_ready]
place_pin_row $event_top Metal2 [expr {$notch_x - $event_corner_gap}] [expr {$notch_y + $notch_pin_inset}] \
  -$event_pin_step_x 0 north
place_pin_row $event_side Metal3 [expr {$notch_x + $notch_pin_inset}] [expr {$notch_y - $event_corner_gap}] \
  0 -$event_pin_step_y east

# Place tensor pins on the east edge beside the north margin, on two layers
set tensor [port_names tn_*]
set tensor_count [expr {([llength $tensor] + 1) / 2}]
set tensor_y [expr {$die_height - 2 * $tensor_pin_step}]
place_pin_row [lrange $tensor 0 [expr {$tensor_count - 1}]] Metal3 $die_width $tensor_y 0 -$tensor_pin_step west
place_pin_row [lrange $tensor $tensor_count end] Metal5 $die_width $tensor_y 0 -$tensor_pin_step west

# Place ring, power handshake, clock, reset and scan pins on the north edge over the memory corridor
set control {}
foreach pattern {ring_in_* ring_out_* ring_clk ring_rst_n pw_* clk rst_n scan_en scan_mode scan_in* scan_out*} {
  lappend control {*}[port_names $pattern]
}
set control_x [expr {$memory_west_x + $memory_width + ($memory_corridor - ([llength $control] - 1) * $control_pin_step) / 2}]
place_pin_row $control Metal2 $control_x $die_height $control_pin_step 0 south

# Save
write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
puts "floorplan: done"
