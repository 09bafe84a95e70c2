#!/usr/bin/env bash
# Bench runs on the RTL with the bound checks of tb/dfs_bound_checks.sv (+bound).
# --broken runs them on a copy of the RTL with three faults that no port shows, and each must be reported,
# the CONTEXT read wait on a second copy, and a record written before its slot is final on a third.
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

# Bench with the bound checks into folder $1, from the RTL files that follow
build_bench() {
  local folder=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module dfs_tb --Mdir "$folder/obj" -o bench -j "$threads" \
    "$@" rtl/macros/*.sv tb/dfs_bound_checks.sv tb/dfs_tb.sv > "$folder/build.log" 2>&1
  test -x "$folder/obj/bench"
}

build_bench "$out" "${rtl[@]}"

# context_wait loads the CONTEXT read wait check, ring_join compares its joins with written slots,
# long_pulses fills the record buffers and buffer_join joins two pulses ahead of buffered records.
# The faults of the other copies are run below.
tests=(tick_wrap crowd workload)
if (( ! broken )); then tests+=(context_wait ring_join long_pulses buffer_join); fi

status=0
for test in "${tests[@]}"; do
  "$out/obj/bench" +test=$test +bound +period_ns=0.941 > "$out/$test.log" 2>&1 || true
  grep -E '^(CHECK .*(bound checks|tick counters)|CHECK merger (joins (that|behind)|cycles)|MISMATCH|ERROR|BENCH)' "$out/$test.log" | head -10 || true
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

    # long_pulses and buffer_join must also reach the merger state that they were built for
    case $test in
      long_pulses) count='cycles with a finished record held for a free buffer' ;;
      buffer_join) count='joins that moved a buffered record' ;;
      *)           count= ;;
    esac
    if [[ -n $count ]] && ! grep -q "^CHECK merger $count in the whole run: [1-9]" "$out/$test.log"; then
      echo "FAIL  $test: no merger $count"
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

  build_bench "$wait_out" "${sources[@]/#rtl\//$wait_out/rtl/}"

  "$wait_out/obj/bench" +test=registers +bound +period_ns=0.941 > "$wait_out/registers.log" 2>&1 || true
  grep -E '^(MISMATCH|ERROR|BENCH)' "$wait_out/registers.log" | head -8 || true
  grep -q 'u_context_wait_check: CONTEXT read not answered 58 core cycles' "$wait_out/registers.log" \
    || { echo "FAIL  registers: the CONTEXT read wait was not reported"; status=1; }

  # The third copy counts every record buffer final whatever older entries are still open, so a
  # record is written while a join can still move it. The join check must see the join, and the
  # bench the records out of order.
  slot_out=$out/slots
  rm -rf "$slot_out/rtl"
  mkdir -p "$slot_out/rtl"
  cp "${sources[@]}" "$slot_out/rtl/"
  sed -i 's/= buffer_valid\[b\] \& ~drain\[b\] \& (lowest_set(ahead) == ahead);/= buffer_valid[b] \& ~drain[b];/' \
    "$slot_out/rtl/dfs_merger.sv"
  grep -q '= buffer_valid\[b\] & ~drain\[b\];' "$slot_out/rtl/dfs_merger.sv"

  build_bench "$slot_out" "${sources[@]/#rtl\//$slot_out/rtl/}"

  "$slot_out/obj/bench" +test=buffer_join +bound +period_ns=0.941 > "$slot_out/buffer_join.log" 2>&1 || true
  grep -E '^(CHECK merger (joins (that|behind)|cycles)|MISMATCH|ERROR|BENCH)' "$slot_out/buffer_join.log" | head -8 || true
  grep -q 'u_join_check: rx1 entry at slot [0-9]* joined away after slot' "$slot_out/buffer_join.log" \
    || { echo "FAIL  buffer_join: the record written before its slot was final was not reported"; status=1; }
  grep -q '^MISMATCH buffer_join phase A record rx1\[' "$slot_out/buffer_join.log" \
    || { echo "FAIL  buffer_join: no record out of order"; status=1; }
fi
exit $status
