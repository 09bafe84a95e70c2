source [file dirname [info script]]/timing_session.tcl

# WORST PATHS
# Setup is reported at SS and hold at FF. Each path group gives its own worst endpoints, so the
# worst over all groups are among them.
set count 10
set delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $delay]
set path_ends [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack]
set rows {}
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  lappend rows [list [expr {1e12 * [$path_end slack]}] [get_full_name $start] [get_full_name $end] \
    [unit_of $start] [unit_of $end] [expr {$launch eq $capture ? $launch : "$launch>$capture"}]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
if {[llength $rows] < $count} {
  error "only [llength $rows] $check paths found in mode $::env(MODE) at $corner"
}
set rows [lmap row $rows { lset row 0 [format %+.1f [lindex $row 0]] }]

# TABLE
set header {"slack (ps)" startpoint endpoint "start unit" "end unit" clock}
set widths {}
foreach column {0 1 2 3 4} {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
lassign $widths slack_width start_width end_width start_unit_width end_unit_width
set line_format "%${slack_width}s  %-${start_width}s  %-${end_width}s  %-${start_unit_width}s  %-${end_unit_width}s  %s"

set file [open $::env(REPORT) w]
puts $file "$::env(MODE) $check at $corner, $count worst endpoints ($::env(SDC), $::env(INPUT_ODB), $::env(INPUT_SPEF))"
puts $file [format $line_format {*}$header]
foreach row $rows {
  puts $file [format $line_format {*}$row]
}
close $file
puts "path report: $::env(REPORT)"
