set keepout_layers {M1 M2 M3 M4 M5}
set upper_layers {M6 M7 M8 M9}
set misses 0

proc verdict {ok item {detail ""}} {
  global misses
  if {$ok} {
    puts [format "pass  %-34s %s" $item $detail]
  } else {
    puts [format "FAIL  %-34s %s" $item $detail]
    incr misses
  }
}

proc finish {} {
  global misses
  puts "check_abstract_keepout: [expr {$misses ? "$misses checks failed" : "all checks passed"}]"
  exit [expr {$misses ? 1 : 0}]
}

proc listing {count items} {
  return [expr {[llength $items] ? "[llength $items] $count: [join [lrange $items 0 3] {; }]" : "no $count"}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc microns {box} {
  global dbu
  return [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]]
}

proc inside {x y rects} {
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x1 <= $x && $x < $x2 && $y1 <= $y && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Every point of the needed rectangles outside the holes must lie in one of the covering
# rectangles, tested at the corner of each cell of the grid that their edges draw.
proc uncovered {needed holes covering} {
  set xs {}
  set ys {}
  foreach rect [concat $needed $holes $covering] {
    lassign $rect x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set missing {}
  foreach x [lrange $xs 0 end-1] {
    foreach y [lrange $ys 0 end-1] {
      if {[inside $x $y $needed] && ![inside $x $y $holes] && ![inside $x $y $covering]} {
        lappend missing [list $x $y]
      }
    }
  }
  return $missing
}

# LEF READER
# Only the statements that an abstract of this block carries are accepted. Anything else stops
# the check, so that a shape in a statement it does not know cannot pass unseen.
proc lef_error {message} {
  global lef_line
  error "line $lef_line: $message"
}

proc next_token {} {
  global lef_tokens lef_position lef_line
  if {$lef_position >= [llength $lef_tokens]} {
    lef_error "file ends inside a statement or block"
  }
  lassign [lindex $lef_tokens $lef_position] token lef_line
  incr lef_position
  return $token
}

proc statement {} {
  set words {}
  while {[set token [next_token]] ne ";"} {
    lappend words $token
  }
  return $words
}

proc coordinates {words count} {
  global dbu
  if {$count ne "even" && [llength $words] != $count} {
    lef_error "expected $count values, found \"$words\""
  }
  if {$count eq "even" && ([llength $words] % 2 || [llength $words] < 6)} {
    lef_error "polygon with [llength $words] values"
  }
  set values {}
  foreach word $words {
    if {![string is double -strict $word]} {
      lef_error "\"$word\" is not a number"
    }
    set value [expr {$word * $dbu}]
    if {abs($value - round($value)) > 1e-6} {
      lef_error "$word is off the database grid"
    }
    lappend values [expr {round($value)}]
  }
  return $values
}

proc geometry {owner} {
  global lef_shapes lef_line
  set layer ""
  while {1} {
    set key [next_token]
    set line $lef_line
    switch -- $key {
      LAYER {
        set words [statement]
        if {[llength $words] != 1} {
          lef_error "LAYER with options \"$words\""
        }
        set layer [lindex $words 0]
      }
      RECT {
        if {$layer eq ""} {
          lef_error "RECT before LAYER"
        }
        lassign [coordinates [statement] 4] x1 y1 x2 y2
        lappend lef_shapes [list $owner $layer $line \
          [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]]
      }
      POLYGON {
        if {$layer eq ""} {
          lef_error "POLYGON before LAYER"
        }
        set points [coordinates [statement] even]
        set xs [lsort -integer [lmap {x y} $points {set x}]]
        set ys [lsort -integer [lmap {x y} $points {set y}]]
        lappend lef_shapes [list $owner $layer $line \
          [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]]
      }
      END {
        return
      }
      default {
        lef_error "unknown statement $key in [expr {$owner eq {obs} ? {OBS} : "pin [lindex $owner 1]"}]"
      }
    }
  }
}

proc read_lef {path} {
  global lef_tokens lef_position lef_line lef_shapes lef_macro lef_size lef_origin lef_pins
  set file [open $path]
  set number 0
  set lef_tokens {}
  foreach text [split [read $file] \n] {
    incr number
    regsub {#.*} $text {} text
    foreach token [regexp -all -inline {[^\s;]+|;} $text] {
      lappend lef_tokens [list $token $number]
    }
  }
  close $file
  set lef_position 0
  set lef_line 0
  set lef_shapes {}
  set lef_macro ""
  set lef_size {}
  set lef_origin {0 0}
  set lef_pins 0

  set ended 0
  while {$lef_position < [llength $lef_tokens] && !$ended} {
    set key [next_token]
    switch -- $key {
      VERSION - BUSBITCHARS - DIVIDERCHAR {
        statement
      }
      UNITS {
        while {[set key [next_token]] ne "END"} {
          set words [statement]
          if {$key ne "DATABASE" || [llength $words] != 2 || [lindex $words 0] ne "MICRONS"} {
            lef_error "unknown units statement $key $words"
          }
        }
        if {[next_token] ne "UNITS"} {
          lef_error "UNITS not closed"
        }
      }
      MACRO {
        if {$lef_macro ne ""} {
          lef_error "second macro"
        }
        set lef_macro [next_token]
        while {[set key [next_token]] ne "END"} {
          switch -- $key {
            CLASS - SYMMETRY - SITE {
              statement
            }
            FOREIGN {
              set words [statement]
              if {[llength $words] >= 3 && [coordinates [lrange $words 1 2] 2] ne {0 0}} {
                lef_error "FOREIGN offset [lrange $words 1 2]"
              }
            }
            ORIGIN {
              set lef_origin [coordinates [statement] 2]
            }
            SIZE {
              set words [statement]
              if {[llength $words] != 3 || [lindex $words 1] ne "BY"} {
                lef_error "SIZE \"$words\""
              }
              set lef_size [coordinates [lreplace $words 1 1] 2]
            }
            PIN {
              set name [next_token]
              while {[set key [next_token]] ne "END"} {
                switch -- $key {
                  DIRECTION - USE - SHAPE {
                    statement
                  }
                  PORT {
                    geometry [list pin $name]
                  }
                  default {
                    lef_error "unknown statement $key in pin $name"
                  }
                }
              }
              if {[next_token] ne $name} {
                lef_error "pin $name not closed"
              }
              incr lef_pins
            }
            OBS {
              geometry obs
            }
            default {
              lef_error "unknown statement $key in macro $lef_macro"
            }
          }
        }
        if {[next_token] ne $lef_macro} {
          lef_error "macro $lef_macro not closed"
        }
      }
      END {
        if {[next_token] ne "LIBRARY"} {
          lef_error "END outside a block"
        }
        set ended 1
      }
      default {
        lef_error "unknown statement $key"
      }
    }
  }
  if {!$ended} {
    lef_error "no END LIBRARY"
  }
  if {$lef_position < [llength $lef_tokens]} {
    next_token
    lef_error "text after END LIBRARY"
  }
  if {$lef_macro eq "" || $lef_size eq {}} {
    lef_error "no macro or no SIZE"
  }
}

# DATABASE
foreach name {INPUT_ODB LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict 0 "inputs" "$name not set or not readable"
    finish
  }
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $::env(INPUT_ODB)} message] || [$db getChip] eq "NULL"} {
  verdict 0 "database" "$::env(INPUT_ODB) cannot be read: $message"
  finish
}
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [box_of [$block getDieArea]]

# KEEP-OUT IN THE LAYOUT
# The square is what the floorplan obstructs on every layer from M1 to M5. It reaches the die's
# northeast corner, and a hard placement blockage covers its part inside the core.
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructions [[$box getTechLayer] getName] [box_of $box]
}
set square {}
set found {}
foreach layer $keepout_layers {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  lappend found "$layer [llength $boxes]"
  if {[llength $boxes] == 1 && ($square eq {} || [lindex $boxes 0] eq $square)} {
    set square [lindex $boxes 0]
  } else {
    set square {}
    break
  }
}
if {$square eq {}} {
  verdict 0 "keep-out in the database" "no single square obstructed on M1 to M5 (obstructions: [join $found {, }])"
  finish
}
lassign $square square_x1 square_y1 square_x2 square_y2
set core [box_of [$block getCoreArea]]
set in_core [list $square_x1 $square_y1 [lindex $core 2] [lindex $core 3]]
set cornered [expr {$square_x2 == [lindex $die 2] && $square_y2 == [lindex $die 3]}]
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [box_of [$blockage getBBox]] eq $in_core} {
    set blocked 1
  }
}
verdict [expr {$blocked && $cornered}] "keep-out in the database" \
  "[microns $square] um obstructed on M1 to M5, [expr {$cornered ? {reaching the die's corner} : {short of the die's corner}}],\
 [expr {$blocked ? {its core part blocked for placement} : {no hard placement blockage on its core part}}]"

