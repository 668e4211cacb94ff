# Top abstract and timing views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. handoff outline.tcl]

set stage  $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set views  $::env(RESULTS)

# Read one corner only, so that each view keeps its own clock-to-output times
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $views/$stage.odb
set block [ord::get_db_block]
merge_supply_terminals $block

# Extract the routed wires before the constraints, so that the port budgets count from the
# routed clock arrival
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $extraction_rules -for_timing

# Read the constraints without the port drivers, which the model would otherwise count into
# every arc and the chip would count a second time
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set sdc [open $views/views_$corner.sdc w]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $sdc
set ::clock_tree_built 1
read_sdc $views/views_$corner.sdc
set_propagated_clock [all_clocks]

# Write the timing view
write_timing_model -library_name ofp_top_$corner $views/ofp_top_$corner.lib
puts [format "Views: %s corner from %s, setup slack %.3f ns, hold slack %.3f ns" $corner $stage \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write a rectangle in LEF's microns
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc lef_rect {box} {
  global units
  return "     RECT [join [lmap value $box {format %.3f [expr {double($value) / $units}]}]] ;"
}

# Write the abstract once, with the slow view: pins and antenna values from the writer, and an
# obstruction of our own, since the writer's covers the whole bounding box, notch included
if {$corner eq "slow"} {
  set writer_lef $views/ofp_top_writer.lef
  write_abstract_lef -bloat_occupied_layers $writer_lef
  set stream [open $writer_lef]
  set text [read $stream]
  close $stream
  set pins_at [string first "\n  PIN " $text]
  set obstruction_at [string first "\n  OBS\n" $text]
  set end_at [string first "\nEND ofp_top\n" $text]
  if {$pins_at < 0 || $obstruction_at < $pins_at || $end_at < $obstruction_at} {
    error "Views: $writer_lef has no pins, obstruction and end in that order"
  }
  set outline [[$block getDieAreaPolygon] getPoints]
  set footprint [polygon_rectangles $outline]

  # Open a path on the pin's layer from the outline to the far side of each pin, one spacing wider
  # on each side. The router treats the area outside a rectilinear outline as blocked, so the notch
  # pins start 0.25 um inside it, and without this path the chip's router could not reach them.
  set reach [microns 1.0]
  set cuts {}
  set pin_count 0
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $pin_box x0 y0 x1 y1
        lassign [nearest_edge $outline $pin_box] distance side position
        if {$distance eq "" || $distance > $reach} {
          error "Views: [$term getName] on [$layer getName] lies off the outline"
        }
        set space [$layer getSpacing]
        if {$side eq "horizontal"} {
          set cut [list [expr {$x0 - $space}] [expr {min($y0, $position)}] [expr {$x1 + $space}] [expr {max($y1, $position)}]]
        } else {
          set cut [list [expr {min($x0, $position)}] [expr {$y0 - $space}] [expr {max($x1, $position)}] [expr {$y1 + $space}]]
        }
        dict lappend cuts [$layer getName] $cut
        incr pin_count
      }
    }
  }

  # Block every routing layer over the outline less those paths, and give the outline on OVERLAP
  set obstruction {"  OBS"}
  set rectangle_count 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    set pieces $footprint
    if {[dict exists $cuts $name]} {
      foreach cut [dict get $cuts $name] {
        set pieces [concat {*}[lmap piece $pieces {subtract $piece $cut}]]
      }
    }
    lappend obstruction "    LAYER $name ;"
    foreach piece $pieces {
      lappend obstruction [lef_rect $piece]
    }
    incr rectangle_count [llength $pieces]
  }
  lappend obstruction "    LAYER OVERLAP ;"
  foreach piece $footprint {
    lappend obstruction [lef_rect $piece]
  }
  lappend obstruction "  END"

  set stream [open $views/ofp_top.lef w]
  puts -nonewline $stream [string range $text 0 $obstruction_at]
  puts $stream [join $obstruction \n]
  puts -nonewline $stream [string range $text $end_at+1 end]
  close $stream
  puts "Views: abstract from $stage, $pin_count pin shapes, outline in [llength $footprint] rectangles,\
    obstruction in $rectangle_count rectangles"
}
