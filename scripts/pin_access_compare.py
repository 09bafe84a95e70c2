#!/usr/bin/env python3
"""Compare the pin access of two databases dumped by scripts/pin_access_dump.tcl: for each pin of
each cell, whether its master, place and preferred access point are the same."""
import collections
import sys


def read(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(" ")
            if len(fields) != 7:
                sys.exit(f"pin_access_compare: {path}:{number}: {len(fields)} fields")
            inst, pin, master, location, orient, index, preferred = fields
            pins[(inst, pin)] = (master, location, orient, index, preferred.strip())
    return pins


def vt_base(master):
    return master.rsplit("_", 1)[0]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_access_compare.py BEFORE AFTER")
    before, after = read(sys.argv[1]), read(sys.argv[2])
    counts = collections.Counter()
    examples = collections.defaultdict(list)
    for key in sorted(before.keys() & after.keys()):
        old, new = before[key], after[key]
        if old[0] == new[0]:
            kind = "same master"
        elif vt_base(old[0]) == vt_base(new[0]):
            kind = "Vt swap"
        else:
            kind = "resized"
        counts[kind, "pins"] += 1
        if old[1:3] != new[1:3]:
            counts[kind, "moved"] += 1
        if old[4] != new[4]:
            counts[kind, "other preferred point"] += 1
            examples[kind].append((key, old, new))
    print(f"pins only before {len(before.keys() - after.keys())}, only after {len(after.keys() - before.keys())}")
    for (kind, what), count in sorted(counts.items()):
        print(f"{kind:12s} {what:22s} {count:8d}")
    for kind, rows in sorted(examples.items()):
        print(f"examples, {kind}:")
        for key, old, new in rows[:5]:
            print(f"  {key[0]}/{key[1]} {old[0]} -> {new[0]}")
            print(f"    before {old[4]}")
            print(f"    after  {new[4]}")


if __name__ == "__main__":
    main()
