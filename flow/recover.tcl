read_db $::env(INPUT_ODB)
set reports $::env(REPORTS)

# CORNERS
source [file dirname [info script]]/corners.tcl

# PARASITICS
# The routed wires come from the detailed route's extraction. This session extracts nothing,
# so the database it writes keeps the router's patches. The SPEF is read again after the SDC,
# whose port loads are otherwise timed without it.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
# Scan enable is left free in the flow, so that the shift paths get hold repair and the enable
# gets its buffer tree. Its setup counts only in scan shift at 100 MHz, so it is not timed here.
# Sign-off holds the enable at 0 or 1 in each mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
set block [ord::get_db_block]
source [file dirname [info script]]/../scripts/clock_report.tcl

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

proc vt_mix {} {
  array set count {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      incr count($vt)
    }
  }
  set total [expr {$count(R) + $count(L) + $count(SL)}]
  return [format "RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" \
    [expr {100.0 * $count(R) / $total}] [expr {100.0 * $count(L) / $total}] \
    [expr {100.0 * $count(SL) / $total}] $total]
}

file delete $reports/timing.rpt $reports/clock_tree.rpt
timing_summary "after detailed route" $reports/timing.rpt
clock_tree_report "after detailed route" $reports/clock_tree.rpt
puts "Threshold voltages before recovery: [vt_mix]"

# CANDIDATES
# Standard cells below RVT that neither drive nor take a clock, since a flip-flop's clock pin
# loads the tree and moves every register on its leaf. Each swap goes one step up, SLVT to LVT
# or LVT to RVT. The flavours share one footprint and pin layout, so the routing stays as it is.
proc vt_step_up {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $master_name -> base vt]} {
    return [expr {$vt eq "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]
  }
  return ""
}

# Each candidate keeps its output pins and its neighbours' output pins: those that drive its
# inputs, whose delay follows the input capacitance, and those of the cells it drives, whose
# output slew follows the worst slew at any of their inputs.
proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  if {[vt_step_up [[$inst getMaster] getName]] eq ""} continue
  set name [$inst getName]
  set neighbours {}
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[sta::is_clock [sta::find_pin $name/[[$iterm getMTerm] getName]]]} {
      set clocked 1
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other isOutputSignal] != [$iterm isOutputSignal]} {
        lappend neighbours {*}[output_pins $other_inst]
      }
    }
  }
  set outputs [output_pins $inst]
  if {!$clocked && [llength $outputs] > 0} {
    dict set candidates $name [list $outputs [lsort -unique $neighbours]]
  }
}
puts "Recovery: [dict size $candidates] candidate cells"

# Timing is computed afresh before every decision. After a few thousand master swaps and
# swaps back, the incremental update was seen to report setup slack 200 ps off.
proc retime {} {
  sta::delays_invalid
  sta::worst_slack_cmd max
}

# Worst setup slack over a list of pins, at either corner.
proc worst_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack and total negative slack of each corner, setup and hold, in ps.
proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      dict set slacks $corner $delay wns [expr {1e12 * [sta::worst_slack_scene $corner $delay]}]
      dict set slacks $corner $delay tns \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]}]
    }
  }
  return $slacks
}

# LEAKAGE RECOVERY
# Rounds at falling slack thresholds. A round swaps every candidate above its threshold, then
# takes back each swapped cell that now sits on a path under the setup margin, or next to one,
# until none is left. A round is taken back whole if any corner, setup or hold, then falls below
# its worst slack or the margin, or loses over 0.1% of its total negative slack. The tolerance is
# there because slews merging at the cells' inputs still move a few violating paths slightly.
set setup_margin 3.0
set hold_margin 3.0
retime
set baseline [corner_slacks]
foreach threshold {200 150 100 75 50 40 30 20 15 10} {
  retime
  set chosen {}
  dict for {name pins} $candidates {
    lassign $pins outputs neighbours
    if {[worst_slack $outputs] > $threshold && [worst_slack $neighbours] > $setup_margin} {
      lappend chosen $name
    }
  }
  set swapped {}
  foreach name $chosen {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    dict set swapped $name $master
    $inst swapMaster [$db findMaster [vt_step_up [$master getName]]]
  }

  set reverted 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    retime
    set culprits {}
    dict for {name master} $swapped {
      lassign [dict get $candidates $name] outputs neighbours
      if {[worst_slack $outputs] < $setup_margin || [worst_slack $neighbours] < $setup_margin} {
        lappend culprits $name
      }
    }
    if {[llength $culprits] == 0} break
    foreach name $culprits {
      [$block findInst $name] swapMaster [dict get $swapped $name]
      dict unset swapped $name
      incr reverted
    }
  }

  retime
  set slacks [corner_slacks]
  set kept [expr {[llength $culprits] == 0}]
  foreach corner {slow fast} {
    foreach delay {max min} margin [list $setup_margin $hold_margin] {
      set wns [dict get $slacks $corner $delay wns]
      set tns [dict get $slacks $corner $delay tns]
      set wns_floor [expr {min($margin, [dict get $baseline $corner $delay wns])}]
      set tns_baseline [dict get $baseline $corner $delay tns]
      set tns_floor [expr {$tns_baseline - max(1.0, 0.001 * abs($tns_baseline))}]
      if {$wns < $wns_floor || $tns < $tns_floor} {
        puts [format "Recovery: %s %s WNS %.1f, TNS %.1f against %.1f and %.1f ps, round taken back" \
          $corner $delay $wns $tns $wns_floor $tns_floor]
        set kept 0
      }
    }
  }
  if {!$kept} {
    dict for {name master} $swapped {
      [$block findInst $name] swapMaster $master
      incr reverted
    }
    set swapped {}
  }

  # Cells now at RVT leave the candidates.
  dict for {name master} $swapped {
    if {[vt_step_up [[[$block findInst $name] getMaster] getName]] eq ""} {
      dict unset candidates $name
    }
  }
  puts [format "Recovery: above %3d ps %6d swapped, %5d taken back, %s" $threshold \
    [llength $chosen] $reverted [vt_mix]]
}

# OUTPUT
write_db $::env(OUTPUT_ODB)

# REPORTS
# The database is written by now. OpenROAD was seen to fail inside report_checks here with a
# garbled option name (STA-0563 on "-sceer"), so a report that fails is logged as an error and
# does not cost the stage its database. Sign-off times the final database on its own.
if {[catch {
  retime
  timing_summary "after recovery" $reports/timing.rpt
  clock_tree_report "after recovery" $reports/clock_tree.rpt
  puts "Threshold voltages after recovery: [vt_mix]"
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
      > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      > $reports/hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
} message]} {
  puts "ERROR reports stopped: $message"
}
