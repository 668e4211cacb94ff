# Flat timing across the hierarchy

set corner    $::env(FLAT_CORNER)
set modes     $::env(FLAT_MODES)
set top       $::env(FLAT_TOP)
set netlists  $::env(FLAT_NETLISTS)
set libraries $::env(FLAT_LIBS)
set sdc       $::env(FLAT_SDC)
set reports   $::env(FLAT_REPORTS)
set instances $::env(FLAT_INSTANCES)
set block_spef $::env(FLAT_BLOCK_SPEF)
set top_spef  $::env(FLAT_TOP_SPEF)

# Stop on a missing input; parasitics may be left out only by an empty name
set inputs [concat $libraries $netlists [list $sdc]]
foreach spef [list $block_spef $top_spef] {
  if {$spef ne ""} {
    lappend inputs $spef
  }
}
foreach input $inputs {
  if {![file readable $input]} {
    puts "Flat timing: FAIL, missing input $input"
    exit 1
  }
}
if {[llength $modes] == 0 || [llength $instances] == 0} {
  puts "Flat timing: FAIL, no modes or no block instances given"
  exit 1
}
file mkdir $reports
puts "Flat timing: $top at the $corner corner, modes $modes"
puts "Flat timing: netlists $netlists"
puts "Flat timing: [expr {$block_spef eq "" ? "no parasitics for the blocks" : "block parasitics $block_spef"}]"
puts "Flat timing: [expr {$top_spef eq "" ? "no parasitics for the top" : "top parasitics $top_spef"}]"

# Read one corner's libraries and both levels' netlists
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}

set path_count 5
set failures 0
foreach mode $modes {
  set start [clock milliseconds]

  # Link afresh for each mode, which clears the last mode's constraints and parasitics
  link_design $top
  foreach instance $instances {
    if {[llength [get_cells $instance]] != 1} {
      puts "Flat timing: FAIL, no block instance $instance"
      exit 1
    }
  }

  # Read the parasitics of each block instance and of the top
  if {$block_spef ne ""} {
    foreach instance $instances {
      read_spef -path $instance $block_spef
    }
  }
  if {$top_spef ne ""} {
    read_spef $top_spef
  }

  # Fail on parasitics of another layout: every driver but an unloaded input port must carry them
  if {$block_spef ne "" || $top_spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set section ""
    set stale {}
    foreach line [split $annotation \n] {
      if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
      } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> driver] && [string match */* $driver]} {
        lappend stale $driver
      }
    }
    if {$section eq ""} {
      puts "Flat timing: FAIL, no parasitic annotation report"
      exit 1
    }
    if {[llength $stale] > 0} {
      puts "Flat timing: FAIL, [llength $stale] cell drivers without parasitics, such as [lrange $stale 0 2]"
      exit 1
    }
  }

  # Propagate the clocks once the top has its tree. Before that the clock port drives every register
  # of the top unbuffered, which would read as many nanoseconds of latency, so the clocks stay ideal.
  set clock_net [get_nets -of_objects [get_ports clk]]
  set clock_loads [llength [get_pins -of_objects $clock_net -filter "direction == input"]]
  set ::clock_tree_built [expr {$clock_loads <= 64}]

  # Read the mode's constraints; with the tree built, port budgets count from the mean clock arrival
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set clocks propagated
  } else {
    set clocks ideal
  }

  # Report worst setup and hold, and the worst paths of each
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_total [sta::total_negative_slack -max]
  set hold_total [sta::total_negative_slack -min]
  set setup_count [sta::endpoint_violation_count max]
  set hold_count [sta::endpoint_violation_count min]
  set report $reports/${corner}_$mode.rpt
  report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
    -fields {slew capacitance fanout} > $report
  report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
    -fields {slew capacitance fanout} >> $report

  # Fail on a violation, and on a side with no timed path at all
  set stream [open $report]
  set paths [regexp -all -line {^\s*\S+\s+slack \((MET|VIOLATED)\)} [read $stream]]
  close $stream
  set verdict PASS
  if {abs($setup) > 1e20 || abs($hold) > 1e20 || $paths == 0} {
    set verdict FAIL
    puts "Flat timing: $corner $mode has no timed path on one side"
  } elseif {$setup < 0 || $hold < 0} {
    set verdict FAIL
  }
  if {$verdict ne "PASS"} {
    incr failures
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "Flat timing: %s %s, clocks %s, setup %.3f ns (TNS %.3f, %d endpoints), hold %.3f ns (TNS %.3f, %d endpoints), %.1f s: %s" \
    $corner $mode $clocks $setup $setup_total $setup_count $hold $hold_total $hold_count $seconds $verdict]
}

# Sum up the corner
puts "Flat timing: $corner, [expr {[llength $modes] - $failures}] passed, $failures failed; paths in $reports"
if {$failures > 0} {
  exit 1
}
