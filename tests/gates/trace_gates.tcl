# Clock gate trace

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
set block [ord::get_db_block]
puts "Gates: $::env(TOP) from $::env(NETLISTS)"

set failures 0
set shown_limit 20
proc fault {message} {
  incr ::failures
  if {$::failures <= $::shown_limit} {
    puts "FAIL $message"
  }
}
proc finish {} {
  if {$::failures > $::shown_limit} {
    puts "FAIL [expr {$::failures - $::shown_limit}] more faults not shown"
  }
  if {$::failures > 0} {
    puts "Gates: FAIL, $::failures faults"
    exit 1
  }
}

# Cells a gated clock passes
set through {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set depth_limit 12

proc passes_through {master} {
  foreach pattern $::through {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Read the groups
set groups {}
foreach entry [regexp -all -inline {\S+} $::env(GATE_GROUPS)] {
  set fields [split $entry :]
  if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 2]] \
      || ![string is integer -strict [lindex $fields 3]]} {
    fault "group '$entry' is not name:pattern:gates:registers"
    continue
  }
  lassign $fields name pattern gates registers
  dict set groups $name [dict create pattern "^(?:$pattern)\$" gates $gates registers $registers found {}]
}
if {[dict size $groups] == 0} {
  fault "no group to check"
}

# Read the presets
set presets {}
if {[info exists ::env(GATE_PRESETS)]} {
  foreach entry [regexp -all -inline {\S+} $::env(GATE_PRESETS)] {
    if {![regexp {^(.+)=([01])$} $entry -> pattern value]} {
      fault "preset '$entry' is not pattern=value"
      continue
    }
    lappend presets [list "^(?:$pattern)\$" $value]
  }
}

# Read the chain table
if {[catch {open $::env(CHAIN_FILE)} stream]} {
  fault "can't read the chain table $::env(CHAIN_FILE)"
  finish
}
set flop_index {}
set flop_names {}
set flop_count 0
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[catch {llength $line} fields] || $fields != 5 || [llength [lindex $line 3]] != [lindex $line 1]} {
    fault "$::env(CHAIN_FILE):$number can't be read as a chain"
    continue
  }
  foreach name [lindex $line 3] {
    dict set flop_index $name $flop_count
    lappend flop_names [plain $name]
    incr flop_count
  }
}
close $stream
puts "Gates: $flop_count flops on the chains of $::env(CHAIN_FILE)"
if {$flop_count == 0} {
  fault "no flop in the chain table"
}
finish

# Follow a gated clock through buffers to the clock pins it reaches. The registers behind a second gate
# belong to that gate, and memories are counted apart.
proc clock_loads {net} {
  set registers {}
  set gates {}
  set macros {}
  set others {}
  set visited [dict create [$net getId] 1]
  set queue [list [list $net 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted depth
    foreach bterm [$net getBTerms] {
      lappend others "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [regexp {^sg13g2_(s?df)} $master]} {
        lappend registers [list $inst $inverted]
        continue
      }
      if {$pin eq "CLK" && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        continue
      }
      # Skip the router's antenna diodes, which load a clock net and pass nothing on
      if {[string match sg13g2_antennanp* $master]} {
        continue
      }
      if {$depth >= $::depth_limit || ![passes_through $master]} {
        lappend others "[plain [$inst getName]] ($master) pin $pin"
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set next [$output getNet]
        if {[dict exists $visited [$next getId]]} {
          continue
        }
        dict set visited [$next getId] 1
        set flip [string match sg13g2_inv_* $master]
        lappend queue [list $next [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
      }
    }
  }
  return [list $registers $gates $macros $others]
}

# Find the gates and their registers
set gates {}
set gated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm GATE] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set cell [plain [$inst getName]]
  regsub {[./]u_cell$} $cell {} name
  set output [$inst findITerm GCLK]
  set registers {}
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fault "gate $name drives no net"
  } else {
    lassign [clock_loads [$output getNet]] loads nested macros others
    if {[llength $nested] > 0 || [llength $macros] > 0} {
      puts "Gates: gate $name also clocks [llength $nested] gates and [llength [lsort -unique $macros]] memories"
    }
    foreach other $others {
      fault "gate $name reaches $other, which is no register, gate or memory clock"
    }
    foreach load $loads {
      lassign $load register inverted
      set register_name [$register getName]
      if {$inverted} {
        fault "gate $name reaches [plain $register_name] through an odd number of inverters"
      }
      if {![dict exists $flop_index $register_name]} {
        fault "gate $name reaches [plain $register_name], which is on no chain"
        continue
      }
      set index [dict get $flop_index $register_name]
      if {[dict exists $gated $index]} {
        fault "[plain $register_name] is reached by two gates"
        continue
      }
      dict set gated $index [llength $gates]
      lappend registers $index
    }
  }
  set group ""
  dict for {group_name fields} $groups {
    if {[regexp [dict get $fields pattern] $name]} {
      set group $group_name
      break
    }
  }
  if {$group ne ""} {
    dict set groups $group found [concat [dict get $groups $group found] [llength $gates]]
  }
  lappend gates [dict create name $name cell $inst group $group registers $registers]
}
puts "Gates: [llength $gates] clock gates, [dict size $gated] registers behind them"

