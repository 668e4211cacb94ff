# Top placement

source [file join [file dirname [info script]] settings.tcl]

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/pdn.odb

# Swap every flop for its scan twin, then constrain the design
source [file join [file dirname [info script]] .. ofp_flow scan_swap.tcl]
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

# Place once to learn where the flops lie
global_placement -density $place_density -timing_driven

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the ports and place again with the chains in
buffer_ports

# Buffer the partitions' scan outputs by hand, which buffer_ports passes over because case analysis
# holds them low in the functional modes, so that each port is still driven by a buffer
foreach port [get_ports {scan_out[*]}] {
  set net [get_nets -of_objects $port]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  if {![string match sg13g2_buf* $cell]} {
    set index [regsub -all {[^0-9]} [get_name $port] {}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_name $net] -buffer_name scan_out_buffer$index \
      -net_name scan_out_net$index
  }
}

global_placement -density $place_density -timing_driven -incremental
detailed_placement

# Repair slew, capacitance and fanout, the scan enable's tree among them
estimate_parasitics -placement
repair_design
detailed_placement

# Buffer any data input whose buffer the repairs took out (tn_tready in release 2.1), so that every
# port other than the clocks and the test controls meets a buffer first, and keep that buffer
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {clk ring_clk scan_en scan_mode}} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set plain 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![string match sg13g2_buf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set plain 1
    }
  }
  if {$plain} {
    set label [regsub -all {[^A-Za-z0-9]} $name _]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_name $net] -buffer_name input_buffer_$label \
      -net_name input_net_$label
    set_dont_touch [get_cells input_buffer_$label]
    puts "place: input buffer added on $name"
  }
}
detailed_placement

# Report timing at the slow corner
estimate_parasitics -placement
set report $::env(RESULTS)/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay max -group_path_count 50 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_design_area >> $report
puts "place: worst slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
write_verilog $::env(RESULTS)/place.v
puts "place: done"
