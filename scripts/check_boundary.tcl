set script [file normalize [info script]]
set output $::env(OUTPUT_DIR)
set corners {slow fast}
file mkdir $output

# CONSTRAINTS
# Clocks, case analysis, exceptions and port loads of the mode. Budgets, drive, uncertainty and
# derates stay out, since the model holds none of them and each side must see the same ports.
proc boundary_constraints {mode_sdc path} {
  set file [open $mode_sdc]
  set kept {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(create_clock|set_case_analysis|set_false_path|set_load)\M} $line]} {
      lappend kept $line
    }
  }
  close $file
  set file [open $path w]
  puts $file [join $kept \n]
  close $file
}

# MEASUREMENT
# Each input is launched at 0 from the rising edge of one clock at a time, with no other port
# delay set, and each output is captured at 0. Only paths that start and end on that clock count.
# Setup is the arrival less the capture clock's latency plus the setup time, and hold the
# reverse, which is how a Liberty constraint at the port reads. Clock to output is the arrival.
proc keep_worst {figures_name key value} {
  upvar 1 $figures_name figures
  if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
    dict set figures $key $value
  }
}

proc keep_least {figures_name key value} {
  upvar 1 $figures_name figures
  if {![dict exists $figures $key] || $value < [dict get $figures $key]} {
    dict set figures $key $value
  }
}

proc measure {corner inputs outputs} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach clock {clk aclk} {
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach path_end [find_timing_paths -from $port -path_delay min_max -scenes $scene \
                          -group_path_count 10000 -endpoint_path_count 1] {
        if {![$path_end is_check]} continue
        if {[get_name [$path_end target_clk]] ne $clock} continue
        set arrival [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set margin [$path_end margin]
        if {[$path_end min_max] eq "max"} {
          keep_worst figures [list $name $clock setup] [expr {1e12 * ($arrival - $latency + $margin)}]
        } else {
          keep_worst figures [list $name $clock hold] [expr {1e12 * ($latency - $arrival + $margin)}]
        }
      }
    }
    unset_input_delay -clock $clock $inputs

    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
      set name [get_full_name $port]
      foreach path_end [find_timing_paths -from [get_clocks $clock] -to $port -path_delay min_max \
                          -scenes $scene] {
        if {![$path_end is_output_delay]} continue
        set arrival [expr {1e12 * [$path_end data_arrival_time]}]
        if {[$path_end min_max] eq "max"} {
          keep_worst figures [list $name $clock output_max] $arrival
        } else {
          keep_least figures [list $name $clock output_min] $arrival
        }
      }
    }
    unset_output_delay -clock $clock $outputs
  }
  return $figures
}

proc data_ports {direction} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    if {$name in {clk aclk VDD VSS}} continue
    lappend ports $port
  }
  return $ports
}

