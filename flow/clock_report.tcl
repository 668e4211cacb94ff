# Clock tree report

proc fail {message} {
  puts "Clock report: error: $message"
  exit 1
}

# Level, stage and database
set level $::env(CLOCK_LEVEL)
set stage $::env(CLOCK_STAGE)
set database $::env(CLOCK_DATABASE)
set report_file $::env(CLOCK_REPORT)
file delete $report_file
if {$level ni {ofp_flow ofp_top}} {
  fail "unknown level '$level', neither ofp_flow nor ofp_top"
}
if {$stage ni {cts final}} {
  fail "unknown stage '$stage', neither cts nor final"
}
if {![file isfile $database]} {
  fail "no database at $database"
}
source [file join [file dirname [info script]] $level settings.tcl]
if {![info exists corner_libs]} {
  fail "no corner libraries for $level"
}

# Read both corners and the database
puts "Clock report: $level $stage from $database"
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    if {![file isfile $lib]} {
      fail "no library at $lib"
    }
    read_liberty -corner $corner $lib
  }
}
read_db $database

# Time the built tree with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {![llength [all_clocks]]} {
  fail "no clock in $::env(SDC)"
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $extraction_rules -for_timing
} else {
  estimate_parasitics -placement
}

# Kinds of the library's cells
set kinds_of_cells [dict create]
proc cell_kind {master} {
  global kinds_of_cells
  if {![dict exists $kinds_of_cells $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind other
    if {$cell ne ""} {
      if {[get_property $cell is_clock_gate]} {
        set kind gate
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind repeater
      } elseif {[get_property $cell is_memory]} {
        set kind memory
      } elseif {[get_property $cell is_macro]} {
        set kind partition
      }
    }
    dict set kinds_of_cells $master $kind
  }
  return [dict get $kinds_of_cells $master]
}

# Sinks of each clock, as registers, memories and partitions
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set sinks [dict create]
set sink_kind [dict create]
foreach clock $clocks {
  set kinds [dict create register {} memory {} partition {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set kind [cell_kind [get_property [get_property $pin instance] ref_name]]
    if {$kind eq "gate"} {
      continue
    }
    if {$kind ni {memory partition}} {
      set kind register
    }
    dict lappend kinds $kind $pin
    dict set sink_kind [string map {\\ {}} [get_full_name $pin]] $kind
  }
  if {![llength [dict get $kinds register]]} {
    fail "clock $clock has no register sinks"
  }
  dict set sinks $clock $kinds
  puts [format "Clock report: clock %s, %d registers, %d memory and %d partition clock pins" $clock \
    [llength [dict get $kinds register]] [llength [dict get $kinds memory]] [llength [dict get $kinds partition]]]
}

# Follow each clock gate's output through buffers and inverters to its sinks
proc gate_sinks {inst} {
  global sink_kind
  set found {}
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
      set name [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $sink_kind $name]} {
        lappend found $name
      } elseif {[cell_kind [[$load getMaster] getName]] eq "repeater"} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set gates [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[cell_kind [[$inst getMaster] getName]] eq "gate"} {
    dict set gates [string map {\\ {}} [$inst getName]] [gate_sinks $inst]
  }
}
set gate_of [dict create]
dict for {gate names} $gates {
  foreach name $names {
    dict set gate_of $name $gate
  }
}
puts "Clock report: [dict size $gates] clock gates, [dict size $gate_of] sinks behind them"

# Arrival of the clock's rising edge at a pin, midway between early and late, as the port budgets
# count it
proc insertion_delay {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\[^:\\s\]+):(\\S+) f (\[^:\\s\]+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
        return [expr {($rise_early + $rise_late) / 2.0}]
      }
      if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
        return [expr {($fall_early + $fall_late) / 2.0}]
      }
    }
  }
  fail "no arrival of $clock at [get_full_name $pin] in the $corner corner: [string trim $text]"
}

