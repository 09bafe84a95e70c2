set keepout_layers {M1 M2 M3 M4 M5}

# The floorplan obstructs the monitor's keep-out with one square on each of M1 to M5.
proc keepout_square {block} {
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in $::keepout_layers} {
      dict lappend boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set square {}
  foreach layer $::keepout_layers {
    if {![dict exists $boxes $layer]} {
      error "Keep-out: no obstruction on $layer in [$block getName]"
    }
    set found [dict get $boxes $layer]
    if {[llength $found] != 1 || ($square ne {} && [lindex $found 0] ne $square)} {
      error "Keep-out: obstructions on $layer ($found) are not the one square of the other layers"
    }
    set square [lindex $found 0]
  }
  return $square
}

proc lef_microns {value dbu} {
  set text [format %.6f [expr {double($value) / $dbu}]]
  regsub {0+$} $text {} text
  regsub {\.$} $text {} text
  return $text
}

# OBSTRUCTION CUT
# Each M1 to M5 obstruction rectangle that reaches into the square is replaced by the parts of
# it south, north, west and east of the square, in that order, so the same input gives the
# same file. Pins and every other line are left as written.
proc cut_keepout {path square dbu} {
  lassign $square kx1 ky1 kx2 ky2
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file

  set output {}
  set in_obs 0
  set layer ""
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $words eq "END"} {
      set in_obs 0
      set layer ""
    } elseif {$in_obs && $key eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obs && $layer in $::keepout_layers && $key ne ""} {
      if {![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> prefix x1 y1 x2 y2]
          || ![string is double -strict $x1] || ![string is double -strict $y1]
          || ![string is double -strict $x2] || ![string is double -strict $y2]} {
        error "Keep-out: $path:$number: cannot cut \"[string trim $line]\" on $layer"
      }
      lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] xa ya xb yb
      set x1 [expr {min($xa, $xb)}]
      set y1 [expr {min($ya, $yb)}]
      set x2 [expr {max($xa, $xb)}]
      set y2 [expr {max($ya, $yb)}]
      if {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} {
        set cx1 [expr {max($x1, $kx1)}]
        set cy1 [expr {max($y1, $ky1)}]
        set cx2 [expr {min($x2, $kx2)}]
        set cy2 [expr {min($y2, $ky2)}]
        set pieces {}
        if {$y1 < $cy1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
        if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
        if {$x1 < $cx1} { lappend pieces [list $x1 $cy1 $cx1 $cy2] }
        if {$cx2 < $x2} { lappend pieces [list $cx2 $cy1 $x2 $cy2] }
        foreach piece $pieces {
          lappend output "$prefix[join [lmap value $piece {lef_microns $value $dbu}]] ;"
        }
        continue
      }
    }
    lappend output $line
  }

  set file [open $path w]
  puts $file [join $output \n]
  close $file
}
