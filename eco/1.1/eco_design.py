#!/usr/bin/env python3
"""Write the design description of a patched release.

Usage: eco_design.py DESIGN_JSON SOURCE_COPY OUTPUT_JSON

The RTL files and the bench files that design.json names under rtl/ and tb/ are pointed at the
patched copy in SOURCE_COPY, which must hold each of them. Everything else is kept as it is.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, copy, output = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        if not path.startswith(("rtl/", "tb/")):
            return path
        target = os.path.join(copy, path)
        if not os.path.isfile(target):
            sys.exit(f"eco_design: {target} is missing from the patched copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
