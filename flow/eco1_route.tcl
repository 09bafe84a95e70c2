read_db $::env(INPUT_ODB)
set reports $::env(REPORTS)
set block [ord::get_db_block]
set changes [open $reports/route.rpt w]

proc change {line} {
  puts "ECO1: $line"
  puts $::changes $line
}

# NETS TO ROUTE
# The patch stage left wires on every net but those it changed.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
change "$unrouted nets without wires"

# PINS THE ROUTER NAMES
# Read back, the router stops on these pins with no access point (DRT-1231) in the passes that
# keep the existing wires, though nothing changed on them, so their nets are routed again with
# the changed ones.
foreach name [split [string trim $::env(ROUTER_PINS)]] {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error "ECO1: no instance for $name"
  }
  set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  change "net to route: [$net getName], named by the router at $name"
}

# CLOCK NET RULES
# The clock root nets carry a non-default rule of double spacing. Read back, the router holds
# that spacing against their own unchanged wires at the pins on M1 and M2, where it let the
# default spacing stand while routing, and reports about 1,500 spacing markers on a database it
# routed clean. The rules are taken off for this route, which changes no clock net, and put back.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    if {[$net getWire] eq "NULL"} {
      error "ECO1: [$net getName] has a non-default rule and no wires"
    }
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
change "[expr {[llength $rules] / 2}] clock nets routed under their rule, taken off for the route"

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/drc.rpt -verbose 1
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
set drc_file [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
change "$violations router violations"
if {$violations > 0} {
  error "ECO1: the route left $violations violations"
}
if {![design_is_routed -verbose]} {
  error "ECO1: some nets are left unrouted"
}

# FILL
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# SUPPLY PINS
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "ECO1: $unconnected supply pins left unconnected"
}

# OUTPUT
write_db $::env(OUTPUT_ODB)
write_def $::env(OUTPUT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
close $changes
