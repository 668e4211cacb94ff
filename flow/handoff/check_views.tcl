# Hand-off abstract and timing view check

source [file join [file dirname [info script]] outline.tcl]

set level $::env(TOP)
set handoff $::env(HANDOFF)
set faults 0

proc fault {message} {
  global faults
  puts "Check views: FAIL $message"
  incr faults
}

# Read the final layout, then the abstract beside it
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
merge_supply_terminals $block
read_lef $handoff/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "Check views: $handoff/$level.lef holds no macro $level"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global units
  return [format %.2f [expr {double($value) / $units}]]
}

# Hold the size and the outline to the layout's
set outline [[$block getDieAreaPolygon] getPoints]
set footprint [polygon_rectangles $outline]
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [um [$master getWidth]] x [um [$master getHeight]] um against the die's [um [$die dx]] x [um [$die dy]]"
}
proc area {boxes} {
  return [tcl::mathop::+ 0 {*}[lmap box $boxes {
    lassign $box x0 y0 x1 y1
    expr {wide($x1 - $x0) * ($y1 - $y0)}
  }]]
}
proc inside {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach outer $boxes {
    lassign $outer ox0 oy0 ox1 oy1
    if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
      return 1
    }
  }
  return 0
}
proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# Gather the obstruction by layer
set obstruction {}
foreach box [$master getObstructions] {
  dict lappend obstruction [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set overlap [expr {[dict exists $obstruction OVERLAP] ? [dict get $obstruction OVERLAP] : {}}]
if {[llength $footprint] > 1} {
  if {$overlap eq {} || [area $overlap] != [area $footprint]} {
    fault "the OVERLAP outline covers [um [area $overlap]] dbu2, not the rectilinear outline"
  }
}
foreach box $overlap {
  if {![inside $box $footprint]} {
    fault "an OVERLAP rectangle lies outside the outline: [lmap value $box {um $value}]"
  }
}
dict for {layer boxes} $obstruction {
  if {$layer eq "OVERLAP"} {
    continue
  }
  foreach box $boxes {
    if {![inside $box $footprint]} {
      fault "the obstruction on $layer leaves the outline: [lmap value $box {um $value}]"
    }
  }
  set share [expr {100.0 * [area $boxes] / [area $footprint]}]
  puts [format "Check views: obstruction on %s covers %.2f%% of the outline in %d rectangles" $layer $share [llength $boxes]]
}

# Hold every pin to the layout's terminal, to an edge, and to a free path from the outline
set terms {}
foreach term [$block getBTerms] {
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set terms [$term getName] [lsort $shapes]
}
set edges {}
set area_pins {}
set supply_report {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes [lsort $shapes]
  if {![dict exists $terms $name]} {
    fault "pin $name has no terminal in the layout"
    continue
  }
  if {$shapes ne [dict get $terms $name]} {
    fault "pin $name differs from its terminal in the layout"
  }
  dict unset terms $name
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set box [lrange $shape 1 end]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    lassign [nearest_edge $outline $box] distance side position facing
    if {$distance eq "" || $distance > $units} {
      if {!$supply} {
        fault "pin $name on $layer lies off the outline"
      } else {
        dict lappend area_pins "$name $layer" $box
      }
      continue
    }
    if {$side eq "horizontal"} {
      set gap [expr {$y0 >= $position ? [list $x0 $position $x1 $y0] : [list $x0 $y1 $x1 $position]}]
      set along [list $x0 $x1]
    } else {
      set gap [expr {$x0 >= $position ? [list $position $y0 $x0 $y1] : [list $x1 $y0 $position $y1]}]
      set along [list $y0 $y1]
    }
    lassign $gap gx0 gy0 gx1 gy1
    if {$gx1 > $gx0 && $gy1 > $gy0 && [dict exists $obstruction $layer] && [overlaps $gap [dict get $obstruction $layer]]} {
      fault "the obstruction on $layer closes the path from the outline to pin $name"
    }
    set key [list $facing [um $position] $layer [expr {$supply ? "supply" : "signal"}]]
    dict lappend edges $key [list {*}$along [um $distance]]
    if {$supply} {
      lappend supply_report "$name $layer [um $x0] [um $y0] [um $x1] [um $y1]"
    }
  }
}
foreach name [dict keys $terms] {
  fault "terminal $name of the layout has no pin in the abstract"
}
dict for {key spans} $edges {
  lassign $key facing position layer kind
  set from [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
  set to [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
  set insets [lsort -unique [lmap span $spans {lindex $span 2}]]
  puts "Check views: edge facing $facing at $position um, $layer, [llength $spans] $kind pin shapes\
    from [um $from] to [um $to] um, [join $insets {, }] um inside the outline"
}
foreach line [lsort -dictionary $supply_report] {
  puts "Check views: supply tap $line"
}
dict for {key boxes} $area_pins {
  puts "Check views: supply pin $key, [llength $boxes] shapes inside the outline"
}

# Antenna areas of the cells' pins, from their LEF text
proc antenna_areas {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set areas {}
  set macro ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      set key [list $macro $pin $kind]
      if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
        dict set areas $key $value
      }
    }
  }
  return $areas
}
set cell_areas {}
foreach lef $::env(LEFS) {
  set cell_areas [dict merge $cell_areas [antenna_areas $lef]]
}
set view_areas [antenna_areas $handoff/$level.lef]

