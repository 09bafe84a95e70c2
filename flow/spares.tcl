# SPARE CELLS
# Clusters of spare gates and scan flip-flops, so that a late fix can be made in metal alone. The
# kinds, the count and the distance rule are the specification's ("Spare cells" in the plan).
#
# The clusters of each clock are placed where that clock's registers are: their registers, binned
# into tiles, are split by a weighted k-means whose start and order depend only on the placement,
# and a cluster is added at any register still farther than the placing distance from one. Each
# cluster holds the gates below and two scan flip-flops of its clock. Gates have every input on a
# tie cell of their own beside them and their output open; a spare flip-flop has its data input
# tied, its clock on the clock's root net (an ungated leaf of the tree once it is built), its scan
# enable on scan_en and its scan pins in a chain. Spares and their tie cells are named spare_*.

# Function, master and count in each cluster. The lowest-leakage threshold voltage (RVT) and the
# x1 or x2 drives, which reach the next cluster within a cycle at SS. AO22 with an inverter gives
# a two-input multiplexer, which the kit does not have.
set spare_gates {
  inv    INVx2_ASAP7_75t_R    2
  buf    BUFx2_ASAP7_75t_R    1
  nand2  NAND2x1_ASAP7_75t_R  2
  nor2   NOR2x1_ASAP7_75t_R   2
  nand3  NAND3x1_ASAP7_75t_R  1
  nor3   NOR3x1_ASAP7_75t_R   1
  aoi21  AOI21x1_ASAP7_75t_R  1
  oai21  OAI21x1_ASAP7_75t_R  1
  aoi22  AOI22x1_ASAP7_75t_R  1
  oai22  OAI22x1_ASAP7_75t_R  1
  xor2   XOR2x1_ASAP7_75t_R   1
  xnor2  XNOR2x1_ASAP7_75t_R  1
  ao22   AO22x1_ASAP7_75t_R   1
}
set spare_flops {dff SDFHx1_ASAP7_75t_R 2}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tile 5.0
set spare_kmeans_rounds 20
# Macros and the keep-out keep this far from a cluster's centre, in um.
set spare_clearance 3.0

proc spare_is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Registers of each clock, from the clock port that each one's clock pin comes from.
proc spare_registers {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![scan_is_flop [[$inst getMaster] getName]] || [spare_is_spare $inst]} continue
    set source [scan_source [$inst findITerm CLK]]
    if {[lindex $source 0] ne "port"} {
      error "Spares: the clock of [$inst getName] comes from no port"
    }
    dict lappend registers [lindex $source 1] $inst
  }
  return $registers
}

proc spare_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Weighted k-means on tiles {x y weight}. The first centre is the heaviest tile, each next one the
# tile with the largest weight times squared distance to the centres so far; ties go to the
# earlier tile in the sorted list, so the result depends on the tiles alone.
proc spare_kmeans {tiles count rounds} {
  set centers [list [lrange [lindex $tiles 0] 0 1]]
  set best_weight -1
  foreach tile $tiles {
    if {[lindex $tile 2] > $best_weight} {
      set best_weight [lindex $tile 2]
      set centers [list [lrange $tile 0 1]]
    }
  }
  while {[llength $centers] < min($count, [llength $tiles])} {
    set best -1.0
    set pick ""
    foreach tile $tiles {
      lassign $tile x y w
      set near inf
      foreach center $centers {
        lassign $center cx cy
        set near [expr {min($near, ($x - $cx) ** 2 + ($y - $cy) ** 2)}]
      }
      if {$w * $near > $best} {
        set best [expr {$w * $near}]
        set pick [list $x $y]
      }
    }
    lappend centers $pick
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set sums [lrepeat [llength $centers] {0.0 0.0 0.0}]
    foreach tile $tiles {
      lassign $tile x y w
      set nearest 0
      set near inf
      set index 0
      foreach center $centers {
        lassign $center cx cy
        set d [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$d < $near} {
          set near $d
          set nearest $index
        }
        incr index
      }
      lassign [lindex $sums $nearest] sx sy sw
      lset sums $nearest [list [expr {$sx + $w * $x}] [expr {$sy + $w * $y}] [expr {$sw + $w}]]
    }
    set moved {}
    foreach center $centers sum $sums {
      lassign $sum sx sy sw
      lappend moved [expr {$sw > 0 ? [list [expr {$sx / $sw}] [expr {$sy / $sw}]] : $center}]
    }
    set centers $moved
  }
  return $centers
}

