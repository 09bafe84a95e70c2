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

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/drc.rpt -verbose 1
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
