#!/usr/bin/env python3
# Spare cell report and check

import argparse
import fnmatch
import math
import re
import sys
import time
from collections import defaultdict

from check_floorplan import SPARE_NAME, oriented_box, read_config, read_def, read_lef

# Flip-flop masters, with and without scan
FLOP_MASTER = re.compile(r"(DFF|SDF)")


def read_used(path):
    # Comment lines start with '#'; a header row without one is taken for an instance name and fails
    used = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.split("\t")]
            used.append((number, fields[0], fields[1] if len(fields) > 1 else "", fields[2] if len(fields) > 2 else ""))
    return used


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


class SpareReport:
    def __init__(self, design, masters, settings, used):
        self.design = design
        self.masters = masters
        self.units = design["units"]
        self.results = {}
        self.lines = []
        self.setup_problems = []

        # Read the plan
        self.regions = {}
        for entry in settings.get("SPARE_GROUPS", "").split():
            fields = entry.split(":")
            if len(fields) != 3 or not fields[2].isdigit():
                self.setup_problems.append(f"SPARE_GROUPS entry {entry} is not REGION:PREFIX:COUNT")
                continue
            self.regions[fields[0]] = (fields[1], int(fields[2]))
        suffix = settings.get("SPARE_CELL_SUFFIX", "")
        self.kinds = {}
        for entry in settings.get("SPARE_CELLS", "").split():
            fields = entry.split(":")
            if len(fields) != 2:
                self.setup_problems.append(f"SPARE_CELLS entry {entry} is not KIND:MASTER")
                continue
            self.kinds[fields[0]] = fields[1] + suffix
        self.kinds["tie"] = settings.get("SPARE_TIE_CELL", "")
        self.datapath = settings.get("SPARE_DATAPATH", "").split()
        if not self.regions or len(self.kinds) < 2 or not self.kinds["tie"]:
            self.setup_problems.append("SPARE_GROUPS, SPARE_CELLS or SPARE_TIE_CELL is not set")

        # Sort the spare cells into groups
        self.groups = defaultdict(dict)
        self.unparsed = []
        for name, component in design["components"].items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.fullmatch(name)
            if not match or match.group(1) not in self.regions or match.group(3) not in self.kinds \
                    or len(match.group(2)) != 2:
                self.unparsed.append(name)
                continue
            region, number, kind = match.groups()
            self.groups[(region, number)][kind] = name

        # Mark the cells an ECO has used
        # A patch line on a cell that is no spare moves one of its input pins, which the DEF must show
        self.used = set()
        self.moved = set()
        for line, name, pin, net in used:
            if name in design["components"] and SPARE_NAME.fullmatch(name):
                self.used.add(name)
                if pin and net and (name, pin) not in design["nets"].get(net, []):
                    self.setup_problems.append(f"line {line} of the used list puts {name}/{pin} on {net}, "
                                               f"which the layout does not show")
            elif name in design["components"] and pin and net:
                self.moved.add((name, pin, net))
                if (name, pin) not in design["nets"].get(net, []):
                    self.setup_problems.append(f"line {line} of the used list moves {name}/{pin} to {net}, "
                                               f"which the layout does not show")
            else:
                self.setup_problems.append(f"line {line} of the used list names {name or 'nothing'}, "
                                           f"which is neither a spare cell nor a pin moved to a net")

        # Map spare pins to nets
        spares = {name for cells in self.groups.values() for name in cells.values()}
        self.pin_net = {}
        for net, terms in design["nets"].items():
            for inst, term in terms:
                if inst in spares:
                    self.pin_net[(inst, term)] = net

    def say(self, line=""):
        print(line)
        self.lines.append(line)

    def report(self, name, problems, summary):
        self.results[name] = not problems
        print(f"{'PASS' if not problems else 'FAIL'} {name}: {summary}")
        for problem in problems[:12]:
            print(f"    {problem}")
        if len(problems) > 12:
            print(f"    ... {len(problems) - 12} more")

    def centre(self, name):
        component = self.design["components"][name]
        master = self.masters.get(component["master"])
        if component["location"] is None or master is None:
            return None
        box = oriented_box(component, master, self.units)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def pins(self, name, directions):
        master = self.masters.get(self.design["components"][name]["master"], {"pins": {}})
        return [pin for pin, shape in master["pins"].items()
                if shape["direction"] in directions and shape["use"] not in ("POWER", "GROUND")]

    def ordered_groups(self):
        order = list(self.regions)
        return sorted(self.groups.items(), key=lambda item: (order.index(item[0][0]), item[0][1]))

    def unused_spares(self):
        return [(group, kind, name) for group, cells in self.ordered_groups()
                for kind, name in sorted(cells.items()) if kind != "tie" and name not in self.used]

    def is_full(self, group):
        cells = self.groups[group]
        return all(kind in cells and cells[kind] not in self.used for kind in self.kinds)

    # List the groups and count them by region
    def list_groups(self):
        self.places = {}
        self.say(f"{'group':<20} {'region':<10} {'x um':>8} {'y um':>8} {'cells':>5}  state")
        for group, cells in self.ordered_groups():
            points = [point for point in (self.centre(name) for name in cells.values()) if point]
            place = None
            if len(points) == len(cells):
                place = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                self.places[group] = place
            missing = [kind for kind in self.kinds if kind not in cells]
            used = sorted(kind for kind, name in cells.items() if name in self.used)
            if missing:
                state = "missing " + " ".join(missing)
            elif used:
                state = "used " + " ".join(used)
            else:
                state = "full"
            where = f"{place[0]:>8.2f} {place[1]:>8.2f}" if place else f"{'-':>8} {'-':>8}"
            label = f"spare_{group[0]}_{group[1]}"
            self.say(f"{label:<20} {group[0]:<10} {where} {len(cells):>5}  {state}")
        self.say()

        self.say(f"{'region':<10} {'planned':>7} {'groups':>6} {'full':>5} {'cells':>6} {'used':>5}")
        for region, (_, count) in self.regions.items():
            groups = [group for group in self.groups if group[0] == region]
            cells = [name for group in groups for name in self.groups[group].values()]
            full = sum(self.is_full(group) for group in groups)
            used = sum(name in self.used for name in cells)
            self.say(f"{region:<10} {count:>7} {len(groups):>6} {full:>5} {len(cells):>6} {used:>5}")
        self.say()

    # List each used cell with the cells that its nets reach and the farthest of them
    def list_used(self):
        if not self.used:
            return
        self.say(f"{'used cell':<26} {'x um':>8} {'y um':>8} {'nets':>4} {'cells':>5} {'farthest um':>11}  farthest cell")
        nets = defaultdict(set)
        for net, terms in self.design["nets"].items():
            for inst, _ in terms:
                if inst in self.used:
                    nets[inst].add(net)
        for name in sorted(self.used):
            point = self.centre(name)
            others = {inst for net in nets[name] for inst, _ in self.design["nets"][net]
                      if inst not in (name, "PIN") and not inst.endswith("_tie")}
            far = max(((abs(point[0] - x) + abs(point[1] - y), inst) for inst in others
                       for x, y in [self.centre(inst) or point]), default=(0.0, "-"))
            self.say(f"{name:<26} {point[0]:>8.2f} {point[1]:>8.2f} {len(nets[name]):>4} {len(others):>5} "
                     f"{far[0]:>11.2f}  {far[1]}")
        self.say()

    # Measure from each control register to the nearest full group of its own region
    def list_reach(self):
        self.reach_problems = []
        registers = defaultdict(list)
        prefixes = [(region, prefix) for region, (prefix, _) in self.regions.items()]
        for name, component in self.design["components"].items():
            if not FLOP_MASTER.match(component["master"]) or name.startswith("spare_"):
                continue
            region = next((region for region, prefix in prefixes if name.startswith(prefix)), None)
            if region is None or any(fnmatch.fnmatchcase(name, pattern) for pattern in self.datapath):
                continue
            registers[region].append(name)

        self.say(f"{'region':<10} {'registers':>9} {'worst um':>9} {'mean um':>8} {'p90 um':>7}  worst register")
        for region in self.regions:
            full = [self.places[group] for group in self.groups
                    if group[0] == region and group in self.places and self.is_full(group)]
            distances = []
            for name in registers[region]:
                point = self.centre(name)
                if point is None:
                    self.reach_problems.append(f"control register {name} is not placed")
                    continue
                if full:
                    nearest = min(abs(point[0] - x) + abs(point[1] - y) for x, y in full)
                    distances.append((nearest, name))
            if not registers[region]:
                self.reach_problems.append(f"region {region} has no control registers")
            elif not full:
                self.reach_problems.append(f"region {region} has no full group left")
            if distances:
                worst, worst_name = max(distances)
                values = [distance for distance, _ in distances]
                self.say(f"{region:<10} {len(registers[region]):>9} {worst:>9.2f} {sum(values) / len(values):>8.2f} "
                         f"{percentile(values, 0.9):>7.2f}  {worst_name}")
            else:
                self.say(f"{region:<10} {len(registers[region]):>9} {'-':>9} {'-':>8} {'-':>7}  -")
        self.say()

    def check_tied(self):
        problems = []
        ties = {}

        # Check each group's tie net and its driver
        for group, cells in self.ordered_groups():
            net = f"spare_{group[0]}_{group[1]}_lo"
            terms = self.design["nets"].get(net)
            tie = cells.get("tie")
            ties[group] = terms is not None and tie is not None
            if terms is None:
                problems.append(f"group spare_{group[0]}_{group[1]} has no tie net {net}")
                continue
            if tie is None:
                problems.append(f"group spare_{group[0]}_{group[1]} has no tie cell")
            elif not self.design["components"][tie]["master"].startswith("TIELO"):
                problems.append(f"{tie} is a {self.design['components'][tie]['master']}, not a TIELO cell")
                ties[group] = False
            drivers = [(inst, term) for inst, term in terms
                       if inst != "PIN" and inst in self.design["components"]
                       and term in self.pins(inst, ("OUTPUT",))]
            if tie is not None and drivers != [(tie, "L")]:
                problems.append(f"{net} is driven by {' '.join(f'{inst}/{term}' for inst, term in drivers) or 'nothing'}, "
                                f"not by {tie}/L alone")
                ties[group] = False
            for inst, term in terms:
                if inst not in cells.values() and (inst, term, net) not in self.moved:
                    problems.append(f"{net} also reaches {inst}/{term}, which is no cell of its group")

        # Check the inputs of the unused cells
        pins = 0
        spares = self.unused_spares()
        for group, kind, name in spares:
            net = f"spare_{group[0]}_{group[1]}_lo"
            if self.design["components"][name]["master"] not in self.masters:
                problems.append(f"{name} has no LEF master, so its inputs are unknown")
            for pin in self.pins(name, ("INPUT",)):
                pins += 1
                found = self.pin_net.get((name, pin))
                if found is None:
                    problems.append(f"{name}/{pin} is not connected")
                elif found != net:
                    problems.append(f"{name}/{pin} is on {found}, not on {net}")
        if not spares:
            problems.append("no unused spare cells to check")
        tied = sum(ties.values())
        self.report("tied", problems, f"{pins} inputs of {len(spares)} unused spare cells, {tied} of "
                                      f"{len(self.groups)} tie nets driven by their own TIELO cell")

    def check_unloaded(self):
        problems = []
        pins = 0
        loaded = 0
        spares = self.unused_spares()
        for group, kind, name in spares:
            if self.design["components"][name]["master"] not in self.masters:
                problems.append(f"{name} has no LEF master, so its outputs are unknown")
            for pin in self.pins(name, ("OUTPUT",)):
                pins += 1
                net = self.pin_net.get((name, pin))
                if net is not None:
                    loaded += 1
                    problems.append(f"{name}/{pin} is on net {net}")
        if not spares:
            problems.append("no unused spare cells to check")
        self.report("unloaded", problems, f"{pins} outputs of {len(spares)} unused spare cells, "
                                          f"{loaded} on a net")

    def check_groups(self):
        problems = list(self.setup_problems)
        for name in sorted(self.unparsed):
            problems.append(f"{name} is named like a spare cell but fits no planned region, number or kind")
        for region, (_, count) in self.regions.items():
            numbers = sorted(number for group_region, number in self.groups if group_region == region)
            planned = [f"{index:02d}" for index in range(1, count + 1)]
            if numbers != planned:
                problems.append(f"region {region} has groups {' '.join(numbers) or 'none'}, the plan has "
                                f"01 to {count:02d}")
        for group, cells in self.ordered_groups():
            for kind, master in self.kinds.items():
                name = cells.get(kind)
                if name is None:
                    problems.append(f"group spare_{group[0]}_{group[1]} has no {kind}")
                    continue
                component = self.design["components"][name]
                if component["master"] != master:
                    problems.append(f"{name} is a {component['master']}, the plan has {master}")
                if component["master"] not in self.masters:
                    problems.append(f"{name} has no LEF master {component['master']}")
                if component["location"] is None:
                    problems.append(f"{name} is not placed")
        problems += self.reach_problems
        cells = sum(len(cells) for cells in self.groups.values())
        full = sum(self.is_full(group) for group in self.groups)
        self.report("groups", problems, f"{len(self.groups)} groups of {len(self.kinds)} kinds in "
                                        f"{len(self.regions)} regions, {cells} cells, {full} groups full, "
                                        f"{len(self.used)} used")


