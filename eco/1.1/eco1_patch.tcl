package require json

read_db $::env(INPUT_ODB)
set reports $::env(REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $reports
set changes [open $reports/changes.rpt w]

proc change {line} {
  puts "ECO1: $line"
  puts $::changes $line
}

# CORNERS AND PARASITICS
# The 1.0 extraction gives every unchanged net; the new nets are timed without wire until the
# route, and the judge sessions after it time the extracted result.
source [file dirname [info script]]/corners.tcl
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.0E-10
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.0E-10
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

proc timing_summary {title} {
  foreach corner {slow fast} {
    set line [format "%-5s setup WNS %7.1f ps   hold WNS %7.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
    change "timing $title: $line"
  }
}

# START
# Fill comes out first and goes back last. Every cell's master, place and orientation is kept,
# so that what moved or changed can be listed at the end.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
change "start: [dict size $start_cells] cells without fill in $::env(INPUT_ODB)"
timing_summary "of 1.0"
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
global_route -start_incremental

# FUNCTIONAL PATCH
# The patch names the cells to copy from the patched netlist and, for every other net of the
# changed cones, the net of this database that computes the same function. A net that exists only
# in the complement gets an inverter. Names from a netlist escape their brackets in the database,
# except on bus bits.
set file [open $::env(CONES)]
set patch [dict get [json::json2dict [read $file]] patch]
close $file

proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list [string map {"\[" "\\\[" "\]" "\\\]"} $name] $name] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "ECO1: no [string tolower $kind] $name in the database"
}

set new_cells {}
set new_nets {}
set isolating {}
set ties {}

# An existing net feeds the copied cells through a buffer or inverter of its own, placed at the
# net's driver. Tapped directly, a register output that also starts a critical path took the new
# wire's load and lost 36 ps of setup at SS (run r10).
proc isolated {name master prefix} {
  set key [list $name $master]
  if {![dict exists $::isolating $key]} {
    set block [ord::get_db_block]
    set index [dict size $::isolating]
    set net [find_named Net $name]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $cell setLocation {*}[[$iterm getInst] getLocation]
        $cell setPlacementStatus PLACED
      }
    }
    lappend ::new_cells $cell
    lappend ::isolating_cells $cell
    dict set ::isolating $key $output
  }
  return [dict get $::isolating $key]
}
set isolating_cells {}
proc reference_net {reference} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $reference kind name
  switch $kind {
    new {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $block eco1_net_[dict size $::new_nets]]
      }
      return [dict get $::new_nets $name]
    }
    db {
      return [isolated $name BUFx2_ASAP7_75t_R eco1_iso]
    }
    db_inverted {
      return [isolated $name INVx1_ASAP7_75t_R eco1_inv]
    }
    constant {
      if {![dict exists $::ties $name]} {
        set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set tie [odb::dbInst_create $block [$db findMaster $master] eco1_tie_$name]
        set output [odb::dbNet_create $block eco1_tie_net_$name]
        [$tie findITerm [expr {$name ? "H" : "L"}]] connect $output
        lappend ::new_cells $tie
        dict set ::ties $name $output
      }
      return [dict get $::ties $name]
    }
  }
  error "ECO1: unknown net reference $reference"
}

set index 0
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "ECO1: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master eco1_cell_$index]
  incr index
  lappend new_cells $inst
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}

# ENDPOINTS
# Each changed endpoint moves to its new source, and the gates that then drive nothing are
# removed back to the registers, macros and ports. Nets that lose a pin keep a stub of wire, so
# they are routed again too.
set removed {}
set touched {}
proc sweep {net} {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend ::removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    foreach input [lsort -unique $inputs] {
      dict set ::touched [$input getName] 1
      sweep $input
    }
  }
  odb::dbNet_destroy $net
}

foreach endpoint [dict get $patch endpoints] {
  set iterm [[find_named Inst [dict get $endpoint inst]] findITerm [dict get $endpoint pin]]
  set old [$iterm getNet]
  set source [reference_net [dict get $endpoint source]]
  if {$source eq $old} {
    error "ECO1: [dict get $endpoint inst]/[dict get $endpoint pin] already has its new source"
  }
  $iterm disconnect
  $iterm connect $source
  change "endpoint [dict get $endpoint inst]/[dict get $endpoint pin] from [$old getName] to [$source getName]"
  dict set touched [$old getName] 1
  sweep $old
}
foreach entry [lsort -index 0 $removed] {
  change "removed [lindex $entry 0] ([lindex $entry 1])"
}

# PLACES OF THE NEW CELLS
# Each new cell starts at the mean of the pins it connects to, placed cells first, so that the
# cone settles between its leaves and endpoints. Legalization comes after hold repair.
proc pin_mean {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
      lassign [$neighbour getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
      incr count
    }
  }
  return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : ""}]
}

set placed {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells || $inst in $isolating_cells} {
    dict set placed $inst 1
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    if {$inst in $isolating_cells} continue
    set location [pin_mean $inst $placed]
    if {$location ne ""} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "ECO1: [$inst getName] connects to no placed cell"
  }
  change "added [$inst getName] ([[$inst getMaster] getName])"
}
global_connect
timing_summary "after the functional patch"

# HOLD REPAIR
# Hold is repaired to the target plus a guard for the new wires, at both corners, and may not
# cost setup below zero. Only new cells and buffers are added, so the clock trees stay as 1.0
# built them.
set hold_target_ps $::env(HOLD_TARGET_PS)
set hold_repair_ps [expr {$hold_target_ps + $::env(HOLD_GUARD_PS)}]
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
repair_timing -hold -hold_margin $hold_repair_ps -verbose
timing_summary "after hold repair"

# LEGALIZATION
# Cells that hold repair added or resized are released, everything else stays locked.
set released {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend released $inst
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend released $inst
    change "resized $name from [lindex [dict get $start_cells $name] 0] to [[$inst getMaster] getName]"
  }
}
foreach inst $released {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {[lsearch -exact $new_cells $inst] < 0} {
      change "added $name ([[$inst getMaster] getName]) by hold repair"
    }
  } elseif {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    error "ECO1: $name moved, although it was locked"
  }
}
check_placement -verbose
timing_summary "after legalization"

# CHANGED NETS
# The wires of every net with a new, removed or resized pin are destroyed, and only those are
# routed again.
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} {
    dict set routed_nets [$net getName] $net
  }
}
foreach inst $released {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set routed_nets [$net getName] $net
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set routed_nets $name $net
  }
}
dict for {name net} $routed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
foreach name [lsort [dict keys $routed_nets]] {
  change "net to route: $name"
}
change "[dict size $routed_nets] nets to route"

# OUTPUT
write_db $::env(OUTPUT_ODB)
close $changes
