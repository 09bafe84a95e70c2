#!/usr/bin/env python3
"""Summarize a detailed router DRC report: markers by type and layer, and the cells and nets
named most often."""
import collections
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drc_markers.py DRC_REPORT")
    markers = []
    marker = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                marker = {"type": text.split(":", 1)[1].strip(), "srcs": [], "layer": None}
                markers.append(marker)
            elif text.startswith("srcs:") and marker is not None:
                marker["srcs"] = text.split(":", 1)[1].split()
            elif text.startswith("bbox") and marker is not None:
                found = re.search(r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)", text)
                if not found:
                    sys.exit(f"drc_markers: cannot read {text!r}")
                marker["box"] = tuple(float(v) for v in found.groups()[:4])
                marker["layer"] = found.group(5)
            elif marker is None or not text.startswith(("comment", "net", "inst")):
                sys.exit(f"drc_markers: cannot read {text!r}")
    kinds = collections.Counter((m["type"], m["layer"]) for m in markers)
    sources = collections.Counter(src for m in markers for src in m["srcs"])
    print(f"{len(markers)} markers in {sys.argv[1]}")
    for (kind, layer), count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"{count:7d}  {kind:32s} {layer}")
    print("most named sources:")
    for source, count in sources.most_common(25):
        print(f"{count:7d}  {source}")
    for m in markers[:15]:
        print(m["type"], m["layer"], m.get("box"), " ".join(m["srcs"]))


if __name__ == "__main__":
    main()
