# Hand-off constraints of one mode

set mode $::env(SIGNOFF_MODE)

# Read the final layout with its wires at the slow corner
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# Read the mode's constraints on the routed clock tree, and write them out resolved, so that the
# port budgets stand as numbers against the reference pins that this layout gives
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
puts [format "SDC: mode %s, %d clocks, setup slack %.3f ns, hold slack %.3f ns" $mode \
  [llength [all_clocks]] [sta::worst_slack -max] [sta::worst_slack -min]]
