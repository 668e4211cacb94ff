# Top clock tree and timing repair

source [file join [file dirname [info script]] settings.tcl]

# Read the placement with both corners, so that repair sees setup at slow and hold at fast
foreach lef $::env(LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS)/place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

set block [ord::get_db_block]

# Place the clock gates by their registers
source [file join [file dirname [info script]] .. place_gates.tcl]

# Take the memories' clock pins off the clock, so that the tree balances the registers and the
# partitions alone
set clock_net [[$block findBTerm clk] getNet]
set memory_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $memory_master} {
    continue
  }
  foreach name {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne $clock_net} {
      error "Clock tree: [$inst getName]/$name is not on the clock port's net"
    }
    $iterm disconnect
    dict lappend memory_clock_pins [$inst getName] $iterm
  }
}

# Build both trees within the library's fanout limit. The tree counts the partitions' own clock
# latency from their timing views, behind the clock gates in the isolation logic, so the top's
# registers are clocked about as late as the partitions' registers.
clock_tree_synthesis -sink_clustering_size $clock_fanout

# Clock the memories from a branch of their own off the clock port, well ahead of their input
# registers, so that their input hold is met by the early clock instead of a delay cell on every input
foreach iterm [concat {*}[dict values $memory_clock_pins]] {
  $iterm connect $clock_net
}

# Place one buffer below the clock pins of each memory
set memory_buffers {}
set buffer_points {}
set index 0
dict for {name iterms} $memory_clock_pins {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs [dbu $x]
    lappend ys [dbu $y]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathfunc::min {*}$ys] - $memory_halo - 2.0}]
  set loads [get_pins [lmap iterm $iterms {string cat $name / [[$iterm getMTerm] getName]}]]
  lappend memory_buffers [insert_buffer -buffer_cell $memory_clock_buffer -load_pins $loads \
    -location [list $x $y] -buffer_name memory_clock$index -net_name memory_clock$index]
  lappend buffer_points [list $x $y]
  incr index
}

# Drive both from one buffer midway between them
set trunk_x [expr {[tcl::mathop::+ {*}[lmap point $buffer_points {lindex $point 0}]] / [llength $buffer_points]}]
set trunk_y [tcl::mathfunc::min {*}[lmap point $buffer_points {lindex $point 1}]]
set trunk [insert_buffer -buffer_cell $memory_clock_buffer \
  -load_pins [get_pins [lmap buffer $memory_buffers {string cat [get_full_name $buffer] /A}]] \
  -location [list $trunk_x $trunk_y] -buffer_name memory_clock_trunk -net_name memory_clock_trunk]
set_dont_touch [concat $memory_buffers $trunk]
puts [format "Clock tree: memory branch from the clock port, trunk at (%.1f, %.1f), %d memories" \
  $trunk_x $trunk_y [llength $memory_buffers]]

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
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  puts [format "Clock tree: %s setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $corner \
    [sta::worst_slack -max -corner $scene] [sta::total_negative_slack -max -corner $scene] \
    [sta::worst_slack -min -corner $scene] [sta::total_negative_slack -min -corner $scene]]
}
puts "Clock tree: [llength [get_cells *]] cells"

# Save
write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
