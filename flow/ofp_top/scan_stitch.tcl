# Top scan stitching by location

set block [ord::get_db_block]

# Find the net of a port, making one where the netlist left the port open
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find the net on an output pin, making one where the pin is open
proc pin_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Name the clock port behind a flop's clock pin, through a clock gate where there is one; the netlist
# has no buffer on the clocks yet
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {[llength $ports] != 1} {
    error "scan: the clock of [$inst getName] comes from no port"
  }
  return [lindex $ports 0]
}

# Collect the scan flops by clock, with their places, and pair each synchronizer's stages
set flops [dict create clk {} ring_clk {}]
set registers {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_twins]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend flops [clock_port $inst] [list $inst $x $y]
  regsub {\$.*$} [$inst getName] {} register
  dict set registers $register $inst
}
set second_stage {}
dict for {register inst} $registers {
  if {[regexp {^(.*)\.stage1(.*)$} $register -> path bit]} {
    if {![dict exists $registers $path.stage2$bit]} {
      error "scan: $register has no second stage"
    }
    dict set second_stage $inst [dict get $registers $path.stage2$bit]
  }
}
set followers [dict values $second_stage]

# Order flops in columns, down one and up the next, so that a chain starts and ends at the north edge
# near the scan pins. A synchronizer's second stage always follows its first, so no chain ends on a
# first stage.
proc column_order {members columns second_stage followers} {
  set members [lsort -real -index 1 $members]
  set per_column [expr {int(ceil(double([llength $members]) / $columns))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $members [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    if {$column % 2 == 0} {
      set part [lsort -real -decreasing -index 2 $part]
    } else {
      set part [lsort -real -increasing -index 2 $part]
    }
    foreach flop $part {
      set inst [lindex $flop 0]
      if {$inst in $followers} {
        continue
      }
      lappend order $inst
      if {[dict exists $second_stage $inst]} {
        lappend order [dict get $second_stage $inst]
      }
    }
  }
  return $order
}

# Split the clk flops from west to east into the chains on clk; the ring_clk flops form one chain
set chains {}
set clk_flops [lsort -real -index 1 [dict get $flops clk]]
set per_chain [expr {int(ceil(double([llength $clk_flops]) / [llength $scan_clk_chains]))}]
set index 0
foreach chain $scan_clk_chains {
  set members [lrange $clk_flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  dict set chains $chain [column_order $members $scan_columns $second_stage $followers]
  incr index
}
dict set chains $scan_ring_chain [column_order [dict get $flops ring_clk] $scan_columns $second_stage $followers]

# End each chain on a flop with a reset, so that scan_out is known after reset in functional mode.
# Registers without one have their reset pin tied high. A synchronizer's stages are never moved.
# Follow the reset pin's net back through buffers: a tie cell at its source means no reset.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf* $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc end_on_reset {order second_stage followers} {
  if {[has_reset [lindex $order end]]} {
    return $order
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {[has_reset $inst] && ![dict exists $second_stage $inst] && $inst ni $followers} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "scan: a chain has no flop with a reset to end on"
}

dict for {chain order} $chains {
  dict set chains $chain [end_on_reset $order $second_stage $followers]
}

# Wire each chain from scan_in to scan_out, every flop's enable on scan_en
set enable [port_net $block scan_en]
dict for {chain order} $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    set previous [pin_net $block [$inst findITerm Q]]
  }

  # Drive scan_out from the last flop, dropping the tie cell that held the port low
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
