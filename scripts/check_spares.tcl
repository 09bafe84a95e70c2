source [file dirname [info script]]/../flow/spares.tcl

set fault_limit 20
set failures 0
set started [clock milliseconds]

foreach name {INPUT_ODB DISTANCE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup              $name is not set"
    puts "check_spares: FAIL"
    exit 1
  }
}
if {![string is double -strict $::env(DISTANCE)] || $::env(DISTANCE) <= 0} {
  puts "FAIL  setup              DISTANCE '$::env(DISTANCE)' is no distance in um"
  puts "check_spares: FAIL"
  exit 1
}
set distance_limit $::env(DISTANCE)
set view_path [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set report [open $::env(REPORT) w]

proc line {text} {
  global report
  puts $text
  puts $report $text
}

# Every fault goes to the report; the log gets the first few of each kind.
proc verdict {kind faults summary} {
  global failures fault_limit report
  foreach fault $faults {
    puts $report [format "FAIL  %-18s %s" $kind $fault]
  }
  foreach fault [lrange $faults 0 [expr {$fault_limit - 1}]] {
    puts [format "FAIL  %-18s %s" $kind $fault]
  }
  if {[llength $faults] > $fault_limit} {
    puts [format "FAIL  %-18s %d more in %s" $kind [expr {[llength $faults] - $fault_limit}] $::env(REPORT)]
  }
  if {[llength $faults]} {
    incr failures
    set count [llength $faults]
    line [format "FAIL  %-18s %d fault%s; %s" $kind $count [expr {$count == 1 ? "" : "s"}] $summary]
  } else {
    line [format "pass  %-18s %s" $kind $summary]
  }
}

proc finish {} {
  global failures started report
  line [format "check_spares: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
  line "check_spares: [expr {$failures ? {FAIL} : {pass}}]"
  close $report
  exit [expr {$failures ? 1 : 0}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

proc is_register {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Output pins first, then input ports. The clock root nets carry thousands of pins, so each net
# is read once.
set drivers_of [dict create]
proc net_drivers {net} {
  global drivers_of
  if {![dict exists $drivers_of $net]} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    dict set drivers_of $net $found
  }
  return [dict get $drivers_of $net]
}

# Back from a pin through buffers only: {port name}, {pin iterm} for the first other driver, or
# {fault text}.
proc buffered_source {iterm} {
  set start [pin_name $iterm]
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list fault [expr {$step ? "open at [pin_name $iterm]" : "open"}]]
    }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      return [list fault "net [$net getName] has [llength $drivers] drivers"]
    }
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
      return [list port $driver]
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set iterm [single_input $inst]
    if {$iterm eq "NULL"} {
      return [list fault "buffer [$inst getName] has no single input"]
    }
  }
  return [list fault "more than 64 buffers behind $start"]
}

# Forward from a net through buffers: {port name} for output ports, {pin iterm} for other loads.
proc buffered_loads {net} {
  set ends {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer [[$inst getMaster] getName]]} {
        lappend ends [list pin $iterm]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $ends
}

# Empty when the pin sits on the spare's own tie net alone, else the fault.
proc tie_fault {spare iterm} {
  set pin [pin_name $iterm]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "$pin is open"
  }
  set net_name [$net getName]
  set drivers [net_drivers $net]
  if {[llength $drivers] != 1} {
    return "$pin on $net_name with [llength $drivers] drivers"
  }
  lassign [lindex $drivers 0] kind driver
  if {$kind eq "port"} {
    return "$pin on $net_name driven by port $driver"
  }
  set master_name [[[$driver getInst] getMaster] getName]
  if {![string match TIE* $master_name]} {
    return "$pin on $net_name driven by [pin_name $driver] ($master_name)"
  }
  if {[[$driver getInst] getName] ne "${spare}_tie"} {
    return "$pin tied by [[$driver getInst] getName], not by ${spare}_tie"
  }
  if {[$net getBTermCount] > 0} {
    return "$pin on $net_name, which reaches a port"
  }
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && [[$other getInst] getName] ne $spare} {
      return "$pin on $net_name, which also loads [pin_name $other]"
    }
  }
  return ""
}

# Clock port behind a register's clock pin, through buffers, inverters and clock gates as
# scan_source in flow/scan.tcl, kept for every net on the way.
set root_of [dict create]
proc clock_root {iterm} {
  global root_of
  set visited {}
  set root ""
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    if {[dict exists $root_of $net]} {
      set root [dict get $root_of $net]
      break
    }
    lappend visited $net
    set drivers [net_drivers $net]
    if {![llength $drivers]} break
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
      set root $driver
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      break
    } else {
      set iterm [single_input $inst]
    }
    if {$iterm eq "NULL" || [llength $visited] > 256} break
  }
  foreach net $visited {
    dict set root_of $net $root
  }
  return $root
}

