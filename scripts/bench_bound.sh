#!/usr/bin/env bash
# Bench runs on the RTL with the bound checks of tb/dfs_bound_checks.sv (+bound).
# --broken runs them on a copy of the RTL with three faults that no port shows, and each must be reported,
# the CONTEXT read wait on a second copy, a record written in the cycle of a join on a third, and a fault
# of the slot maps or the join requests on each of two more.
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

# Fresh copy of the RTL in folder $1/rtl
copy_rtl() {
  rm -rf "$1/rtl"
  mkdir -p "$1/rtl"
  cp "${sources[@]}" "$1/rtl/"
}

# A merger clock gate on the inverted clock, bit 30 of the matcher's tick lost in the arrival
# extension, and the context macro read in every cycle.
if (( broken )); then
  out=$out/broken
  copy_rtl "$out"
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

# context_wait loads the CONTEXT read wait check, and ring_join joins in a full ring, where the
# freed slot and the top wrap past slot 255. long_pulses writes records before their slots are
# final, buffer_join joins two pulses below 20 written records, and record_moves joins below written
# records in rounds while the matcher and RECORD reads use the ring, once in the cycle that would
# write the record at the top. move_batches joins whole chains of both streams in one frame, and
# pool_joins joins below some 200 written records of each stream. disable_backlog and disable_join
# disable a stream while the records of 200 and 120 bursts wait behind open tones, the second just
# after a join below them.
# The faults of the other copies are run below.
tests=(tick_wrap crowd workload)
if (( ! broken )); then
  tests+=(context_wait ring_join long_pulses buffer_join record_moves move_batches pool_joins disable_backlog disable_join)
fi

status=0
for test in "${tests[@]}"; do
  "$out/obj/bench" +test=$test +bound +period_ns=0.941 > "$out/$test.log" 2>&1 || true
  grep -E '^(CHECK .*(bound checks|tick counters)|CHECK merger (joins below|records written|cycles|write pointer)|CHECK matcher (join requests|records|reads of|merger writes|rx. slot map)|MISMATCH|ERROR|BENCH)' \
    "$out/$test.log" | head -16 | shown || true
  if (( broken )); then
    case $test in
      tick_wrap) pattern='MISMATCH tick_wrap phase A event' ;;
      crowd)     pattern='u_merger.g_entry\[7\].u_sums_gate.u_gated_clock_check: gated clock rose' ;;
      workload)  pattern='reads of the context macro for 16 readbacks' ;;
    esac
    grep -q "$pattern" "$out/$test.log" || { echo "FAIL  $test: the fault was not reported"; status=1; }
  else
    # A check that finds the slot maps broken at the end reports after the bench's verdict.
    if [[ $(grep '^BENCH' "$out/$test.log" | tail -1) != "BENCH PASS" ]] || grep -q '^%Error' "$out/$test.log" \
       || grep -q '^MISMATCH' "$out/$test.log"; then
      echo "FAIL  $test"
      status=1
    fi
    for stream in 0 1; do
      if ! grep -q "^CHECK matcher rx$stream slot map at the end of the run: a permutation" "$out/$test.log"; then
        echo "FAIL  $test: rx$stream slot map not checked at the end of the run"
        status=1
      fi
    done

    # Cases built for the joins and the write pointer must also reach the states that they were
    # built for
    case $test in
      ring_join)     counts=('matcher join requests wrapping past slot 255') ;;
      long_pulses)   counts=('merger records written before their slot was final') ;;
      buffer_join)   counts=('merger joins below a written record' 'matcher reads of records that a join lowered') ;;
      record_moves)  counts=('merger joins below a written record' 'matcher reads of records that a join lowered'
                             'merger cycles a finished record waited for a join of its stream'
                             'matcher merger writes two cycles after a join request of their stream'
                             'merger write pointer steps of more than one slot') ;;
      move_batches)  counts=('merger records written before their slot was final' 'matcher reads of records that a join lowered') ;;
      pool_joins)    counts=('merger write pointer steps of more than one slot' 'matcher reads of records that a join lowered') ;;
      disable_join)  counts=('merger joins below a written record') ;;
      *)             counts=() ;;
    esac
    for count in "${counts[@]}"; do
      if ! grep -q "^CHECK $count in the whole run: [1-9]" "$out/$test.log"; then
        echo "FAIL  $test: no $count"
        status=1
      fi
    done
    if [[ $test == move_batches || $test == pool_joins ]] \
       && ! grep -q '^CHECK merger joins below a written record in the whole run: [0-9]*, rx0 [1-9][0-9]*, rx1 [1-9]' "$out/$test.log"; then
      echo "FAIL  $test: a stream with no join below a written record"
      status=1
    fi
  fi
