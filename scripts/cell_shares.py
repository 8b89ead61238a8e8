#!/usr/bin/env python3
# Hold-buffer share, SLVT share and utilization of a layout

import argparse
import glob
import os
import re
import sys

# Targets of the specification
HOLD_AREA_SHARE_MAX = 10.0
SLVT_CELL_SHARE_MAX = 25.0

# Cells that hold repair and the ECO insert carry this prefix
HOLD_PREFIX = "hold"


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            name = None
            site = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = float(words[3])
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, sites


def read_def(path, sites):
    units = 1000.0
    rows = []
    components = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11])
                height = sites[words[2]] * units
                rows.append((x, y, x + count_x * step_x, y + count_y * height))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                components.append((words[1], words[2]))
    return units, rows, components


def kind(name, master):
    if master["class"].startswith("BLOCK"):
        return "macro"
    if "WELLTAP" in master["class"]:
        return "tap"
    if "SPACER" in master["class"] or name.startswith(("FILLER", "DECAP")):
        return "fill"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer share, SLVT share and utilization of a DEF")
    parser.add_argument("--def", dest="def_file", default="build/flow/6_final.def")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    print(f"reading {args.def_file}")
    masters, sites = read_lef(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    units, rows, components = read_def(args.def_file, sites)
    if not rows or not components:
        print("FAIL: the DEF has no rows or no components")
        return 1
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    area = {"cell": 0.0, "tap": 0.0, "fill": 0.0, "macro": 0.0}
    cells = 0
    slvt = 0
    hold_cells = 0
    hold_area = 0.0
    for instance, master_name in components:
        master = masters.get(master_name)
        if master is None:
            print(f"FAIL: no LEF for {master_name}")
            return 1
        group = kind(master_name, master)
        area[group] += master["area"]
        if group != "cell":
            continue
        cells += 1
        if re.search(r"_ASAP7_75t_SL$", master_name):
            slvt += 1
        if instance.startswith(HOLD_PREFIX):
            hold_cells += 1
            hold_area += master["area"]

    hold_share = 100.0 * hold_area / area["cell"]
    slvt_share = 100.0 * slvt / cells
    utilization = 100.0 * (area["cell"] + area["tap"] + area["macro"]) / core_area
    print(f"{'figure':<34} {'value':>12} {'limit':>8}")
    print(f"{'standard cells (no fill, no taps)':<34} {cells:>12d}")
    print(f"{'standard-cell area um2':<34} {area['cell']:>12.1f}")
    print(f"{'hold buffers':<34} {hold_cells:>12d}")
    print(f"{'hold-buffer area um2':<34} {hold_area:>12.1f}")
    print(f"{'hold-buffer share of area %':<34} {hold_share:>12.2f} {HOLD_AREA_SHARE_MAX:>8.1f}")
    print(f"{'SLVT cells':<34} {slvt:>12d}")
    print(f"{'SLVT share of cells %':<34} {slvt_share:>12.2f} {SLVT_CELL_SHARE_MAX:>8.1f}")
    print(f"{'core area um2':<34} {core_area:>12.1f}")
    print(f"{'utilization % (cells, taps, RAMs)':<34} {utilization:>12.2f}")

    failed = []
    if hold_share >= HOLD_AREA_SHARE_MAX:
        failed.append("hold-buffer share")
    if slvt_share > SLVT_CELL_SHARE_MAX:
        failed.append("SLVT share")
    if failed:
        print("FAIL: " + ", ".join(failed))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
