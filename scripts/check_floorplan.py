#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import gzip
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

# Ports by edge, as the floorplan places them
ENTRY_PORTS = ["apb_rst_n", "core_rst_n", "rx_rst_n", "test_mode", "rx_pclk", "core_clk", "scan_clk", "apb_clk"]
EDGES = [
    ("|".join(f"{port}$" for port in ENTRY_PORTS), "west"),
    (r"pipe_rx_", "west"),
    (r"arb_|nak_", "east"),
    (r"apb_", "north"),
    (r"scan_", "south"),
]

# Farthest a test clock mux may stand from the clock entry's pins (um)
ENTRY_REACH = 10.0

# Placed utilization beyond which the clock tree and hold repair run short of room
PLACED_UTILIZATION_MAX = 65.0

# Largest distance from a cell to a tap in its row piece, by the ASAP7 well-tap rule
TAP_DISTANCE_MAX = 30.0

# Spare cells, named by region, group number and kind
SPARE_NAME = re.compile(r"spare_([a-z]+)_(\d+)_([a-z0-9_]+)")

# Largest fanout of any net in the scan enable tree
SCAN_ENABLE_FANOUT_MAX = 64


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$")
    with open(path) as config:
        lines = config.read().replace("\\\n", " ").splitlines()
        for line in lines:
            match = pattern.match(line)
            if match and match.group(1) not in settings:
                name, value = match.groups()
                settings[name] = os.environ.get(name, value)
    for name, value in settings.items():
        settings[name] = re.sub(r"\$\(([A-Z_0-9]+)\)",
                                lambda ref: settings.get(ref.group(1), os.environ.get(ref.group(1), "")), value)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            master = pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    master["pins"][words[1]] = pin
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
    return masters


def statements(path):
    with open(path) as def_file:
        text = re.sub(r"(?m)^\s*#.*$", "", def_file.read())
    section = None
    for raw in text.split(";"):
        words = raw.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
            section = words[0]
            continue
        yield section, words


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "special_layers": defaultdict(set)}
    for section, words in statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append(words)
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": "UNPLACED", "location": None, "orient": "N"}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["location"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][words[1].replace("\\", "")] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else words[1], "layer": None,
                   "rect": None, "location": None, "use": "SIGNAL", "direction": ""}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = words[index + 1]
                    pin["rect"] = tuple(float(words[index + offset]) for offset in (3, 4, 7, 8))
                elif word in ("PLACED", "FIXED"):
                    pin["location"] = (float(words[index + 2]), float(words[index + 3]))
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
            design["pins"][words[1].replace("\\", "")] = pin
        elif section == "NETS" and words[0] == "-":
            connections = " ".join(words).split(" + ")[0]
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
            design["nets"][words[1].replace("\\", "")] = [(inst.replace("\\", ""), term.replace("\\", ""))
                                                          for inst, term in terms]
        elif section == "SPECIALNETS" and words[0] == "-":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["special_layers"][words[1]].add(words[index + 1])
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            design["blockages"].append({"soft": "+ SOFT" in " ".join(words) or "SOFT" in words,
                                        "rect": tuple(numbers[-4:])})
    return design


def oriented_box(component, master, units):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"][0] / units, component["location"][1] / units
    return (x, y, x + width, y + height)


