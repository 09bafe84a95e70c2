#!/usr/bin/env bash
# The keep-out check on a database with the floorplan's keep-out, against a copy of the release
# 1.1 abstract cut by the flow's rewrite, the release 1.1 abstract as it is, copies of the cut
# one with single faults, and databases with metal in the square or without the keep-out.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
reference=$root/views/1.1/dfs.lef
odb=${INPUT_ODB:?INPUT_ODB must name a database with the keep-out}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# INPUTS
INPUT_ODB=$odb REFERENCE_LEF=$reference OUTPUT_LEF=$work/cut.lef METAL_ODB=$work/metal.odb \
  NO_KEEPOUT_ODB=$work/no_keepout.odb openroad -exit -no_init "$here/build.tcl" > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; exit 1; }
grep '^Keep-out: ' "$work/build.log"
cmp "$work/cut.lef" "$work/cut.lef.again"
python3 "$root/scripts/lef_pin_compare.py" "$reference" "$work/cut.lef"

python3 - "$work" <<'PY'
import sys
work = sys.argv[1]
x1, y1, x2, y2 = (float(value) for value in open(f"{work}/cut.lef.square").read().split())
lines = open(f"{work}/cut.lef").read().split("\n")

# irq's M4 pin moved into the square, and the north part of the M3 obstruction left out
faults = list(lines)
start = faults.index("  PIN irq")
rect = next(i for i in range(start, len(faults)) if faults[i].strip().startswith("RECT"))
faults[rect] = f"        RECT  {x1 + 10:.3f} {y1 + 10:.3f} {x1 + 10.24:.3f} {y1 + 10.024:.3f} ;"
obs = faults.index("  OBS")
layer = faults.index("    LAYER M3 ;", obs)
del faults[layer + 2]
open(f"{work}/faults.lef", "w").write("\n".join(faults))

# a mask number on an obstruction, which the check does not read
masked = list(lines)
layer = masked.index("    LAYER M2 ;", masked.index("  OBS"))
masked[layer + 1] = masked[layer + 1].replace("RECT ", "RECT MASK 2 ")
open(f"{work}/masked.lef", "w").write("\n".join(masked))

open(f"{work}/short.lef", "w").write("\n".join(lines[:-6]))
PY

# CHECKS
# Two at a time, each in a session of its own.
check() {
  local name=$1 database=$2 lef=$3
  INPUT_ODB=$database LEF=$lef openroad -exit -no_init "$root/scripts/check_abstract_keepout.tcl" \
    > "$work/$name.log" 2>&1 && echo 0 > "$work/$name.rc" || echo $? > "$work/$name.rc"
}
cases="cut:$odb:$work/cut.lef release:$odb:$reference faults:$odb:$work/faults.lef
  masked:$odb:$work/masked.lef short:$odb:$work/short.lef metal:$work/metal.odb:$work/cut.lef
  no_keepout:$work/no_keepout.odb:$work/cut.lef"
running=0
for entry in $cases; do
  IFS=: read -r name database lef <<< "$entry"
  check "$name" "$database" "$lef" &
  running=$((running + 1))
  if [ $running -eq 2 ]; then
    wait
    running=0
  fi
done
wait

failures=0
expect() {
  local name=$1 rc=$2
  shift 2
  local got
  got=$(cat "$work/$name.rc")
  echo "--- $name (exit $got)"
  # The lines of a copy that must be refused are marked as the required refusal.
  local prefix=
  if [ "$rc" != 0 ]; then prefix='  bad input, refused as required: '; fi
  { grep -E '^(FAIL|check_abstract_keepout)' "$work/$name.log" || tail -n 5 "$work/$name.log"; } \
    | sed -e "s/^/$prefix/"
  if [ "$got" != "$rc" ]; then
    echo "abstract-keepout-test: $name exits $got, expected $rc"
    failures=$((failures + 1))
  fi
  for pattern in "$@"; do
    if ! grep -qE "$pattern" "$work/$name.log"; then
      echo "abstract-keepout-test: $name has no line matching '$pattern'"
      failures=$((failures + 1))
    fi
  done
}

# CUT COPY
expect cut 0 '^check_abstract_keepout: all checks passed$'
grep '^pass' "$work/cut.log"

# RELEASE 1.1
patterns=()
for layer in M1 M2 M3 M4 M5; do
  patterns+=("^FAIL  abstract clear on $layer .*: OBS 0.000 0.000 190.512 137.669 ")
done
expect release 1 "${patterns[@]}" '^check_abstract_keepout: 5 checks failed$'

# FAULTS
expect faults 1 '^FAIL  abstract clear on M4 .*: irq ' '^FAIL  abstract obstructed on M3 ' \
  '^check_abstract_keepout: 2 checks failed$'
expect masked 1 '^FAIL  abstract read .* line [0-9]+: expected 4 values, found "MASK 2 '
expect short 1 '^FAIL  abstract read .* file ends inside a statement or block'
expect metal 1 '^FAIL  layout clear in the keep-out .*: keepout_probe strap; keepout_probe wire; metal fill$' \
  '^check_abstract_keepout: 1 checks failed$'
expect no_keepout 1 '^FAIL  keep-out in the database  .*no single square obstructed on M1 to M5'

if [ $failures -ne 0 ]; then
  echo "abstract-keepout-test: FAIL, $failures expectations missed"
  exit 1
fi
echo "abstract-keepout-test: pass"
