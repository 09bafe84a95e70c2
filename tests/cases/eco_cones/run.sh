#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
tool=${ECO_CONES:-$root/scripts/eco_cones.py}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

lib=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=(
  "$lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
  "$lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz"
  "$lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
  "$lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz"
  "$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
)
for file in "${liberty[@]}"; do
  test -f "$file" || { echo "missing Liberty $file"; exit 1; }
done

compare() {
  python3 "$tool" --old "$here/base.v" --new "$1" --liberty "${liberty[@]}" \
    --out "$work/$2.json" --report "$work/$2.rpt" --patterns 256 "${@:3}"
}

# RENAMED
compare "$here/renamed.v" renamed
cat "$work/renamed.rpt"
tail -n 1 "$work/renamed.rpt" | grep -qx 'ECO CONES: 0 changed endpoints, 0 cells'
grep -q '^endpoints compared *12$' "$work/renamed.rpt"
python3 - "$work/renamed.json" <<'PY'
import json, sys
cones = json.load(open(sys.argv[1]))
assert cones["generator"] == "scripts/eco_cones.py", cones["generator"]
assert cones["changed"] == [] and cones["cells"] == [] and cones["leaves"] == [], cones
PY

# CHANGED
compare "$here/changed.v" changed
cat "$work/changed.rpt"
tail -n 1 "$work/changed.rpt" | grep -qx 'ECO CONES: 1 changed endpoints, 3 cells'
grep -q '^  u_core.sum\[0\]\$_DFF_P_/D  net _03_  ([0-9]* of 256 patterns differ)$' "$work/changed.rpt"
python3 - "$work/changed.json" <<'PY'
import json, sys
cones = json.load(open(sys.argv[1]))
assert cones["changed"] == [{"inst": "u_core.sum[0]$_DFF_P_", "pin": "D", "net": "_03_"}], cones["changed"]
cells = {cell["name"]: (cell["master"], cell["pins"]) for cell in cones["cells"]}
assert cells == {
    "_10_": ("NAND2x1_ASAP7_75t_R", {"A": "a[0]", "B": "a[1]", "Y": "_00_"}),
    "_11_": ("XNOR2x2_ASAP7_75t_R", {"A": "_00_", "B": "b", "Y": "_01_"}),
    "_13_": ("AND2x2_ASAP7_75t_R", {"A": "_01_", "B": "_02_", "Y": "_03_"}),
}, cells
leaves = sorted((leaf["kind"], leaf["net"], leaf.get("value")) for leaf in cones["leaves"])
assert leaves == [("constant", "_02_", 1), ("port", "a[0]", None), ("port", "a[1]", None), ("port", "b", None)], leaves
PY

# REPEATABLE OUTPUT
compare "$here/changed.v" again
cmp "$work/changed.json" "$work/again.json"
cmp "$work/changed.rpt" "$work/again.rpt"

# REUSE FROM A LAYOUT NETLIST
compare "$here/changed.v" reuse --reuse-netlist "$here/db.v"
sed -n '/^Reuse from/,$p' "$work/reuse.rpt"
grep -q '^  endpoints differing from old      0$' "$work/reuse.rpt"
grep -q '^  physical-only instances           2$' "$work/reuse.rpt"
python3 - "$work/reuse.json" <<'PY'
import json, sys
cones = json.load(open(sys.argv[1]))
expected = {
    "a[0]": ("a[0]", False), "a[1]": ("a[1]", False), "b": ("b", False),
    "_00_": ("net5", True), "_01_": ("_00_", True), "_03_": ("_00_", True),
}
found = {net: (entry["db_net"], entry["inverted"]) for net, entry in cones["reuse"].items()}
assert found == expected, found
assert cones["patch"] == {
    "endpoints": [{"inst": "u_core.sum[0]$_DFF_P_", "pin": "D", "source": {"db_inverted": "_00_"}}],
    "cells": [],
    "summary": {"cells": 0, "reused_nets": 0, "inverted_nets": 1, "constants": 0},
}, cones["patch"]
PY
tail -n 1 "$work/reuse.rpt" | grep -qx 'ECO CONES: 1 changed endpoints, 0 cells'
grep -q '^    u_core.sum\[0\]\$_DFF_P_/D  inverted layout net _00_$' "$work/reuse.rpt"
sed -e 's/^ AND2x2_ASAP7_75t_SL _10_ (/ OR2x2_ASAP7_75t_SL _10_ (/' "$here/db.v" > "$work/db_wrong.v"
compare "$here/changed.v" reuse_wrong --reuse-netlist "$work/db_wrong.v"
grep -q '^  endpoints differing from old      1$' "$work/reuse_wrong.rpt"
grep -q '^    u_core.sum\[0\]\$_DFF_P_/D$' "$work/reuse_wrong.rpt"
echo "layout netlist with a wrong gate: $(grep -c '"inverted"' "$work/reuse_wrong.json") cone nets matched, sum[0]/D reported"

