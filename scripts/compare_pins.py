#!/usr/bin/env python3
# Pins of two abstracts compared shape by shape

import argparse
import sys
from pathlib import Path


def read_pins(path):
    """Size and pins of the one macro of a LEF: name -> (direction, use, sorted shapes)."""
    if not Path(path).is_file():
        sys.exit(f"FAIL: no LEF {path}")
    size = None
    pins = {}
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": "", "use": "", "shapes": []}
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pins[pin]["shapes"].sort()
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(round(float(value), 4) for value in words[1:5])))
    if size is None or not pins:
        sys.exit(f"FAIL: {path} holds no macro size or no pins")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two abstracts of one block")
    parser.add_argument("before", help="LEF of the earlier release")
    parser.add_argument("after", help="LEF just built")
    args = parser.parse_args()

    size_before, before = read_pins(args.before)
    size_after, after = read_pins(args.after)
    print(f"{args.before}: {len(before)} pins, size {size_before[0]} x {size_before[1]} um")
    print(f"{args.after}: {len(after)} pins, size {size_after[0]} x {size_after[1]} um")

    differences = []
    if size_before != size_after:
        differences.append(f"size {size_before} became {size_after}")
    for name in sorted(set(before) - set(after)):
        differences.append(f"pin {name} is gone")
    for name in sorted(set(after) - set(before)):
        differences.append(f"pin {name} is new")
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        for key in ("direction", "use", "shapes"):
            if old[key] != new[key]:
                differences.append(f"pin {name}: {key} {old[key]} became {new[key]}")

    shapes = sum(len(pin["shapes"]) for pin in after.values())
    for line in differences[:50]:
        print(f"  {line}")
    if differences:
        print(f"FAIL: {len(differences)} differences in the pins ({len(differences) - 50} more not shown)"
              if len(differences) > 50 else f"FAIL: {len(differences)} differences in the pins")
        return 1
    print(f"PASS: all {len(after)} pins and their {shapes} shapes are unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
