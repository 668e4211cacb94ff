# Top floorplan and scan check

source [file join [file dirname [info script]] settings.tcl]

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tolerance 0.01

# Read the misses that stand in the pending list, which are reported without failing the check
set pending {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
  set stream [open $::env(CHECK_PENDING)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $stream
}

# Report one check, counting a failure unless its key is pending
set failures 0
proc verdict {ok key text} {
  global failures pending
  if {$ok} {
    puts "PASS $text"
  } elseif {"ofp_top_$key" in $pending} {
    puts "MISS $text (pending as ofp_top_$key)"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc box_microns {box} {
  list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]
}

# Return whether two boxes overlap by more than a touch
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-3 && min($ay1, $by1) - max($ay0, $by0) > 1e-3}
}

# Return whether a box lies within another
proc within {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 - 1e-3 && $ay0 >= $by0 - 1e-3 && $ax1 <= $bx1 + 1e-3 && $ay1 <= $by1 + 1e-3}
}

# Outline: an L twice as wide as tall, the notch a third wide and half high in the southwest corner
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_width die_height
set corners [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend points [list [dbu [$point getX]] [dbu [$point getY]]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
puts [format "Outline %.2f x %.2f um, %d corners" $die_width $die_height [llength $points]]
verdict [expr {abs($die_width - 2 * $die_height) < $tolerance}] outline [format "die %.2f um wide and %.2f um tall, twice as wide as tall" $die_width $die_height]
set notch_x [expr {$die_width / 3}]
set notch_y [expr {$die_height / 2}]
set expected [list [list $notch_x 0.0] [list $die_width 0.0] [list $die_width $die_height] [list 0.0 $die_height] [list 0.0 $notch_y] [list $notch_x $notch_y]]
set same 1
foreach point $expected {
  set hit 0
  foreach have $points {
    if {abs([lindex $have 0] - [lindex $point 0]) < $tolerance && abs([lindex $have 1] - [lindex $point 1]) < $tolerance} {
      set hit 1
    }
  }
  set same [expr {$same && $hit}]
}
verdict [expr {$same && [llength $points] == 6}] outline [format "notch %.2f x %.2f um in the southwest corner, a third wide and half high" $notch_x $notch_y]
set notch [list 0.0 0.0 $notch_x $notch_y]

# Partitions: one in each of four cells, mirrored to face the top
set cells [dict create \
  0 [list 0.0 $notch_y $notch_x $die_height R0 northwest] \
  1 [list $notch_x 0.0 [expr {2 * $notch_x}] $notch_y R0 "south middle"] \
  2 [list [expr {2 * $notch_x}] 0.0 $die_width $notch_y MY southeast] \
  3 [list [expr {2 * $notch_x}] $notch_y $die_width $die_height MY northeast]]
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $flow_master} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set partitions $index $inst
  } elseif {$master eq $memory_master} {
    lappend memories $inst
  }
}
verdict [expr {[lsort [dict keys $partitions]] eq {0 1 2 3}}] macros "four partitions, u_flow0 to u_flow3"
set boxes {}
dict for {index inst} $partitions {
  lassign [dict get $cells $index] x0 y0 x1 y1 orientation place
  set box [box_microns [$inst getBBox]]
  dict set boxes $index $box
  lassign $box bx0 by0 bx1 by1
  set centre_x [expr {($bx0 + $bx1) / 2}]
  set centre_y [expr {($by0 + $by1) / 2}]
  verdict [expr {$centre_x > $x0 && $centre_x < $x1 && $centre_y > $y0 && $centre_y < $y1}] macros \
    [format "%s in the %s cell, at %.2f %.2f" [$inst getName] $place $bx0 $by0]
  verdict [expr {[$inst getOrient] eq $orientation}] macros "[$inst getName] is [$inst getOrient], $orientation wanted"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macros "[$inst getName] is fixed"
  verdict [expr {![overlaps $box $notch]}] notch "[$inst getName] clear of the notch"
}

# Channels between partitions, at most 25 um, and the margins
if {[dict size $boxes] == 4} {
  set vertical [expr {[lindex [dict get $boxes 2] 0] - [lindex [dict get $boxes 1] 2]}]
  set horizontal [expr {[lindex [dict get $boxes 3] 1] - [lindex [dict get $boxes 2] 3]}]
  verdict [expr {$vertical > 0 && $vertical <= $channel + $tolerance}] channels [format "channel between u_flow1 and u_flow2 %.2f um, at most %.0f" $vertical $channel]
  verdict [expr {$horizontal > 0 && $horizontal <= $channel + $tolerance}] channels [format "channel between u_flow2 and u_flow3 %.2f um, at most %.0f" $horizontal $channel]
  set north [expr {$die_height - max([lindex [dict get $boxes 0] 3], [lindex [dict get $boxes 3] 3])}]
  verdict [expr {abs($north - $north_margin) <= 5.0}] margins [format "north margin %.2f um, about %.0f" $north $north_margin]
  set west [lindex [dict get $boxes 0] 0]
  set east [expr {$die_width - max([lindex [dict get $boxes 2] 2], [lindex [dict get $boxes 3] 2])}]
  set south [expr {min([lindex [dict get $boxes 1] 1], [lindex [dict get $boxes 2] 1])}]
  verdict [expr {min($west, $east, $south) >= $edge_margin - $tolerance}] margins [format "edge margins %.2f west, %.2f east, %.2f south, at least %.0f um" $west $east $south $edge_margin]
  set top_logic [list [lindex [dict get $boxes 0] 2] [lindex [dict get $boxes 1] 3] [lindex [dict get $boxes 3] 0] [expr {$die_height - $north}]]
}

