read_db $::env(INPUT_ODB)
source [file dirname [info script]]/load_libs.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/mirror.tcl
read_sdc $::env(SDC)
# Scan enable is left free so that its net gets a buffer tree and the shift paths are timed. Its own
# setup counts only in scan shift at 100 MHz.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SCAN FLIP-FLOPS
scan_swap

# GLOBAL PLACEMENT
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SPARE CELLS
# After global placement, so that the clusters follow the registers; ahead of stitching, so that
# the spare flip-flops join the chains.
set spare_area_before [spare_cell_area]
spare_insert $::env(SPARE_CLUSTERS) $::env(SPARE_PLACE_DISTANCE)

# SCAN CHAINS
scan_stitch

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole design. Each load gets a tie cell of
# its own beside it; a single TIELO drove 41 pins across 120 um, and its slew of 0.9 ns broke the
# limit at every corner on the first routed database.
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}
# The spares' tie cells come after the repair, which would give each of their pins a tie of its own.
spare_tie

# DESIGN REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement
mirror_pass
spare_lock
check_placement -verbose
spare_utilization $spare_area_before

# OUTPUT
# Scan swaps, port buffers and repair add cells after the grid was connected.
global_connect
write_db $::env(OUTPUT_ODB)
write_def $::env(OUTPUT_DEF)

# TIMING AT SS
estimate_parasitics -placement
puts "Timing at SS after placement (setup, ps):"
foreach clock {clk aclk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -path_delay max -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts [format "  %-5s worst slack %8s  total negative slack %10.1f" $clock $worst $total]
}
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}

# THRESHOLD VOLTAGE MIX
set block [ord::get_db_block]
array set vt_count {R 0 L 0 SL 0}
array set vt_area {R 0.0 L 0.0 SL 0.0}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
    set vt_area($vt) [expr {$vt_area($vt) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set cells [expr {$vt_count(R) + $vt_count(L) + $vt_count(SL)}]
puts "Threshold voltage mix:"
foreach {vt label} {R RVT L LVT SL SLVT} {
  puts [format "  %-5s %7d cells %5.1f%%  %9.1f um2" $label $vt_count($vt) \
    [expr {100.0 * $vt_count($vt) / $cells}] $vt_area($vt)]
}
report_design_area

# STATIC IR DROP ESTIMATE
# The macros' Liberty has no power, so each macro draws its planned figure. The grid is fed
# over the M9 supply pins.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set macro_power [dict create fakeram_256x64 2.0e-3 fakeregfile_64x64 1.2e-3 fakeregfile_32x46 0.6e-3]
  if {[dict exists $macro_power $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master_name]
  }
}
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL
}
