# Hand-off netlist, parasitics and constraints check

set level $::env(TOP)
set handoff $::env(HANDOFF)
set netlist $::env(NETLIST)
set faults 0

proc fault {message} {
  global faults
  puts "Check netlist: FAIL $message"
  incr faults
}

# Link the netlist
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $level
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set physical 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    incr physical
  }
}
set supplies [lsort [lmap name $::env(SUPPLIES) {
  expr {[$block findBTerm $name] ne "NULL" ? $name : [continue]}
}]]
puts "Check netlist: $netlist links, $cells cells, $physical physical, supply ports [join $supplies {, }]"
if {$::env(PHYSICAL) && ($physical == 0 || $supplies ne [lsort $::env(SUPPLIES)])} {
  fault "$netlist should hold the physical cells and the supply ports $::env(SUPPLIES)"
}
if {!$::env(PHYSICAL) && ($physical != 0 || $supplies ne {})} {
  fault "$netlist should hold neither physical cells nor supply ports"
}

# Read each corner's parasitics. A driver may lack them only on a supply or on a net without loads.
# The make rule fails on any message of the reader between the two marker lines.
foreach corner $::env(SPEF_CORNERS) {
  set spef $handoff/${level}_$corner.spef
  puts "Check netlist: reading $spef"
  read_spef $spef
  puts "Check netlist: done reading $spef"
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fault "no annotation count after $spef"
    continue
  }
  set unloaded 0
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {$name in $supplies || $name in $::env(SUPPLIES)} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] <= 1} {
      incr unloaded
      continue
    }
    fault "driver $name has no parasitics in $spef"
  }
  if {$partial} {
    fault "$partial drivers are partly annotated by $spef"
  }
  puts "Check netlist: $corner parasitics, $missing drivers without, $unloaded of them on nets without loads"
}

# Read each mode's constraints
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
  puts "Check netlist: $sdc reads, [llength [all_clocks]] clocks"
}

if {$faults} {
  error "Check netlist: $faults faults in $netlist"
}
puts "Check netlist: $netlist passes"
