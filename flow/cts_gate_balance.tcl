# GATED BRANCH BALANCE
# The tree builder puts the clock gates on a tree of their own and evens out their branches with
# whole BUFx12 delay buffers, which left whole gated branches up to 50 ps off the mean while the
# registers of one branch lie within 3 ps. With CTS_GATE_BALANCE set (ps), a branch early by more
# than that gets a BUFx4 in front of its gate. A late branch whose gate hangs on a delay buffer of
# the tree builder has its gate moved up past that buffer, and any other late branch has its gate
# and the buffers below it swapped to LVT. Each acts on one gate's branch alone.
proc clock_gate_of {net} {
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc gated_branch_offsets {} {
  set branches {}
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set slow [expr {1e12 * [dict get $corners slow]}]
      dict lappend sums $clock $slow
      set gate [clock_gate_of [$iterm getNet]]
      if {$gate ne ""} {
        dict lappend branches $gate [list $clock $slow]
      }
    }
  }
  set offsets {}
  dict for {gate values} $branches {
    set clock [lindex $values 0 0]
    set reference [clock_tree_mean [dict get $sums $clock]]
    set total 0.0
    foreach value $values {
      set total [expr {$total + [lindex $value 1]}]
    }
    dict set offsets $gate [expr {$total / [llength $values] - $reference}]
  }
  return $offsets
}

set gate_pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set gate_pads 0
set gate_bypasses 0
set gate_swaps {}
set gate_lvt_cells 0
# A gate is moved in one direction only, so that a step larger than the tolerance cannot swing
# it back and forth.
set gate_moves {}
for {set pass 1} {$pass <= 6} {incr pass} {
  set changed 0
  dict for {gate offset} [gated_branch_offsets] {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set name [$gate getName]
    set move [expr {[dict exists $gate_moves $name] ? [dict get $gate_moves $name] : ""}]
    if {$offset < -$gate_tolerance && $move ne "earlier"} {
      dict set gate_moves $name later
      incr gate_pads
      lassign [$gate getLocation] x y
      set pad [odb::dbInst_create $block $gate_pad_master clkbuf_gate_$gate_pads]
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      [$pad findITerm A] connect $net
      set pad_net [odb::dbNet_create $block clknet_gate_$gate_pads]
      $pad_net setSigType CLOCK
      [$pad findITerm Y] connect $pad_net
      $clock_pin disconnect
      $clock_pin connect $pad_net
      incr changed
    } elseif {$offset > $gate_tolerance && $move ne "later"} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "NULL" && [string match delaybuf_* [$driver getName]]} {
        dict set gate_moves $name earlier
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
        incr gate_bypasses
        incr changed
        set driven [[$driver findITerm Y] getNet]
        if {[llength [$driven getITerms]] == 1} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $driven
        }
      } elseif {$name ni $gate_swaps} {
        # No delay buffer to pass: the gate and the buffers below it, which clock this branch
        # alone, go to LVT of the same footprint.
        dict set gate_moves $name earlier
        lappend gate_swaps $name
        set cells [list $gate]
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets]} {
          set nets [lassign $nets below]
          foreach iterm [$below getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF*_R [[$cell getMaster] getName]]} continue
            lappend cells $cell
            lappend nets [[$cell findITerm Y] getNet]
          }
        }
        foreach cell $cells {
          set twin [regsub {_R$} [[$cell getMaster] getName] _L]
          $cell swapMaster [[ord::get_db] findMaster $twin]
        }
        incr gate_lvt_cells [llength $cells]
        incr changed
      }
    }
  }
  puts "CTS: gated branch balance pass $pass changed $changed gates"
  if {$changed == 0} break
  estimate_parasitics -placement
}
puts [format "CTS: gated branches: %d pad buffers, %d delay buffer bypasses, %d cells to LVT under %d gates" \
  $gate_pads $gate_bypasses $gate_lvt_cells [llength $gate_swaps]]
clock_tree_report "after the gated branch balance" $reports/clock_tree.rpt
