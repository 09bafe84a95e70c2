#!/usr/bin/env bash
# Four-state reset simulation in Icarus: no control output is unknown after reset.
# Extra arguments go to the simulation, e.g. +skip_core_reset, which must fail.
set -euo pipefail

# XCHECK_SOURCES names a patched copy of rtl/ and tb/, such as a later release's.
root=$(cd "$(dirname "$0")/.." && pwd)
sources=${XCHECK_SOURCES:-.}
out=${XCHECK_DIR:-$root/build/xcheck}
mkdir -p "$out"
cd "$root"
rm -f "$out/dfs_xcheck" "$out/xcheck.log"

mapfile -t rtl < <(sed -e 's/#.*//' -e '/^\s*$/d' "$sources/rtl/files.txt")
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

iverilog -g2012 -o "$out/dfs_xcheck" -s dfs_xcheck_tb \
  "${rtl[@]}" "$sources"/rtl/macros/*.sv "$cell_model" "$sources/tb/dfs_xcheck_tb.sv" 2>&1 \
  | grep -v -i "warning\|sorry: constant selects" || true
test -f "$out/dfs_xcheck"

vvp -n "$out/dfs_xcheck" "$@" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