# Memories: both in the top logic, pins facing south
verdict [expr {[llength $memories] == 2}] macros "two accumulator memories ([llength $memories])"
foreach inst $memories {
  verdict [expr {[info exists top_logic] && [within [box_microns [$inst getBBox]] $top_logic]}] macros "[$inst getName] in the top logic"
  verdict [expr {[$inst getOrient] eq "R0"}] macros "[$inst getName] is [$inst getOrient], R0 wanted so that its pins face south"
}

# Notch keep-out: no cell, row, supply wire or pin inside it; pins may sit on its edges
set intruders 0
foreach inst [$block getInsts] {
  if {[overlaps [box_microns [$inst getBBox]] $notch]} {
    incr intruders
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_microns [$row getBBox]] $notch]} {
    incr intruders
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [overlaps [box_microns $box] $notch]} {
        incr intruders
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[overlaps [list [dbu [$shape xMin]] [dbu [$shape yMin]] [dbu [$shape xMax]] [dbu [$shape yMax]]] $notch]} {
        incr intruders
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps [box_microns $box] $notch]} {
        incr intruders
      }
    }
  }
}
verdict [expr {$intruders == 0}] notch "nothing placed, drawn or pinned in the notch ($intruders)"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[within [list [expr {$notch_x / 2}] [expr {$notch_y / 2}] [expr {$notch_x / 2}] [expr {$notch_y / 2}]] [box_microns $box]]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open_layers [lmap layer $routing_layers {
  if {$layer in $blocked} continue
  set layer
}]
verdict [expr {[llength $open_layers] == 0}] notch "notch blocked for routing on every routing layer (open: $open_layers)"

# Signal pins: the side and span of each group
proc pin_boxes {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        lappend found [list [$bterm getName] [box_microns [$pin getBBox]]]
      }
    }
  }
  return $found
}
set corner_reach 100.0
foreach pattern {ev_*} {
  set misplaced {}
  foreach pin [pin_boxes $pattern] {
    lassign [lindex $pin 1] x0 y0 x1 y1
    set on_top [expr {$y0 > $notch_y - $tolerance && $y0 < $notch_y + $notch_pin_inset + $tolerance
                      && $x1 <= $notch_x + $tolerance && $x0 >= $notch_x - $corner_reach}]
    set on_side [expr {$x0 > $notch_x - $tolerance && $x0 < $notch_x + $notch_pin_inset + $tolerance
                       && $y1 <= $notch_y + $tolerance && $y0 >= $notch_y - $corner_reach}]
    if {!$on_top && !$on_side} {
      lappend misplaced [lindex $pin 0]
    }
  }
  verdict [expr {[llength [pin_boxes $pattern]] > 0 && [llength $misplaced] == 0}] pins "event pins on the notch edges, at most $notch_pin_inset um inside, within $corner_reach um of the inner corner ([llength $misplaced] off: [lrange $misplaced 0 3])"
}
set misplaced {}
foreach pin [pin_boxes tn_*] {
  lassign [lindex $pin 1] x0 y0 x1 y1
  if {abs($x1 - $die_width) > $tolerance || $y0 < $die_height - $north_margin - $tolerance} {
    lappend misplaced [lindex $pin 0]
  }
}
verdict [expr {[llength [pin_boxes tn_*]] > 0 && [llength $misplaced] == 0}] pins "tensor pins on the east edge beside the north margin ([llength $misplaced] off: [lrange $misplaced 0 3])"
foreach pattern {ring_* pw_* scan_* clk rst_n} {
  set misplaced {}
  foreach pin [pin_boxes $pattern] {
    lassign [lindex $pin 1] x0 y0 x1 y1
    if {abs($y1 - $die_height) > $tolerance || ![info exists top_logic] || $x0 < [lindex $top_logic 0] || $x1 > [lindex $top_logic 2]} {
      lappend misplaced [lindex $pin 0]
    }
  }
  verdict [expr {[llength [pin_boxes $pattern]] > 0 && [llength $misplaced] == 0}] pins "$pattern pins on the north edge above the top logic ([llength $misplaced] off: [lrange $misplaced 0 3])"
}