# Hold the abstract's antenna areas to the gates and diffusion that each port net reaches in the
# layout
set carried 0
set empty 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set expected [dict create GATE 0.0 DIFF 0.0]
  foreach iterm [$net getITerms] {
    foreach kind {GATE DIFF} {
      set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $kind]
      if {[dict exists $cell_areas $key]} {
        dict set expected $kind [expr {[dict get $expected $kind] + [dict get $cell_areas $key]}]
      }
    }
  }
  set name [$term getName]
  foreach kind {GATE DIFF} {
    set want [dict get $expected $kind]
    set key [list $level $name $kind]
    set have [expr {[dict exists $view_areas $key] ? [dict get $view_areas $key] : 0.0}]
    if {abs($have - $want) > 0.005 * $want + 1e-4} {
      fault "pin $name carries antenna [string tolower $kind] area $have um2, the layout gives $want"
    }
  }
  if {[dict exists $view_areas [list $level $name GATE]] || [dict exists $view_areas [list $level $name DIFF]]} {
    incr carried
  } else {
    incr empty
  }
}
puts "Check views: $carried signal pins carry antenna areas that match the layout, $empty without gate or diffusion behind them"

# Read each timing view and hold it to the abstract's pins and to its corner
set signal_pins [lsort [lmap mterm [$master getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]]
set supply_pins [lsort [lmap mterm [$master getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getName] : [continue]}
}]]
proc library_value {text name} {
  if {![regexp "\\m$name\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
    return ""
  }
  return $value
}
set digests {}
foreach corner $::env(CORNERS) reference $::env(REFERENCE_LIBS) {
  set file $handoff/${level}_$corner.lib
  read_liberty $file
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    fault "$file holds no cell $level in library ${level}_$corner"
    continue
  }
  set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
  if {$pins ne $signal_pins} {
    fault "$file has pins other than the abstract's signal pins"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set grounds [lsort [regexp -all -inline {pg_pin\s*\(\s*"?[A-Za-z0-9_!]+} $text]]
  set grounds [lsort [lmap item $grounds {regsub {pg_pin\s*\(\s*"?} $item ""}]]
  if {$grounds ne $supply_pins} {
    fault "$file has supply pins $grounds, the abstract $supply_pins"
  }
  set arcs [regexp -all {\mtiming\s*\(\s*\)} $text]
  if {$arcs == 0} {
    fault "$file has no timing arcs"
  }
  set stream [open $reference]
  set reference_text [read $stream]
  close $stream
  foreach name {nom_voltage nom_temperature} {
    set have [library_value $text $name]
    set want [library_value $reference_text $name]
    if {$have eq "" || $want eq "" || $have != $want} {
      fault "$file gives $name $have, the corner's cells $want"
    }
  }
  set digest [lindex [exec sha256sum $file] 0]
  if {$digest in $digests} {
    fault "$file is the same as another corner's view"
  }
  lappend digests $digest
  puts "Check views: $corner view of $level, [llength $pins] pins, $arcs timing groups,\
    [library_value $text nom_voltage] V, [library_value $text nom_temperature] C"
}

if {$faults} {
  error "Check views: $faults faults in the views of $level"
}
puts "Check views: abstract and timing views of $level pass"
