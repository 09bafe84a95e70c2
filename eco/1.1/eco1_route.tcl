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
# routed clean. The rules are taken off for this route and put back after it. With the rule off,
# the router writes every clock net out again as default-width segments, so each one's wire is
# first copied into a wire of the block that no net owns; after the route, a clock net whose
# shapes are unchanged gets its copy back, and with it 1.0's wire and rule.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "ECO1: [$net getName] has a non-default rule and no wires"
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    if {[wire_shapes $copy] ne [wire_shapes $wire]} {
      error "ECO1: the copy of [$net getName]'s wire differs from it"
    }
    lappend rules $net $rule $copy
    $net setNonDefaultRule NULL
  }
}
change "[expr {[llength $rules] / 3}] clock nets routed under their rule, taken off for the route"

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/drc.rpt -verbose 1
set kept 0
foreach {net rule copy} $rules {
  $net setNonDefaultRule $rule
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $copy]} {
    odb::dbWire_destroy $wire
    $copy attach $net
    incr kept
  } else {
    odb::dbWire_destroy $copy
    change "clock net rerouted by the router: [$net getName]"
  }
}
change "$kept clock nets unchanged by the router keep their 1.0 wires"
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
