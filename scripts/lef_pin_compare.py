#!/usr/bin/env python3
import argparse
import sys


def read_lef(path):
    macro = None
    size = None
    pins = []
    pin = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise SystemExit(f"{path}:{number}: more than one macro")
                macro = words[1]
            elif key == "SIZE" and macro is not None and pin is None:
                size = (words[1], words[3])
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                if layer is None:
                    raise SystemExit(f"{path}:{number}: RECT before LAYER")
                pin["shapes"].append((layer, tuple(words[1:5])))
            elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None
                layer = None
    if macro is None or size is None:
        raise SystemExit(f"{path}: no macro or no size")
    if pin is not None:
        raise SystemExit(f"{path}: pin {pin['name']} is not closed")
    if not pins:
        raise SystemExit(f"{path}: no pins")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("built")
    args = parser.parse_args()
    ref_macro, ref_size, ref_pins = read_lef(args.reference)
    new_macro, new_size, new_pins = read_lef(args.built)
    failures = []
    if ref_macro != new_macro:
        failures.append(f"macro {new_macro}, reference {ref_macro}")
    if ref_size != new_size:
        failures.append(f"size {' x '.join(new_size)}, reference {' x '.join(ref_size)}")
    ref_names = [pin["name"] for pin in ref_pins]
    new_names = [pin["name"] for pin in new_pins]
    for name in sorted(set(ref_names) - set(new_names)):
        failures.append(f"pin {name} missing")
    for name in sorted(set(new_names) - set(ref_names)):
        failures.append(f"pin {name} added")
    if not failures and ref_names != new_names:
        index = next(i for i, (a, b) in enumerate(zip(ref_names, new_names)) if a != b)
        failures.append(f"pin order differs from position {index} ({new_names[index]}, reference {ref_names[index]})")
    reference = {pin["name"]: pin for pin in ref_pins}
    for pin in new_pins:
        old = reference.get(pin["name"])
        if old is None:
            continue
        for field in ("direction", "use"):
            if pin[field] != old[field]:
                failures.append(f"pin {pin['name']} {field} {pin[field]}, reference {old[field]}")
        if pin["shapes"] != old["shapes"]:
            failures.append(f"pin {pin['name']} shapes {pin['shapes']}, reference {old['shapes']}")
    for line in failures[:40]:
        print(f"FAIL  {line}")
    if failures:
        print(f"lef_pin_compare: FAIL, {len(failures)} differences in {len(new_pins)} pins")
        return 1
    print(f"lef_pin_compare: pass, {len(new_pins)} pins and the size {' x '.join(new_size)} equal the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
