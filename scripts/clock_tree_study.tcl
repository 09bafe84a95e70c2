# CORNERS AND DATABASE
source [file dirname [info script]]/../flow/corners.tcl
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Without a SPEF the wires are estimated from placement as the tree stage does, with the clock
# nets on M5.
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

set report [open $::env(REPORT) w]
proc emit {args} {
  global report
  set line [join $args]
  puts $line
  puts $report $line
}

proc stats {values} {
  if {![llength $values]} {
    error "clock tree study: no values to summarize"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
}

# Arrival of a clock edge at one pin in ps, midway between early and late, as the port budgets
# count it.
proc pin_arrival {name clock corner} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [expr {1e12 * [dict get $times $clock $corner]}]
}

# TREE WALK
# For each clock net: the port, the buffers from the port, the clock gate if any, the buffers
# above and below the gate and the aclk pad buffers. Nets are walked once and kept.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc branch {net} {
  global branches
  set name [$net getName]
  if {[info exists branches($name)]} {
    return $branches($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set branches($name) [dict create root [$bterm getName] levels 0 gate "" above 0 below 0 pads 0 \
        inverters 0]
      return $branches($name)
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set branches($name) [dict create root "" levels 0 gate "" above 0 below 0 pads 0 inverters 0]
    return $branches($name)
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set info [branch [[$inst findITerm CLK] getNet]]
    dict set info gate [$inst getName]
    dict set info above [dict get $info levels]
    dict set info below 0
  } elseif {[string match BUF* $master]} {
    set info [branch [[$inst findITerm A] getNet]]
    dict incr info levels
    if {[dict get $info gate] ne ""} {
      dict incr info below
    }
    if {[string match aclk_pad_* [$inst getName]]} {
      dict incr info pads
    }
  } elseif {[string match INV* $master]} {
    set info [branch [[$inst findITerm A] getNet]]
    dict incr info levels
    dict incr info inverters
  } else {
    set info [dict create root "" levels 0 gate "" above 0 below 0 pads 0 inverters 0]
  }
  set branches($name) $info
  return $info
}

# REGISTERS
# One record for each register clock pin: clock, unit, arrival at each corner and its branch.
set macros [::clock_arrival::macros]
set registers {}
set sram_pins {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
      set unit top
    }
    set record [dict create clock $clock unit $unit name $name iterm $iterm]
    dict for {corner seconds} $corners {
      dict set record $corner [expr {1e12 * $seconds}]
    }
    set net [$iterm getNet]
    dict set record net [$net getName]
    dict set record branch [branch $net]
    if {[[$inst getMaster] getName] in $macros} {
      lappend sram_pins $record
    } else {
      lappend registers $record
    }
  }
}

emit "Clock tree study of $::env(INPUT_ODB), parasitics $parasitics"
emit "Arrivals in ps at the register clock pins, midway between early and late."
emit ""

# SPREAD BY UNIT
emit "SPREAD BY UNIT"
emit [format "%-5s %-12s %6s %6s %7s %7s %7s %7s %7s %7s %7s %7s" clock unit regs gated \
  "SS min" "SS mean" "SS max" "SS sprd" "FF min" "FF mean" "FF max" "FF sprd"]
