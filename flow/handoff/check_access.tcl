# Chip-level reach of a block's inset pins

set level $::env(TOP)
set handoff $::env(HANDOFF)
set work $::env(WORK)

# Read the abstract alone, as the chip will
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_lef $handoff/$level.lef
set db [ord::get_db]
set master [$db findMaster $level]
set units [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Take the outline from OVERLAP, or the bounding box without it
set footprint {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getType] eq "OVERLAP"} {
    lappend footprint [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$footprint eq {}} {
  set footprint [list [list 0 0 $width $height]]
}
proc covered {x y} {
  global footprint
  foreach box $footprint {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Find the signal pins that stand off the bounding box, on an inner edge of the outline, and the
# side from which the chip reaches each
set half [expr {$units / 2}]
set inset {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x0 <= 0 || $y0 <= 0 || $x1 >= $width || $y1 >= $height} {
        continue
      }
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set facing ""
      foreach {side px py} [list south $x [expr {$y0 - $half}] west [expr {$x0 - $half}] $y \
                                 north $x [expr {$y1 + $half}] east [expr {$x1 + $half}] $y] {
        if {![covered $px $py]} {
          set facing $side
          break
        }
      }
      if {$facing eq ""} {
        error "Check access: pin [$mterm getName] of $level lies inside the outline on every side"
      }
      lappend inset [list [$mterm getName] [[$box getTechLayer] getName] $facing $x0 $y0 $x1 $y1]
    }
  }
}
if {$inset eq {}} {
  puts "Check access: $level has no pins inside its bounding box"
} else {
  # Place the block in a chip with a margin all round, and wire each inset pin to a chip pin
  # straight across the free area on the pin's own layer
  set margin [expr {150 * $units}]
  set chip [odb::dbChip_create $db]
  set block [odb::dbBlock_create $chip ${level}_access]
  set inst [odb::dbInst_create $block $master u_block]
  set index 0
  foreach pin $inset {
    set net [odb::dbNet_create $block p$index]
    set term [odb::dbBTerm_create $net p$index]
    $term setIoType INPUT
    [$inst findITerm [lindex $pin 0]] connect $net
    incr index
  }
  set site ""
  foreach library [$db getLibs] {
    foreach candidate [$library getSites] {
      if {$site eq "" && [$candidate getClass] eq "CORE"} {
        set site [$candidate getName]
      }
    }
  }
  set chip_width [expr {double($width + 2 * $margin) / $units}]
  set chip_height [expr {double($height + 2 * $margin) / $units}]
  initialize_floorplan -die_area [list 0 0 $chip_width $chip_height] \
    -core_area [list 10 10 [expr {$chip_width - 10}] [expr {$chip_height - 10}]] -site $site
  make_tracks
  $inst setLocation $margin $margin
  $inst setPlacementStatus FIRM
  set index 0
  foreach pin $inset {
    lassign $pin name layer facing x0 y0 x1 y1
    set x [expr {double(($x0 + $x1) / 2 + $margin) / $units}]
    set y [expr {double(($y0 + $y1) / 2 + $margin) / $units}]
    set across [expr {double($x1 - $x0) / $units}]
    set along [expr {double($y1 - $y0) / $units}]
    switch $facing {
      south { set location [list $x 0.5]; set size [list $across 1.0] }
      north { set location [list $x [expr {$chip_height - 0.5}]]; set size [list $across 1.0] }
      west { set location [list 0.5 $y]; set size [list 1.0 $along] }
      east { set location [list [expr {$chip_width - 0.5}] $y]; set size [list 1.0 $along] }
    }
    place_pin -pin_name p$index -layer $layer -location $location -pin_size $size
    incr index
  }

  # Route and count what the router could not join
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
  global_route
  file delete -force $work/access_drc.rpt
  detailed_route -output_drc $work/access_drc.rpt
  set violations 0
  if {[file exists $work/access_drc.rpt]} {
    set stream [open $work/access_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $stream]]
    close $stream
  }
  set unrouted [llength [lmap net [$block getNets] {expr {[$net getWire] eq "NULL" ? 1 : [continue]}}]]
  set faults [check_wiring]
  set sides {}
  foreach pin $inset {
    dict incr sides "[lindex $pin 1] from the [lindex $pin 2]"
  }
  puts "Check access: [llength $inset] inset pins of $level, [join [lmap {key count} $sides {format "%d on %s" $count $key}] {, }]"
  puts "Check access: $violations violations, $unrouted nets without wires, $faults wiring faults"
  if {$violations || $unrouted || $faults} {
    error "Check access: the chip's router cannot reach every inset pin of $level"
  }
  puts "Check access: every inset pin of $level is reached from outside its outline"
}
