source [file dirname [info script]]/../flow/spares.tcl

if {![file readable $::env(INPUT_ODB)]} {
  error "spare_view: $::env(INPUT_ODB) cannot be read"
}
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FUNCTIONS OF THE LIST
set functions {}
foreach {function master count} [concat $spare_gates $spare_flops] {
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

# SPARES
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} continue
  if {![regexp {^spare_([A-Za-z0-9]+)_([0-9]+)_(.+)$} $name -> clock index rest]} {
    error "spare_view: cannot read the name $name"
  }
  set function ""
  foreach candidate $by_length {
    if {[regexp "^${candidate}_?\[0-9\]+\$" $rest]} {
      set function $candidate
      break
    }
  }
  if {$function eq ""} {
    error "spare_view: $name has no function of the list in flow/spares.tcl"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {x([0-9]+(p[0-9]+)?)_} $master -> drive]} {
    error "spare_view: no drive in the master $master of $name"
  }
  set box [$inst getBBox]
  lappend rows [list $name $master $function x$drive \
    [expr {$function in $flop_functions ? $clock : "-"}] ${clock}_$index \
    [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
    [format %.3f [expr {double([$box getDX]) / $dbu}]] [format %.3f [expr {double([$box getDY]) / $dbu}]] \
    [$inst getOrient]]
}
if {![llength $rows]} {
  error "spare_view: no spares in $::env(INPUT_ODB)"
}
set rows [lsort -ascii -index 0 $rows]

# COUNTS
set function_count [dict create]
foreach function $functions {
  dict set function_count $function 0
}
set cluster_clock [dict create]
foreach row $rows {
  dict incr function_count [lindex $row 2]
  dict set cluster_clock [lindex $row 5] [lindex [split [lindex $row 5] _] 0]
}
set clock_count [dict create]
foreach clock [dict values $cluster_clock] {
  dict incr clock_count $clock
}

# OUTPUT
set out [open $::env(OUTPUT) w]
puts $out "# spares [llength $rows]"
dict for {function count} $function_count {
  puts $out "# function $function $count"
}
foreach clock [lsort [dict keys $clock_count]] {
  puts $out "# clusters $clock [dict get $clock_count $clock]"
}
puts $out [join {name master function drive clock cluster x_um y_um width_um height_um orient} \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "spare_view: [llength $rows] spares in [dict size $cluster_clock] clusters to $::env(OUTPUT)"
