# ROUTED DATABASE READ BACK INTO THE ROUTER
# A routed database goes through the detailed router's first pass with nothing changed. Every
# net keeps its wires, so the pass only checks them, and each marker it leaves is a difference
# between the database and the router's own view of it.
read_db $::env(INPUT_ODB)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]

if {[info exists ::env(REMOVE_FILL)] && $::env(REMOVE_FILL)} {
  remove_fillers
}
# READBACK_PINS names pins (INSTANCE/PIN) whose nets lose their wires first, such as those the
# router reports without an access point.
if {[info exists ::env(READBACK_PINS)]} {
  foreach name [split [string trim $::env(READBACK_PINS)]] {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "Readback: no instance for $name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "Readback: wires of [$net getName] destroyed, for $name"
  }
}
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    incr routed
  }
}
puts "Readback: $routed nets with wires, $unrouted without"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 0 -verbose 1