# DATABASE
if {![file readable $::env(INPUT_ODB)]} {
  verdict database [list "$::env(INPUT_ODB) cannot be read"] "no database"
  finish
}
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
line "      database           $::env(INPUT_ODB)"

# FUNCTIONS OF THE LIST
set per_cluster [dict create]
set functions {}
foreach {function master count} [concat $spare_gates $spare_flops] {
  dict set per_cluster $function $count
  lappend functions $function
}
set flop_functions {}
foreach {function master count} $spare_flops {
  lappend flop_functions $function
}
# Longest first, so that nand21 reads as nand2 number 1 even if the list gains a nand.
set by_length {}
foreach entry [lsort -integer -decreasing -index 0 [lmap function $functions {list [string length $function] $function}]] {
  lappend by_length [lindex $entry 1]
}

# SPARES AND REGISTERS
set spares [dict create]
set ties [dict create]
set registers {}
set name_faults {}
set instance_count 0
foreach inst [$block getInsts] {
  incr instance_count
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {[is_register [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
    continue
  }
  if {[string match *_tie $name]} {
    dict set ties $name $inst
    continue
  }
  set function ""
  if {[regexp {^spare_([A-Za-z0-9]+)_([0-9]+)_(.+)$} $name -> clock index rest]} {
    foreach candidate $by_length {
      if {[regexp "^${candidate}_?\[0-9\]+\$" $rest]} {
        set function $candidate
        break
      }
    }
  }
  if {$function eq ""} {
    lappend name_faults "$name ([[$inst getMaster] getName]) is no spare of the list in flow/spares.tcl"
    continue
  }
  dict set spares $name [list $inst $function $clock ${clock}_$index]
}
set spare_names [lsort [dict keys $spares]]
set clock_faults {}
foreach clock [lsort -unique [lmap name $spare_names {lindex [dict get $spares $name] 2}]] {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    lappend clock_faults "spares of $clock, which is no input port"
  }
}
verdict "spare names" $name_faults \
  "[llength $spare_names] spares, [dict size $ties] tie cells, $instance_count instances"
if {![llength $spare_names]} {
  verdict "spare names" [list "no spare_* cells in $::env(INPUT_ODB)"] "nothing to check"
  finish
}

# VIEW
if {$view_path ne ""} {
  set view_faults {}
  set view [dict create]
  if {![file readable $view_path]} {
    lappend view_faults "$view_path cannot be read"
  } else {
    set header {name master function drive clock cluster x_um y_um width_um height_um orient}
    set file [open $view_path]
    set number 0
    set header_seen 0
    while {[gets $file text] >= 0} {
      incr number
      if {[string match #* $text]} continue
      set fields [split $text \t]
      if {!$header_seen} {
        if {$fields ne $header} {
          lappend view_faults "line $number is not the header: $text"
        }
        set header_seen 1
        continue
      }
      lassign $fields name master function drive clock cluster x y width height orient
      if {[llength $fields] != 11 || ![string is double -strict $x] || ![string is double -strict $y]} {
        lappend view_faults "line $number cannot be read: $text"
      } elseif {[dict exists $view $name]} {
        lappend view_faults "line $number repeats $name"
      } else {
        dict set view $name [list $master $x $y $orient]
      }
    }
    close $file
    if {!$header_seen || ![dict size $view]} {
      lappend view_faults "$view_path holds no spares"
    }
  }
  verdict "view file" $view_faults "$view_path, [dict size $view] spares"

  if {![llength $view_faults]} {
    set missing {}
    set masters {}
    set locations {}
    set orients {}
    foreach name [lsort [dict keys $view]] {
      if {![dict exists $spares $name]} {
        lappend missing "$name of the view is not in the database"
      }
    }
    foreach name $spare_names {
      set inst [lindex [dict get $spares $name] 0]
      if {![dict exists $view $name]} {
        lappend missing "$name ([[$inst getMaster] getName]) is not in the view"
        continue
      }
      lassign [dict get $view $name] master x y orient
      set box [$inst getBBox]
      set at_x [expr {double([$box xMin]) / $dbu}]
      set at_y [expr {double([$box yMin]) / $dbu}]
      if {[[$inst getMaster] getName] ne $master} {
        lappend masters "$name is [[$inst getMaster] getName], view $master"
      }
      if {abs($at_x - $x) > 0.0005 || abs($at_y - $y) > 0.0005} {
        lappend locations [format "%s at %.3f %.3f, view %.3f %.3f" $name $at_x $at_y $x $y]
      }
      if {[$inst getOrient] ne $orient} {
        lappend orients "$name is [$inst getOrient], view $orient"
      }
    }
    verdict "view spares" $missing "[dict size $view] in the view, [llength $spare_names] in the database"
    verdict "view masters" $masters "master of every spare as in the view"
    verdict "view locations" $locations "lower-left corner of every spare as in the view"
    verdict "view orients" $orients "orientation of every spare as in the view"
  }
}

# SPARE GATES
set input_faults {}
set output_faults {}
set gate_count 0
foreach name $spare_names {
  lassign [dict get $spares $name] inst function
  if {$function in $flop_functions} continue
  incr gate_count
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set fault [tie_fault $name $iterm]
      if {$fault ne ""} {
        lappend input_faults $fault
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set others {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend others [pin_name $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend others "port [$bterm getName]"
      }
      if {[llength $others]} {
        lappend output_faults "[pin_name $iterm] on [$net getName] with [llength $others] other\
          pin[expr {[llength $others] == 1 ? "" : "s"}]:\
          [join [lrange $others 0 2] {, }]"
      }
    }
  }
}
verdict "gate inputs" $input_faults "$gate_count gates, every input on its own tie cell alone"
verdict "gate outputs" $output_faults "$gate_count gates, every output open"

# SPARE FLIP-FLOPS
set data_faults {}
set clock_pin_faults {}
set enable_faults {}
set scan_in_faults {}
set scan_out_faults {}
set flop_count 0
foreach name $spare_names {
  lassign [dict get $spares $name] inst function clock
  if {$function ni $flop_functions} continue
  incr flop_count
  set pins [dict create]
  foreach pin {D CLK SE SI QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend data_faults "$name ([[$inst getMaster] getName]) has no pin $pin"
    } else {
      dict set pins $pin $iterm
    }
  }
  if {[dict size $pins] != 5} continue

  set fault [tie_fault $name [dict get $pins D]]
  if {$fault ne ""} {
    lappend data_faults $fault
  }

  lassign [buffered_source [dict get $pins CLK]] kind found
  if {$kind eq "pin"} {
    lappend clock_pin_faults "$name/CLK reaches [pin_name $found] ([[[$found getInst] getMaster] getName]),\
      not port $clock through buffers"
  } elseif {$kind eq "fault"} {
    lappend clock_pin_faults "$name/CLK: $found"
  } elseif {$found ne $clock} {
    lappend clock_pin_faults "$name/CLK reaches port $found, not $clock"
  }

  lassign [buffered_source [dict get $pins SE]] kind found
  if {$kind eq "pin"} {
    lappend enable_faults "$name/SE reaches [pin_name $found] ([[[$found getInst] getMaster] getName])"
  } elseif {$kind eq "fault"} {
    lappend enable_faults "$name/SE: $found"
  } elseif {$found ne "scan_en"} {
    lappend enable_faults "$name/SE reaches port $found, not scan_en"
  }

  lassign [buffered_source [dict get $pins SI]] kind found
  if {$kind eq "fault"} {
    lappend scan_in_faults "$name/SI: $found"
  } elseif {$kind eq "port" && ![string match scan_in* $found]} {
    lappend scan_in_faults "$name/SI reaches port $found, not a scan input"
  } elseif {$kind eq "pin" && ([[$found getMTerm] getName] ne "QN" || $found eq [dict get $pins QN]
                                || ![is_register [[[$found getInst] getMaster] getName]])} {
    lappend scan_in_faults "$name/SI reaches [pin_name $found] ([[[$found getInst] getMaster] getName])"
  }

  set output [dict get $pins QN]
  if {[$output getNet] eq "NULL"} {
    lappend scan_out_faults "$name/QN is open"
  } else {
    set next ""
    foreach end [buffered_loads [$output getNet]] {
      lassign $end kind found
      if {$kind eq "port" && [string match scan_out* $found]} {
        set next "port $found"
      } elseif {$kind eq "pin" && [[$found getMTerm] getName] eq "SI" && [$found getInst] ne $inst
                && [is_register [[[$found getInst] getMaster] getName]]} {
        set next [pin_name $found]
      }
    }
    if {$next eq ""} {
      lappend scan_out_faults "$name/QN reaches no scan input or scan output through buffers"
    }
  }
}
verdict "flop data" $data_faults "$flop_count flip-flops, every D on its own tie cell alone"
verdict "flop clock" $clock_pin_faults "$flop_count flip-flops, CLK through buffers to the port of its clock"
verdict "flop scan enable" $enable_faults "$flop_count flip-flops, SE through buffers to scan_en"
verdict "flop scan in" $scan_in_faults "$flop_count flip-flops, SI from a flip-flop's QN or scan_in"
verdict "flop scan out" $scan_out_faults "$flop_count flip-flops, QN to a flip-flop's SI or scan_out"

# PLACEMENT STATUS
set status_faults {}
foreach name [concat $spare_names [lsort [dict keys $ties]]] {
  set inst [expr {[dict exists $spares $name] ? [lindex [dict get $spares $name] 0] : [dict get $ties $name]}]
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend status_faults "$name is [$inst getPlacementStatus]"
  }
}
verdict "placement status" $status_faults \
  "[llength $spare_names] spares and [dict size $ties] tie cells LOCKED"

# CLUSTERS
set cluster_clock [dict create]
set cluster_sums [dict create]
set cluster_functions [dict create]
foreach name $spare_names {
  lassign [dict get $spares $name] inst function clock cluster
  set box [$inst getBBox]
  lassign [expr {[dict exists $cluster_sums $cluster] ? [dict get $cluster_sums $cluster] : {0.0 0.0 0}}] x y cells
  dict set cluster_sums $cluster [list [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {$cells + 1}]]
  dict set cluster_clock $cluster $clock
  dict incr cluster_functions "$cluster $function"
}
set centres [dict create]
set content_faults {}
foreach cluster [lsort [dict keys $cluster_sums]] {
  lassign [dict get $cluster_sums $cluster] x y cells
  dict lappend centres [dict get $cluster_clock $cluster] [list $cluster [expr {$x / $cells}] [expr {$y / $cells}]]
  set short {}
  foreach function $functions {
    set found [expr {[dict exists $cluster_functions "$cluster $function"] ? [dict get $cluster_functions "$cluster $function"] : 0}]
    if {$found != [dict get $per_cluster $function]} {
      lappend short "$function $found of [dict get $per_cluster $function]"
    }
  }
  if {[llength $short]} {
    lappend content_faults "$cluster holds [join $short {, }]"
  }
}

# COUNTS
set function_total [dict create]
foreach name $spare_names {
  dict incr function_total [lindex [dict get $spares $name] 1]
}
set count_text {}
set count_faults {}
foreach function $functions {
  set found [expr {[dict exists $function_total $function] ? [dict get $function_total $function] : 0}]
  set expected [expr {[dict get $per_cluster $function] * [dict size $cluster_sums]}]
  lappend count_text "$function $found"
  if {$found != $expected} {
    lappend count_faults "$function $found, the list asks for $expected in [dict size $cluster_sums] clusters"
  }
}
verdict "spare counts" $count_faults "[join $count_text {, }]"
verdict "cluster contents" $content_faults \
  "[dict size $cluster_sums] clusters, each with [join [lmap {function master count} [concat $spare_gates $spare_flops] {string cat "$count $function"}] {, }]"

# REGISTERS
set register_clock [dict create]
set register_faults {}
foreach inst $registers {
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    lappend register_faults "[$inst getName] ([[$inst getMaster] getName]): clock from no port"
  } elseif {![dict exists $centres $root]} {
    lappend register_faults "[$inst getName]: clock $root has no cluster"
  } else {
    dict lappend register_clock $root $inst
  }
}
set clock_text {}
foreach clock [lsort [dict keys $centres]] {
  set count [expr {[dict exists $register_clock $clock] ? [llength [dict get $register_clock $clock]] : 0}]
  lappend clock_text "$clock [llength [dict get $centres $clock]] clusters, $count registers"
}
verdict "clusters per clock" [concat $clock_faults $register_faults] [join $clock_text {; }]