# Compare the groups with the plan
set group_names [dict keys $groups]
foreach group $group_names {
  set fields [dict get $groups $group]
  set found [dict get $fields found]
  set registers 0
  foreach gate $found {
    set count [llength [dict get [lindex $gates $gate] registers]]
    if {$count == 0} {
      fault "group $group: gate [dict get [lindex $gates $gate] name] has no register"
    }
    incr registers $count
  }
  puts "Gates: group $group, [llength $found] gates of [dict get $fields gates], $registers registers of [dict get $fields registers]"
  if {[llength $found] != [dict get $fields gates] || $registers != [dict get $fields registers]} {
    fault "group $group has [llength $found] gates and $registers registers, expected [dict get $fields gates] and [dict get $fields registers]"
  }
}
set other_gates 0
set other_registers 0
foreach gate $gates {
  if {[dict get $gate group] eq ""} {
    incr other_gates
    incr other_registers [llength [dict get $gate registers]]
  }
}
puts "Gates: $other_gates gates in no checked group, $other_registers registers behind them, shift checked only"

# Find the preset flops
set preset_flops [lrepeat $flop_count 0]
set preset_values [lrepeat $flop_count 0]
foreach preset $presets {
  lassign $preset pattern value
  set matched 0
  set index 0
  foreach name $flop_names {
    if {[regexp $pattern $name]} {
      lset preset_flops $index 1
      lset preset_values $index $value
      incr matched
    }
    incr index
  }
  puts "Gates: preset $value on $matched flops matching $pattern"
  if {$matched == 0} {
    fault "preset pattern $pattern matches no flop"
  }
}

# Write the gate table
set stream [open $::env(GATE_FILE) w]
puts $stream "# Written by tests/gates/trace_gates.tcl from $::env(NETLISTS)"
foreach gate $gates {
  set group [dict get $gate group]
  puts $stream [list [dict get $gate name] [expr {$group eq "" ? "-" : $group}] \
                  [lmap index [dict get $gate registers] {expr {$index}}]]
}
close $stream

# Turn a flat instance name into a reference below the bench's dut instance
proc bench_path {name} {
  set parts [split [regsub -all {([^\\])/} $name "\\1\x01"] "\x01"]
  set path dut
  foreach part $parts {
    set part [plain $part]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $part]} {
      append path .$part
    } else {
      append path ".\\$part "
    }
  }
  return $path
}

# Write the bench's include
set gate_group [lmap gate $gates {
  set group [dict get $gate group]
  expr {$group eq "" ? -1 : [lsearch -exact $group_names $group]}
}]
set flop_gate [lrepeat $flop_count -1]
dict for {index gate} $gated {
  lset flop_gate $index $gate
}
set stream [open $::env(GATE_INCLUDE) w]
puts $stream "// Written by tests/gates/trace_gates.tcl from $::env(NETLISTS)"
puts $stream "localparam int GROUPS = [llength $group_names];"
puts $stream "localparam string GROUP_NAMES \[GROUPS\] = '{[join [lmap group $group_names {format {"%s"} $group}] {, }]};"
puts $stream "localparam int GATES = [llength $gates];"
puts $stream "localparam string GATE_NAMES \[GATES\] = '{"
puts $stream [join [lmap gate $gates {format {  "%s"} [dict get $gate name]}] ",\n"]
puts $stream "};"
puts $stream "localparam int GATE_GROUP \[GATES\] = '{[join $gate_group {, }]};"
puts $stream "localparam bit \[$flop_count-1:0\] PRESET_FLOPS = ${flop_count}'b[join [lreverse $preset_flops] {}];"
puts $stream "localparam bit \[$flop_count-1:0\] PRESET_VALUES = ${flop_count}'b[join [lreverse $preset_values] {}];"
puts $stream "localparam int FLOP_GATE \[$flop_count\] = '{"
for {set first 0} {$first < $flop_count} {incr first 32} {
  set tail [expr {$first + 32 < $flop_count ? "," : ""}]
  puts $stream "  [join [lrange $flop_gate $first [expr {$first + 31}]] {, }]$tail"
}
puts $stream "};"
# A force on a cell's input pin reaches the whole net that drives it, and the SCE nets are shared, so the
# tasks force the pin's own copy inside the kit's cell model
foreach {task release pin value} {force_enable release_enable delayed_GATE 1'b1 tie_test_enable release_test_enable delayed_SCE 1'b0} {
  foreach {name action} [list $task "force %s.$pin = $value" $release "release %s.$pin"] {
    puts $stream "task automatic ${name}(int gate);"
    puts $stream "  case (gate)"
    set index 0
    foreach gate $gates {
      puts $stream "    $index: [format $action [bench_path [[dict get $gate cell] getName]]];"
      incr index
    }
    puts $stream "    default: ;"
    puts $stream "  endcase"
    puts $stream "endtask"
  }
}
close $stream

finish
puts "Gates: PASS"