foreach clock {clk aclk} {
  set by_unit {}
  foreach record $registers {
    if {[dict get $record clock] ne $clock} continue
    dict lappend by_unit [dict get $record unit] $record
  }
  foreach unit [lsort [dict keys $by_unit]] {
    set slow {}
    set fast {}
    set gated 0
    foreach record [dict get $by_unit $unit] {
      lappend slow [dict get $record slow]
      lappend fast [dict get $record fast]
      if {[dict get $record branch gate] ne ""} {
        incr gated
      }
    }
    lassign [stats $slow] count slow_low slow_mean slow_high
    lassign [stats $fast] count fast_low fast_mean fast_high
    emit [format "%-5s %-12s %6d %5.0f%% %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $clock $unit \
      $count [expr {100.0 * $gated / $count}] $slow_low $slow_mean $slow_high \
      [expr {$slow_high - $slow_low}] $fast_low $fast_mean $fast_high [expr {$fast_high - $fast_low}]]
  }
}
emit ""

# GATED AND UNGATED BRANCHES
# Levels count every buffer between the port and the register, the pad buffers included.
emit "GATED AND UNGATED REGISTERS"
emit [format "%-5s %-8s %6s %6s %9s %9s %9s %7s %7s %7s %7s %7s %7s" clock kind regs gates \
  levels above below "SS min" "SS mean" "SS max" "FF min" "FF mean" "FF max"]
foreach clock {clk aclk} {
  foreach kind {ungated gated} {
    set slow {}
    set fast {}
    set levels {}
    set above {}
    set below {}
    set gates {}
    foreach record $registers {
      if {[dict get $record clock] ne $clock} continue
      set gate [dict get $record branch gate]
      if {($kind eq "gated") != ($gate ne "")} continue
      lappend slow [dict get $record slow]
      lappend fast [dict get $record fast]
      lappend levels [dict get $record branch levels]
      lappend above [dict get $record branch above]
      lappend below [dict get $record branch below]
      dict set gates $gate 1
    }
    if {![llength $slow]} continue
    lassign [stats $slow] count slow_low slow_mean slow_high
    lassign [stats $fast] count fast_low fast_mean fast_high
    set range {{values} {format "%d-%d" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]}}
    emit [format "%-5s %-8s %6d %6d %9s %9s %9s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $clock $kind $count \
      [expr {$kind eq "gated" ? [dict size $gates] : 0}] [apply $range $levels] \
      [expr {$kind eq "gated" ? [apply $range $above] : "-"}] \
      [expr {$kind eq "gated" ? [apply $range $below] : "-"}] \
      $slow_low $slow_mean $slow_high $fast_low $fast_mean $fast_high]
  }
}
emit ""

# LEVELS
emit "REGISTERS BY BUFFER LEVELS"
emit [format "%-5s %-8s %6s %6s %7s %7s %7s %7s" clock kind levels regs "SS min" "SS mean" "SS max" "FF mean"]
foreach clock {clk aclk} {
  set groups {}
  foreach record $registers {
    if {[dict get $record clock] ne $clock} continue
    set kind [expr {[dict get $record branch gate] eq "" ? "ungated" : "gated"}]
    dict lappend groups [list $kind [dict get $record branch levels]] $record
  }
  foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $groups]]] {
    set slow {}
    set fast {}
    foreach record [dict get $groups $key] {
      lappend slow [dict get $record slow]
      lappend fast [dict get $record fast]
    }
    lassign [stats $slow] count slow_low slow_mean slow_high
    lassign [stats $fast] count fast_low fast_mean fast_high
    emit [format "%-5s %-8s %6d %6d %7.1f %7.1f %7.1f %7.1f" $clock {*}$key $count $slow_low $slow_mean \
      $slow_high $fast_mean]
  }
}
emit ""

# BUFFERS BY LEVEL
# A buffer's depth counts itself, a gate's the buffers above it.
emit "CLOCK CELLS BY DEPTH FROM THE PORT"
set depth_counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|ICG|INV)} $master]} continue
  set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
  set iterm [$inst findITerm $output]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
  set info [branch [$iterm getNet]]
  set root [dict get $info root]
  if {$root eq ""} continue
  set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
  dict incr depth_counts [list $root [dict get $info levels] $kind]
}
emit [format "%-5s %6s %8s %6s" clock depth buffers gates]
foreach clock {clk aclk} {
  for {set depth 0} {$depth <= 20} {incr depth} {
    set buffers 0
    set gates 0
    if {[dict exists $depth_counts [list $clock $depth buffer]]} {
      set buffers [dict get $depth_counts [list $clock $depth buffer]]
    }
    if {[dict exists $depth_counts [list $clock $depth gate]]} {
      set gates [dict get $depth_counts [list $clock $depth gate]]
    }
    if {$buffers + $gates == 0} continue
    emit [format "%-5s %6d %8d %6d" $clock $depth $buffers $gates]
  }
}
emit ""

# CLOCK GATES
# Each gate's branch: registers, buffers above and below, arrival at the gate's clock pin and the
# mean arrival of its registers.
emit "CLOCK GATES"
set gate_records {}
foreach record $registers {
  set gate [dict get $record branch gate]
  if {$gate eq ""} continue
  dict lappend gate_records $gate $record
}
set gate_rows {}
dict for {gate records} $gate_records {
  set slow {}
  set fast {}
  foreach record $records {
    lappend slow [dict get $record slow]
    lappend fast [dict get $record fast]
  }
  set first [lindex $records 0]
  set clock [dict get $first clock]
  set gate_slow [pin_arrival $gate/CLK $clock slow]
  set gate_fast [pin_arrival $gate/CLK $clock fast]
  lassign [stats $slow] count slow_low slow_mean slow_high
  lassign [stats $fast] count fast_low fast_mean fast_high
  lappend gate_rows [list $gate $clock [dict get $first unit] $count [dict get $first branch above] \
    [dict get $first branch below] $gate_slow $slow_mean [expr {$slow_high - $slow_low}] $gate_fast $fast_mean]
}
emit [format "%-5s %-6s %6s %9s %7s %7s %7s %7s %7s" clock above gates "regs" "gate SS" "min" "max" \
  "regs SS" "below SS"]
