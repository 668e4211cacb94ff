# Power intent check

set level $::env(TOP)
set upf $::env(UPF)

# Read the netlist
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

# Read the power intent. The make rule fails on any message between these two lines.
puts "UPF check: reading $upf"
read_upf -file $upf
puts "UPF check: done reading $upf"
write_upf $::env(UPF_BACK)

# Split a UPF file into its commands, each a Tcl list of words
proc upf_commands {file} {
  set stream [open $file]
  set text [regsub -all {\\\n} [read $stream] " "]
  close $stream
  set commands {}
  set command ""
  foreach line [split $text \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
      continue
    }
    append command $line " "
    if {[info complete $command]} {
      lappend commands [string trim $command]
      set command ""
    }
  }
  if {$command ne ""} {
    error "UPF check: $file ends inside a command"
  }
  return $commands
}

# Options without a value
set flags {-include_scope -update -no_isolation -force_isolation -reuse -illegal}

# Split a command into its name, its plain words and its options, each option a list of values
proc parse_command {command} {
  global flags
  set words [lrange $command 1 end]
  set plain {}
  set options {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string index $word 0] ne "-"} {
      lappend plain $word
    } elseif {$word in $flags} {
      dict lappend options $word 1
    } else {
      incr index
      dict lappend options $word [lindex $words $index]
    }
  }
  return [list [lindex $command 0] $plain $options]
}

# Facts that a command states, in the form in which the reader writes them back
proc command_facts {command} {
  lassign [parse_command $command] name plain options
  set object [join $plain]
  if {$name eq "use_interface_cell"} {
    set facts [list "use_interface_cell $object"]
    foreach strategy [join [dict get $options -strategy]] {
      lappend facts "map_isolation_cell $strategy -domain [dict get $options -domain]"
      foreach cell [join [dict get $options -lib_cells]] {
        lappend facts "map_isolation_cell $strategy -lib_cells $cell"
      }
    }
    return $facts
  }
  if {$name eq "upf_version"} {
    return [list "upf_version $object"]
  }
  set facts {}
  dict for {option values} $options {
    if {$option eq "-update"} {
      continue
    }
    if {$name eq "create_power_domain" && $option eq "-include_scope"} {
      lappend facts "$name $object -elements ."
      continue
    }
    foreach value $values {
      if {$option in {-elements -exclude_elements -ports -supplies -lib_cells}} {
        foreach element $value {
          lappend facts "$name $object $option $element"
        }
      } elseif {$option eq "-state"} {
        lappend facts "$name $object $option [list {*}$value]"
      } else {
        lappend facts "$name $object $option [join $value]"
      }
    }
  }
  if {$facts eq {}} {
    lappend facts "$name $object"
  }
  return $facts
}

set commands [upf_commands $upf]
set written {}
foreach command [upf_commands $::env(UPF_BACK)] {
  foreach fact [command_facts $command] {
    dict set written $fact 1
  }
}

# List what the reader did not keep. The version and the interface cell's own name are known losses.
set known_losses {{upf_version *} {use_interface_cell *}}
set faults 0
foreach command $commands {
  foreach fact [command_facts $command] {
    if {[dict exists $written $fact]} {
      continue
    }
    set known 0
    foreach pattern $known_losses {
      if {[string match $pattern $fact]} {
        set known 1
      }
    }
    if {$known} {
      puts "UPF check: not kept by the reader, as expected: $fact"
    } else {
      puts "UPF check: FAIL not kept by the reader: $fact"
      incr faults
    }
  }
}

# Gather the declared names
set supplies {}
set domains {}
set strategies {}
foreach command $commands {
  lassign [parse_command $command] name plain options
  switch $name {
    create_supply_port - create_supply_net { lappend supplies [lindex $plain 0] }
    create_power_domain { dict set domains [lindex $plain 0] $options }
    set_isolation { dict set strategies [lindex $plain 0] $options }
  }
}

