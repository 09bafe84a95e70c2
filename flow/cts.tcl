read_db $::env(INPUT_ODB)
set reports $::env(REPORTS)
file delete $reports/clock_tree.rpt

# CORNERS
source [file dirname [info script]]/corners.tcl

# PARASITIC ESTIMATES
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.0E-10
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.0E-10
# The kit's clock wire estimate is 51 ohm/um, while the trees are routed mostly on M5 at 19.
set_wire_rc -clock -layer M5

read_sdc $::env(SDC)
# Scan enable is left free in the flow, so that the shift paths get hold repair and the enable
# gets its buffer tree. Its setup counts only in scan shift at 100 MHz, so it is not timed here.
# Sign-off holds the enable at 0 or 1 in each mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/../scripts/clock_report.tcl
source [file dirname [info script]]/mirror.tcl

# The port a clock net comes from through tree buffers alone, or "" behind a gate or inverter.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# SRAM CLOCK PINS
# Left on the net, the SRAMs get a macro tree of their own and are clocked well ahead of the
# registers around them. Their clock pins are taken off here and hung on register leaves after.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      set root [clock_root $net]
      if {$root eq ""} {
        error "CTS: the clock of [$inst getName] passes a gate or inverter"
      }
      lappend macro_clock_pins [list $iterm $root]
      $iterm disconnect
    }
  }
}
puts "CTS: [llength $macro_clock_pins] SRAM clock pins held off the tree"

# CLOCK TREES
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list BUFx12_ASAP7_75t_R \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# CLOCK LEAVES
set leaf_reach 15.0
set leaf_slew 45.0
source [file dirname [info script]]/cts_leaves.tcl

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own, driven from the branch that feeds the leaf of the
# nearest flip-flop on the same port whose clock passes no clock gate. Hung on a register leaf
# directly, the SRAM clock pins (25 fF each) slowed the edges there past the 60 ps limit.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set root [clock_root $net]
  if {$root eq ""} continue
  lassign [$inst getLocation] x y
  dict lappend leaves $root [list $x $y $net]
}
set sram_pins {}
foreach entry $macro_clock_pins {
  dict lappend sram_pins [[[lindex $entry 0] getInst] getName] $entry
}
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set sram_leaves 0
dict for {name entries} $sram_pins {
  lassign [lindex $entries 0] iterm root
  if {![dict exists $leaves $root]} {
    error "CTS: no ungated register leaf on $root for $name"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf [dict get $leaves $root] {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer "NULL"
  foreach other [$best getITerms] {
    if {[$other isOutputSignal]} {
      set leaf_buffer [$other getInst]
    }
  }
  if {$leaf_buffer eq "NULL"} {
    error "CTS: the register leaf [$best getName] has no buffer"
  }
  set branch [[$leaf_buffer findITerm A] getNet]

  incr sram_leaves
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$sram_leaves]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $branch
  set net [odb::dbNet_create $block clknet_sram_$sram_leaves]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  puts [format "CTS: %s on clkbuf_sram_%d from %s, beside a register %.1f um away" $name \
    $sram_leaves [$branch getName] [expr {double($best_distance) / $dbu}]]
}

estimate_parasitics -placement
clock_tree_report "after the tree" $reports/clock_tree.rpt

# GATED BRANCH BALANCE
# On when CTS_GATE_BALANCE names a tolerance in ps (the Makefile sets 15).
if {[info exists ::env(CTS_GATE_BALANCE)] && $::env(CTS_GATE_BALANCE) ne ""} {
  set gate_tolerance $::env(CTS_GATE_BALANCE)
  source [file dirname [info script]]/cts_gate_balance.tcl
}

# TREE BALANCE
# clk reaches far more registers than aclk and has the deeper tree. Buffers at the aclk root
# bring the two mean arrivals together at both corners, since every crossing between the two
# clocks is timed in one core period.
set balance_target 10.0
set pad_cell BUFx4_ASAP7_75t_R
set aclk_net [[$block findBTerm aclk] getNet]
set port_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
set pad_x [expr {double([$port_box xCenter]) / $dbu}]
set pad_y [expr {double([$port_box yMax]) / $dbu + 2.5}]
set pads 0
set offsets {}
while {1} {
  set means [clock_tree_means]
  set previous $offsets
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[dict get $means clk $corner] - [dict get $means aclk $corner]}]
  }
  lassign $offsets offset_slow offset_fast
  puts [format "CTS: clk minus aclk mean arrival with %d pad buffers: %.1f ps slow, %.1f ps fast" \
    $pads $offset_slow $offset_fast]
  if {max(abs($offset_slow), abs($offset_fast)) <= $balance_target} break
  if {$offset_slow < 0 || $offset_fast < 0 || $pads >= 16} break
  # Stop short of a buffer that would overshoot by more than it gains.
  if {$pads > 0} {
    lassign $previous previous_slow previous_fast
    set gain_slow [expr {$previous_slow - $offset_slow}]
    set gain_fast [expr {$previous_fast - $offset_fast}]
    if {$offset_slow < $gain_slow / 2 || $offset_fast < $gain_fast / 2} break
  }
  incr pads
  insert_buffer -buffer_cell $pad_cell -net [$aclk_net getName] -location [list $pad_x $pad_y] \
    -buffer_name aclk_pad_$pads -net_name aclk_pad
  estimate_parasitics -placement
}

# TIMING REPAIR
# The port budgets now count from each clock's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
# Slews are repaired to 10% under the limit. The scan enable tree ended within a few ps of it
# here and went over once the hold buffers and their routes were in.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
mirror_pass
check_placement -verbose

# OUTPUT
write_db $::env(OUTPUT_ODB)

# REPORTS
# The database is written by now. OpenROAD was seen to fail inside report_checks here with a
# garbled option name (STA-0563 on "-sceer"), so a report that fails is logged as an error and
# does not cost the stage its database. Sign-off times the final database on its own.
if {[catch {
  estimate_parasitics -placement
  clock_tree_report "after repair" $reports/clock_tree.rpt
  set summary [open $reports/timing.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-5s setup WNS %7.1f TNS %10.1f   hold WNS %7.1f TNS %10.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts "Timing after the tree: $line"
    puts $summary $line
  }
  close $summary
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
      > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      > $reports/hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
  report_design_area
} message]} {
  puts "ERROR reports stopped: $message"
}

# CLOCK SLEW AT TT
# The specification holds register clock pins to 60 ps at TT, a corner this session does not load, so a
# session of its own reads the written database with the TT views. The limit of 48 ps leaves
# 12 ps for routing, which added up to 11 ps to registers within 20 um of their leaf buffer and
# up to 44 ps to those farther out (run r17, placement estimate against the routed extraction).
# The estimate is not trusted beyond 25 um, which leaves 10 um over leaf_reach for legalization.
set ::env(CHECK_ODB) $::env(OUTPUT_ODB)
set ::env(CHECK_REPORT) $reports/clock_slew.rpt
set ::env(CLOCK_SLEW_LIMIT) 48.0
set ::env(CLOCK_REACH) 25.0
set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] \
  [file dirname [info script]]/cts_clock_slew.tcl 2>@1} output]
puts $output
if {$failed || ![string match "*clock slew check: pass*" $output]} {
  error "CTS: clock slew check at TT failed"
}
