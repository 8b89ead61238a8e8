#!/usr/bin/env python3
# Hold cells of a routed build by the pin they pad and by the clock leaves of their link

import argparse
import collections
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
STAGES = ["5_1_cts", "5_2_grt", "5_3_shift_hold", "5_5_eco", "5_6_eco_shift"]
FLOP = re.compile(r"^(SDF|DFF)")


def read_netlist(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL: no netlist {path}")
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"FAIL: no cells read from {path}")
    return cells


def component_names(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL: no DEF {path}")
    names = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].lstrip("\\"))
    if not names:
        sys.exit(f"FAIL: no components in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description="Hold cells by padded pin, clock leaves and stage")
    parser.add_argument("--flow", default="build/flow", help="folder of the stage DEFs and 6_final.v")
    args = parser.parse_args()
    flow = Path(args.flow)

    print(f"reading {flow / '6_final.v'}", flush=True)
    cells = read_netlist(flow / "6_final.v")
    driver = {}
    readers = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                readers[net].append((name, pin))

    # Stage that added each hold cell
    added = {}
    seen = set()
    for stage in STAGES:
        print(f"reading {flow / (stage + '.def')}", flush=True)
        names = component_names(flow / f"{stage}.def")
        for name in names - seen:
            if name.startswith("hold"):
                added[name] = stage
        seen |= names

    def is_hold(name):
        return name in cells and name.startswith("hold")

    def launching_flop(net):
        """The flop behind a net, through buffers and inverters, or None."""
        for _ in range(8):
            name = driver.get(net)
            if name is None:
                return None
            master = cells[name][0]
            if FLOP.match(master):
                return name
            if not re.match(r"^(BUF|INV|HB)", master):
                return None
            net = cells[name][1].get("A")
        return None

    # Walk each chain of hold cells from its head to the pins it pads
    links = collections.Counter()
    cells_by = collections.Counter()
    stages_by = collections.defaultdict(collections.Counter)
    holds = [name for name in cells if is_hold(name)]
    if not holds:
        sys.exit("FAIL: the netlist holds no hold cells, so nothing can be told")
    for head in holds:
        source = driver.get(cells[head][1].get("A"))
        if source is not None and is_hold(source):
            continue
        chain = []
        ends = []
        pending = [head]
        while pending:
            name = pending.pop()
            chain.append(name)
            for reader, pin in readers.get(cells[name][1].get("Y"), []):
                if is_hold(reader):
                    pending.append(reader)
                else:
                    ends.append((reader, pin))
        launch_name = launching_flop(cells[head][1].get("A"))
        launch = cells[launch_name] if launch_name else None
        for end, pin in ends:
            master = cells[end][0]
            if not FLOP.match(master):
                kind = "logic or buffer input"
            elif pin == "SI":
                kind = "scan input SI"
            else:
                kind = f"flop {pin}"
            if launch and FLOP.match(launch[0]) and FLOP.match(master):
                leaves = "same leaf" if launch[1].get("CLK") == cells[end][1].get("CLK") else "other leaf"
            elif launch and FLOP.match(launch[0]):
                leaves = "to logic"
            else:
                leaves = "from logic"
            links[(kind, leaves)] += 1
        first = ends[0] if ends else None
        label = "scan input SI" if first and first[1] == "SI" else "other pins"
        cells_by[label] += len(chain)
        for name in chain:
            stages_by[label][added.get(name, "earlier")] += 1

    # Links between flops by clock leaf, with and without hold cells
    flop_links = collections.Counter()
    for name, (master, pins) in cells.items():
        if not FLOP.match(master):
            continue
        for pin in ("SI", "D"):
            net = pins.get(pin)
            padded = False
            while net in driver and is_hold(driver[net]):
                padded = True
                net = cells[driver[net]][1].get("A")
            source = launching_flop(net)
            if source is None:
                continue
            same = cells[source][1].get("CLK") == pins.get("CLK")
            flop_links[(pin, "same leaf" if same else "other leaf", padded)] += 1

    print()
    print(f"{len(holds)} hold cells")
    print("hold cells by the first pin their chain pads, and the stage that added them:")
    for label in sorted(cells_by):
        stages = ", ".join(f"{stage} {count}" for stage, count in stages_by[label].most_common())
        print(f"  {label:14s} {cells_by[label]:6d}   {stages}")
    print("padded pins by kind and clock leaves:")
    for (kind, leaves), count in links.most_common():
        print(f"  {kind:24s} {leaves:12s} {count:6d}")
    print("flop-to-flop links (through buffers, inverters and hold cells) by pin and leaf:")
    for pin in ("SI", "D"):
        for leaves in ("same leaf", "other leaf"):
            padded = flop_links[(pin, leaves, True)]
            total = padded + flop_links[(pin, leaves, False)]
            print(f"  {pin:3s} {leaves:11s} {total:6d} links, {padded:6d} padded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
