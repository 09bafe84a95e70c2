#!/usr/bin/env bash
# Bench runs on the RTL with the bound checks of tb/dfs_bound_checks.sv (+bound).
# --broken runs them on a copy of the RTL with three faults that no port shows, and each must be reported,
# the CONTEXT read wait on a second copy, and a fault of the record moves on each of three more.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_BOUND_DIR:-$root/build/bench_bound}
threads=${BENCH_BOUND_THREADS:-4}
broken=0
if [[ ${1:-} == --broken ]]; then broken=1; fi
cd "$root"

# On the broken copies the bench's own miss lines are the required refusal, and are marked so.
shown() {
  if (( broken )); then sed -e 's/^/  bad input, refused as required: /'; else cat; fi
}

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
# long_pulses writes records before their slots are final, buffer_join joins two pulses below 20
# written records, and record_moves moves records in batches of several gaps while the matcher and
# RECORD reads use the ring, and once joins in the cycle that would write the record at the top.
# move_batches moves the records of both streams in batches of four and five gaps, which leave a
# gap waiting in every position of each stream's FIFO as the next request is pushed.
# The faults of the other copies are run below.
tests=(tick_wrap crowd workload)
if (( ! broken )); then tests+=(context_wait ring_join long_pulses buffer_join record_moves move_batches); fi

