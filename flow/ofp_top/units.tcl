# Top placement by unit

source [file join [file dirname [info script]] settings.tcl]

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
# Read the stage's database; the report leaves it unchanged
read_db $::env(UNITS_ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

# The unit of a cell: the first part of its hierarchical name, and for the router's buffers the
# buffer's part as well. Synthesis flattens the top, so only registers keep their unit's name;
# gates, clock-tree, repair and fill cells are counted under (none).
proc unit_of {name} {
  if {[regexp {^u_router\.g_part\\?\[\d\\?\]\.entries} $name]} {
    return "u_router.buffers"
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return "(none)"
}

set stats [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu_per_um}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu_per_um}]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu_per_um) / $dbu_per_um}]
  dict lappend stats $unit [list $x $y $area]
}

proc quantile {values q} {
  set sorted [lsort -real $values]
  set index [expr {int($q * ([llength $sorted] - 1))}]
  return [lindex $sorted $index]
}

puts [format "units: %-15s %7s %11s  %-33s %-17s %s" unit cells "area um2" "box um" "centroid um" "middle 80% um"]
foreach unit [lsort [dict keys $stats]] {
  set cells [dict get $stats $unit]
  set xs {}
  set ys {}
  set area 0.0
  foreach cell $cells {
    lassign $cell x y a
    lappend xs $x
    lappend ys $y
    set area [expr {$area + $a}]
  }
  set n [llength $cells]
  set cx [expr {[tcl::mathop::+ {*}$xs] / $n}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / $n}]
  puts [format "units: %-15s %7d %11.0f  %6.0f %6.0f %6.0f %6.0f   %6.0f %6.0f   %6.0f %6.0f %6.0f %6.0f" \
    $unit $n $area [quantile $xs 0] [quantile $ys 0] [quantile $xs 1] [quantile $ys 1] $cx $cy \
    [quantile $xs 0.1] [quantile $ys 0.1] [quantile $xs 0.9] [quantile $ys 0.9]]
}

# Worst setup paths at slow, from the placement's wires and with the clocks as the stage has them
# (ideal before the tree), with the units at either end
estimate_parasitics -placement
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 19] {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path pin]]
  puts [format "units: path slack %s ns  %s (%s) -> %s (%s)" [sta::format_time [$path slack] 3] $start [unit_of $start] $end [unit_of $end]]
}
puts "units: done"
