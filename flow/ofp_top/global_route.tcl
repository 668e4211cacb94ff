# Top global route

source [file join [file dirname [info script]] settings.tcl]

# Read the clock tree with both corners
foreach lef $::env(LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]

# Put a diode beside every partition input pin and beside every gate that a partition drives. The
# partition's abstract gives its pins' antenna areas, and the diodes stay as margin on every net
# that crosses its edge.
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master partition_diode$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flow_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
      continue
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $flow_master} {
        lassign [$load getAvgXY] found x y
        add_diode $net $x $y
      }
    }
  }
}
detailed_placement
global_connect
puts "Global route: $diodes diodes at the partitions' pins"

# Route, with capacity held back on the lower layers for the detailed router
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(RESULTS)/global_route_congestion.rpt -verbose

# Repair antennas and timing on the global routes
global_route -start_incremental
repair_antennas $diode_cell
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# Report antennas and timing at both corners
set report $::env(RESULTS)/global_route_timing.rpt
set antennas [check_antennas -report_file $::env(RESULTS)/global_route_antenna.rpt]
estimate_parasitics -global_routing
set stream [open $report w]
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  puts $stream [format "Corner %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $corner \
    [sta::worst_slack -max -corner $scene] [sta::total_negative_slack -max -corner $scene] \
    [sta::worst_slack -min -corner $scene] [sta::total_negative_slack -min -corner $scene]]
}
close $stream
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 3 >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_design_area >> $report
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  puts [format "Global route: %s setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $corner \
    [sta::worst_slack -max -corner $scene] [sta::total_negative_slack -max -corner $scene] \
    [sta::worst_slack -min -corner $scene] [sta::total_negative_slack -min -corner $scene]]
}
puts "Global route: $antennas antenna nets, [llength [get_cells *]] cells"

# Save
write_db $::env(RESULTS)/global_route.odb
write_guides $::env(RESULTS)/global_route.guide
