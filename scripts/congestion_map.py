#!/usr/bin/env python3
# Congestion map

import argparse
import re
import subprocess
import sys
import tempfile

MACRO_SIZES = {"fakeregfile_64x64": (8.36, 28.0), "fakeram7_64x256": (33.25, 46.8)}
COLOURS = ["#ffe34d", "#ffa530", "#ff5a1f", "#d4001a"]


def read_def(path):
    units, die, macros = 1000.0, None, []
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in MACRO_SIZES:
                width, height = MACRO_SIZES[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(3)) / units, float(match.group(4)) / units
                macros.append((x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, macros


def read_report(path):
    cells = {}
    pattern = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(-?\d+)")
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    excess = None
    with open(path) as report:
        for line in report:
            match = pattern.search(line)
            if match:
                excess = int(match.group(2)) - int(match.group(1))
                continue
            match = box.search(line)
            if match and excess is not None:
                key = tuple(float(value) for value in match.groups())
                cells[key] = max(cells.get(key, 0), excess)
                excess = None
    return cells


def main():
    parser = argparse.ArgumentParser(description="Draw the gcells over capacity of a global route over the macros")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    print(f"reading {args.def_file} and {args.report}")
    (width, height), macros = read_def(args.def_file)
    cells = read_report(args.report)
    if not cells:
        sys.exit(f"{args.report}: no gcell over capacity could be read")

    # Draw in pixels with y upward, as the layout
    def pixel(x, y):
        return f"{x * args.scale:.1f},{(height - y) * args.scale:.1f}"

    commands = ["fill white", f"rectangle 0,0 {width * args.scale:.0f},{height * args.scale:.0f}",
                "fill #c8c8c8", "stroke #808080"]
    for lx, ly, ux, uy in macros:
        commands.append(f"rectangle {pixel(lx, uy)} {pixel(ux, ly)}")
    commands.append("stroke none")
    counts = [0] * len(COLOURS)
    for (lx, ly, ux, uy), excess in sorted(cells.items(), key=lambda item: item[1]):
        level = min(max(excess, 1), len(COLOURS)) - 1
        counts[level] += 1
        commands.append(f"fill {COLOURS[level]}")
        commands.append(f"rectangle {pixel(lx, uy)} {pixel(ux, ly)}")
    # Hand the drawing to ImageMagick as a vector file
    with tempfile.NamedTemporaryFile("w", suffix=".mvg") as drawing:
        drawing.write(f"viewbox 0 0 {width * args.scale:.0f} {height * args.scale:.0f}\n")
        drawing.write("\n".join(commands) + "\n")
        drawing.flush()
        subprocess.run(["convert", f"mvg:{drawing.name}", "-colors", "32", args.png], check=True)
    print(f"{len(cells)} gcells over capacity, by tracks over: 1: {counts[0]}, 2: {counts[1]}, 3: {counts[2]}, "
          f"4 or more: {counts[3]}")
    print(f"saved {args.png}")


if __name__ == "__main__":
    main()
