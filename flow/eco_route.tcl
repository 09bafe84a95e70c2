# ROUTE OF CHANGED NETS
# Shared by the ECO stage and the metal-only changes: the nets without wires are routed, every
# other wire stays. Read back, the router holds the double spacing of the clock root nets' rule
# against their own unchanged wires at the M1 and M2 pins, where it let the default spacing stand
# while routing, and reports about 1,500 spacing markers on a database it routed clean (run r10).
# The rules are therefore taken off for the route and put back after it. With the rule off the
# router writes every clock net out again with default-rule segments, so each one's wire is first
# copied into a wire of the block that no net owns, and a clock net whose shapes the router left
# unchanged gets its copy back, with its rule.

proc eco_wire_shapes {wire} {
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

# The nets of pins given as instance/pin, with their wires taken off. The router stops on such
# pins (DRT-1231) in the passes that keep the existing wires, though nothing changed on them.
proc eco_router_pin_nets {pins} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [split [string trim $pins]] {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "ECO route: no instance for $name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets $net
  }
  return $nets
}

proc eco_route_changed {reports tag} {
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "$tag: $unrouted nets without wires"

  # CLOCK NET RULES
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "$tag: [$net getName] has a non-default rule and no wires"
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    if {[eco_wire_shapes $copy] ne [eco_wire_shapes $wire]} {
      error "$tag: the copy of [$net getName]'s wire differs from it"
    }
    lappend rules $net $rule $copy
    $net setNonDefaultRule NULL
  }
  puts "$tag: [expr {[llength $rules] / 3}] clock nets under their rule, taken off for the route"

  # DETAILED ROUTE
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  set kept 0
  foreach {net rule copy} $rules {
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    if {$wire ne "NULL" && [eco_wire_shapes $wire] eq [eco_wire_shapes $copy]} {
      odb::dbWire_destroy $wire
      $copy attach $net
      incr kept
    } else {
      odb::dbWire_destroy $copy
      puts "$tag: clock net rerouted by the router: [$net getName]"
    }
  }
  puts "$tag: $kept clock nets unchanged by the router keep their wires"
  set drc_file [open $reports/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
  close $drc_file
  puts "$tag: $violations router violations"
  if {$violations > 0} {
    error "$tag: the route left $violations violations"
  }
  if {![design_is_routed -verbose]} {
    error "$tag: some nets are left unrouted"
  }
}
