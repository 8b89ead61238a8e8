#!/usr/bin/env python3
# Clock arrivals and touched paths before and after an ECO

import argparse
import sys
from pathlib import Path

# Largest change of a sink's clock arrival that the ECO may cause (ps). Hold at FF has a few ps of
# margin and a metal-only change can add no hold cell.
ARRIVAL_CHANGE_MAX = 1.0


def read_arrivals(path):
    arrivals = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: unparsed line")
            pin, clock, ss, ff = fields
            arrivals[(pin, clock)] = (float(ss), float(ff))
    if not arrivals:
        raise SystemExit(f"{path}: no clock sinks")
    return arrivals


def read_touched(path):
    rows = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["net", "setup_ss", "hold_ss", "setup_ff", "hold_ff"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.split()
            rows[fields[0]] = fields[1:]
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare clock arrivals and touched paths before and after an ECO")
    parser.add_argument("folder", type=Path, help="folder of before_MODE.* and after_MODE.* tables")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--expect-fail", action="store_true", help="the comparison must fail (a planted fault)")
    arguments = parser.parse_args()

    lines = []
    failures = []
    lines.append("Clock arrival of every sink, after the ECO less before (ps)")
    lines.append("")
    lines.append(f"{'mode':<6} {'corner':<6} {'sinks':>6} {'changed':>8} {'largest':>8}  sink")
    for mode in arguments.modes.split(","):
        before = read_arrivals(arguments.folder / f"before_{mode}.arrivals.tsv")
        after = read_arrivals(arguments.folder / f"after_{mode}.arrivals.tsv")
        if set(before) != set(after):
            failures.append(f"mode {mode}: {len(set(before) ^ set(after))} sinks are in only one table")
        for index, corner in enumerate(("ss", "ff")):
            changes = [(after[key][index] - before[key][index], key[0]) for key in before if key in after]
            changed = sum(1 for change, _ in changes if abs(change) >= 0.001)
            largest, pin = max(changes, key=lambda item: abs(item[0]))
            lines.append(f"{mode:<6} {corner:<6} {len(changes):>6} {changed:>8} {largest:>+8.3f}  {pin}")
            if abs(largest) > ARRIVAL_CHANGE_MAX:
                failures.append(f"mode {mode} at {corner}: {pin} moved {largest:+.3f} ps")

    lines.append("")
    lines.append("Worst slack through each touched net (ps), before and after")
    lines.append("")
    lines.append(f"{'mode':<6} {'net':<22} {'setup SS':>17} {'hold SS':>17} {'setup FF':>17} {'hold FF':>17}")
    for mode in arguments.modes.split(","):
        before = read_touched(arguments.folder / f"before_{mode}.touched.tsv")
        after = read_touched(arguments.folder / f"after_{mode}.touched.tsv")
        for net in sorted(set(before) | set(after)):
            old = before.get(net, ["-"] * 4)
            new = after.get(net, ["-"] * 4)
            cells = [f"{o:>8}>{n:<8}" for o, n in zip(old, new)]
            lines.append(f"{mode:<6} {net:<22} " + " ".join(cells))
            for value in new:
                if value not in ("-", "none") and float(value) < 0:
                    failures.append(f"mode {mode}: a path through {net} fails by {value} ps")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        arguments.report.write_text(text)
    for failure in failures:
        print(f"FAIL: {failure}")
    if arguments.expect_fail:
        if failures:
            print("PASS: the planted arrival change fails the comparison as it must")
            return 0
        print("FAIL: the planted arrival change passed")
        return 1
    if failures:
        return 1
    print(f"PASS: no clock arrival moved more than {ARRIVAL_CHANGE_MAX} ps and no touched path fails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