foreach clock {clk aclk} {
  set by_depth {}
  foreach row $gate_rows {
    if {[lindex $row 1] ne $clock} continue
    dict lappend by_depth [lindex $row 4] $row
  }
  foreach depth [lsort -integer [dict keys $by_depth]] {
    set rows [dict get $by_depth $depth]
    set counts {}
    set gate_slow {}
    set regs_slow {}
    set below_slow {}
    foreach row $rows {
      lappend counts [lindex $row 3]
      lappend gate_slow [lindex $row 6]
      lappend regs_slow [lindex $row 7]
      lappend below_slow [expr {[lindex $row 7] - [lindex $row 6]}]
    }
    lassign [stats $counts] gates count_low count_mean count_high
    lassign [stats $gate_slow] gates gate_low gate_mean gate_high
    emit [format "%-5s %-6d %6d %4d-%-4d %7.1f %7.1f %7.1f %7.1f %7.1f" $clock $depth $gates $count_low \
      $count_high $gate_mean $gate_low $gate_high [lindex [stats $regs_slow] 2] \
      [lindex [stats $below_slow] 2]]
  }
}
emit ""
emit "Gates with the earliest and latest registers (SS)"
emit [format "%-52s %-10s %5s %5s %5s %7s %7s %7s" gate unit regs above below "gate" "regs" "spread"]
set ranked [lsort -real -index 7 $gate_rows]
foreach row [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
  lassign $row gate clock unit count above below gate_slow slow_mean slow_spread
  emit [format "%-52s %-10s %5d %5d %5d %7.1f %7.1f %7.1f" $gate $unit $count $above $below $gate_slow \
    $slow_mean $slow_spread]
}
emit ""

# SRAM LEAF BUFFERS
# Each SRAM clock pin against the registers within 20 um of it on the same clock.
emit "SRAM CLOCK PINS AGAINST THEIR NEIGHBOUR REGISTERS"
emit [format "%-48s %-14s %7s %7s %6s %7s %7s %7s" sram buffer "SS" "FF" "regs" "SS regs" "FF regs" "SS off"]
foreach record $sram_pins {
  lassign [[dict get $record iterm] getAvgXY] found x y
  set slow {}
  set fast {}
  foreach other $registers {
    if {[dict get $other clock] ne [dict get $record clock]} continue
    lassign [[dict get $other iterm] getAvgXY] found other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > 20 * $dbu} continue
    lappend slow [dict get $other slow]
    lappend fast [dict get $other fast]
  }
  set buffer [[[net_driver [$block findNet [dict get $record net]]] getInst] getName]
  if {![llength $slow]} {
    emit [format "%-48s %-14s %7.1f %7.1f %6d" [dict get $record name] $buffer [dict get $record slow] \
      [dict get $record fast] 0]
    continue
  }
  lassign [stats $slow] count slow_low slow_mean slow_high
  lassign [stats $fast] count fast_low fast_mean fast_high
  emit [format "%-48s %-14s %7.1f %7.1f %6d %7.1f %7.1f %+7.1f" [dict get $record name] $buffer \
    [dict get $record slow] [dict get $record fast] $count $slow_mean $fast_mean \
    [expr {[dict get $record slow] - $slow_mean}]]
}
emit ""

# LEAF NETS
# Nets that drive register clock pins: sinks, driver to farthest sink, and wire length, routed
# where the database holds wires and half-perimeter otherwise.
proc wire_lengths {net} {
  global dbu
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {double(abs([lindex $point 0] - [lindex $previous 0])
          + abs([lindex $point 1] - [lindex $previous 1])) / $dbu}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      set previous $point
    }
  }
  return $lengths
}

set leaf_nets {}
foreach record $registers {
  dict lappend leaf_nets [dict get $record net] $record
}
set routed 0
set groups {}
foreach name [dict keys $leaf_nets] {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set sinks 0
  set radius 0.0
  set box [list $driver_x $driver_y $driver_x $driver_y]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    lassign [$iterm getAvgXY] found x y
    set radius [expr {max($radius, double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu)}]
    lassign $box low_x low_y high_x high_y
    set box [list [expr {min($low_x, $x)}] [expr {min($low_y, $y)}] [expr {max($high_x, $x)}] \
      [expr {max($high_y, $y)}]]
  }
  set lengths [wire_lengths $net]
  if {[dict size $lengths]} {
    incr routed
    set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  } else {
    lassign $box low_x low_y high_x high_y
    set length [expr {double($high_x - $low_x + $high_y - $low_y) / $dbu}]
  }
  set kind [expr {[dict get [branch $net] gate] eq "" ? "ungated" : "gated"}]
  set clock [dict get [lindex [dict get $leaf_nets $name] 0] clock]
  dict lappend groups [list $clock $kind] [list $sinks $radius $length]
}
emit "LEAF NETS ($routed of [dict size $leaf_nets] routed, the rest by half-perimeter)"
emit [format "%-5s %-8s %6s %18s %20s %20s" clock kind nets "sinks min/mean/max" \
  "reach um min/mean/max" "wire um min/mean/max"]
