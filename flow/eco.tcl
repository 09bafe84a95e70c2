read_db $::env(INPUT_ODB)
set reports $::env(REPORTS)
set block [ord::get_db_block]

# CORNERS AND PARASITICS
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
source [file dirname [info script]]/../scripts/clock_report.tcl
source [file dirname [info script]]/../scripts/unique_net_names.tcl
source [file dirname [info script]]/eco_route.tcl

# OUTPUTS
# The extraction is written afresh on every path out of this stage, since the final net names
# are set only here.
proc write_outputs {} {
  unique_net_names [ord::get_db_block]
  write_db $::env(OUTPUT_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(OUTPUT_SPEF)
}

proc timing_summary {title path} {
  set file [open $path a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-5s setup WNS %7.1f TNS %10.1f   hold WNS %7.1f TNS %10.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts "Timing $title: $line"
    puts $file "$title: $line"
  }
  close $file
}

file delete $reports/timing.rpt
timing_summary "before the ECO" $reports/timing.rpt

# MISSES
# Hold is repaired to the release's hold target plus a guard for the difference between this
# extraction and sign-off's, and setup to 0 ps, at both corners. A database that meets both keeps
# its cells and wires, and so does one that clock swaps bring there.
set hold_margin [expr {($::env(HOLD_TARGET_PS) + $::env(HOLD_GUARD_PS)) * 1e-12}]
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]

# ECO_FORCE_HOLD_BUFFERS asks for that many hold buffers on real endpoints whatever the slack, so
# that the buffer path and its incremental route can be proven on a database that needs no repair.
set forced_buffers [expr {[info exists ::env(ECO_FORCE_HOLD_BUFFERS)] ? $::env(ECO_FORCE_HOLD_BUFFERS) : 0}]
if {$forced_buffers > 0} {
  puts "ECO: $forced_buffers hold buffers forced"
} elseif {$setup_worst >= 0 && $hold_worst >= $hold_margin} {
  puts "ECO: nothing to repair"
  write_outputs
  exit
}

# CAPTURE CLOCK SWAPS
# A hold miss is first met by moving a buffer or clock gate on the capture register's own clock
# path down in threshold voltage, from the leaf upwards, so that the register is clocked a few ps
# earlier. The flavours share footprint and pins, so no wire changes. A swap stays only if the
# endpoint gains and no corner's worst setup or hold slack falls below its margin or its value
# before the swap.
proc vt_step_down {master_name} {
  if {[regexp {^((BUF|ICG).*)_ASAP7_75t_(R|L)$} $master_name -> base family vt]} {
    return [expr {$vt eq "R" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_SL"}]
  }
  return ""
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return "NULL"
}

proc corner_worst {} {
  set worst {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      lappend worst [expr {1e12 * [sta::worst_slack_scene $corner $delay]}]
    }
  }
  return $worst
}

proc endpoint_hold {pin} {
  return [get_property $pin slack_min]
}

set db [ord::get_db]
set hold_target [expr {1e12 * $hold_margin}]
sta::delays_invalid
set misses {}
set hold_margin_ps [expr {1e12 * $hold_margin}]
foreach end [find_timing_paths -path_delay min -slack_max $hold_margin_ps \
    -group_path_count 200 -endpoint_path_count 1] {
  lappend misses [get_property $end endpoint]
}
puts "ECO: [llength $misses] hold endpoints under the margin"
set clock_swaps 0
foreach pin $misses {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set clock_iterm "NULL"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set clock_iterm $iterm
    }
  }
  if {$clock_iterm eq "NULL"} continue
  set cell [clock_driver $clock_iterm]
  for {set level 0} {$level < 3 && $cell ne "NULL"} {incr level} {
    while {[endpoint_hold $pin] < $hold_margin_ps} {
      set master [$cell getMaster]
      set twin [vt_step_down [$master getName]]
      if {$twin eq ""} break
      set before [corner_worst]
      set slack_before [endpoint_hold $pin]
      $cell swapMaster [$db findMaster $twin]
      sta::delays_invalid
      set after [corner_worst]
      set kept [expr {[endpoint_hold $pin] > $slack_before}]
      foreach old $before new $after margin [list 0 $hold_target 0 $hold_target] {
        if {$new < min($old, $margin)} {
          set kept 0
        }
      }
      if {!$kept} {
        $cell swapMaster $master
        sta::delays_invalid
        break
      }
      incr clock_swaps
      puts [format "ECO: %s to %s for %s, %.1f to %.1f ps" [$cell getName] $twin [get_full_name $pin] \
        $slack_before [endpoint_hold $pin]]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    set cell [expr {$input eq "NULL" ? "NULL" : [clock_driver $input]}]
  }
}
puts "ECO: $clock_swaps clock cells swapped"
sta::delays_invalid
if {$forced_buffers == 0 && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= $hold_margin} {
  timing_summary "after the clock swaps" $reports/timing.rpt
  puts "ECO: met by clock swaps alone, no wire changes"
  write_outputs
  exit
}