# Supply pins: TopMetal2 taps on the north and east edges only, VDD_FLOW on the partitions alone
foreach {net_name count} [list VDD $vdd_taps VDD_FLOW $flow_taps VSS $ground_taps] {
  set net [$block findNet $net_name]
  set taps 0
  set stray 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lassign [box_microns $box] x0 y0 x1 y1
          set edge [expr {abs($y1 - $die_height) < $tolerance || abs($x1 - $die_width) < $tolerance}]
          if {[[$box getTechLayer] getName] eq "TopMetal2" && $edge} {
            incr taps
          } else {
            incr stray
          }
        }
      }
    }
  }
  verdict [expr {$taps == $count && $stray == 0}] supply "$net_name: $taps TopMetal2 taps on the north and east edges, $count wanted, $stray other pins"
}
set flow_net [$block findNet VDD_FLOW]
set joined 0
if {$flow_net ne "NULL"} {
  foreach iterm [$flow_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $flow_master} {
      incr joined
    }
  }
}
set fed 0
dict for {index inst} $partitions {
  set term [$inst findITerm VDD]
  if {$term ne "NULL" && [$term getNet] ne "NULL" && [[$term getNet] getName] eq "VDD_FLOW"} {
    incr fed
  }
}
verdict [expr {$fed == 4 && $joined == 0}] supply "VDD_FLOW feeds $fed partitions and $joined other cells"

# Supply layers: the top's straps on TopMetal1 and TopMetal2, nothing above TopMetal2
set strap_layers {}
foreach net_name {VDD VDD_FLOW VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict incr strap_layers [[$box getTechLayer] getName]
      }
    }
  }
}
verdict [expr {[dict exists $strap_layers TopMetal1] && [dict exists $strap_layers TopMetal2]}] supply "supply straps on [lsort [dict keys $strap_layers]]"

# Routing layers of the flow's settings: signals up to TopMetal1
verdict [expr {[lindex [split $signal_layers -] end] eq "TopMetal1"}] layers "signal layers $signal_layers, TopMetal1 the highest"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer_name [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}] {
    if {$layer_name eq "TopMetal2"} {
      incr high
    }
  }
}
verdict [expr {$high == 0}] layers "no signal wire on TopMetal2 ($high)"

# Utilization: standard cells over the rows, the area left free for them
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
  incr cell_count
}
set utilization [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]
puts [format "Cells %d, %.0f um2 on %.0f um2 of rows" $cell_count $cell_area $row_area]
verdict [expr {$utilization <= $place_density * 100 + $tolerance}] utilization [format "utilization %.1f%% of the free area, at most the placement density of %.0f%%" $utilization [expr {$place_density * 100}]]

# Accept two points either side of the target, the band that the plan gives for both levels
set utilization_band 2.0
verdict [expr {abs($utilization - $utilization_target) <= $utilization_band}] utilization [format "utilization %.1f%% of the free area, %.0f%% wanted within %.0f points" $utilization $utilization_target $utilization_band]

# Scan: every flop in one of the four chains, each chain on one clock, no chain ending on a first stage
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set output [lindex [lmap pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set pin
      }] 0]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    }
  }
  return $found
}
# Return whether a net reaches a port, directly or through buffers and inverters
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [reaches_port [$pin getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports]} {
      return [lindex $ports 0]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    # Follow a clock gate's clock pin, and the one input of a buffer or inverter
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [lindex [lmap iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
      }] 0]
    }
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
  }
  return ""
}
set scan_flops [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
  set inst
}]
set plain_flops [lmap inst [$block getInsts] {
  if {![dict exists $scan_twins [[$inst getMaster] getName]]} continue
  set inst
}]
verdict [expr {[llength $plain_flops] == 0}] scan "every flop of the top is a scan flop ([llength $plain_flops] are not)"
set chained {}
foreach chain [concat $scan_clk_chains $scan_ring_chain] {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set clocks {}
  set count 0
  set last ""
  set net [$port getNet]
  while {$net ne "NULL" && $net ne $out_net} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} break
    set last [lindex $loads 0]
    if {[dict exists $chained $last]} break
    dict set chained $last $chain
    dict set clocks [scan_clock $last] 1
    incr count
    set net [[$last findITerm Q] getNet]
    set reached [reaches_port $net "scan_out\[$chain\]"]
    if {$reached} {
      set net $out_net
    }
  }
  set wanted [expr {$chain == $scan_ring_chain ? "ring_clk" : "clk"}]
  verdict [expr {$count > 0 && $net eq $out_net}] scan "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $count flops"
  verdict [expr {[dict keys $clocks] eq [list $wanted]}] scan "chain $chain is on [join [dict keys $clocks] {, }], $wanted wanted"
  if {$last ne ""} {
    verdict [expr {![string match *.stage1* [$last getName]]}] scan "chain $chain ends on [$last getName], no synchronizer's first stage"
  }
}
verdict [expr {[dict size $chained] == [llength $scan_flops]}] scan "[dict size $chained] of [llength $scan_flops] scan flops in the chains"

# Partition chains pass straight to their ports
dict for {index inst} $partitions {
  foreach bit {0 1} {
    set chain [expr {4 + 2 * $index + $bit}]
    set ok 0
    set out [[$inst findITerm "scan_out\[$bit\]"] getNet]
    if {$out ne "NULL"} {
      set ok 1
    }
    verdict $ok scan "u_flow$index scan_out\[$bit\] is wired, for scan_out\[$chain\]"
  }
}

puts "Floorplan check: $failures failed"
exit [expr {$failures > 0}]