# MODEL SIDE
# OpenROAD runs this script again in sta, which times a top holding dfs as its Liberty model.
if {[info commands ::ord::get_db] eq ""} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(MODEL_[string toupper $corner])
  }

  # Top with the model's ports, each joined to the instance under its own name.
  set directions {}
  set widths {}
  foreach pin [get_lib_pins */dfs/*] {
    set name [get_full_name $pin]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict set directions $bus [get_property $pin direction]
      dict lappend widths $bus $bit
    } elseif {![dict exists $directions $name]} {
      dict set directions $name [get_property $pin direction]
    }
  }
  set top $output/dfs_boundary.v
  set file [open $top w]
  puts $file "module dfs_boundary ([join [dict keys $directions] {, }]);"
  set connections {}
  dict for {name direction} $directions {
    if {[dict exists $widths $name]} {
      set bits [dict get $widths $name]
      puts $file "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    } else {
      puts $file "  $direction $name;"
    }
    lappend connections ".$name\($name\)"
  }
  puts $file "  dfs u_dfs ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $top
  link_design dfs_boundary

  read_sdc $output/boundary.sdc
  set_propagated_clock [all_clocks]
  set inputs [data_ports input]
  set outputs [data_ports output]
  set file [open $output/model_figures.txt w]
  foreach corner $corners {
    puts $file [list $corner [measure $corner $inputs $outputs]]
  }
  close $file
  exit 0
}

# MODEL FIGURES
# The model is timed first, in sta, a reader of its own.
boundary_constraints $::env(SDC) $output/boundary.sdc
file delete $output/model_figures.txt
if {[catch {exec sta -no_init -no_splash -exit $script > $output/model.log 2>@1} message]
    || ![file exists $output/model_figures.txt]} {
  puts "FAIL  model timing in sta, see $output/model.log"
  puts "BOUNDARY CHECK FAIL: the model could not be timed"
  exit 1
}
set file [open $output/model_figures.txt]
set model {}
foreach line [split [string trim [read $file]] \n] {
  dict set model {*}$line
}
close $file

# FLAT SIDE
source [file dirname $script]/../flow/corners.tcl
read_db $::env(INPUT_ODB)
read_sdc $output/boundary.sdc
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
set_propagated_clock [all_clocks]
set inputs [data_ports input]
set outputs [data_ports output]
set flat {}
foreach corner $corners {
  dict set flat $corner [measure $corner $inputs $outputs]
}

# COMPARISON
# The model is built from the same extraction with ideal port slews, so setup, hold and the
# latest clock to output agree within rounding and the load table's interpolation (under 1 ps).
# A driving cell counted into the model moves them by 25 to 35 ps at SS. The model carries the
# latest clock to output only, so the earliest one is reported and not judged.
set tolerance 2.0
set missed 0
set report [open $::env(REPORT) w]
puts $report "Boundary check of $::env(INPUT_ODB)"
foreach corner $corners {
  set key [string toupper $corner]
  puts $report "$corner: $::env(SPEF_$key) against $::env(MODEL_$key)"
}
puts $report "Figures in ps, the difference is model minus flat, tolerance $tolerance ps."
foreach corner $corners {
  set flat_figures [dict get $flat $corner]
  set model_figures [dict get $model $corner]
  if {![dict size $flat_figures] || ![dict size $model_figures]} {
    puts "FAIL  $corner: no figures (flat [dict size $flat_figures], model [dict size $model_figures])"
    incr missed
    continue
  }
  puts $report ""
  puts $report [format "%-6s %-18s %-5s %-10s %10s %10s %8s" corner port clock figure flat model difference]
  set keys [lsort -unique [concat [dict keys $flat_figures] [dict keys $model_figures]]]
  set worst {}
  foreach key $keys {
    lassign $key port clock figure
    foreach side {flat model} {
      set figures [set ${side}_figures]
      set value($side) [expr {[dict exists $figures $key] ? [dict get $figures $key] : ""}]
    }
    if {$value(flat) eq "" || $value(model) eq ""} {
      puts $report [format "%-6s %-18s %-5s %-10s %10s %10s %8s" $corner $port $clock $figure \
        $value(flat) $value(model) missing]
      puts "FAIL  $corner $figure $port ($clock) is timed on one side only"
      incr missed
      continue
    }
    set difference [expr {$value(model) - $value(flat)}]
    puts $report [format "%-6s %-18s %-5s %-10s %10.2f %10.2f %8.2f" $corner $port $clock $figure \
      $value(flat) $value(model) $difference]
    if {![dict exists $worst $figure] || abs($difference) > abs([lindex [dict get $worst $figure] 0])} {
      dict set worst $figure [list $difference $port $clock]
    }
  }
  foreach figure {setup hold output_max output_min} {
    if {![dict exists $worst $figure]} {
      puts "FAIL  $corner $figure: no port timed"
      incr missed
      continue
    }
    lassign [dict get $worst $figure] difference port clock
    set detail [format "worst difference %+.2f ps at %s (%s)" $difference $port $clock]
    if {$figure eq "output_min"} {
      puts [format "note  %-5s %-11s %s, not judged" $corner $figure $detail]
    } elseif {abs($difference) <= $tolerance} {
      puts [format "pass  %-5s %-11s %s, at most %.1f" $corner $figure $detail $tolerance]
    } else {
      puts [format "FAIL  %-5s %-11s %s, at most %.1f" $corner $figure $detail $tolerance]
      incr missed
    }
  }
  set count [llength [lsort -unique [lmap key $keys {lindex $key 0}]]]
  puts "      $corner: $count ports, [llength $keys] figures compared"
}
close $report

if {$missed > 0} {
  puts "BOUNDARY CHECK FAIL: $missed item(s) missed"
  exit 1
}
puts "BOUNDARY CHECK PASS"
