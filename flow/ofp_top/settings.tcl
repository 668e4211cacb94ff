# Top settings

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Masters
set flow_master ofp_flow
set memory_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set site CoreSite

# Floorplan
set channel 25.0
set north_margin 40.0
set edge_margin 20.0
set partition_halo 5.0
set memory_halo 10.0
set memory_gap 10.0
set memory_corridor 100.0
set event_corner_gap 5.0
set notch_clearance 1.0

# The router blocks the area outside a rectilinear outline up to and including its edge. It reports a pin
# that touches the notch from inside as a short, and one closer than the 0.21 um spacing of Metal2 and
# Metal3 as a spacing fault, so the notch pins start 0.25 um inside the outline.
set notch_pin_inset 0.25
set event_pin_step_x 2.4
set event_pin_step_y 2.52
set tensor_pin_step 0.84
set control_pin_step 1.44
set track_x 0.48
set track_y 0.42
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Die and macro origins snap to these, so that a third and a half of the die and every macro land on the tracks
set die_grid 20.16
set macro_grid 3.36

# Power grid
set rail_width 0.44
set top_strap_width 5.0
set top_strap_pitch 75.6
set feed_width 12.0
# The kit's recommended TopMetal2 rule asks 5.0 um beside a line wider than 5.0 um over a run of more
# than 50 um, which each pair of feeds has across the die
set feed_spacing 5.0
set feed_pitch 40.0
set margin_rail_width 10.0
set tie_width 5.0
set memory_strap_width 4.0
set memory_strap_pitch 40.0
set tap_length 10.0
set vdd_taps 4
set flow_taps 6
set ground_taps 6

# Scan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_clk_chains {0 1 2}
set scan_ring_chain 3
set scan_columns 8

# Placement
set place_density 0.62
set utilization_target 54.0
set signal_layers Metal2-TopMetal1
set junction_reach 300.0
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Units
proc dbu {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Names of the ports that match a pattern, in bit order
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Supply wires of a net on a layer, as {x0 y0 x1 y1} in microns
proc supply_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
      }
    }
  }
  return $boxes
}

# Make a supply pin on a box, drawing the metal under it too where no strap lies there yet
proc add_tap {net layer box draw} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [lmap value $box {microns $value}] x0 y0 x1 y1
  if {$draw} {
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $tech_layer $x0 $y0 $x1 $y1 STRIPE
  }
  # Give each net one terminal with a pin for every tap, so that the GDS labels carry the net's name
  set terminal [[ord::get_db_block] findBTerm [$net getName]]
  if {$terminal eq "NULL"} {
    set terminal [odb::dbBTerm_create $net [$net getName]]
    $terminal setSigType [$net getSigType]
    $terminal setIoType INOUT
    $terminal setSpecial
  }
  set pin [odb::dbBPin_create $terminal]
  odb::dbBox_create $pin $tech_layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

# Place a row of pins from a first centre, stepping by dx and dy; inward names the side on which the die lies
proc place_pin_row {ports layer x y dx dy inward} {
  set width [dbu [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length 1.0
  set index 0
  foreach port $ports {
    set px [expr {$x + $index * $dx}]
    set py [expr {$y + $index * $dy}]
    switch $inward {
      north { set px [snap_down $px $::track_x]; set py [expr {$py + $length / 2}]; set size [list $width $length] }
      south { set px [snap_down $px $::track_x]; set py [expr {$py - $length / 2}]; set size [list $width $length] }
      east { set py [snap_down $py $::track_y]; set px [expr {$px + $length / 2}]; set size [list $length $width] }
      west { set py [snap_down $py $::track_y]; set px [expr {$px - $length / 2}]; set size [list $length $width] }
    }
    place_pin -pin_name $port -layer $layer -location [list $px $py] -pin_size $size
    incr index
  }
}

# Corners of the back end, each with its cells, memory and partition views
set platform_dir $::env(PLATFORM_DIR)
set extraction_rules $platform_dir/rcx_patterns.rules
if {[info exists ::env(FAST_LIBS)]} {
  set corner_libs [dict create slow $::env(LIBS) fast $::env(FAST_LIBS)]
}

# Clock tree
set clock_fanout 8
set memory_clock_buffer sg13g2_buf_16

# Timing repair
set hold_margin 0.1

# Routing
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set diode_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
