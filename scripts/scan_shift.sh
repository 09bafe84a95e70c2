#!/usr/bin/env bash
set -euo pipefail

# --break CHAIN ties low the scan input of the middle flip-flop of that chain in a copy of the
# netlist, the bad input that must fail.
broken_chain=""
while (($#)); do
  case $1 in
    --break)
      broken_chain=${2:?--break needs a chain number}
      shift 2
      ;;
    *)
      echo "scan_shift: unknown argument $1" >&2
      exit 2
      ;;
  esac
done

if [[ -n $broken_chain ]] && { [[ ! $broken_chain =~ ^[0-9]+$ ]] || ((broken_chain > 15)); }; then
  echo "scan_shift: no chain $broken_chain" >&2
  exit 2
fi

# The bad input has a folder of its own, so both runs can go at once.
root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_DIR:-$root/build/scan}${broken_chain:+/broken_chain_$broken_chain}
mkdir -p "$out"
cd "$root"

# A log left from an earlier run must never stand in for this one.
rm -f "$out/dfs_scan.log"

place_odb=${PLACE_ODB:-build/flow/place/dfs.odb}
if [[ ! -r $place_odb ]]; then
  echo "scan_shift: cannot read $place_odb" >&2
  exit 1
fi

# NETLIST AND CHAINS FROM THE DATABASE
cat > "$out/chains.tcl" <<'EOF'
read_db $::env(PLACE_ODB)
write_verilog $::env(NETLIST)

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

set block [ord::get_db_block]
set table [open $::env(CHAINS) w]
set on_chain [dict create]
set broken 0
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "chain $index: no scan_in\[$index\] net"
    incr broken
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set clocks {}
  set inverters 0
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      puts "chain $index: [llength $next] successors after [llength $flops] flip-flops"
      incr broken
      break
    }
    lassign [lindex $next 0] kind object step
    incr inverters $step
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        puts "chain $index ends on $object"
        incr broken
      }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      puts "chain $index: $name is already on chain [dict get $on_chain $name]"
      incr broken
      break
    }
    dict set on_chain $name $index
    lappend flops $object
    lappend clocks [clock_port [$object findITerm CLK]]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "chain $index: $name drives nothing"
      incr broken
      break
    }
  }

  # Every SDFH inverts, and so does every inverter between two of them.
  set clocks [lsort -unique $clocks]
  set clock [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : [join $clocks +]}]
  set length [llength $flops]
  set inverted [expr {($length + $inverters) % 2}]
  set middle [expr {$length ? [string map {\\ {}} [[lindex $flops [expr {$length / 2}]] getName]] : "none"}]
  puts $table "$index $clock $length $inverted $middle"
}
close $table
exit [expr {$broken ? 1 : 0}]
EOF

netlist=$out/dfs_placed.v
chains=$out/chains.txt
PLACE_ODB=$place_odb NETLIST=$netlist CHAINS=$chains \
  openroad -exit -no_init "$out/chains.tcl" > "$out/chains.log" 2>&1 || {
  tail -n 20 "$out/chains.log"
  echo "scan_shift: chains could not be traced in $place_odb" >&2
  exit 1
}

plusargs=()
middles=()
while read -r index clock length inverted middle; do
  plusargs+=("+length$index=$length" "+clock$index=$clock" "+inverted$index=$inverted")
  middles[index]=$middle
done < "$chains"
if ((${#plusargs[@]} != 48)); then
  echo "scan_shift: $chains does not hold 16 chains" >&2
  exit 1
fi

# BAD INPUT
if [[ -n $broken_chain ]]; then
  cut_flop=${middles[broken_chain]}
  awk -v target="$cut_flop" '
    $1 ~ /^SDF/ {
      name = $2
      sub(/^\\/, "", name)
      inside = (name == target)
    }
    inside && /\.SI\(/ {
      cuts += sub(/\.SI\((\\[^ ]+ |[^)]*)\)/, ".SI(1'"'"'b0)")
    }
    inside && /\);$/ {
      inside = 0
    }
    { print }
    END {
      if (cuts != 1) {
        exit 1
      }
    }' "$netlist" > "$out/dfs_placed_cut.v" || {
    echo "scan_shift: no scan input to cut on $cut_flop" >&2
    exit 1
  }
  netlist=$out/dfs_placed_cut.v
  echo "scan_shift: chain $broken_chain cut at the scan input of $cut_flop"
fi

# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT cells have the same function, so their models
# are the RVT files with the cell names renamed, written here at run time. dff.v is left out
# because it defines the DFFHQN cells of the SEQ file again.
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=()
for family in AO OA INVBUF SIMPLE SEQ; do
  rvt=$(ls "$stdcell"/asap7sc7p5t_${family}_RVT_TT_*.v)
  models+=("$rvt")
  for vt in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$rvt" > "$out/asap7sc7p5t_${family}_${vt}VT.v"
    models+=("$out/asap7sc7p5t_${family}_${vt}VT.v")
  done
done
models+=("$stdcell/empty.v")

# SIMULATION
iverilog -g2012 -o "$out/dfs_scan" -s dfs_scan_tb \
  "$netlist" "${models[@]}" rtl/macros/*.sv tb/dfs_scan_tb.sv > "$out/dfs_scan.compile.log" 2>&1 || {
  grep -v -i -e warning -e sorry "$out/dfs_scan.compile.log" | head -n 20
  exit 1
}

vvp -n "$out/dfs_scan" "${plusargs[@]}" | tee "$out/dfs_scan.log"
grep -q "^SCAN PASS" "$out/dfs_scan.log"
