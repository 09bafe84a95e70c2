# CLOCK LEAVES
# A gated clock of up to 200 registers gets no sink clusters from the tree builder. Its leaf
# buffers stay at the H-tree's branch points, which stood up to 73 um from the registers they
# drove (run r17), and the placement estimate read such a leaf at half its routed slew. A leaf
# buffer with a register beyond leaf_reach (um) or an edge slower than leaf_slew (ps, at SS) is
# moved to the centre of its loads, and split in two across the longer side of their box if
# that is not enough. The copy hangs on the same branch, so the registers keep their depth.
proc leaf_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend pins [list $pin $iterm]
  }
  return $pins
}

proc leaf_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "output" && [$iterm isOutputSignal]) ||
        ($direction eq "input" && [$iterm isInputSignal])} {
      return $iterm
    }
  }
  return "NULL"
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc leaf_distance {iterm other} {
  lassign [$iterm getAvgXY] found x y
  lassign [$other getAvgXY] found other_x other_y
  return [expr {double(abs($x - $other_x) + abs($y - $other_y)) / $::dbu}]
}

# Drivers of registers out of bounds, each with its worst distance (um) and slew (ps).
proc leaf_violations {reach slew_limit} {
  set found {}
  foreach entry [leaf_register_pins] {
    lassign $entry pin iterm
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} continue
    set distance [leaf_distance $iterm $driver]
    set slew [get_property $pin slew_max]
    if {$distance <= $reach && $slew <= $slew_limit} continue
    set name [[$driver getInst] getName]
    set worst {0 0}
    if {[dict exists $found $name]} {
      set worst [dict get $found $name]
    }
    dict set found $name [list [expr {max([lindex $worst 0], $distance)}] \
      [expr {max([lindex $worst 1], $slew)}]]
  }
  return $found
}

proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Centre of the loads' box, in database units.
proc leaf_center {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc leaf_place {inst center} {
  lassign $center x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc leaf_offset {inst center} {
  lassign [[leaf_pin $inst output] getAvgXY] found x y
  lassign $center center_x center_y
  return [expr {double(abs($x - $center_x) + abs($y - $center_y)) / $::dbu}]
}

# The loads' far half, across the longer side of their box, goes to a copy of the buffer.
proc leaf_split {buffer index} {
  set net [[leaf_pin $buffer output] getNet]
  set points {}
  foreach iterm [leaf_loads $net] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set near [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set far [lmap point [lrange $points $half end] {lindex $point 0}]

  set copy [odb::dbInst_create $::block [$buffer getMaster] clkbuf_leaf_split_$index]
  [leaf_pin $copy input] connect [[leaf_pin $buffer input] getNet]
  set copy_net [odb::dbNet_create $::block clknet_leaf_split_$index]
  $copy_net setSigType CLOCK
  [leaf_pin $copy output] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  leaf_place $buffer [leaf_center $near]
  leaf_place $copy [leaf_center $far]
  return $copy
}

set leaf_moves 0
set leaf_splits 0
set leaf_moved {}
# After moves through odb, the timer read some leaf slews from before the move until its delays
# were found again in full, so every pass recomputes them all.
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  sta::delays_invalid
  sta::find_delays
  set violations [leaf_violations $leaf_reach $leaf_slew]
  puts "CTS: clock leaf pass $pass, [dict size $violations] leaf drivers out of bounds"
  if {[dict size $violations] == 0} break
  dict for {name worst} $violations {
    set buffer [$block findInst $name]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      puts [format "CTS: %s drives registers %.1f um and %.1f ps out, and is no buffer" $name {*}$worst]
      continue
    }
    # A buffer that stands away from its loads moves once before it is split.
    set loads [leaf_loads [[leaf_pin $buffer output] getNet]]
    set center [leaf_center $loads]
    if {$name ni $leaf_moved && [leaf_offset $buffer $center] > 1.0} {
      leaf_place $buffer $center
      lappend leaf_moved $name
      incr leaf_moves
    } elseif {[llength $loads] < 2} {
      puts [format "CTS: %s drives one register %.1f um and %.1f ps out" $name {*}$worst]
    } else {
      incr leaf_splits
      lappend leaf_moved $name [[leaf_split $buffer $leaf_splits] getName]
    }
  }
}
puts "CTS: clock leaves: $leaf_moves buffers moved to their loads, $leaf_splits split"
