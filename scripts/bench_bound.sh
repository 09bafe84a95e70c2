#!/usr/bin/env bash
# Bench runs on the RTL with the bound checks of tb/dfs_bound_checks.sv (+bound).
# --broken runs them on a copy of the RTL with three faults that no port shows, and each must be reported,
# and the CONTEXT read wait on a second copy.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_BOUND_DIR:-$root/build/bench_bound}
threads=${BENCH_BOUND_THREADS:-4}
broken=0
if [[ ${1:-} == --broken ]]; then broken=1; fi
cd "$root"

mapfile -t rtl < <(sed -e 's/#.*//' -e '/^\s*$/d' rtl/files.txt)
sources=("${rtl[@]}")

# A merger clock gate on the inverted clock, bit 30 of the matcher's tick lost in the arrival
# extension, and the context macro read in every cycle.
if (( broken )); then
  out=$out/broken
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl"
  cp "${rtl[@]}" "$out/rtl/"
  sed -i '/u_sums_gate (/,/);/ s/\.clk        (clk),/.clk        ((e == 7) ? ~clk : clk),/' "$out/rtl/dfs_merger.sv"
  sed -i "s/{rec_tick\[31:24\] - /{{rec_tick[31], 1'b0, rec_tick[29:24]} - /" "$out/rtl/dfs_matcher.sv"
  sed -i "s/\.read_enable  (power_valid || .*),$/.read_enable  (1'b1),/" "$out/rtl/dfs_detector.sv"
  grep -q '(e == 7) ? ~clk : clk' "$out/rtl/dfs_merger.sv"
  grep -q "rec_tick\[31\], 1'b0" "$out/rtl/dfs_matcher.sv"
  grep -q "read_enable  (1'b1)" "$out/rtl/dfs_detector.sv"
  rtl=("${rtl[@]/#rtl\//$out/rtl/}")
fi
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module dfs_tb --Mdir "$out/obj" -o bench -j "$threads" \
  "${rtl[@]}" rtl/macros/*.sv tb/dfs_bound_checks.sv tb/dfs_tb.sv > "$out/build.log" 2>&1
test -x "$out/obj/bench"

# context_wait loads the CONTEXT read wait check. Its fault is on the second copy below.
tests=(tick_wrap crowd workload)
if (( ! broken )); then tests+=(context_wait); fi

status=0
for test in "${tests[@]}"; do
  "$out/obj/bench" +test=$test +bound +period_ns=0.941 > "$out/$test.log" 2>&1 || true
  grep -E '^(CHECK .*(bound checks|tick counters)|MISMATCH|ERROR|BENCH)' "$out/$test.log" | head -8 || true
  if (( broken )); then
    case $test in
      tick_wrap) pattern='MISMATCH tick_wrap phase A event' ;;
      crowd)     pattern='u_merger.g_entry\[7\].u_sums_gate.u_gated_clock_check: gated clock rose' ;;
      workload)  pattern='reads of the context macro for 16 readbacks' ;;
    esac
    grep -q "$pattern" "$out/$test.log" || { echo "FAIL  $test: the fault was not reported"; status=1; }
  else
    if [[ $(grep '^BENCH' "$out/$test.log" | tail -1) != "BENCH PASS" ]] || grep -q '^%Error' "$out/$test.log"; then
      echo "FAIL  $test"
      status=1
    fi
  fi
done

# The second copy issues the context readback only in a cycle with a power, so a CONTEXT read on an
# idle bank is never answered. The run stops at the AXI time-out, after the wait check has fired.
if (( broken )); then
  wait_out=$out/wait
  rm -rf "$wait_out/rtl"
  mkdir -p "$wait_out/rtl"
  cp "${sources[@]}" "$wait_out/rtl/"
  sed -i "s/= context_read_request \&\& !power_valid /= context_read_request \&\& power_valid /" "$wait_out/rtl/dfs_detector.sv"
  grep -q "= context_read_request && power_valid " "$wait_out/rtl/dfs_detector.sv"

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module dfs_tb --Mdir "$wait_out/obj" -o bench -j "$threads" \
    "${sources[@]/#rtl\//$wait_out/rtl/}" rtl/macros/*.sv tb/dfs_bound_checks.sv tb/dfs_tb.sv \
    > "$wait_out/build.log" 2>&1
  test -x "$wait_out/obj/bench"

  "$wait_out/obj/bench" +test=registers +bound +period_ns=0.941 > "$wait_out/registers.log" 2>&1 || true
  grep -E '^(MISMATCH|ERROR|BENCH)' "$wait_out/registers.log" | head -8 || true
  grep -q 'u_context_wait_check: CONTEXT read not answered 58 core cycles' "$wait_out/registers.log" \
    || { echo "FAIL  registers: the CONTEXT read wait was not reported"; status=1; }
fi
exit $status
