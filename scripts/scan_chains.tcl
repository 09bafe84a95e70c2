# SCAN CHAIN TRACING
# Chains are followed in the netlist from each scan_in to its scan_out through buffers and
# inverters, which the hold repair leaves in them.

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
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

# Port behind a clock pin, through buffers and clock gates. Clock nets have thousands of pins,
# so the answer is kept for each net.
set clock_of_net [dict create]

proc clock_port {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "none"
  }
  set name [$net getName]
  if {![dict exists $clock_of_net $name]} {
    dict set clock_of_net $name [clock_source $iterm]
  }
  return [dict get $clock_of_net $name]
}

proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set next $driver
      }
    }
    if {$next eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      return "none"
    }
    set inst [$next getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [single_input $inst]
      if {$iterm eq "NULL"} {
        return "none"
      }
    }
  }
}

# Scan inputs and scan outputs that a net reaches through buffers and inverters, each with the
# number of inverters on the way.
proc chain_successors {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverters
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[is_flop $master_name]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inverters]
        }
      } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
        set step [string match INV* $master_name]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverters + $step}]]
          }
        }
      }
    }
  }
  return $found
}

# Returns the chain's flip-flops in shift order, each as its name and 1 where its SI carries the
# complement of the bit applied at scan_in, then the chain's clock ports and the inversion at
# scan_out. A broken chain, or a flip-flop met twice, is an error that names the chain.
set chain_of_flop [dict create]

proc trace_chain {block index} {
  global chain_of_flop
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "chain $index: no scan_in\[$index\] net"
  }
  set net [$bterm getNet]
  set flops {}
  set clocks {}
  set inverters 0
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      error "chain $index: [llength $next] successors after [llength $flops] flip-flops"
    }
    lassign [lindex $next 0] kind object step
    incr inverters $step
    if {$kind eq "port"} {
      break
    }
    set name [$object getName]
    if {[dict exists $chain_of_flop $name]} {
      error "chain $index: $name is already on chain [dict get $chain_of_flop $name]"
    }
    dict set chain_of_flop $name $index
    lappend flops [list [string map {\\ {}} $name] [expr {$inverters % 2}]]
    lappend clocks [clock_port [$object findITerm CLK]]

    # SDFH keeps the complement of SI and drives it on QN, so each flip-flop inverts once more.
    incr inverters
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $index: $name drives nothing"
    }
  }
  if {$object ne "scan_out\[$index\]"} {
    error "chain $index ends on $object"
  }
  return [list $flops [lsort -unique $clocks] [expr {$inverters % 2}]]
}