set intruders {}
lassign $square square_x1 square_y1 square_x2 square_y2
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $square_x1 && [$box yMax] > $square_y1 && [$box xMin] < $square_x2
      && [$box yMin] < $square_y2 && [$inst isPlaced]} {
    lappend intruders [$inst getName]
  }
}
set level_limit [[$tech findLayer [lindex $keepout_layers end]] getRoutingLevel]
proc low_layer {layer} {
  return [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $::level_limit}]
}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [expr {[$net getFirstSWire] ne "NULL" ? [$net getSWires] : {}}] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $square_x1 || [$box yMax] <= $square_y1 || [$box xMin] >= $square_x2
          || [$box yMin] >= $square_y2} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[low_layer $layer]} {
        lappend intruders "[$net getName] strap"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box xMax] <= $square_x1 || [$box yMax] <= $square_y1 || [$box xMin] >= $square_x2
            || [$box yMin] >= $square_y2} {
          continue
        }
        set layer [$shape cget -layer]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
          set layer [$via getBottomLayer]
        }
        if {[low_layer $layer]} {
          lappend intruders "[$net getName] wire"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[low_layer [$box getTechLayer]] && [overlaps $square [box_of $box]]} {
        lappend intruders "[$bterm getName] pin"
      }
    }
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[low_layer [$fill getTechLayer]] && [overlaps $square [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
    lappend intruders "metal fill"
  }
}
set intruders [lsort -unique $intruders]
verdict [expr {[llength $intruders] == 0}] "layout clear in the keep-out" \
  [listing "cells or M1 to M5 shapes" $intruders]

