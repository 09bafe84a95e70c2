# CORNERS
source [file dirname [info script]]/../flow/corners.tcl
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Without a SPEF the wires are estimated from placement. The test of the check itself uses that,
# since its database is edited after routing.
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(INPUT_SPEF)] && $::env(INPUT_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(INPUT_SPEF)
  }
  set parasitics "extracted ($::env(INPUT_SPEF))"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clock_report.tcl

set missed 0
proc verdict {pass item detail} {
  global missed
  puts [format "%-5s %-36s %s" [expr {$pass ? "pass" : "FAIL"}] $item $detail]
  if {!$pass} {
    incr missed
  }
}

# TREES
set report $::env(REPORT)
file delete $report
clock_tree_report "of $::env(INPUT_ODB), parasitics $parasitics" $report
set means [clock_tree_means]
foreach corner {slow fast} {
  foreach clock {clk aclk} {
    if {![dict exists $means $clock $corner]} {
      error "Clock check: no register arrivals for $clock at $corner"
    }
  }
}

# INSERTION DELAY MATCH
# Every crossing between the two clocks is timed in one core period, so the difference of the
# mean insertion delays is skew on all of them.
set match_limit 20.0
foreach corner {slow fast} {
  set offset [expr {[dict get $means clk $corner] - [dict get $means aclk $corner]}]
  verdict [expr {abs($offset) <= $match_limit}] "insertion match at $corner" \
    [format "clk minus aclk %.1f ps (at most %.0f)" $offset $match_limit]
}

# UTILIZATION
# Standard cells and macros over the core, taps and fill left out. The starting figure is judged
# by the floorplan check; this one is reported.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set line [format "Utilization %.1f%% of the core (%.0f of %.0f um2)" \
  [expr {100.0 * $used / $core_area}] $used $core_area]
puts $line
set file [open $report a]
puts $file $line
close $file

if {$missed > 0} {
  puts "CLOCK CHECK FAIL: $missed item(s) missed"
  exit 1
}
puts "CLOCK CHECK PASS"