status=0
for test in "${tests[@]}"; do
  "$out/obj/bench" +test=$test +bound +period_ns=0.941 > "$out/$test.log" 2>&1 || true
  grep -E '^(CHECK .*(bound checks|tick counters)|CHECK merger (joins below|records written|cycles)|CHECK matcher (records|most|rx. FIFO)|MISMATCH|ERROR|BENCH)' \
    "$out/$test.log" | head -14 | shown || true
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

    # long_pulses, buffer_join, record_moves and move_batches must also reach the state that they
    # were built for
    case $test in
      long_pulses)  counts=('merger records written before their slot was final') ;;
      buffer_join)  counts=('matcher records moved') ;;
      record_moves) counts=('matcher records moved' 'merger cycles a finished record waited for a move'
                            'merger cycles a finished record waited for a join of its stream'
                            'matcher reads of one stream while the other.s records move'
                            'matcher RECORD reads of a stream while its records move') ;;
      move_batches) counts=('matcher records moved' 'matcher move reads that waited for the port'
                            'matcher RECORD reads of a stream while its records move') ;;
      *)            counts=() ;;
    esac
    for count in "${counts[@]}"; do
      if ! grep -q "^CHECK $count in the whole run: [1-9]" "$out/$test.log"; then
        echo "FAIL  $test: no $count"
        status=1
      fi
    done
    if [[ $test == record_moves ]] && ! grep -q '^CHECK matcher most gaps waiting .*, most gaps in one batch: [2-9]' "$out/$test.log"; then
      echo "FAIL  $test: no batch of moves with two gaps"
      status=1
    fi
    if [[ $test == move_batches ]]; then
      if ! grep -q '^CHECK merger cycles a finished record waited for a move in the whole run: [0-9]*, rx0 [1-9][0-9]*, rx1 [1-9]' \
           "$out/$test.log"; then
        echo "FAIL  $test: a stream whose finished records never waited for a move"
        status=1
      fi
      for stream in 0 1; do
        held="rx$stream FIFO positions holding a waiting gap at a later push, with a record between their slots"
        if ! grep -q "^CHECK matcher $held, in the whole run: 16 of 16" "$out/$test.log"; then
          echo "FAIL  $test: not all 16 $held"
          status=1
        fi
      done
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
  grep -E '^(MISMATCH|ERROR|BENCH)' "$wait_out/registers.log" | head -8 | shown || true
  grep -q 'u_context_wait_check: CONTEXT read not answered 58 core cycles' "$wait_out/registers.log" \
    || { echo "FAIL  registers: the CONTEXT read wait was not reported"; status=1; }

  # In the third copy the merger writes a finished record in the cycle of a join of its stream, and
  # the move request leaves that record out, which the join check must see. The fourth copy
  # writes each moved record back into the slot that it was read from, so a move leaves the gap in
  # place, and the ring check must see the first move write. In the fifth, every rx0 move request
  # also writes position 5 of the stream's gap FIFO, so a gap waiting there starts from the slot
  # of a later one, which the ring check must see. The bench must see records out of order in all
  # three.
  run_moves_fault() {
    local folder=$1 test=$2 stream=$3 report=$4 what=$5
    build_bench "$folder" "${sources[@]/#rtl\//$folder/rtl/}"
    "$folder/obj/bench" +test=$test +bound +period_ns=0.941 > "$folder/$test.log" 2>&1 || true
    grep -E '^MISMATCH' "$folder/$test.log" | head -3 | shown || true
    grep -E "^(CHECK $test phase A records|ERROR|BENCH)" "$folder/$test.log" | shown || true
    grep -q "$report" "$folder/$test.log" \
      || { echo "FAIL  $test: $what was not reported"; status=1; }
    grep -q "^CHECK $test phase A records rx$stream: .*, [1-9][0-9]* wrong" "$folder/$test.log" \
      || { echo "FAIL  $test: no record out of order with $what"; status=1; }
  }

  top_out=$out/top
  rm -rf "$top_out/rtl"
  mkdir -p "$top_out/rtl"
  cp "${sources[@]}" "$top_out/rtl/"
  sed -i 's/^\(  assign finished_go\[[01]\] = finished_valid\[[01]\] & ~moving\[[01]\]\) & ~joining\[[01]\]/\1/' \
    "$top_out/rtl/dfs_merger.sv"
  grep -q 'assign finished_go\[0\] = finished_valid\[0\] & ~moving\[0\] & ~restart_stream\[0\];' "$top_out/rtl/dfs_merger.sv"
  grep -q 'assign finished_go\[1\] = finished_valid\[1\] & ~moving\[1\] & ~restart_stream\[1\] &' "$top_out/rtl/dfs_merger.sv"
  run_moves_fault "$top_out" record_moves 1 'u_join_check: rx1 record written to slot [0-9]* in the cycle of a join' \
    'a record written in the cycle of a join'

  move_out=$out/moves
  rm -rf "$move_out/rtl"
  mkdir -p "$move_out/rtl"
  cp "${sources[@]}" "$move_out/rtl/"
  sed -i 's/: move_write\[s\] ? move_source - 8.d1$/: move_write[s] ? move_source/' "$move_out/rtl/dfs_matcher.sv"
  grep -q ': move_write\[s\] ? move_source$' "$move_out/rtl/dfs_matcher.sv"
  run_moves_fault "$move_out" record_moves 1 'u_ring_check: rx1 move write to slot [0-9]*, expected slot' \
    'a move write to the slot it read'

  fifo_out=$out/fifo
  rm -rf "$fifo_out/rtl"
  mkdir -p "$fifo_out/rtl"
  cp "${sources[@]}" "$fifo_out/rtl/"
  sed -i "s/^\(        \.enable     (move_request & \)(gap_tail == 4'(g))),\$/\1((gap_tail == 4'(g)) | (s == 0 \&\& g == 5))),/" \
    "$fifo_out/rtl/dfs_matcher.sv"
  grep -q "(move_request & ((gap_tail == 4'(g)) | (s == 0 && g == 5)))," "$fifo_out/rtl/dfs_matcher.sv"
  run_moves_fault "$fifo_out" move_batches 0 'u_ring_check: rx0 gap starts at slot [0-9]* with move end [0-9]*, requested slot' \
    'a request written over a waiting gap'
fi
if (( broken && status == 0 )); then
  echo "bench-bound-broken: pass, every fault of the broken copies was reported"
fi
exit $status
