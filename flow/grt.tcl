read_db $::env(INPUT_ODB)
set reports $::env(REPORTS)

# CORNERS
source [file dirname [info script]]/corners.tcl

# PARASITIC ESTIMATES
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.0E-10
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.0E-10

set ::clock_tree_built 1
read_sdc $::env(SDC)
# Scan enable is left free in the flow, so that the shift paths get hold repair and the enable
# gets its buffer tree. Its setup counts only in scan shift at 100 MHz, so it is not timed here.
# Sign-off holds the enable at 0 or 1 in each mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# GLOBAL ROUTE
# Signals take M2 to M7 and clock nets M4 to M7. M8 and M9 carry only the supply grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
# Extraction after detailed routing read hold up to 12.6 ps below this estimate at FF (run r06),
# so hold is repaired here to the release's target plus that drop (GRT_HOLD_MARGIN_PS).
# Input ports get about 25 ps more at SS. Their budgets count from a register chosen afresh in
# every session, which moved the launch edge by 10 ps between here and the routed database,
# and their short wires read 13 ps slower here than once extracted. Halving the early delay of
# the port nets and port buffers gives the hold repair that margin, and the hold reports of
# this stage include it. Scan enable is left out, since hold buffers in its tree broke the slew
# limit at the scan flip-flops and its hold slack is large anyway.
set port_nets {}
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk aclk scan_en}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lappend port_nets [sta::find_net [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend port_buffers [sta::find_instance [$inst getName]]
      lappend port_nets [sta::find_net [$output getName]]
    }
  }
}
set_timing_derate -early -net_delay 0.5 $port_nets
set_timing_derate -early -cell_delay 0.5 $port_buffers
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check is expected to come back clean.
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only -iterations 5
  check_antennas -report_file $reports/antenna.rpt
}

# OUTPUT
write_db $::env(OUTPUT_ODB)

# REPORTS
# The database is written by now. OpenROAD was seen to fail inside report_checks here with a
# garbled option name (STA-0563 on "-sceer"), so a report that fails is logged as an error and
# does not cost the stage its database. Sign-off times the final database on its own.
if {[catch {
  estimate_parasitics -global_routing
  source [file dirname [info script]]/../scripts/clock_report.tcl
  file delete $reports/clock_tree.rpt
  clock_tree_report "at global route" $reports/clock_tree.rpt
  set summary [open $reports/timing.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-5s setup WNS %7.1f TNS %10.1f   hold WNS %7.1f TNS %10.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts "Timing at global route: $line"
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
