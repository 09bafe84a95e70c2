read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TT TIMING VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# PARASITIC ESTIMATES
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.0E-10
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.0E-10
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER CLOCK PINS
set limit $::env(CLOCK_SLEW_LIMIT)
set reach $::env(CLOCK_REACH)
set rows {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set distance 0.0
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lassign [$other getAvgXY] found driver_x driver_y
        set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
      }
    }
  }
  lappend rows [list [get_property $pin slew_max] $distance [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set slow 0
set far 0
foreach row $rows {
  lassign $row slew distance
  if {$slew > $limit} {
    incr slow
  }
  if {$distance > $reach} {
    incr far
  }
}

# REPORT
set report [open $::env(CHECK_REPORT) w]
set lines [list [format "Clock slew at TT, placement estimate: %d register clock pins, %d over %.1f ps, %d beyond %.1f um of their driver" \
  [llength $rows] $slow $limit $far $reach]]
foreach row [lrange $rows 0 9] {
  lappend lines [format "  %6.1f ps %6.1f um  %s" {*}$row]
}
if {$far > 0} {
  lappend lines "Farthest from their driver:"
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 9] {
    lappend lines [format "  %6.1f ps %6.1f um  %s" {*}$row]
  }
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {[llength $rows] == 0 || $slow > 0 || $far > 0} {
  puts "clock slew check: FAIL"
  exit 1
}
puts "clock slew check: pass"