proc spread {values} {
  if {![llength $values]} {
    return [list 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [format %.3f $low] [format %.3f $mean] [format %.3f $high] \
    [format %.3f [expr {$high - $low}]]]
}

# Skew that the timer reports, uncertainty and reconvergence included
proc timer_skew {clock corner check} {
  with_output_to_variable text {report_clock_skew -$check -clocks $clock -scenes $corner -digits 3}
  if {![regexp "(-?\[0-9.\]+) $check skew" $text -> skew]} {
    fail "no $check skew of $clock in the $corner corner: [string trim $text]"
  }
  return $skew
}

# Report each clock at both corners
set stream [open $report_file.new w]
puts $stream "Clock tree of $level at $stage, $database"
puts $stream "Insertion delay: arrival of the clock's rising edge at the sink pin from the clock port,"
puts $stream "midway between early and late, in ns; skew over registers is the largest minus the smallest"
foreach clock $clocks {
  set kinds [dict get $sinks $clock]
  foreach corner {slow fast} {
    set delays [dict create register {} memory {} partition {} gated {} ungated {}]
    set gated [dict create]
    dict for {kind pins} $kinds {
      foreach pin $pins {
        set delay [insertion_delay $pin $clock $corner]
        dict lappend delays $kind $delay
        if {$kind ne "register"} {
          continue
        }
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[dict exists $gate_of $name]} {
          dict lappend delays gated $delay
          dict lappend gated [dict get $gate_of $name] $delay
        } else {
          dict lappend delays ungated $delay
        }
      }
    }
    set setup_skew [timer_skew $clock $corner setup]
    set hold_skew [timer_skew $clock $corner hold]
    lassign [spread [dict get $delays register]] count low mean high skew

    puts $stream ""
    puts $stream "Clock $clock, corner $corner"
    puts $stream [format "  %-24s %6s %8s %8s %8s %8s" sinks count min mean max skew]
    foreach kind {register memory partition gated ungated} label {
      registers memories partitions "registers behind gates" "other registers"
    } {
      if {$kind in {memory partition} && ![llength [dict get $delays $kind]]} {
        continue
      }
      puts $stream [format "  %-24s %6s %8s %8s %8s %8s" $label {*}[spread [dict get $delays $kind]]]
    }
    puts $stream "  report_clock_skew: setup $setup_skew, hold $hold_skew"
    if {[dict size $gated]} {
      puts $stream [format "  %-44s %9s %8s %8s" gate registers min max]
      foreach gate [lsort -dictionary [dict keys $gated]] {
        lassign [spread [dict get $gated $gate]] gate_count gate_low - gate_high
        puts $stream [format "  %-44s %9d %8s %8s" $gate $gate_count $gate_low $gate_high]
      }
    }
    puts [format "Clock report: %s %s %s %s: %d registers, %d memory and %d partition clock pins, insertion %s/%s/%s ns, skew %s ns (report_clock_skew setup %s, hold %s)" \
      $level $stage $clock $corner $count [llength [dict get $delays memory]] [llength [dict get $delays partition]] \
      $low $mean $high $skew $setup_skew $hold_skew]
    lassign [spread [dict get $delays gated]] gated_count gated_low gated_mean gated_high gated_skew
    lassign [spread [dict get $delays ungated]] other_count other_low other_mean other_high other_skew
    puts [format "Clock report: %s %s %s %s: %d registers behind %d gates, insertion %s/%s/%s ns, skew %s ns; %d others, %s/%s/%s ns, skew %s ns" \
      $level $stage $clock $corner $gated_count [dict size $gated] $gated_low $gated_mean $gated_high $gated_skew \
      $other_count $other_low $other_mean $other_high $other_skew]
  }
}

# Gates that clock no registers, such as the partitions' gates
set others {}
dict for {gate names} $gates {
  set registers 0
  foreach name $names {
    if {[dict get $sink_kind $name] eq "register"} {
      incr registers
    }
  }
  if {!$registers} {
    lappend others "$gate ([llength $names] macro clock pins)"
  }
}
puts $stream ""
puts $stream "Clock gates without registers: [expr {[llength $others] ? [join $others {, }] : {none}}]"
close $stream
file rename -force $report_file.new $report_file
puts "Clock report: [llength $others] clock gates without registers"
puts "Clock report: written $report_file"