def pin_side(component, master):
    # Mean x of the signal pins in the master, mirrored by the orientation
    xs = [(rect[0] + rect[2]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL"
          for rect in pin["rects"]]
    width = master["size"][0]
    mean = sum(xs) / len(xs)
    if component["orient"] in ("FN", "S"):
        mean = width - mean
    return "east" if mean > width / 2 else "west"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 99


class Checker:
    def __init__(self, design, masters, settings, limits, stage):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.limits = limits
        self.stage = stage
        self.units = design["units"]
        self.results = {}
        row_height = masters[settings.get("TAP_CELL_NAME")]["size"][1]
        xs, ys = [], []
        for row in design["rows"]:
            x, y = float(row[3]) / self.units, float(row[4]) / self.units
            count = int(row[row.index("DO") + 1])
            step = float(row[row.index("STEP") + 1]) / self.units
            xs += [x, x + count * step]
            ys += [y, y + row_height]
        self.core = (min(xs), min(ys), max(xs), max(ys))
        self.macros = {name: component for name, component in design["components"].items()
                       if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}

    def report(self, name, problems, summary):
        self.results[name] = not problems
        print(f"{'PASS' if not problems else 'FAIL'} {name}: {summary}")
        for problem in problems[:12]:
            print(f"    {problem}")
        if len(problems) > 12:
            print(f"    ... {len(problems) - 12} more")

    def box_um(self, component):
        return oriented_box(component, self.masters[component["master"]], self.units)

    def check_settings(self):
        problems = []
        top = self.limits.get("routing", {}).get("top_layer", "M7")
        if self.settings.get("CORE_UTILIZATION") != "47":
            problems.append(f"CORE_UTILIZATION is {self.settings.get('CORE_UTILIZATION')}, the target is 47")
        if abs(float(self.settings.get("CORE_ASPECT_RATIO", 0)) - 1.3) > 0.01:
            problems.append(f"CORE_ASPECT_RATIO is {self.settings.get('CORE_ASPECT_RATIO')}, the target is 1.3")
        if layer_number(self.settings.get("MAX_ROUTING_LAYER")) > layer_number(top):
            problems.append(f"MAX_ROUTING_LAYER {self.settings.get('MAX_ROUTING_LAYER')} is above {top}")
        if layer_number(self.settings.get("MIN_ROUTING_LAYER")) < 1:
            problems.append("MIN_ROUTING_LAYER is not a metal")
        if self.settings.get("SCAN_CHAINS") != "16":
            problems.append(f"SCAN_CHAINS is {self.settings.get('SCAN_CHAINS')}, the plan has 16")
        if layer_number(self.settings.get("PDN_PIN_LAYER")) != 9:
            problems.append(f"PDN_PIN_LAYER is {self.settings.get('PDN_PIN_LAYER')}, the top straps are M9")
        self.report("settings", problems, f"signals up to {self.settings.get('MAX_ROUTING_LAYER')}, "
                                          f"limit {top}")

    def check_outline(self):
        problems = []
        die = self.design["die"]
        width = (die[2] - die[0]) / self.units
        height = (die[3] - die[1]) / self.units
        ratio = height / width
        if not 1.25 <= ratio <= 1.35:
            problems.append(f"die height over width is {ratio:.3f}, the target is 1.3")
        self.report("outline", problems, f"die {width:.3f} x {height:.3f} um, ratio {ratio:.3f}")

    def check_utilization(self):
        problems = []
        core = self.core
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = 0.0
        for component in self.design["components"].values():
            master = self.masters.get(component["master"])
            if master is None:
                problems.append(f"no LEF for {component['master']}")
                continue
            if master["class"].startswith("CORE SPACER"):
                continue
            area += master["size"][0] * master["size"][1]
        utilization = 100.0 * area / core_area
        target = float(self.settings.get("CORE_UTILIZATION", 0))
        if self.stage == "floorplan" and abs(utilization - target) > 2.0:
            problems.append(f"starting utilization {utilization:.1f}% is not within 2 points of {target:.0f}%")
        if self.stage == "placed" and not target - 2.0 <= utilization <= PLACED_UTILIZATION_MAX:
            problems.append(f"placed utilization {utilization:.1f}% lies outside {target - 2:.0f} to "
                            f"{PLACED_UTILIZATION_MAX:.0f}%")
        self.report("utilization", problems, f"{utilization:.1f}% of a {core_area:.0f} um2 core")

    def check_macros(self):
        problems = []
        counts = defaultdict(int)
        boxes = []
        for name, component in self.macros.items():
            counts[component["master"]] += 1
            if component["status"] not in ("FIXED", "FIRM"):
                problems.append(f"{name} is {component['status']}")
                continue
            box = self.box_um(component)
            boxes.append((name, box))
            if not (box[0] >= self.core[0] - 1e-6 and box[1] >= self.core[1] - 1e-6 and
                    box[2] <= self.core[2] + 1e-6 and box[3] <= self.core[3] + 1e-6):
                problems.append(f"{name} leaves the core")
            # M4 pins on tracks: the macro's y on the 48 nm M4 pitch
            if round(component["location"][1]) % 48:
                problems.append(f"{name} at y {box[1]:.3f} puts its M4 pins off the tracks")
        for index, (name, box) in enumerate(boxes):
            for other, other_box in boxes[index + 1:]:
                if overlaps(box, other_box):
                    problems.append(f"{name} overlaps {other}")
        if counts.get("fakeregfile_64x64") != 16 or counts.get("fakeram7_64x256") != 8:
            problems.append(f"macro count {dict(counts)}, the plan has 16 deskew and 8 hold RAMs")
        self.report("macros", problems, f"{len(self.macros)} macros placed and fixed")

    def macro_index(self, name):
        lane = re.search(r"g_lane\[(\d+)\]", name)
        bank = re.search(r"g_bank\[(\d)\].*g_group\[(\d)\]", name)
        return (int(lane.group(1)) if lane else None,
                (int(bank.group(1)), int(bank.group(2))) if bank else None)

    def check_orientation(self):
        problems = []
        for name, component in self.macros.items():
            master = self.masters[component["master"]]
            side = pin_side(component, master)
            lane, bank_group = self.macro_index(name)
            if component["master"] == "fakeregfile_64x64" and side != "east":
                problems.append(f"{name} ({component['orient']}) has its pins {side}, not east")
            if bank_group is not None:
                wanted = "east" if bank_group[0] == 0 else "west"
                if side != wanted:
                    problems.append(f"{name} ({component['orient']}) has its pins {side}, not {wanted} "
                                    f"into the hold channel")
        self.report("macro_orientation", problems, "deskew pins east, hold pins into their shared channel")

    def check_bands(self):
        problems = []
        core = self.core
        width = core[2] - core[0]
        slice_height = (core[3] - core[1]) / 16
        even_x, odd_x = [], []
        for name, component in self.macros.items():
            box = self.box_um(component)
            centre_x = (box[0] + box[2]) / 2 - core[0]
            centre_y = (box[1] + box[3]) / 2 - core[1]
            lane, bank_group = self.macro_index(name)
            if lane is not None:
                band = (lane // 2) * 2 * slice_height + slice_height
                if centre_x > 0.35 * width:
                    problems.append(f"{name} is not in the west band")
                if abs(centre_y - band) > slice_height / 2:
                    problems.append(f"{name} is {centre_y - band:+.1f} um off the slices of lane {lane}")
            if bank_group is not None:
                bank, group = bank_group
                band = (4 * group + 2) * slice_height
                if centre_x < 0.5 * width:
                    problems.append(f"{name} is not near the east edge")
                if abs(centre_y - band) > slice_height:
                    problems.append(f"{name} is {centre_y - band:+.1f} um off the slices of group {group}")
                (even_x if bank == 0 else odd_x).append(centre_x)
        if even_x and odd_x and max(even_x) >= min(odd_x):
            problems.append("the even bank does not stand west of the odd bank")
        self.report("macro_bands", problems, "deskew RAMs by lane pair, hold RAMs by group of four lanes")

    def check_keepouts(self):
        problems = []
        halo = float(self.settings.get("MACRO_PIN_HALO", 0))
        strips = []
        for name, component in self.macros.items():
            box = self.box_um(component)
            if pin_side(component, self.masters[component["master"]]) == "east":
                strips.append((name, (box[2], box[1], box[2] + halo, box[3])))
            else:
                strips.append((name, (box[0] - halo, box[1], box[0], box[3])))
        intruders = 0
        if self.stage == "placed":
            grid = defaultdict(list)
            for name, strip in strips:
                for cell in range(int(strip[1] // 20), int(strip[3] // 20) + 1):
                    grid[cell].append((name, strip))
            for cell_name, component in self.design["components"].items():
                if cell_name in self.macros or component["location"] is None:
                    continue
                box = self.box_um(component)
                for name, strip in grid[int(box[1] // 20)]:
                    if overlaps(box, strip):
                        intruders += 1
                        problems.append(f"{cell_name} lies in the pin halo of {name}")
        soft = sum(1 for blockage in self.design["blockages"] if blockage["soft"])
        if soft < 10:
            problems.append(f"{soft} soft blockages, the 10 gaps between stacked RAMs need one each")
        self.report("keepouts", problems, f"{len(strips)} pin halos of {halo} um, {intruders} cells in them, "
                                          f"{soft} soft blockages at channel mouths")

    def check_taps(self):
        problems = []
        pieces = defaultdict(list)
        for row in self.design["rows"]:
            x, y = float(row[3]) / self.units, float(row[4]) / self.units
            width = int(row[row.index("DO") + 1]) * float(row[row.index("STEP") + 1]) / self.units
            pieces[round(y, 3)].append([x, x + width, []])
        cells = []
        for name, component in self.design["components"].items():
            master = self.masters[component["master"]]
            if component["location"] is None or master["class"].startswith("BLOCK"):
                continue
            x, y = component["location"][0] / self.units, round(component["location"][1] / self.units, 3)
            centre = x + master["size"][0] / 2
            piece = next((piece for piece in pieces.get(y, []) if piece[0] <= centre <= piece[1]), None)
            if piece is None:
                problems.append(f"{name} stands in no row")
                continue
            if master["class"] == "CORE WELLTAP" or component["master"] == self.settings.get("TAP_CELL_NAME"):
                piece[2].append(centre)
            else:
                cells.append((name, centre, piece))
        far = 0
        worst = 0.0
        for name, centre, piece in cells:
            distance = min((abs(centre - tap) for tap in piece[2]), default=math.inf)
            worst = max(worst, distance)
            if distance > TAP_DISTANCE_MAX:
                far += 1
                problems.append(f"{name} is {distance:.1f} um from the nearest tap in its row")
        self.report("taps", problems, f"{len(cells)} cells, farthest {worst:.1f} um from a tap in its row, "
                                      f"{far} beyond {TAP_DISTANCE_MAX:.0f} um")

    def check_pins(self):
        problems = []
        die = [value / self.units for value in self.design["die"]]
        edges = {"west": 0, "east": 0, "north": 0, "south": 0}
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            wanted = next((edge for pattern, edge in EDGES if re.match(pattern, name)), None)
            if pin["location"] is None:
                problems.append(f"{name} is not placed")
                continue
            x, y = pin["location"][0] / self.units, pin["location"][1] / self.units
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            side = min(distances, key=distances.get)
            if distances[side] > 0.5:
                problems.append(f"{name} stands {distances[side]:.2f} um inside the die")
            if wanted is None:
                problems.append(f"{name} belongs to no edge")
            elif side != wanted:
                problems.append(f"{name} is on the {side} edge, not {wanted}")
            if layer_number(pin["layer"]) > layer_number(self.settings.get("MAX_ROUTING_LAYER")):
                problems.append(f"{name} is on {pin['layer']}, above the signal layers")
            edges[side] += 1
        self.report("pin_sides", problems, ", ".join(f"{count} {edge}" for edge, count in edges.items()))

    def check_pin_order(self):
        problems = []
        core = self.core
        slice_height = (core[3] - core[1]) / 16
        tolerance = slice_height / 2
        lanes_west = defaultdict(list)
        lanes_east = defaultdict(list)
        for name, pin in self.design["pins"].items():
            if pin["location"] is None:
                continue
            y = pin["location"][1] / self.units - core[1]
            data = re.fullmatch(r"pipe_rx_data\[(\d+)\]", name)
            valid = re.fullmatch(r"pipe_rx_valid\[(\d+)\]", name)
            arb = re.fullmatch(r"arb_data\[(\d+)\]", name)
            if data:
                lanes_west[int(data.group(1)) // 64].append((name, y))
            elif valid:
                lanes_west[int(valid.group(1))].append((name, y))
            elif arb:
                lanes_east[(int(arb.group(1)) // 8) % 16].append((name, y))
        for side, lanes in (("west", lanes_west), ("east", lanes_east)):
            means = []
            for lane in sorted(lanes):
                for name, y in lanes[lane]:
                    if not lane * slice_height - tolerance <= y <= (lane + 1) * slice_height + tolerance:
                        problems.append(f"{name} at {y:.1f} um is outside lane slice {lane}")
                means.append(sum(y for _, y in lanes[lane]) / len(lanes[lane]))
            if means != sorted(means):
                problems.append(f"{side} lanes are not in order from the south")
        self.report("pin_order", problems, f"{len(lanes_west)} PIPE lanes west, {len(lanes_east)} lane slices "
                                           f"of arb_data east")

    def check_clock_entry(self):
        problems = []
        core = self.core
        slice_height = (core[3] - core[1]) / 16
        middle = (core[1] + core[3]) / 2
        points = []
        for name in ENTRY_PORTS:
            pin = self.design["pins"].get(name)
            if pin is None or pin["location"] is None:
                problems.append(f"{name} is not placed")
                continue
            x, y = (value / self.units for value in pin["location"])
            points.append((x, y))
            if abs(y - middle) > slice_height / 2:
                problems.append(f"{name} at {y:.1f} um is off the boundary of lane slices 7 and 8 at {middle:.1f} um")
        if not hasattr(self, "net_of"):
            self.build_connectivity()
        scan_net = self.net_of.get(("PIN", "scan_clk"))
        muxes = sorted({inst for inst, term, _ in self.through_buffers(scan_net)[0] if inst != "PIN"}) if scan_net else []
        if len(muxes) != 3:
            problems.append(f"scan_clk reaches {len(muxes)} cells, not the three test clock muxes")
        farthest = 0.0
        if points:
            centre_x = sum(x for x, _ in points) / len(points)
            centre_y = sum(y for _, y in points) / len(points)
            for inst in muxes:
                component = self.design["components"][inst]
                if component["status"] not in ("FIXED", "FIRM"):
                    problems.append(f"test clock mux {inst} is {component['status']}, not fixed")
                if component["location"] is None:
                    continue
                x, y = (value / self.units for value in component["location"])
                distance = abs(x - centre_x) + abs(y - centre_y)
                farthest = max(farthest, distance)
                if distance > ENTRY_REACH:
                    problems.append(f"test clock mux {inst} stands {distance:.1f} um from the clock entry")
        self.report("clock_entry", problems, f"{len(points)} entry pins around {middle:.1f} um, {len(muxes)} test "
                                             f"clock muxes, farthest {farthest:.1f} um from the entry")

    def check_power(self):
        problems = []
        pin_layer = self.settings.get("PDN_PIN_LAYER", "M9")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pins = [pin for pin in self.design["pins"].values() if pin["net"] == net]
            if not pins:
                problems.append(f"{net} has no block pins")
            elif any(pin["layer"] != pin_layer for pin in pins):
                problems.append(f"{net} has pins off {pin_layer}")
            layers = self.design["special_layers"].get(net, set())
            for layer in ("M1", "M5", "M6", "M7", "M8", "M9"):
                if layer not in layers:
                    problems.append(f"{net} has no wiring on {layer}")
        self.report("power_grid", problems, f"supply pins on {pin_layer}, straps up to M9")

    # Scan chain tracing

    def build_connectivity(self):
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, terms in self.design["nets"].items():
            for inst, term in terms:
                self.net_of[(inst, term)] = net
                if inst == "PIN":
                    direction = self.design["pins"].get(term, {}).get("direction", "")
                    if direction == "INPUT":
                        self.driver[net] = (inst, term)
                    else:
                        self.loads[net].append((inst, term))
                    continue
                master = self.masters[self.design["components"][inst]["master"]]
                direction = master["pins"].get(term, {}).get("direction", "")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, term)
                else:
                    self.loads[net].append((inst, term))

    def master_name(self, inst):
        return self.design["components"][inst]["master"]

    def is_buffer(self, inst):
        return re.match(r"(BUF|INV|HB|CKINV)", self.master_name(inst)) is not None

    def through_buffers(self, net):
        # Loads reached from a net through buffers and inverters, each with its count of inversions
        reached, nets, pending = [], [net], [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            for inst, term in self.loads[current]:
                if inst != "PIN" and self.is_buffer(inst):
                    output = self.net_of.get((inst, "Y"))
                    if output:
                        nets.append(output)
                        pending.append((output, inversions + bool(re.match(r"(INV|CKINV)", self.master_name(inst)))))
                else:
                    reached.append((inst, term, inversions))
        return reached, nets

    def clock_domain(self, inst, cache={}):
        net = self.net_of.get((inst, "CLK"))
        if net in cache:
            return cache[net]
        ports, pending, seen = set(), [(net, 0)], set()
        while pending:
            current, depth = pending.pop()
            if current is None or current in seen or depth > 10:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                continue
            driver_inst, _ = driver
            if driver_inst == "PIN":
                ports.add(driver[1])
                continue
            master_name = self.master_name(driver_inst)
            if re.match(r"(SDF|DFF|DHL|DLL)", master_name):
                continue
            master = self.masters[master_name]
            for term, pin in master["pins"].items():
                if pin["direction"] != "INPUT" or pin["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                if master_name.startswith("ICG") and term != "CLK":
                    continue
                pending.append((self.net_of.get((driver_inst, term)), depth + 1))
        ports -= {"scan_clk", "test_mode", "scan_en"}
        cache[net] = ",".join(sorted(ports)) or "none"
        return cache[net]

    def crossing_receiver(self, inst):
        if self.settings.get("SYNC_FIRST_STAGE", "_sync.stage[0]") in inst.replace("/", "."):
            return True
        domain = self.clock_domain(inst)
        nets = [self.net_of.get((inst, "D"))]
        for _ in range(3):
            following = []
            for net in nets:
                driver = self.driver.get(net)
                if driver is None or driver[0] == "PIN":
                    continue
                master_name = self.master_name(driver[0])
                if master_name.startswith("SDFH"):
                    if self.clock_domain(driver[0]) != domain:
                        return True
                    continue
                if self.masters[master_name]["class"].startswith("BLOCK") or re.match(r"(DFF|DHL|DLL|ICG)",
                                                                                      master_name):
                    continue
                for term, pin in self.masters[master_name]["pins"].items():
                    if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL":
                        following.append(self.net_of.get((driver[0], term)))
            nets = following
        return False

    # Spare groups by name: spare_REGION_NN_KIND, a tie cell and one cell of each kind
    def spare_plan(self):
        groups = {}
        for entry in self.settings.get("SPARE_GROUPS", "").split():
            region, _, count = entry.split(":")
            groups[region] = int(count)
        suffix = self.settings.get("SPARE_CELL_SUFFIX", "")
        kinds = {kind: master + suffix for kind, master in
                 (entry.split(":") for entry in self.settings.get("SPARE_CELLS", "").split())}
        kinds["tie"] = self.settings.get("SPARE_TIE_CELL", "")
        return groups, kinds

    def spare_components(self):
        found = {}
        for name, component in self.design["components"].items():
            match = SPARE_NAME.fullmatch(name)
            if match:
                found[name] = (match.group(1), match.group(2), match.group(3), component["master"])
        return found

    def check_spares(self):
        problems = []
        groups, kinds = self.spare_plan()
        if not groups or len(kinds) < 2:
            problems.append("SPARE_GROUPS or SPARE_CELLS is not set")
        found = self.spare_components()
        members = defaultdict(dict)
        for name, (region, number, kind, master) in found.items():
            members[(region, number)][kind] = master
        for region, count in groups.items():
            present = sorted(number for group_region, number in members if group_region == region)
            if len(present) != count:
                problems.append(f"region {region} has {len(present)} spare groups, the plan has {count}")
        for (region, number), cells in sorted(members.items()):
            if region not in groups:
                problems.append(f"spare group {region}_{number} is in no planned region")
            for kind, master in kinds.items():
                if cells.get(kind) != master:
                    problems.append(f"spare group {region}_{number} has {cells.get(kind)} as its {kind}, "
                                    f"the plan has {master}")
        planned = sum(groups.values()) * len(kinds)
        if len(found) != planned:
            problems.append(f"{len(found)} spare cells, the plan has {planned}")
        self.report("spares", problems, f"{len(members)} spare groups of {len(kinds)} cells, {len(found)} cells")

    def check_chains(self):
        problems = []
        self.build_connectivity()
        groups, kinds = self.spare_plan()
        spare_flops = {name for name, (_, _, _, master) in self.spare_components().items()
                       if re.match(r"S?DFF|SDFH", master)}
        flops = {name for name, component in self.design["components"].items()
                 if component["master"].startswith("SDFH") and name not in spare_flops}
        plain = [name for name, component in self.design["components"].items()
                 if re.match(r"DFFH", component["master"]) and name not in spare_flops]
        if len(spare_flops) != sum(groups.values()):
            problems.append(f"{len(spare_flops)} spare flops, the plan has {sum(groups.values())}")
        for name in sorted(spare_flops):
            if self.design["components"][name]["master"].startswith("SDF"):
                problems.append(f"spare flop {name} was given scan")
        for name in plain[:5]:
            problems.append(f"{name} is a flop without scan")
        if len(plain) > 5:
            problems.append(f"{len(plain) - 5} more flops without scan")
        chain_count = int(self.settings.get("SCAN_CHAINS", 16))
        chained = set()
        lengths = []
        for chain in range(chain_count):
            net = self.net_of.get(("PIN", f"scan_in[{chain}]"))
            order = []
            while net is not None:
                reached, _ = self.through_buffers(net)
                ends = [inversions for inst, term, inversions in reached
                        if inst == "PIN" and term == f"scan_out[{chain}]"]
                steps = [(inst, inversions) for inst, term, inversions in reached if term == "SI"]
                if ends:
                    if steps:
                        problems.append(f"chain {chain} reaches scan_out[{chain}] and {len(steps)} scan inputs")
                    if ends[0] % 2:
                        problems.append(f"chain {chain} drives scan_out[{chain}] inverted")
                    break
                if len(steps) != 1:
                    problems.append(f"chain {chain} forks or stops after {len(order)} flops ({len(steps)} SI)")
                    break
                inst, inversions = steps[0]
                if inversions % 2:
                    problems.append(f"chain {chain} takes the inverted output of the flop before {inst}")
                if inst in chained or inst in order:
                    problems.append(f"chain {chain} reaches {inst} a second time")
                    break
                order.append(inst)
                net = self.net_of.get((inst, "QN"))
            chained.update(order)
            lengths.append(len(order))
            domains = {self.clock_domain(inst) for inst in order}
            if len(domains) > 1:
                problems.append(f"chain {chain} mixes clock domains {sorted(domains)}")
            if order and self.crossing_receiver(order[-1]):
                problems.append(f"chain {chain} ends on {order[-1]}, which receives a crossing")
            if any(not self.master_name(inst).startswith("SDFH") for inst in order):
                problems.append(f"chain {chain} holds a cell that is not a scan flop")
        if chained & spare_flops:
            problems.append(f"{len(chained & spare_flops)} spare flops are in a chain, such as {sorted(chained & spare_flops)[0]}")
        missing = flops - chained
        if missing:
            problems.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        # Scan enable: a buffer tree that reaches every scan flop
        enable_net = self.net_of.get(("PIN", "scan_en"))
        reached, tree = self.through_buffers(enable_net) if enable_net else ([], [])
        enabled = {inst for inst, term, inversions in reached if term == "SE" and inst in flops and not inversions % 2}
        widest = max((len(self.loads[net]) for net in tree), default=0)
        if flops - enabled:
            problems.append(f"{len(flops - enabled)} scan flops miss scan_en")
        if widest > SCAN_ENABLE_FANOUT_MAX:
            problems.append(f"a scan_en net drives {widest} pins, more than {SCAN_ENABLE_FANOUT_MAX}")
        summary = (f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                   f"{len(chained)} of {len(flops)} flops, {len(spare_flops)} spare flops apart, "
                   f"scan_en tree of {len(tree)} nets, widest {widest}")
        self.report("scan_chains", problems, summary)


def main():
    parser = argparse.ArgumentParser(description="Hold a floorplan or placed DEF to the floorplan and scan plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/frx.limits.toml")
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed")
    parser.add_argument("--expect-fail", default="", help="checks that must fail, comma separated")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    with open(arguments.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    platform = settings["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeregfile_64x64", "fakeram7_64x256")]
    print(f"reading {arguments.def_file}")
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)

    checker = Checker(design, masters, settings, limits, arguments.stage)
    checker.check_settings()
    checker.check_outline()
    checker.check_utilization()
    checker.check_macros()
    checker.check_orientation()
    checker.check_bands()
    checker.check_keepouts()
    checker.check_pins()
    checker.check_pin_order()
    checker.check_clock_entry()
    if arguments.stage == "placed":
        checker.check_taps()
        checker.check_power()
        checker.check_spares()
        checker.check_chains()

    failed = sorted(name for name, passed in checker.results.items() if not passed)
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
    print("PASS: floorplan and scan targets hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