done

# The second copy issues the context readback only in a cycle with a power, so a CONTEXT read on an
# idle bank is never answered. The run stops at the AXI time-out, after the wait check has fired.
if (( broken )); then
  wait_out=$out/wait
  copy_rtl "$wait_out"
  sed -i "s/= context_read_request \&\& !power_valid /= context_read_request \&\& power_valid /" "$wait_out/rtl/dfs_detector.sv"
  grep -q "= context_read_request && power_valid " "$wait_out/rtl/dfs_detector.sv"

  build_bench "$wait_out" "${sources[@]/#rtl\//$wait_out/rtl/}"

  "$wait_out/obj/bench" +test=registers +bound +period_ns=0.941 > "$wait_out/registers.log" 2>&1 || true
  grep -E '^(MISMATCH|ERROR|BENCH)' "$wait_out/registers.log" | head -8 | shown || true
  grep -q 'u_context_wait_check: CONTEXT read not answered 58 core cycles' "$wait_out/registers.log" \
    || { echo "FAIL  registers: the CONTEXT read wait was not reported"; status=1; }

  # In the third copy the merger writes a finished record in the cycle of a join of its stream,
  # which the join check must see. The fourth copy gives the top slot of a join the row of the slot
  # above it instead of the freed row, so two slots share a row and the freed row is lost, and the
  # ring check must see the map stop being a permutation. The fifth sends the record count as the
  # top of each join request, one slot too high, which the join check must see. The ports of the
  # short runs show none of these.
  run_copy_fault() {
    local folder=$1 test=$2 report=$3 what=$4
    build_bench "$folder" "${sources[@]/#rtl\//$folder/rtl/}"
    "$folder/obj/bench" +test=$test +bound +period_ns=0.941 > "$folder/$test.log" 2>&1 || true
    grep -E '^MISMATCH' "$folder/$test.log" | head -3 | shown || true
    grep -E "^(CHECK $test phase A records|ERROR|BENCH)" "$folder/$test.log" | shown || true
    grep -q "$report" "$folder/$test.log" \
      || { echo "FAIL  $test: $what was not reported"; status=1; }
  }

  top_out=$out/top
  copy_rtl "$top_out"
  sed -i 's/^\(  assign finished_go\[[01]\] = finished_valid\[[01]\]\) & ~joining\[[01]\]/\1/' "$top_out/rtl/dfs_merger.sv"
  grep -q 'assign finished_go\[0\] = finished_valid\[0\] & ~joined_before\[0\] &' "$top_out/rtl/dfs_merger.sv"
  grep -q 'assign finished_go\[1\] = finished_valid\[1\] & ~joined_before\[1\] &' "$top_out/rtl/dfs_merger.sv"
  run_copy_fault "$top_out" record_moves 'u_join_check: rx1 record written to slot [0-9]* in the cycle of a join' \
    'a record written in the cycle of a join'

  map_out=$out/map
  copy_rtl "$map_out"
  sed -i 's/^\(      else if (8.(s) == turn_top) *map\[s\] <= \)freed_row;$/\1map[(s + 1) % SLOTS];/' "$map_out/rtl/dfs_slot_map.sv"
  grep -q 'else if (8.(s) == turn_top) *map\[s\] <= map\[(s + 1) % SLOTS\];' "$map_out/rtl/dfs_slot_map.sv"
  run_copy_fault "$map_out" buffer_join 'u_ring_check: rx1 slot map gives row [0-9]* to slots [0-9]* and [0-9]* after the join request' \
    'a top slot that takes the row above it'

  count_out=$out/count
  copy_rtl "$count_out"
  sed -i "s/^\(  assign join_top = (upd_stream ? committed\[1\]\[7:0\] : committed\[0\]\[7:0\])\) - 8'd1;\$/\1;/" \
    "$count_out/rtl/dfs_merger.sv"
  grep -q '^  assign join_top = (upd_stream ? committed\[1\]\[7:0\] : committed\[0\]\[7:0\]);$' "$count_out/rtl/dfs_merger.sv"
  run_copy_fault "$count_out" buffer_join 'u_join_check: join request rx1 slot [0-9]* top [0-9]*, expected rx1 slot [0-9]* top' \
    'a join request whose top is the record count'
fi
if (( broken && status == 0 )); then
  echo "bench-bound-broken: pass, every fault of the broken copies was reported"
fi
exit $status