def main():
    parser = argparse.ArgumentParser(description="Report the spare cell groups of a DEF and check their ties")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--used", help="patch description, a TSV whose first column names used spare cells")
    parser.add_argument("--report", help="file for the group and reach tables")
    parser.add_argument("--expect-fail", default="", help="checks that must fail, comma separated")
    arguments = parser.parse_args()

    started = time.monotonic()
    print(f"reading {arguments.def_file}")
    try:
        settings = read_config(arguments.config)
        platform = settings["PLATFORM_DIR"]
        lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeregfile_64x64", "fakeram7_64x256")]
        masters = read_lef(lefs)
        design = read_def(arguments.def_file)
        used = read_used(arguments.used) if arguments.used else []
    except (OSError, KeyError) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        return 1
    print(f"read in {time.monotonic() - started:.1f} s, {len(design['components'])} cells, "
          f"{len(design['nets'])} nets")
    print()

    spares = SpareReport(design, masters, settings, used)
    spares.list_groups()
    spares.list_used()
    spares.list_reach()
    spares.check_tied()
    spares.check_unloaded()
    spares.check_groups()

    # Write the tables
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"# Generated by scripts/spare_report.py from {arguments.def_file}\n")
            if arguments.used:
                report.write(f"# Used cells from {arguments.used}\n")
            report.write("\n".join(spares.lines) + "\n")
        print(f"tables written to {arguments.report}")
    print(f"done in {time.monotonic() - started:.1f} s")

    failed = sorted(name for name, passed in spares.results.items() if not passed)
    expected = sorted(name for name in arguments.expect_fail.split(",") if name)
    if expected:
        unseen = [name for name in expected if name not in failed]
        if unseen:
            print(f"FAIL: expected failures not seen: {', '.join(unseen)}")
            return 1
        print(f"PASS: the bad input fails {', '.join(expected)} as it must")
        return 0
    if failed:
        print(f"FAIL: {', '.join(failed)}")
        return 1
    print("PASS: spare groups are complete, tied and unloaded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