# REACH
# Manhattan distance from each register's box centre to the nearest cluster centre of its clock.
foreach clock [lsort [dict keys $register_clock]] {
  set far_faults {}
  set farthest -1.0
  set farthest_text ""
  foreach inst [dict get $register_clock $clock] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set near inf
    set nearest ""
    foreach centre [dict get $centres $clock] {
      lassign $centre cluster cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $near} {
        set near $distance
        set nearest $cluster
      }
    }
    set text [format "%s at %.3f %.3f, %.2f um from %s" [$inst getName] $x $y $near $nearest]
    if {$near > $distance_limit} {
      lappend far_faults [list $near $text]
    }
    if {$near > $farthest} {
      set farthest $near
      set farthest_text $text
    }
  }
  set far_faults [lmap entry [lsort -real -decreasing -index 0 $far_faults] {lindex $entry 1}]
  verdict "reach $clock" $far_faults \
    "[llength [dict get $register_clock $clock]] registers, limit $distance_limit um, farthest $farthest_text"
}

# CLUSTER TABLE
puts $report ""
puts $report [join {cluster clock x_um y_um spares} \t]
foreach cluster [lsort [dict keys $cluster_sums]] {
  lassign [dict get $cluster_sums $cluster] x y cells
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%d" $cluster [dict get $cluster_clock $cluster] \
    [expr {$x / $cells}] [expr {$y / $cells}] $cells]
}
puts $report ""

line "      spares             [llength $spare_names] spares, [llength $registers] registers"
finish