# Find a pin, port, instance or net of the netlist by its flat name
proc design_object {name} {
  global block
  if {[$block findInst $name] ne "NULL" || [$block findBTerm $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    return 1
  }
  set slash [string last / $name]
  if {$slash < 0} {
    return 0
  }
  set inst [$block findInst [string range $name 0 $slash-1]]
  return [expr {$inst ne "NULL" && [$inst findITerm [string range $name $slash+1 end]] ne "NULL"}]
}

# Resolve every name that the file gives, since the reader takes unknown names without a word
set names 0
foreach command $commands {
  lassign [parse_command $command] name plain options
  dict for {option values} $options {
    foreach value $values {
      foreach element $value {
        switch -- $option {
          -elements - -exclude_elements - -isolation_signal {
            set found [expr {$element eq "." || [design_object $element]}]
          }
          -ports - -supplies - -primary_power_net - -primary_ground_net - -isolation_power_net - -isolation_ground_net {
            set found [expr {$element in $supplies || [design_object $element]}]
          }
          -domain {
            set found [dict exists $domains $element]
          }
          -strategy {
            set found [dict exists $strategies $element]
          }
          -lib_cells {
            set found [expr {[get_lib_cells -quiet */$element] ne ""}]
          }
          default {
            continue
          }
        }
        incr names
        if {!$found} {
          puts "UPF check: FAIL $name $option names $element, which $level lacks"
          incr faults
        }
      }
    }
  }
}
puts "UPF check: $names names resolved in $level"

# Logic values of the pins of an instance
proc pin_values {inst} {
  with_output_to_variable text {report_constant [get_cells [$inst getName]]}
  set values {}
  foreach line [split $text \n] {
    if {[llength $line] >= 2} {
      dict set values [lindex $line 0] [lindex $line 1]
    }
  }
  return $values
}

proc is_physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}}]
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Gate inputs that a net feeds, past buffers, inverters and diodes
proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_physical $inst]} {
      continue
    }
    set out [output_iterm $inst]
    if {[is_buffer $inst] && $out ne "NULL"} {
      lappend loads {*}[load_pins [$out getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Value of a Liberty function for the given pin values
proc function_value {function values} {
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]} $function] {
    switch -regexp -- $token {
      {^\*$} { append expression " & " }
      {^\+$} { append expression " | " }
      {^[A-Za-z_]} { append expression [dict get $values $token] }
      default { append expression $token }
    }
  }
  return [expr $expression]
}

# Whether a gate's output stays the same whatever its input pin does, for every value of the
# inputs that are not constant. A clamp folded into a larger gate need not give a constant.
proc blocks {iterm values} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set out [[output_iterm $inst] getMTerm]
  set function [get_property [get_lib_pins */$master/[$out getName]] function]
  set pin [[$iterm getMTerm] getName]
  set free {}
  dict for {name value} $values {
    if {$name ne $pin && $value ni {0 1} && $name ne [$out getName]} {
      lappend free $name
    }
  }
  for {set pattern 0} {$pattern < (1 << [llength $free])} {incr pattern} {
    set inputs $values
    foreach name $free bit [lrange [split [format %016b $pattern] ""] end-[expr {[llength $free] - 1}] end] {
      dict set inputs $name $bit
    }
    dict set inputs $pin 0
    if {[catch {function_value $function $inputs} low]} {
      return 0
    }
    dict set inputs $pin 1
    if {[function_value $function $inputs] != $low} {
      return 0
    }
  }
  return 1
}

proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

# Gate that drives a net, past buffers and inverters
proc driver_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [driver_gate [$input getNet]]
      }
    }
  }
  return NULL
}

