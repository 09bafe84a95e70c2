source [file dirname [info script]]/timing_session.tcl

# BUDGETS
# The external delays are taken from the constraints as the timer holds them, with each
# reference pin resolved, so the table shows the budget that was timed.
set report $::env(REPORT)
set constraints [file rootname $report].sdc
write_sdc -no_timestamp $constraints
set file [open $constraints]
set text [regsub -all {\\\n\s*} [read $file] " "]
close $file

foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay\M} $line -> direction]} {
    if {![regexp {^set_\w+ (\S+) -clock \[get_clocks \{(\w+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
      $line -> value clock options ports]} {
      error "unparsed constraint: $line"
    }
    set sides [lmap side {max min} { if {[regexp -- "-$side\\M" $options]} { set side } else continue }]
    if {[llength $sides] == 0} {
      set sides {max min}
    }
    foreach port $ports {
      foreach side $sides {
        dict set budget $port $direction $side [format %g $value]
      }
      dict set budget $port $direction clock $clock
    }
  } elseif {[regexp {^set_max_delay\M} $line]} {
    if {![regexp {^set_max_delay .*-from \[get_ports \{([^\}]+)\}\] (\S+)$} $line -> ports value]} {
      error "unparsed constraint: $line"
    }
    foreach port $ports {
      dict set budget $port input bound [format %.0f $value]
    }
  }
}

# INTERFACES
set interfaces {
  "sample streams" {rx0_* rx1_*}
  "event port"     {evt_* irq}
  "AXI4-Lite"      {s_axi_*}
  "scan"           {scan_*}
  "resets"         {rst_n aresetn}
}

# Worst slack in ps over the paths from or to the ports, or "none".
proc worst_slack {direction delay ports} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path_end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
    set slack [expr {1e12 * [$path_end slack]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %+.1f $worst]
}

# Budget of a group of ports: each clock with its max / min external delay, or the bound.
proc budget_words {direction ports} {
  global budget
  set words {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $budget $name $direction]} {
      error "$name has no $direction delay"
    }
    set entry [dict get $budget $name $direction]
    if {[dict exists $entry bound]} {
      lappend words "[dict get $entry clock] max_delay [dict get $entry bound]"
    } else {
      lappend words "[dict get $entry clock] [dict get $entry max] / [dict get $entry min]"
    }
  }
  return [join [lsort -unique $words] ", "]
}

set rows {}
foreach {interface patterns} $interfaces {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "no port matches $patterns"
  }
  set row [list $interface]
  foreach direction {input output} {
    set group [get_ports -quiet $patterns -filter "direction == $direction"]
    if {[llength $group] == 0} {
      lappend row 0 - - -
      continue
    }
    lappend row [llength $group] [budget_words $direction $group] \
      [worst_slack $direction max $group] [worst_slack $direction min $group]
  }
  lappend rows $row
}

# TABLE
set header {interface inputs "input budget (ps)" "setup" "hold" outputs "output budget (ps)" \
  "setup" "hold"}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set line_format ""
foreach width $widths align {- "" - "" "" "" - "" ""} {
  append line_format "%${align}${width}s  "
}

set file [open $report w]
puts $file "$::env(MODE) ports at $corner, worst slack in ps against the budget, external delay max / min ($::env(SDC), $::env(INPUT_ODB), $::env(INPUT_SPEF))"
puts $file [string trimright [format $line_format {*}$header]]
foreach row $rows {
  puts $file [string trimright [format $line_format {*}$row]]
}
puts $file "none: no timed path, as for the hold of an asynchronous input"
close $file
puts "port report: $report"
