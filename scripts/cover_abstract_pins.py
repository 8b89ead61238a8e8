#!/usr/bin/env python3
# Abstract with its signal pins under obstructions

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy an abstract with an obstruction over every signal pin, "
                                                 "a planted fault for the top-level routing trial")
    parser.add_argument("lef", help="abstract to copy")
    parser.add_argument("out", help="copy with the pins covered")
    args = parser.parse_args()

    # Collect each signal pin's shapes by layer
    lines = open(args.lef).read().splitlines()
    shapes = []
    pin = use = layer = None
    pin_shapes = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) > 1:
            pin, use, pin_shapes = words[1], "SIGNAL", []
        elif pin and words[0] == "USE":
            use = words[1].rstrip(";")
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pin_shapes.append((layer, " ".join(words[1:5])))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use == "SIGNAL":
                shapes.extend(pin_shapes)
            pin = None
    if not shapes:
        sys.exit(f"{args.lef}: no signal pin shapes found")

    # Add the shapes as obstructions, in the abstract's OBS section or in a new one
    cover = []
    for layer_name, rect in shapes:
        cover += [f"    LAYER {layer_name} ;", f"      RECT {rect} ;"]
    out = []
    placed = False
    for index, line in enumerate(lines):
        out.append(line)
        if not placed and line.strip() == "OBS":
            out.extend(cover)
            placed = True
    if not placed:
        macro_end = max(i for i, line in enumerate(out) if re.match(r"^END\s+\S+\s*$", line)
                        and not line.strip().startswith("END LIBRARY"))
        out[macro_end:macro_end] = ["  OBS"] + cover + ["  END"]
    with open(args.out, "w") as copy:
        copy.write("\n".join(out) + "\n")
    print(f"covered {len(shapes)} pin shapes of {args.lef} in {args.out}")


if __name__ == "__main__":
    main()
