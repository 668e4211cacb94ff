# Hand-off parasitics timed in one mode and corner

set level $::env(TOP)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)

# Link the netlist with physical cells, whose diode pins the parasitics name
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
# Time as sign-off's timer does, with the tool layer's settings for that
source $::env(TIMER_SETUP)
read_verilog $::env(NETLIST)
link_design $level
puts "Check SPEF: $level $mode $corner, reading $spef"
read_spef $spef

# Read the level's constraints in this mode on the routed clock tree, with the checks that
# sign-off adds
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $::env(SIGNOFF_CORNER)
set ::SIGNOFF_ROLE $::env(SIGNOFF_ROLE)
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again, since the loads that the constraints set reach the wires only then
read_spef $spef

# Record the worst slacks
with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set result [open $::env(RESULT) w]
puts $result [format "%s %s %.6f %.6f" $mode $corner $setup $hold]
close $result
puts [format "Check SPEF: %s %s %s, setup %.4f ns, hold %.4f ns, %s drivers without parasitics" \
  $level $mode $corner $setup $hold $unannotated]