# PATCH WITH COPIED CELLS
# Swapping the XNOR for an OR and moving flag's input onto it leaves two endpoints whose new
# function has no net in the layout, so both cones are copied back to nets the layout has.
sed -e 's/^  XNOR2x2_ASAP7_75t_R _11_ (/  OR2x2_ASAP7_75t_R _11_ (/' \
    -e 's/^    .A(_04_),$/    .A(_01_),/' "$here/changed.v" > "$work/copied.v"
compare "$work/copied.v" copied --reuse-netlist "$here/db.v"
sed -n '/^Patch/,$p' "$work/copied.rpt"
tail -n 1 "$work/copied.rpt" | grep -qx 'ECO CONES: 2 changed endpoints, 3 cells'
python3 - "$work/copied.json" <<'PY'
import json, sys
cones = json.load(open(sys.argv[1]))
assert cones["patch"] == {
    "endpoints": [
        {"inst": "u_core.flag$_DFF_P_", "pin": "D", "source": {"new": "_05_"}},
        {"inst": "u_core.sum[0]$_DFF_P_", "pin": "D", "source": {"new": "_03_"}},
    ],
    "cells": [
        {"name": "_11_", "master": "OR2x2_ASAP7_75t_R",
         "pins": {"A": {"db_inverted": "net5"}, "B": {"db": "net1"}, "Y": {"new": "_01_"}}},
        {"name": "_13_", "master": "AND2x2_ASAP7_75t_R",
         "pins": {"A": {"new": "_01_"}, "B": {"constant": 1}, "Y": {"new": "_03_"}}},
        {"name": "_15_", "master": "OR2x2_ASAP7_75t_R",
         "pins": {"A": {"new": "_01_"}, "B": {"constant": 0}, "Y": {"new": "_05_"}}},
    ],
    "summary": {"cells": 3, "reused_nets": 1, "inverted_nets": 1, "constants": 2},
}, cones["patch"]
PY

# LAYOUT WITH THE NEW FUNCTION ALREADY IN PLACE
# The patch would leave sum[0]/D on its own net, which must stop the tool.
sed -e 's/^ XNOR2x2_ASAP7_75t_R _11_ (/ XOR2x2_ASAP7_75t_R _11_ (/' "$here/db.v" > "$work/db_new.v"
if compare "$here/changed.v" db_new --reuse-netlist "$work/db_new.v" 2> "$work/db_new.err"; then
  echo "accepted db_new.v"
  exit 1
fi
grep -q 'db_new.v: the patch would drive u_core.sum\[0\]\$_DFF_P_/D from its own net _00_$' "$work/db_new.err" \
  || { echo "db_new.v: wrong message"; cat "$work/db_new.err"; exit 1; }
echo "refused db_new.v: $(head -n 1 "$work/db_new.err")"

# REFUSED INPUTS
# Each of these must stop the tool with exit 1 and a message naming the fault.
refused() {
  local name=$1 pattern=$2
  if compare "$work/$name.v" "$name" 2> "$work/$name.err"; then
    echo "accepted $name.v"
    exit 1
  fi
  grep -q "$pattern" "$work/$name.err" || { echo "$name.v: wrong message"; cat "$work/$name.err"; exit 1; }
  echo "refused $name.v: $(head -n 1 "$work/$name.err")"
}
sed -e 's/^  wire _04_;$/  wire _04_ broken;/' "$here/base.v" > "$work/unparsed.v"
refused unparsed 'unparsed.v:.*expected'
sed -e 's/\\u_core.spare\$_DFF_P_ /\\u_core.extra$_DFF_P_ /' "$here/base.v" > "$work/extra_register.v"
refused extra_register 'new only: u_core.extra\$_DFF_P_/QN'
sed -e 's/^  NOR2x1_ASAP7_75t_R _14_ (/  NOR2x9_ASAP7_75t_R _14_ (/' "$here/base.v" > "$work/unknown_cell.v"
refused unknown_cell 'NOR2x9_ASAP7_75t_R, which no Liberty file defines'
sed -e 's/^    .B(1.b0),$/    .B(_05_),/' "$here/base.v" > "$work/loop.v"
refused loop 'combinational loop'

echo "ECO CONES TEST PASS"
