#!/usr/bin/env bash
# Test of scripts/def_route_compare.py on small DEF files written for it: old.def is the block
# before an ECO, good.def the ECO as it should be, marks.def the same with one clock net written
# back at default width (TAPER), clock_moved.def with one clock net rerouted.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
tool=${DEF_ROUTE_COMPARE:-$root/scripts/def_route_compare.py}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

compare() {
  python3 "$tool" "$here/old.def" "$here/$1" --changed "$here/changed.rpt" --report "$work/$1.txt" \
    "${@:2}" > "$work/$1.out"
}

# GOOD
compare good.def --named "$here/named.rpt" --max-moved 0 --max-clock-moved 0
cat "$work/good.def.out"
grep -qx 'unchanged          2' "$work/good.def.out"
grep -qx 'added              1' "$work/good.def.out"
grep -qx 'removed            1' "$work/good.def.out"
grep -qE '^changed +1$' "$work/good.def.out"
grep -qE '^named +1$' "$work/good.def.out"
grep -qE '^marks only +0  pass' "$work/good.def.out"
grep -qE '^moved +0  pass' "$work/good.def.out"
grep -qx 'DEF COMPARE PASS' "$work/good.def.out"
grep -qx 'named a' "$work/good.def.txt"

# WITHOUT THE ROUTER'S NAMES the net a counts as moved
if compare good.def --max-moved 0; then
  echo "a moved net passed --max-moved 0"; exit 1
fi
grep -qE '^moved +1  FAIL' "$work/good.def.out"

# MARKS ONLY must fail
if compare marks.def --named "$here/named.rpt"; then
  echo "a clock net written back at default width passed"; exit 1
fi
cat "$work/marks.def.out"
grep -qE '^marks only +1  FAIL' "$work/marks.def.out"
grep -qx 'marks_only clk_root' "$work/marks.def.txt"

# CLOCK MOVED is counted, and fails its limit
if compare clock_moved.def --named "$here/named.rpt" --max-clock-moved 0; then
  echo "a moved clock net passed --max-clock-moved 0"; exit 1
fi
grep -qE '^clock moved +1  FAIL' "$work/clock_moved.def.out"
grep -qx 'clock_moved clk_leaf' "$work/clock_moved.def.txt"

# A TRUNCATED DEF cannot be read
head -n 8 "$here/good.def" > "$work/truncated.def"
echo "END NETS" >> "$work/truncated.def"
set +e
python3 "$tool" "$here/old.def" "$work/truncated.def" > "$work/truncated.out"
status=$?
set -e
test $status -eq 2 || { echo "a truncated DEF gave exit $status"; exit 1; }
grep -q '^DEF COMPARE ERROR: ' "$work/truncated.out"
echo "def_route_compare test: pass"
