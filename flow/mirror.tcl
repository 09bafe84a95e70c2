# MIRRORING
# A pass that flips standard cells about their vertical axis where that shortens the half-perimeter
# wire length (HPWL) of their nets. It stands in for the detailed placer's optimize_mirroring,
# whose result depends on the order of a hash table keyed by the nets' addresses in memory, so
# that two runs from the same database could differ (run r11). Here cells are visited in the
# database's own order, which follows from the netlist and the stages before, and a cell flips
# only if the total HPWL of its nets falls by more than a hundredth of a um; every sum is over
# integer database units, so no rounding order enters.
#
# A flip keeps the cell's box and row and changes only the x order of its pins (N and FN, S and
# FS). Macros, taps, fill and any cell that is not PLACED (spares and other locked cells) stay.
# Nets with more than mirror_max_pins pins (clock and reset trees before their buffers) are left
# out, since one cell moves their box little.

set mirror_max_pins 64

proc mirror_flipped {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

# HPWL in database units of a net, with the pins of one instance taken at mirrored x.
proc mirror_net_hpwl {net inst x_sum} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$x_sum ne "" && [$iterm getInst] eq $inst} {
      set x [expr {$x_sum - $x}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc mirror_pass {} {
  global mirror_max_pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set threshold [expr {$dbu / 100}]
  set before_total 0
  set gain_total 0
  set flipped 0
  set visited 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getITermCount] + [$net getBTermCount] > $mirror_max_pins} continue
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} continue
    incr visited
    set box [$inst getBBox]
    set x_sum [expr {[$box xMin] + [$box xMax]}]
    set now 0
    set mirrored 0
    foreach net $nets {
      incr now [mirror_net_hpwl $net $inst ""]
      incr mirrored [mirror_net_hpwl $net $inst $x_sum]
    }
    if {$now - $mirrored > $threshold} {
      lassign [$inst getLocation] x y
      $inst setOrient [mirror_flipped [$inst getOrient]]
      $inst setLocation $x $y
      if {[[$inst getBBox] xMin] != [$box xMin] || [[$inst getBBox] yMin] != [$box yMin]} {
        error "Mirror: [$inst getName] moved when flipped"
      }
      incr gain_total [expr {$now - $mirrored}]
      incr flipped
    }
  }
  puts [format "Mirror: %d of %d cells flipped, their nets' HPWL %.1f um shorter" \
    $flipped $visited [expr {double($gain_total) / $dbu}]]
}

# HPWL of every signal net up to mirror_max_pins pins, in um, for the stage logs.
proc mirror_total_hpwl {} {
  global mirror_max_pins
  set block [ord::get_db_block]
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] > $mirror_max_pins} continue
    incr total [mirror_net_hpwl $net "" ""]
  }
  return [expr {double($total) / [$block getDbUnitsPerMicron]}]
}