# Boxes that a cluster's centre keeps clear of: macros and the placement blockages (the keep-out),
# each grown by the clearance, in um.
proc spare_blocked_boxes {} {
  global spare_clearance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $spare_clearance}] \
      [expr {[$box yMin] / double($dbu) - $spare_clearance}] \
      [expr {[$box xMax] / double($dbu) + $spare_clearance}] \
      [expr {[$box yMax] / double($dbu) + $spare_clearance}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $spare_clearance}] \
      [expr {[$box yMin] / double($dbu) - $spare_clearance}] \
      [expr {[$box xMax] / double($dbu) + $spare_clearance}] \
      [expr {[$box yMax] / double($dbu) + $spare_clearance}]]
  }
  return $boxes
}

# The nearest point to {x y} inside the core, a cluster's half size from its edges, and outside
# every blocked box.
proc spare_free_point {x y boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set lx [expr {[$core xMin] / double($dbu) + 3.0}]
  set ly [expr {[$core yMin] / double($dbu) + 1.5}]
  set ux [expr {[$core xMax] / double($dbu) - 3.0}]
  set uy [expr {[$core yMax] / double($dbu) - 1.5}]
  set candidates [list [list [expr {min(max($x, $lx), $ux)}] [expr {min(max($y, $ly), $uy)}]]]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach point [list [list $bx0 $y] [list $bx1 $y] [list $x $by0] [list $x $by1] \
        [list $bx0 $by0] [list $bx1 $by0] [list $bx0 $by1] [list $bx1 $by1]] {
      lassign $point px py
      lappend candidates [list [expr {min(max($px, $lx), $ux)}] [expr {min(max($py, $ly), $uy)}]]
    }
  }
  set best ""
  set best_distance inf
  foreach point $candidates {
    lassign $point px py
    set free 1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} {
        set free 0
        break
      }
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$free && $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Spares: no free place near $x $y"
  }
  return $best
}

