#!/usr/bin/env python3
"""Compare the routing statements of every net in two DEF files of one block.

An ECO hands back every net that it did not touch exactly as it was. This script reads the
NETS sections of the database before the ECO (OLD) and after it (NEW) and sorts each net into
one class:

  unchanged       same pins, same routing statements
  added, removed  the net is in one file only
  changed         listed by the patch stage (--changed): new pins or wires taken off
  named           listed by the route stage as named by the router (--named)
  marks only      same shapes, but the statements differ in their rule marks (TAPER or
                  TAPERRULE), so the net left the ECO without its wires or its rule
  clock moved     a net under a non-default rule in OLD whose shapes changed
  moved           any other net whose shapes or pins changed

It prints the count of each class and writes the names to --report. It exits 1 when a net is
in the class 'marks only', or when a class exceeds its --max-CLASS limit, and 2 on a DEF that
it cannot read.
"""

import argparse
import re
import sys

RULE_MARKS = {"TAPER"}
RULE_MARKS_WITH_ARG = {"TAPERRULE"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_list(path, pattern):
    names = set()
    if path is None:
        return names
    with open(path) as handle:
        for line in handle:
            match = re.match(pattern, line.rstrip("\n"))
            if match:
                names.add(match.group(1))
    return names


def read_nets(path):
    """Return {name: (pins, rule, statements)} from the NETS section of a DEF file."""
    nets = {}
    declared = None
    in_nets = False
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                match = re.match(r"^NETS\s+(\d+)\s*;", stripped)
                if match:
                    declared = int(match.group(1))
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            text.append(stripped)
    if declared is None:
        raise ValueError(f"{path}: no NETS section")
    tokens = " ".join(text).split()
    index = 0
    while index < len(tokens):
        if tokens[index] != "-":
            raise ValueError(f"{path}: expected '-' before a net, found {tokens[index]!r}")
        try:
            end = tokens.index(";", index)
        except ValueError:
            raise ValueError(f"{path}: net {tokens[index + 1]!r} has no ';'") from None
        name, body = tokens[index + 1], tokens[index + 2:end]
        index = end + 1
        pins, rule, statements = [], None, []
        position = 0
        while position < len(body) and body[position] == "(":
            close = body.index(")", position)
            pins.append(" ".join(body[position + 1:close]))
            position = close + 1
        groups = []
        for token in body[position:]:
            if token == "+":
                groups.append([])
            elif not groups:
                raise ValueError(f"{path}: net {name}: unexpected {token!r} after its pins")
            else:
                groups[-1].append(token)
        for group in groups:
            if not group:
                raise ValueError(f"{path}: net {name}: empty '+' property")
            if group[0] == "NONDEFAULTRULE":
                rule = group[1]
            elif group[0] in ROUTING_KEYWORDS:
                statement = []
                for token in group[1:] + ["NEW"]:
                    if token == "NEW":
                        statements.append(tuple(statement))
                        statement = []
                    else:
                        statement.append(token)
        if name in nets:
            raise ValueError(f"{path}: net {name} appears twice")
        nets[name] = (tuple(sorted(pins)), rule, tuple(sorted(statements)))
    if len(nets) != declared:
        raise ValueError(f"{path}: NETS declares {declared} nets, read {len(nets)}")
    return nets


def shapes(statements):
    """The statements with their rule marks left out."""
    result = []
    for statement in statements:
        kept = []
        skip = False
        for token in statement:
            if skip:
                skip = False
            elif token in RULE_MARKS:
                continue
            elif token in RULE_MARKS_WITH_ARG:
                skip = True
            else:
                kept.append(token)
        result.append(tuple(kept))
    return tuple(sorted(result))


CLASSES = ["unchanged", "added", "removed", "changed", "named", "marks only", "clock moved",
           "moved"]


def compare(old, new, changed, named):
    classes = {name: [] for name in CLASSES}
    for name in sorted(set(old) | set(new)):
        if name not in new:
            classes["removed"].append(name)
        elif name not in old:
            classes["added"].append(name)
        elif old[name] == new[name]:
            classes["unchanged"].append(name)
        elif name in changed:
            classes["changed"].append(name)
        elif name in named:
            classes["named"].append(name)
        elif old[name][0] == new[name][0] and shapes(old[name][2]) == shapes(new[name][2]):
            classes["marks only"].append(name)
        elif old[name][1] is not None:
            classes["clock moved"].append(name)
        else:
            classes["moved"].append(name)
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--changed", help="patch report: lines 'net to route: NAME'")
    parser.add_argument("--named", help="route report: lines 'net to route: NAME, named by ...'")
    parser.add_argument("--report", help="file for the names in each class")
    for name in CLASSES[3:]:
        parser.add_argument(f"--max-{name.replace(' ', '-')}", type=int, default=None)
    args = parser.parse_args()
    try:
        old = read_nets(args.old)
        new = read_nets(args.new)
    except (OSError, ValueError) as error:
        print(f"DEF COMPARE ERROR: {error}")
        return 2
    changed = read_list(args.changed, r"^net to route: (\S+)$")
    named = read_list(args.named, r"^net to route: (\S+), named by the router")
    classes = compare(old, new, changed, named)
    failed = []
    for name in CLASSES:
        limit = getattr(args, f"max_{name.replace(' ', '_')}", None)
        if name == "marks only":
            limit = 0
        count = len(classes[name])
        verdict = ""
        if limit is not None:
            verdict = "pass" if count <= limit else "FAIL"
            if count > limit:
                failed.append(name)
            verdict = f"  {verdict} (at most {limit})"
        print(f"{name:12s} {count:7d}{verdict}")
    differing = sum(len(classes[name]) for name in CLASSES[3:])
    print(f"{'in both, differing':20s} {differing}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"# scripts/def_route_compare.py {args.old} {args.new}\n")
            for name in CLASSES[1:]:
                for net in classes[name]:
                    handle.write(f"{name.replace(' ', '_')} {net}\n")
    if failed:
        print("DEF COMPARE FAIL: " + ", ".join(failed))
        return 1
    print("DEF COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
