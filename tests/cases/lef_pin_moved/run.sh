#!/usr/bin/env bash
# The pin comparison on the committed release 1.1 abstract against copies with one pin moved by
# one track, two pins swapped in order, and the file cut short.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
reference=$root/views/1.1/dfs.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
# The report of a copy that must be refused is marked as the required refusal.
refused() {
  sed -e 's/^/  bad input, refused as required: /' "$work/out.txt"
}
compare() {
  python3 "$root/scripts/lef_pin_compare.py" "$reference" "$1" > "$work/out.txt" 2>&1
}

# SAME
compare "$reference"
cat "$work/out.txt"

# MOVED
sed -e '/^  PIN clk$/,/^  END clk$/s/RECT  94.512 0 94.536 0.24/RECT  94.656 0 94.680 0.24/' "$reference" > "$work/moved.lef"
! compare "$work/moved.lef"
refused
grep -q '^FAIL  pin clk shapes ' "$work/out.txt"

# REORDERED
python3 - "$reference" "$work/swapped.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
first = re.search(r"  PIN aclk\n.*?  END aclk\n", text, re.S)
second = re.search(r"  PIN aresetn\n.*?  END aresetn\n", text, re.S)
swapped = text[:first.start()] + second.group(0) + first.group(0) + text[second.end():]
open(sys.argv[2], "w").write(swapped)
PY
! compare "$work/swapped.lef"
refused
grep -q '^FAIL  pin order differs from position 0 ' "$work/out.txt"

# TRUNCATED
head -n 30 "$reference" > "$work/cut.lef"
! compare "$work/cut.lef"
refused
grep -q 'is not closed' "$work/out.txt"
echo "lef-pin-compare-test: pass"