# ABSTRACT
if {[catch {read_lef $::env(LEF)} message]} {
  verdict 0 "abstract read" "$::env(LEF) $message"
  finish
}
set obs_count [llength [lsearch -all -index 0 -exact $lef_shapes obs]]
verdict [expr {$lef_macro eq [$block getName]}] "abstract read" \
  "macro $lef_macro, $lef_pins pins, $obs_count obstruction shapes"

# Shapes are given from the die's lower left corner.
lassign $die die_x1 die_y1 die_x2 die_y2
set die_size [list [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
verdict [expr {$lef_size eq $die_size && $lef_origin eq {0 0}}] "abstract outline" \
  "SIZE [microns $lef_size], ORIGIN [microns $lef_origin], die [microns $die_size] um"
lassign $square x1 y1 x2 y2
set frame_square [list [expr {$x1 - $die_x1}] [expr {$y1 - $die_y1}] [expr {$x2 - $die_x1}] [expr {$y2 - $die_y1}]]
lassign $in_core x1 y1 x2 y2
set frame_core [list [expr {$x1 - $die_x1}] [expr {$y1 - $die_y1}] [expr {$x2 - $die_x1}] [expr {$y2 - $die_y1}]]

set layer_obs {}
foreach entry $lef_shapes {
  lassign $entry owner layer line rect
  if {$owner eq "obs"} {
    dict lappend layer_obs $layer $rect
  }
}

# Every pin and obstruction shape on M1 to M5 must stay out of the square. Outside it, each
# of those layers must still be obstructed wherever the layer above them is. Block routing on M6
# and above crosses the square's core part, so the abstract obstructs those layers there.
set reference_layer [lindex $upper_layers 0]
set reference [expr {[dict exists $layer_obs $reference_layer] ? [dict get $layer_obs $reference_layer] : {}}]
foreach layer $keepout_layers {
  set inside {}
  foreach entry $lef_shapes {
    lassign $entry owner layer_name line rect
    if {$layer_name eq $layer && [overlaps $frame_square $rect]} {
      lappend inside "[expr {$owner eq {obs} ? {OBS} : [lindex $owner 1]}] [microns $rect] (line $line)"
    }
  }
  verdict [expr {[llength $inside] == 0}] "abstract clear on $layer" [listing "shapes in the keep-out" $inside]
  set shapes [expr {[dict exists $layer_obs $layer] ? [dict get $layer_obs $layer] : {}}]
  set missing [uncovered $reference [list $frame_square] $shapes]
  if {![llength $reference]} {
    verdict 0 "abstract obstructed on $layer" "no obstruction on $reference_layer to compare with"
  } else {
    verdict [expr {[llength $missing] == 0}] "abstract obstructed on $layer" \
      "[llength $shapes] rectangles, outside the keep-out [llength $missing] grid cells open that $reference_layer obstructs"
  }
}
set open_above {}
foreach layer $upper_layers {
  set shapes [expr {[dict exists $layer_obs $layer] ? [dict get $layer_obs $layer] : {}}]
  if {[llength [uncovered [list $frame_core] {} $shapes]]} {
    lappend open_above $layer
  }
}
verdict [expr {[llength $open_above] == 0}] "abstract obstructed above M5" \
  "[join $upper_layers {, }] over the keep-out's core part, open on [expr {[llength $open_above] ? $open_above : {none}}]"

finish
