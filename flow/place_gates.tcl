# Clock gates by their registers

# Kinds of the library's cells
set gate_cell_kinds [dict create]
proc gate_cell_kind {master} {
  global gate_cell_kinds
  if {![dict exists $gate_cell_kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind other
    if {$cell ne ""} {
      if {[get_property $cell is_clock_gate]} {
        set kind gate
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind repeater
      } elseif {[get_property $cell is_macro]} {
        set kind macro
      } elseif {[get_property $cell is_sequential]} {
        set kind register
      }
    }
    dict set gate_cell_kinds $master $kind
  }
  return [dict get $gate_cell_kinds $master]
}

# Registers and macros behind a gate
proc gate_loads {inst} {
  set registers {}
  set macros {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      switch [gate_cell_kind [[$load getMaster] getName]] {
        register { lappend registers $load }
        macro { lappend macros $load }
        repeater {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  return [list $registers $macros]
}

# Distances in microns
proc gate_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc gate_distance {inst point} {
  lassign [gate_centre $inst] x y
  lassign $point px py
  return [expr {hypot($x - $px, $y - $py) / $::gate_dbu}]
}

proc gate_mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the gates that clock registers alone, and their registers' centroid and box; a gate that
# clocks a partition or a memory stays where it is
set gate_block [ord::get_db_block]
set gate_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_moves {}
set gate_kept 0
foreach inst [$gate_block getInsts] {
  if {[gate_cell_kind [[$inst getMaster] getName]] ne "gate"} {
    continue
  }
  lassign [gate_loads $inst] registers macros
  if {[llength $macros]} {
    puts [format "Clock gate %s: kept, clocks %d partition or memory clock pins and %d registers" \
      [string map {\\ {}} [$inst getName]] [llength $macros] [llength $registers]]
    incr gate_kept
    continue
  }
  if {![llength $registers]} {
    puts "Clock gate [string map {\\ {}} [$inst getName]]: kept, clocks no registers"
    incr gate_kept
    continue
  }
  set xs [lmap register $registers {lindex [gate_centre $register] 0}]
  set ys [lmap register $registers {lindex [gate_centre $register] 1}]
  set centroid [list [gate_mean $xs] [gate_mean $ys]]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $gate_dbu}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $gate_dbu}]
  lappend gate_moves [list $inst $centroid [llength $registers] $width $height [gate_distance $inst $centroid] \
    [$inst getLocation]]
}

# Put each gate on its centroid, then legalize
foreach move $gate_moves {
  lassign $move inst centroid
  if {[$inst isFixed]} {
    continue
  }
  set master [$inst getMaster]
  lassign $centroid x y
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
if {[llength $gate_moves]} {
  detailed_placement
}

# Report each gate and the summary
set before {}
set after {}
set moved 0
foreach move $gate_moves {
  lassign $move inst centroid count width height distance location
  set distance_after [gate_distance $inst $centroid]
  lappend before $distance
  lappend after $distance_after
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  puts [format "Clock gate %s: %d registers in %.1f x %.1f um, %.1f um from their centroid, %.1f um after" \
    [string map {\\ {}} [$inst getName]] $count $width $height $distance $distance_after]
}
if {[llength $gate_moves]} {
  puts [format "Clock gates: %d of %d moved, distance to the registers' centroid mean %.1f um and max %.1f um before, mean %.1f um and max %.1f um after; %d kept" \
    $moved [llength $gate_moves] [gate_mean $before] [tcl::mathfunc::max {*}$before] \
    [gate_mean $after] [tcl::mathfunc::max {*}$after] $gate_kept]
} else {
  puts "Clock gates: no gate clocks registers alone; $gate_kept kept"
}