# REPAIR
# Only new and resized cells may move, so every cell is locked while the repair runs and the
# changed ones are released for legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# FORCED HOLD BUFFERS
# The endpoints with the least hold slack at FF among those with 150 ps of setup slack at SS, one
# each on a register's data pin, so that the added delay costs no setup.
set forced_pins {}
if {$forced_buffers > 0} {
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $end endpoint]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin slack_max] < 150} continue
    lappend forced_pins $pin
    if {[llength $forced_pins] == $forced_buffers} break
  }
  if {[llength $forced_pins] < $forced_buffers} {
    error "ECO: only [llength $forced_pins] endpoints qualify for a forced hold buffer"
  }
  set index 0
  foreach pin $forced_pins {
    incr index
    set before_slack [get_property $pin slack_min]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    puts [format "ECO: eco_hold_%d before %s, hold %.1f ps" $index [get_full_name $pin] $before_slack]
  }
}
repair_timing -hold -hold_margin [expr {1e12 * $hold_margin}] -verbose
# On the routed database, setup is repaired by sizing, threshold voltage and pin swaps only. A
# buffering move rebuilds a net from its global route, which failed there (RSZ-0074, run r15).
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

# Spares keep their master and place whatever the repair did.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] &&
      [lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    error "ECO: the repair resized spare [$inst getName]"
  }
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && $inst ni $changed} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
puts "ECO: [llength $changed] new or resized cells"

# CHANGED NETS
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {[dict exists $before $name] && \
    [lindex [dict get $before $name] 1] ne [$inst getLocation]}]
  if {$inst in $changed || $moved} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
}
puts "ECO: [dict size $nets] nets changed"
global_route -end_incremental

# WIRES
# Only the changed nets lose their wires and are routed again. The nets of the pins that the
# router names without an access point (DRT-1231) when it reads this database back go with them.
set routed 0
dict for {name net} $nets {
  set wire [$net getWire]
  # A clock net reaches this list through a buffer swapped to another threshold voltage, whose
  # footprint and pins are the same, so its wire stays.
  if {[$net getNonDefaultRule] ne "NULL"} continue
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed
  }
}
puts "ECO: $routed nets to route again"
foreach net [eco_router_pin_nets $::env(ROUTER_PINS)] {
  puts "ECO: net to route: [$net getName], named by the router"
}

# DETAILED ROUTE
eco_route_changed $reports "ECO"
global_connect
write_outputs

# REPORTS
if {[catch {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OUTPUT_SPEF)
  }
  timing_summary "after the ECO" $reports/timing.rpt
  if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    puts "ERROR ECO: a timing miss after the route"
  }
  foreach pin $forced_pins {
    puts [format "ECO: forced endpoint %s, hold %.1f ps, setup %.1f ps" [get_full_name $pin] \
      [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      > $reports/hold_$corner.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
      > $reports/setup_$corner.rpt
  }
} message]} {
  puts "ERROR reports stopped: $message"
}