foreach key [lsort [dict keys $groups]] {
  set sinks {}
  set radii {}
  set lengths {}
  foreach row [dict get $groups $key] {
    lassign $row count radius length
    lappend sinks $count
    lappend radii $radius
    lappend lengths $length
  }
  lassign [stats $sinks] nets sinks_low sinks_mean sinks_high
  lassign [stats $radii] nets radius_low radius_mean radius_high
  lassign [stats $lengths] nets length_low length_mean length_high
  emit [format "%-5s %-8s %6d %5d %6.1f %5d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" {*}$key $nets \
    $sinks_low $sinks_mean $sinks_high $radius_low $radius_mean $radius_high $length_low $length_mean \
    $length_high]
}
emit ""
emit "Leaf nets by sinks"
set histogram {}
foreach key [dict keys $groups] {
  foreach row [dict get $groups $key] {
    set count [lindex $row 0]
    set bin [expr {$count <= 4 ? "1-4" : $count <= 10 ? "5-10" : $count <= 20 ? "11-20" \
      : $count <= 30 ? "21-30" : "over 30"}]
    dict incr histogram [list [lindex $key 0] $bin]
  }
}
foreach clock {clk aclk} {
  set line [format "%-5s" $clock]
  foreach bin {1-4 5-10 11-20 21-30 "over 30"} {
    set count [expr {[dict exists $histogram [list $clock $bin]] ? [dict get $histogram [list $clock $bin]] : 0}]
    append line [format "  %s: %d" $bin $count]
  }
  emit $line
}
emit ""

# ROUTING LAYERS
# Wire length of every clock net by layer, split into leaf nets and the nets above them.
set layer_totals {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set kind [expr {[dict exists $leaf_nets [$net getName]] ? "leaf" : "tree"}]
  dict for {layer length} [wire_lengths $net] {
    if {![dict exists $layer_totals [list $kind $layer]]} {
      dict set layer_totals [list $kind $layer] 0.0
    }
    dict set layer_totals [list $kind $layer] [expr {[dict get $layer_totals [list $kind $layer]] + $length}]
  }
}
emit "CLOCK WIRE BY LAYER (um)"
if {![dict size $layer_totals]} {
  emit "no routed clock wires in this database"
} else {
  emit [format "%-6s %10s %10s %7s" layer tree leaf share]
  set total [tcl::mathop::+ 0.0 {*}[dict values $layer_totals]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set tree [expr {[dict exists $layer_totals [list tree $layer]] ? [dict get $layer_totals [list tree $layer]] : 0.0}]
    set leaf [expr {[dict exists $layer_totals [list leaf $layer]] ? [dict get $layer_totals [list leaf $layer]] : 0.0}]
    if {$tree + $leaf == 0} continue
    emit [format "%-6s %10.1f %10.1f %6.1f%%" $layer $tree $leaf [expr {100.0 * ($tree + $leaf) / $total}]]
  }
}
emit ""

# ACLK PADDING
emit "ACLK ROOT PADDING"
emit [format "%-18s %-20s %16s %7s %7s" cell master "location um" "out SS" "out FF"]
set pad_net [[$block findBTerm aclk] getNet]
while {1} {
  set pad "NULL"
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal] && [string match aclk_pad_* [[$iterm getInst] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "NULL"} break
  lassign [$pad getLocation] x y
  emit [format "%-18s %-20s %7.1f %7.1f %7.1f %7.1f" [$pad getName] [[$pad getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [pin_arrival [$pad getName]/Y aclk slow] \
    [pin_arrival [$pad getName]/Y aclk fast]]
  set pad_net [[$pad findITerm Y] getNet]
}
set means [clock_tree_means]
foreach corner {slow fast} {
  emit [format "Mean register arrival at %s: clk %.1f, aclk %.1f, clk minus aclk %.1f ps" $corner \
    [dict get $means clk $corner] [dict get $means aclk $corner] \
    [expr {[dict get $means clk $corner] - [dict get $means aclk $corner]}]]
}
close $report
