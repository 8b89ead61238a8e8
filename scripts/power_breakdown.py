#!/usr/bin/env python3
# Standard-cell power of a sign-off run by unit and by cell class, from its per-instance power table

import argparse
import collections
import csv
import re
import sys

# Cell classes by master, first match wins
CELL_CLASSES = [
    ("RAM macros", re.compile(r"^fake")),
    ("scan flip-flops", re.compile(r"^SDF")),
    ("other flip-flops and latches", re.compile(r"^(DFF|DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("inverters", re.compile(r"^INV")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("tie cells", re.compile(r"^TIE")),
    ("fill, taps and decaps", re.compile(r"^(FILL|TAP|DECAP)")),
    ("logic gates", re.compile(r".")),
]

# Cells that the layout adds carry the name its step gives them; they have no unit of the RTL
LAYOUT_NAMES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkdelay|clkoffset|clkgate|clone_|select|repeat|"
                              r"core_clk_|rx_pclk_|apb_clk_|scanclk)")),
    ("hold cells", re.compile(r"^hold")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("timing repair buffers", re.compile(r"^(rebuffer|split|gain)")),
    ("slew and load repair buffers", re.compile(r"^(load_slew|max_cap|max_length|fanout|wire|repair)")),
    ("logic rebuilt by repair", re.compile(r"^remap")),
    ("tie cells", re.compile(r"^TIE|^tie")),
]


def unit_of(name):
    """Unit of an instance: its first level of hierarchy, lanes and streams folded together."""
    for label, pattern in LAYOUT_NAMES:
        if pattern.match(name):
            return f"(layout) {label}"
    if "." in name or "/" in name:
        top = re.split(r"[./]", name)[0]
        return re.sub(r"\[\d+\]", "[*]", top)
    return "(top level)"


def read_netlist(path):
    """Cells of a structural netlist: name -> (master, {pin: net})."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[name.lstrip("\\")] = (master, dict(re.findall(r"\.(\w+)\(([^()]*)\)", body)))
    if not cells:
        sys.exit(f"FAIL: no cells read from {path}")
    return cells


OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def units_by_cone(cells):
    """Unit of each unnamed logic cell: that of the nearest register or named cell that it feeds."""
    readers = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers[net.strip()].append(name)
    known = {}
    for name in cells:
        unit = unit_of(name)
        if unit != "(top level)":
            known[name] = unit
    result = {}
    for name, (master, pins) in cells.items():
        if name in known:
            continue
        frontier = [net.strip() for pin, net in pins.items() if pin in OUTPUT_PINS]
        seen = set(frontier)
        found = None
        for _ in range(40):
            following = []
            for net in frontier:
                for reader in readers.get(net, []):
                    if reader in known and not known[reader].startswith("(layout)"):
                        found = known[reader]
                        break
                    for pin, out in cells[reader][1].items():
                        out = out.strip()
                        if pin in OUTPUT_PINS and out not in seen:
                            seen.add(out)
                            following.append(out)
                if found:
                    break
            if found or not following:
                break
            frontier = following
        result[name] = found or "(top level)"
    return result


def class_of(cell):
    for label, pattern in CELL_CLASSES:
        if pattern.match(cell):
            return label
    return "logic gates"


def table(title, rows, total):
    widths = (34, 9, 12, 9)
    line = "  ".join("=" * width for width in widths)
    out = [title, "", line, "  ".join(head.ljust(width) for head, width in
                                      zip(("Group", "Cells", "Power mW", "Share"), widths)), line]
    for label, (cells, power) in rows:
        out.append("  ".join([label.ljust(widths[0]), f"{cells:,}".rjust(widths[1]),
                              f"{power * 1e3:.2f}".rjust(widths[2]),
                              f"{100 * power / total:.1f}%".rjust(widths[3])]))
    out.append(line)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--label", default="", help="name of the run, printed in the head line")
    parser.add_argument("--netlist", help="routed netlist: logic without a unit in its name goes to the unit "
                        "of the nearest register that it feeds")
    args = parser.parse_args()

    cone_unit = units_by_cone(read_netlist(args.netlist)) if args.netlist else {}
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0])
    parts = collections.Counter()
    rows = 0
    with open(args.instances) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"FAIL: {args.instances} lacks the columns {sorted(needed)}")
        for row in reader:
            rows += 1
            try:
                power = float(row["total_w"])
                internal, switching, leakage = (float(row[key]) for key in
                                                ("internal_w", "switching_w", "leakage_w"))
            except (TypeError, ValueError):
                sys.exit(f"FAIL: unparsed line {rows + 1} of {args.instances}: {row}")
            cell_class = class_of(row["cell"])
            if cell_class in ("RAM macros", "fill, taps and decaps"):
                parts[cell_class] += power
                continue
            name = row["instance"].lstrip("\\")
            unit = unit_of(name)
            if unit == "(top level)" and name in cone_unit:
                unit = cone_unit[name]
            by_unit[unit][0] += 1
            by_unit[unit][1] += power
            by_class[cell_class][0] += 1
            by_class[cell_class][1] += power
            parts["internal"] += internal
            parts["switching"] += switching
            parts["leakage"] += leakage
    if rows == 0:
        sys.exit(f"FAIL: {args.instances} holds no instances")
    total = sum(power for _, power in by_class.values())
    print(f"Standard-cell power{' of ' + args.label if args.label else ''}: {total * 1e3:.2f} mW in "
          f"{sum(cells for cells, _ in by_class.values()):,} cells (internal {parts['internal'] * 1e3:.2f}, "
          f"switching {parts['switching'] * 1e3:.2f}, leakage {parts['leakage'] * 1e3:.2f} mW); "
          f"RAM macros in this table {parts['RAM macros'] * 1e3:.2f} mW")
    print()
    print(table("By cell class", sorted(by_class.items(), key=lambda item: -item[1][1]), total))
    print()
    print(table("By unit", sorted(by_unit.items(), key=lambda item: -item[1][1]), total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