# Hold every isolation signal at its active level, then read what the top sees at each partition pin
set isolated 0
dict for {strategy options} $strategies {
  if {[dict exists $options -no_isolation]} {
    continue
  }
  set signal [join [dict get $options -isolation_signal]]
  set level_on [expr {[join [dict get $options -isolation_sense]] eq "low" ? 0 : 1}]
  if {[$block findBTerm $signal] ne "NULL"} {
    set_case_analysis $level_on [get_ports $signal]
  } else {
    set_case_analysis $level_on [get_pins $signal]
  }
  incr isolated
}
if {$isolated} {
  set report [open $::env(UPF_REPORT) w]
  puts $report [format "%-24s %-9s %-22s %-6s %s" Pin Direction Strategy Clamp "Cell (value)"]
  set pins 0
  set cell_names {}
  dict for {domain options} $domains {
    if {![dict exists $options -elements] || [join [dict get $options -elements]] eq "."} {
      continue
    }
    foreach name [join [dict get $options -elements]] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set values [pin_values $inst]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        set direction [expr {[$iterm isOutputSignal] ? "outputs" : "inputs"}]

        # Take the strategy that names the pin, else the one for its direction
        set chosen ""
        dict for {strategy settings} $strategies {
          if {[join [dict get $settings -domain]] ne $domain} {
            continue
          }
          if {[dict exists $settings -elements] && $pin in [join [dict get $settings -elements]]} {
            set chosen $strategy
            break
          }
          if {![dict exists $settings -elements] && $chosen eq ""
              && [dict exists $settings -applies_to]
              && [join [dict get $settings -applies_to]] in [list $direction both]} {
            set chosen $strategy
          }
        }
        if {$chosen eq ""} {
          puts "UPF check: FAIL $pin is covered by no strategy"
          incr faults
          continue
        }
        incr pins
        set settings [dict get $strategies $chosen]
        if {[dict exists $settings -no_isolation]} {
          puts $report [format "%-24s %-9s %-22s %-6s %s" $pin $direction $chosen - "not isolated"]
          continue
        }
        set clamp [join [dict get $settings -clamp_value]]
        set net [$iterm getNet]

        # An input must read the clamp value
        if {$direction eq "inputs"} {
          set value [dict get $values [[$iterm getMTerm] getName]]
          set gate [expr {$net eq "NULL" ? "NULL" : [driver_gate $net]}]
          set cell [expr {$gate eq "NULL" ? "none" : "[plain_name $gate] [[$gate getMaster] getName]"}]
          if {$value ne $clamp} {
            puts "UPF check: FAIL $pin reads $value with $chosen on, not $clamp"
            incr faults
          }
          puts $report [format "%-24s %-9s %-22s %-6s %s (%s)" $pin $direction $chosen $clamp $cell $value]
          if {$gate ne "NULL"} {
            dict lappend cell_names $chosen [plain_name $gate]
          }
          continue
        }

        # Every gate that an output feeds must block it
        set loads [expr {$net eq "NULL" ? {} : [load_pins $net]}]
        if {$loads eq {}} {
          puts $report [format "%-24s %-9s %-22s %-6s %s" $pin $direction $chosen $clamp "no load in $level"]
          continue
        }
        set cells {}
        foreach load $loads {
          set gate [$load getInst]
          set gate_values [pin_values $gate]
          set value [dict get $gate_values [[[output_iterm $gate] getMTerm] getName]]
          if {$value ni {0 1}} {
            set value [expr {[blocks $load $gate_values] ? "blocked" : $value}]
          }
          lappend cells "[plain_name $gate] [[$gate getMaster] getName] ($value)"
          if {$value ni {0 1 blocked}} {
            puts "UPF check: FAIL $pin reaches [plain_name $gate], which passes it with $chosen on"
            incr faults
          }
          dict lappend cell_names $chosen [plain_name $gate]
        }
        puts $report [format "%-24s %-9s %-22s %-6s %s" $pin $direction $chosen $clamp [join $cells ", "]]
      }
    }
  }
  close $report
  puts "UPF check: $pins partition pins covered by a strategy"
  dict for {strategy names} $cell_names {
    set own [llength [lsearch -all -glob $names u_iso*]]
    puts "UPF check: $strategy acts through [llength $names] cells, [expr {[llength $names] - $own}] under names other than ofp_iso's"
  }
}

if {$faults} {
  error "UPF check: $faults faults in $upf"
}
puts "UPF check: $upf passes on $level"
