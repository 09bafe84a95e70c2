source [file dirname [info script]]/timing_session.tcl

# WORST SLACK
# Port paths are those that start at an input or end at an output; all others are internal.
set target_ps $::env(HOLD_TARGET_PS)
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $delay paths for $args in mode $::env(MODE) at $::corner"
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}

set setup [worst max]
set hold [worst min]
set hold_from_inputs [worst min -from [all_inputs]]
set hold_to_outputs [worst min -to [all_outputs]]
set hold_ports [expr {min($hold_from_inputs, $hold_to_outputs)}]
set below 0
foreach end [find_timing_paths -path_delay min -slack_max $target_ps \
    -group_path_count 10000 -endpoint_path_count 1] {
  incr below
}

# VERDICT
set lines [list [format "%-5s %s setup %+8.1f ps, hold %+6.1f ps (ports %+6.1f ps), %d hold endpoints under %.1f ps" \
  $::env(MODE) $corner $setup $hold $hold_ports $below $target_ps]]
lappend lines [format "%-4s %-5s %s setup met" [expr {$setup >= 0 ? "pass" : "FAIL"}] $::env(MODE) $corner]
lappend lines [format "%-4s %-5s %s hold at least %.1f ps" [expr {$hold >= $target_ps ? "pass" : "FAIL"}] \
  $::env(MODE) $corner $target_ps]
set file [open $::env(REPORT) w]
puts $file "Timing of $::env(INPUT_ODB) with $::env(INPUT_SPEF) and $::env(SDC)"
puts $file [join $lines \n]
close $file
puts [join $lines \n]