# Cluster centres for each clock, in um: {clock {{x y} ...}}.
proc spare_plan {cluster_count place_distance} {
  global spare_tile spare_kmeans_rounds
  set registers [spare_registers]
  set total 0
  dict for {clock insts} $registers {
    incr total [llength $insts]
  }
  set boxes [spare_blocked_boxes]
  set plan [dict create]
  foreach clock [lsort [dict keys $registers]] {
    set insts [dict get $registers $clock]
    set count [expr {max(4, round(double($cluster_count) * [llength $insts] / $total))}]
    set weights [dict create]
    foreach inst $insts {
      lassign [spare_center $inst] x y
      set key [list [expr {int(floor($x / $spare_tile))}] [expr {int(floor($y / $spare_tile))}]]
      dict incr weights $key
    }
    set tiles {}
    foreach key [lsort -dictionary [dict keys $weights]] {
      lassign $key tx ty
      lappend tiles [list [expr {($tx + 0.5) * $spare_tile}] [expr {($ty + 0.5) * $spare_tile}] \
        [dict get $weights $key]]
    }
    set centers {}
    foreach center [spare_kmeans $tiles $count $spare_kmeans_rounds] {
      lappend centers [spare_free_point {*}$center $boxes]
    }
    # Coverage: a cluster at the farthest register until every register has one within reach.
    set added 0
    while {1} {
      set far -1.0
      set far_point ""
      foreach inst $insts {
        lassign [spare_center $inst] x y
        set near inf
        foreach center $centers {
          lassign $center cx cy
          set near [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
        }
        if {$near > $far} {
          set far $near
          set far_point [list $x $y]
        }
      }
      if {$far <= $place_distance} break
      set point [spare_free_point {*}$far_point $boxes]
      if {[lsearch -exact $centers $point] >= 0} {
        error "Spares: [lindex $far_point 0] [lindex $far_point 1] on $clock cannot get a cluster\
          within $place_distance um"
      }
      lappend centers $point
      incr added
    }
    puts [format "Spares: %-4s %5d registers, %2d clusters (%d added for reach), farthest register %.1f um" \
      $clock [llength $insts] [llength $centers] $added $far]
    dict set plan $clock $centers
  }
  return $plan
}

# The cells of every cluster, placed in two rows about its centre for the legalizer, their
# flip-flops on their clock's root net and on scan_en. Returns the number of cells made.
proc spare_insert {cluster_count place_distance} {
  global spare_gates spare_flops
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set scan_enable [scan_net_of_port scan_en]
  set plan [spare_plan $cluster_count $place_distance]
  set made 0
  set index 0
  dict for {clock centers} $plan {
    set clock_net [[$block findBTerm $clock] getNet]
    foreach center $centers {
      set cells {}
      foreach {function master_name count} [concat $spare_gates $spare_flops] {
        for {set n 0} {$n < $count} {incr n} {
          lappend cells [list $function $master_name $n]
        }
      }
      set widths 0
      foreach cell $cells {
        set widths [expr {$widths + [[$db findMaster [lindex $cell 1]] getWidth]}]
      }
      lassign $center cx cy
      set row_width [expr {$widths / 2}]
      set x [expr {round($cx * $dbu - $row_width / 2)}]
      set x0 $x
      set y [expr {round($cy * $dbu)}]
      foreach cell $cells {
        lassign $cell function master_name n
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "Spares: no master $master_name"
        }
        set name [format "spare_%s_%02d_%s%d" $clock $index $function $n]
        set inst [odb::dbInst_create $block $master $name]
        # The tie cell of each spare sits to its right, so the pair takes room for both.
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth] + 2 * [[$db findMaster TIELOx1_ASAP7_75t_R] getWidth]}]
        if {$x - $x0 > $row_width} {
          set x $x0
          set y [expr {$y + [$master getHeight]}]
        }
        if {$function eq "dff"} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $scan_enable
        }
        incr made
      }
      incr index
    }
  }
  puts "Spares: $made spare cells in $index clusters"
  return $made
}

# Each spare's tie cell: every input of a gate, the data input of a flip-flop. Run after the
# flow's own tie repair, which would otherwise split them.
proc spare_tie {} {
  global spare_tie_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $spare_tie_master]
  set ties 0
  foreach inst [$block getInsts] {
    if {![spare_is_spare $inst] || [string match TIE* [[$inst getMaster] getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin in {CLK SE SI}} continue
      if {[$iterm getNet] ne "NULL"} {
        error "Spares: [$inst getName]/$pin is connected before its tie"
      }
      lappend pins $iterm
    }
    set tie [odb::dbInst_create $block $master [$inst getName]_tie]
    lassign [$inst getLocation] x y
    $tie setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$inst getName]_tie]
    [$tie findITerm L] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    incr ties
  }
  puts "Spares: $ties tie cells"
}

# Spares and their tie cells keep their place, master and orientation from here on: a placement
# lock for all, and dont-touch for the gates and tie cells (not for the flip-flops, on which it
# would stop the tree builder).
proc spare_lock {} {
  # global_connect leaves dont-touch cells alone, so the supplies are joined first.
  global_connect
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_is_spare $inst]} continue
    $inst setPlacementStatus LOCKED
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr locked
  }
  puts "Spares: $locked cells locked"
}

# Standard-cell area in um2 (taps and fill aside), and the core's utilization with and without
# the spares and their tie cells, as at the floorplan (macros counted in).
proc spare_cell_area {{spares_only 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {$spares_only && ![spare_is_spare $inst]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc spare_utilization {area_before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set spare_area [spare_cell_area 1]
  set count 0
  foreach inst [$block getInsts] {
    if {[spare_is_spare $inst]} {
      incr count
    }
  }
  puts [format "Spares: %d cells with their ties, %.1f um2; utilization after global placement %.2f%%\
    without them, %.2f%% with them" $count $spare_area [expr {100.0 * $area_before / $core_area}] \
    [expr {100.0 * ($area_before + $spare_area) / $core_area}]]
}
