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
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}
source scripts/unique_net_names.tcl
unique_net_names [ord::get_db_block]
write_verilog -remove_cells $fill $::env(NETLIST)

source scripts/scan_chains.tcl

set block [ord::get_db_block]
set table [open $::env(CHAINS) w]
set broken 0
for {set index 0} {$index < 16} {incr index} {
  if {[catch {trace_chain $block $index} chain]} {
    puts $chain
    incr broken
    continue
  }
  lassign $chain flops clocks inverted
  set length [llength $flops]
  set middle [expr {$length ? [lindex $flops [expr {$length / 2}] 0] : "none"}]
  puts $table "$index [join $clocks +] $length $inverted $middle"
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
