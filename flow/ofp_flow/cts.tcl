# Flow partition clock tree and timing repair

source [file dirname [info script]]/settings.tcl

# Read the placement with both corners, so that repair sees setup at slow and hold at fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS)/place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Place the clock gates by their registers
source [file join [file dirname [info script]] .. place_gates.tcl]

# Take the SRAM clock pins off the clock, so that the tree balances the registers alone
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne $clock_net} {
      error "Clock tree: [$inst getName]/$name is not on the clock port's net"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# Build the register tree within the library's fanout limit
clock_tree_synthesis -sink_clustering_size $clock_fanout

# Clock the SRAMs from a branch of their own off the clock port, so that they are clocked well ahead
# of their input registers. The SRAMs' input hold (0.85 ns at slow) is then met by the early clock
# instead of a delay cell on every input.
foreach iterm $sram_clock_pins {
  $iterm connect $clock_net
}
set columns {}
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend columns [expr {round($x / 10.0)}] [list $iterm $x $y]
}

# Place one buffer between the two SRAMs of each column, on the band's middle line
set band_y [expr {[tcl::mathop::+ {*}[lmap pin [concat {*}[dict values $columns]] {lindex $pin 2}]] \
  / [llength $sram_clock_pins]}]
set column_buffers {}
set index 0
dict for {key pins} $columns {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  set loads [get_pins [lmap pin $pins {
    set iterm [lindex $pin 0]
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads -location [list $x $band_y] \
    -buffer_name sram_clock_column$index -net_name sram_clock_column$index]
  lappend column_buffers $buffer
  incr index
}

# Drive the columns from one buffer in the corridor, where the clock enters the band
set sram_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set sram_east [expr {max($sram_east, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
set die_east [expr {double([[$block getDieArea] xMax]) / $dbu}]
set trunk_x [expr {($sram_east + $die_east) / 2.0}]
set trunk [insert_buffer -buffer_cell $sram_clock_buffer \
  -load_pins [get_pins [lmap buffer $column_buffers {string cat [get_full_name $buffer] /A}]] \
  -location [list $trunk_x $band_y] -buffer_name sram_clock_trunk -net_name sram_clock_trunk]
set_dont_touch [concat $column_buffers $trunk]
puts [format "Clock tree: SRAM branch from the clock port, trunk at (%.1f, %.1f), %d columns" \
  $trunk_x $band_y [llength $column_buffers]]

# Legalize the tree
detailed_placement

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
set report $::env(RESULTS)/cts_timing.rpt
report_clock_skew > $report
foreach corner {slow fast} {
  report_clock_latency -scene $corner >> $report
}
puts [format "Clock tree: before repair, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup, then hold with a margin at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report timing at both corners
estimate_parasitics -placement
set stream [open $report a]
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
puts [format "Clock tree: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f), %d cells" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [llength [get_cells *]]]

# Save
write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
