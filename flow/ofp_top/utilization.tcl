# Top utilization of the rows

foreach lef $::env(LEFS) {
  read_lef $lef
}
# Count logic cells over the rows, as the floorplan check does, and report the figure as it comes
read_def $::env(UTIL_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  incr cell_count
}
if {$row_area <= 0 || $cell_count == 0} {
  puts "Utilization: FAIL, no rows or no logic cells in $::env(UTIL_DEF)"
  exit 1
}
puts [format "Utilization: %s, %d logic cells, %.0f um2 on %.0f um2 of rows, %.2f%%" $::env(UTIL_DEF) \
  $cell_count $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
