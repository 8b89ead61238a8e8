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

# Ports of the clock entry, in their order along the edge
ENTRY_PORTS = ["apb_rst_n", "core_rst_n", "rx_rst_n", "test_mode", "rx_pclk", "core_clk", "scan_clk", "apb_clk"]
CLOCK_PORTS = ["core_clk", "rx_pclk", "apb_clk", "scan_clk"]

# Edges in counter-clockwise order; frx's APB and scan edges turn with its lane edge
TURN = ["north", "west", "south", "east"]
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}

# Long edge over short edge of the outline
LONG_EDGE_RATIO = 1.3

# Farthest a test clock mux or port buffer may stand from the clock entry's pins (um)
ENTRY_REACH = 10.0

# Farthest a power strap may end from the core edge and still meet the pins there (um)
STRAP_EDGE_REACH = 2.16

# Placed utilization beyond which the clock tree and hold repair run short of room
PLACED_UTILIZATION_MAX = 65.0

# Largest distance from a cell to a tap in its row piece, by the ASAP7 well-tap rule
TAP_DISTANCE_MAX = 30.0

# Spare cells, named by region, group number and kind
SPARE_NAME = re.compile(r"spare_([a-z]+)_(\d+)_([a-z0-9_]+)")

# Largest fanout of any net in the scan enable tree
SCAN_ENABLE_FANOUT_MAX = 64


def read_config(*paths):
    # The first file that sets a name wins, as in flow/settings.tcl, so a level's file goes first
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$")
    for path in paths:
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


def special_wire(words):
    # Box of one special wire segment from its width and two points, or None for a via
    if len(words) < 3 or not re.fullmatch(r"\d+", words[2]) or int(words[2]) == 0:
        return None
    width = float(words[2])
    points = []
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words):
            previous = points[-1] if points else (None, None)
            x = previous[0] if words[index + 1] == "*" else float(words[index + 1])
            y = previous[1] if words[index + 2] == "*" else float(words[index + 2])
            points.append((x, y))
    if len(points) < 2:
        return None
    (x1, y1), (x2, y2) = points[0], points[-1]
    if x1 == x2:
        return (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
    return (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "special_layers": defaultdict(set), "tracks": {}, "straps": defaultdict(list)}
    for section, words in statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] == "TRACKS":
                key = (words[words.index("LAYER") + 1], words[1])
                design["tracks"].setdefault(key, (float(words[2]), int(words[4]), float(words[6])))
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
            starts = [index for index, word in enumerate(words)
                      if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words)]
            for start, end in zip(starts, starts[1:] + [len(words)]):
                design["special_layers"][words[1]].add(words[start + 1])
                strap = special_wire(words[start:end])
                if strap:
                    design["straps"][words[start + 1]].append((words[1],) + strap)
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

        # Edges of the level: the lanes' edge and the clock entry's as set, the rest turned with the lanes
        self.lane_edge = settings.get("LANE_EDGE", "west")
        if self.lane_edge not in ("west", "south"):
            raise SystemExit(f"FAIL: LANE_EDGE {self.lane_edge} is neither west nor south")
        turn = TURN.index(self.lane_edge) - TURN.index("west")
        self.edges = {"pipe": self.lane_edge, "arb": OPPOSITE[self.lane_edge],
                      "apb": TURN[(TURN.index("north") + turn) % 4],
                      "scan": settings.get("SCAN_PORT_EDGE", TURN[(TURN.index("south") + turn) % 4]),
                      "entry": settings.get("CLOCK_ENTRY_EDGE", "west")}
        self.planned_scan_edge = TURN[(TURN.index("south") + turn) % 4]
        self.pin_edges = [
            ("|".join(f"{port}$" for port in ENTRY_PORTS), self.edges["entry"]),
            (r"pipe_rx_", self.edges["pipe"]),
            (r"arb_|nak_", self.edges["arb"]),
            (r"apb_", self.edges["apb"]),
            (r"scan_", self.edges["scan"]),
        ]

    def along(self, edge, point):
        # Distance along an edge from its west or south end, as the floorplan spreads the pins
        return point[1] - self.core[1] if edge in ("west", "east") else point[0] - self.core[0]

    def edge_length(self, edge):
        core = self.core
        return core[3] - core[1] if edge in ("west", "east") else core[2] - core[0]

    def depth(self, edge, inst):
        x, y = (value / self.units for value in self.design["components"][inst]["location"])
        core = self.core
        return {"west": x - core[0], "east": core[2] - x, "south": y - core[1], "north": core[3] - y}[edge]

    def pin_point(self, name):
        pin = self.design["pins"].get(name)
        if pin is None or pin["location"] is None:
            return None
        return tuple(value / self.units for value in pin["location"])

    def pin_edge(self, point):
        die = [value / self.units for value in self.design["die"]]
        distances = {"west": point[0] - die[0], "east": die[2] - point[0],
                     "south": point[1] - die[1], "north": die[3] - point[1]}
        return min(distances, key=distances.get), distances

    def report(self, name, problems, summary):
        self.results[name] = not problems
        print(f"{'PASS' if not problems else 'FAIL'} {name}: {summary}")
        for problem in problems[:12]:
            print(f"    {problem}")
        if len(problems) > 12:
            print(f"    ... {len(problems) - 12} more")
        sys.stdout.flush()

    def box_um(self, component):
        return oriented_box(component, self.masters[component["master"]], self.units)

    def check_settings(self):
        problems = []
        top = self.limits.get("routing", {}).get("top_layer", "M7")
        if self.settings.get("CORE_UTILIZATION") != "47":
            problems.append(f"CORE_UTILIZATION is {self.settings.get('CORE_UTILIZATION')}, the target is 47")
        aspect = LONG_EDGE_RATIO if self.lane_edge == "west" else 1 / LONG_EDGE_RATIO
        if abs(float(self.settings.get("CORE_ASPECT_RATIO", 0)) - aspect) > 0.01:
            problems.append(f"CORE_ASPECT_RATIO is {self.settings.get('CORE_ASPECT_RATIO')}, the target is {aspect:.3g}")
        if self.edges["scan"] != self.planned_scan_edge:
            problems.append(f"SCAN_PORT_EDGE is {self.edges['scan']}, the floorplan puts the scan ports "
                            f"{self.planned_scan_edge}")
        if self.edges["entry"] != self.lane_edge:
            problems.append(f"CLOCK_ENTRY_EDGE is {self.edges['entry']}, the plan has the entry among the lanes "
                            f"on the {self.lane_edge} edge")
        if self.lane_edge != "west" and len(self.settings.get("PIN_STRAP_TRACKS", "").split()) != 3:
            problems.append("PIN_STRAP_TRACKS does not give the offset, width and pitch of the M5 straps")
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
        long_edges = "height over width" if self.lane_edge == "west" else "width over height"
        ratio = height / width if self.lane_edge == "west" else width / height
        if not LONG_EDGE_RATIO - 0.05 <= ratio <= LONG_EDGE_RATIO + 0.05:
            problems.append(f"die {long_edges} is {ratio:.3f}, the target is {LONG_EDGE_RATIO}")
        if "CORE_MARGIN" in self.settings:
            margin = float(self.settings["CORE_MARGIN"])
            core = self.core
            gaps = (core[0] - die[0] / self.units, core[1] - die[1] / self.units,
                    die[2] / self.units - core[2], die[3] / self.units - core[3])
            if any(abs(gap - margin) > 0.001 for gap in gaps):
                problems.append(f"core margins {', '.join(f'{gap:.3f}' for gap in gaps)} um, CORE_MARGIN is {margin}")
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
                # Side by side on the west edge's floorplan, stacked on the south edge's
                wanted = "east" if bank_group[0] == 0 or self.lane_edge == "south" else "west"
                if side != wanted:
                    problems.append(f"{name} ({component['orient']}) has its pins {side}, not {wanted} "
                                    f"into the hold channel")
        self.report("macro_orientation", problems, "deskew pins east, hold pins into their shared channel")

    def check_bands(self):
        if self.lane_edge == "south":
            self.check_bands_south()
            return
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

    def check_bands_south(self):
        problems = []
        core = self.core
        slice_width = (core[2] - core[0]) / 16
        row_step = 2.16
        snap = 0.432 / 2
        halo = float(self.settings.get("MACRO_ROWS_HALO_Y", 0))
        south_band = float(self.settings.get("SOUTH_BAND_HEIGHT", 0))
        strip = float(self.settings.get("OUTPUT_STRIP_WIDTH", 0))
        channels = {"fakeregfile_64x64": float(self.settings.get("DESKEW_CHANNEL_WIDTH", 0)),
                    "fakeram7_64x256": float(self.settings.get("HOLD_CHANNEL_WIDTH", 0))}
        deskew_rows = set()
        stacks = defaultdict(dict)
        bands = []
        for name, component in sorted(self.macros.items()):
            box = self.box_um(component)
            if round((box[1] - core[1]) * self.units) % round(row_step * self.units):
                problems.append(f"{name} at y {box[1]:.3f} is off the {row_step} um grid")
            lane, bank_group = self.macro_index(name)

            # Each RAM and the channel east of it inside its lane slice or its column of four slices
            if lane is not None:
                first, count = lane, 1
            elif bank_group is not None:
                first, count = 4 * bank_group[1], 4
            else:
                continue
            west = core[0] + first * slice_width
            east = west + count * slice_width
            channel_east = box[2] + channels.get(component["master"], 0)
            if box[0] < west - snap or channel_east > east + snap:
                where = f"lane slice {lane}" if lane is not None else f"the column of group {bank_group[1]}"
                problems.append(f"{name} and its channel span {box[0] - core[0]:.1f} to "
                                f"{channel_east - core[0]:.1f} um, outside {where} "
                                f"({west - core[0]:.1f} to {east - core[0]:.1f} um)")

            # Deskew RAMs in one row above the south band
            if lane is not None:
                deskew_rows.add(round(box[1], 3))
                band = box[1] - halo - core[1]
                bands.append(band)
                if abs(band - south_band) > row_step:
                    problems.append(f"{name} leaves a south band of {band:.2f} um, the plan has {south_band} um")
            else:
                stacks[bank_group[1]][bank_group[0]] = (name, box)
        if len(deskew_rows) > 1:
            problems.append(f"the deskew RAMs stand in {len(deskew_rows)} rows, not one")

        # Hold stacks: even bank right below the odd bank, the odd one under the output strip
        for group, banks in sorted(stacks.items()):
            if set(banks) != {0, 1}:
                problems.append(f"group {group} has banks {sorted(banks)}, not a stack of 0 and 1")
                continue
            (even, even_box), (odd, odd_box) = banks[0], banks[1]
            pitch = math.ceil((even_box[3] - even_box[1]) / row_step - 1e-6) * row_step
            if abs(even_box[0] - odd_box[0]) > 1e-6 or abs(odd_box[1] - even_box[1] - pitch) > 1e-6:
                problems.append(f"group {group}: the even bank at ({even_box[0]:.3f}, {even_box[1]:.3f}) does not "
                                f"stand right below the odd bank at ({odd_box[0]:.3f}, {odd_box[1]:.3f})")
            ceiling = core[3] - strip - halo
            if not ceiling - row_step < odd_box[3] <= ceiling + 1e-6:
                problems.append(f"{odd} ends at {odd_box[3]:.2f} um, not within {row_step} um under the output "
                                f"strip's halo at {ceiling:.2f} um")
        lowest = min(bands, default=0.0)
        self.report("macro_bands", problems, f"deskew row above a south band of {lowest:.2f} um, one RAM in each "
                                             f"lane slice, hold stacks by group of four slices under the output strip")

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
        # Rows of RAMs: frx stacks eight deskew and four hold rows, frx-south one deskew row and two hold rows
        gaps = 7 + 3 if self.lane_edge == "west" else 0 + 1
        soft = sum(1 for blockage in self.design["blockages"] if blockage["soft"])
        if soft < gaps:
            problems.append(f"{soft} soft blockages, the {gaps} gaps between stacked RAMs need one each")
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
            wanted = next((edge for pattern, edge in self.pin_edges if re.match(pattern, name)), None)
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
        pipe_edge, arb_edge = self.edges["pipe"], self.edges["arb"]
        slice_length = self.edge_length(pipe_edge) / 16
        tolerance = slice_length / 2
        start = "south" if pipe_edge in ("west", "east") else "west"
        lanes_pipe = defaultdict(list)
        lanes_arb = defaultdict(list)
        controls = []
        for name, pin in self.design["pins"].items():
            if pin["location"] is None:
                continue
            position = self.along(pipe_edge, self.pin_point(name))
            data = re.fullmatch(r"pipe_rx_data\[(\d+)\]", name)
            valid = re.fullmatch(r"pipe_rx_valid\[(\d+)\]", name)
            arb = re.fullmatch(r"arb_data\[(\d+)\]", name)
            if data:
                lanes_pipe[int(data.group(1)) // 64].append((name, position, int(data.group(1))))
            elif valid:
                lanes_pipe[int(valid.group(1))].append((name, position, 1 << 16))
            elif arb:
                lanes_arb[(int(arb.group(1)) // 8) % 16].append((name, position, int(arb.group(1))))
            elif re.match(r"arb_|nak_", name):
                controls.append((name, position))
        for side, lanes in ((pipe_edge, lanes_pipe), (arb_edge, lanes_arb)):
            means = []
            for lane in sorted(lanes):
                for name, position, _ in lanes[lane]:
                    if not lane * slice_length - tolerance <= position <= (lane + 1) * slice_length + tolerance:
                        problems.append(f"{name} at {position:.1f} um is outside lane slice {lane}")
                means.append(sum(position for _, position, _ in lanes[lane]) / len(lanes[lane]))

                # Within a slice: the bits in order, a PIPE lane's valid after its data
                by_place = [name for name, _, _ in sorted(lanes[lane], key=lambda pin: pin[1])]
                by_bit = [name for name, _, _ in sorted(lanes[lane], key=lambda pin: pin[2])]
                if by_place != by_bit:
                    problems.append(f"{side} pins of lane slice {lane} are not in bit order from the {start}")
            if means != sorted(means):
                problems.append(f"{side} lanes are not in order from the {start}")

        # ARB/MUX control and NAK pins between the arb_data of slices 7 and 8
        if controls and lanes_arb.get(7) and lanes_arb.get(8):
            low = max(position for _, position, _ in lanes_arb[7])
            high = min(position for _, position, _ in lanes_arb[8])
            for name, position in controls:
                if not low < position < high:
                    problems.append(f"{name} at {position:.1f} um is not between lane slices 7 and 8 "
                                    f"({low:.1f} to {high:.1f} um)")

        # Scan ports in chain order, scan_en between the two halves of the chains
        chains = int(self.settings.get("SCAN_CHAINS", 16))
        planned = []
        for chain in range(chains):
            if chain == chains // 2:
                planned.append("scan_en")
            planned += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
        scan_edge = self.edges["scan"]
        placed = [name for name in planned if self.pin_point(name) is not None]
        by_place = sorted(placed, key=lambda name: self.along(scan_edge, self.pin_point(name)))
        if by_place != placed:
            first = next(index for index, (name, wanted) in enumerate(zip(by_place, placed)) if name != wanted)
            scan_start = "south" if scan_edge in ("west", "east") else "west"
            problems.append(f"scan ports are not in chain order from the {scan_start} with scan_en amid them: "
                            f"{by_place[first]} stands where {placed[first]} belongs")
        self.report("pin_order", problems, f"{len(lanes_pipe)} PIPE lanes {pipe_edge}, {len(lanes_arb)} lane slices "
                                           f"of arb_data {arb_edge}")

    def on_track(self, layer, axis, value):
        start, count, step = self.design["tracks"][(layer, axis)]
        index = (value - start) / step
        return abs(index - round(index)) < 1e-6 and 0 <= round(index) < count

    def check_pin_tracks(self):
        problems = []
        vertical = self.settings.get("IO_PLACER_V", "M5")
        horizontal = self.settings.get("IO_PLACER_H", "M4")
        core = [round(value * self.units) for value in self.core]
        reach = round(STRAP_EDGE_REACH * self.units)
        for layer, axis in ((vertical, "X"), (horizontal, "Y")):
            if (layer, axis) not in self.design["tracks"]:
                problems.append(f"the DEF gives no {axis} tracks of {layer}")
        if problems:
            self.report("pin_tracks", problems, "no track grid to hold the pins to")
            return
        clearance = self.design["tracks"][(vertical, "X")][2]

        # Straps that reach each long edge: the DEF's own wires when it has them, else the settings' plan
        straps = self.design["straps"].get(vertical, [])
        edge_straps = {"south": sorted((strap[1], strap[3]) for strap in straps if strap[2] <= core[1] + reach),
                       "north": sorted((strap[1], strap[3]) for strap in straps if strap[4] >= core[3] - reach)}
        plan = [float(value) for value in self.settings.get("PIN_STRAP_TRACKS", "").split()]
        if straps:
            source = f"{len(edge_straps['south'])} south and {len(edge_straps['north'])} north {vertical} straps of the DEF"
        elif len(plan) == 3:
            offset, span, pitch = (round(value * self.units) for value in plan)
            source = f"the strap plan of PIN_STRAP_TRACKS ({' '.join(f'{value:g}' for value in plan)})"
        else:
            problems.append(f"the DEF has no {vertical} straps and PIN_STRAP_TRACKS gives no plan of them")
            source = "no straps"

        counts = defaultdict(int)
        for name, pin in sorted(self.design["pins"].items()):
            if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
                continue
            x, y = pin["location"]
            edge, _ = self.pin_edge((x / self.units, y / self.units))
            if edge in ("west", "east"):
                if pin["layer"] != horizontal:
                    problems.append(f"{name} on the {edge} edge is on {pin['layer']}, not {horizontal}")
                elif not self.on_track(horizontal, "Y", y):
                    problems.append(f"{name} at y {y / self.units:.3f} is off the {horizontal} tracks")
                continue
            counts[edge] += 1
            if pin["layer"] != vertical:
                problems.append(f"{name} on the {edge} edge is on {pin['layer']}, not {vertical}")
                continue
            if not self.on_track(vertical, "X", x):
                problems.append(f"{name} at x {x / self.units:.3f} is off the {vertical} tracks")

            # A pin's track keeps one track pitch from the edge of every strap
            if straps:
                near = [(west, east) for west, east in edge_straps[edge]
                        if west - clearance < x < east + clearance]
                if near:
                    west, east = near[0]
                    gap = max(west - x, x - east)
                    where = "lies under" if gap <= 0 else f"is {gap / self.units:.3f} um from"
                    problems.append(f"{name} at x {x / self.units:.3f} {where} the {vertical} strap at "
                                    f"{west / self.units:.3f} to {east / self.units:.3f}")
            elif len(plan) == 3:
                phase = (x - core[0] - offset) % pitch
                if not span + clearance <= phase <= pitch - clearance:
                    problems.append(f"{name} at x {x / self.units:.3f} is within one track of a planned "
                                    f"{vertical} strap pair")
        self.report("pin_tracks", problems, f"{counts['south']} south and {counts['north']} north pins on {vertical} "
                                            f"against {source}")

    def check_clock_entry(self):
        problems = []
        edge = self.edges["entry"]
        core = self.core
        slice_length = self.edge_length(edge) / 16
        axis = 1 if edge in ("west", "east") else 0
        middle = (core[axis] + core[axis + 2]) / 2
        points = []
        for name in ENTRY_PORTS:
            point = self.pin_point(name)
            if point is None:
                problems.append(f"{name} is not placed")
                continue
            points.append(point)
            if abs(point[axis] - middle) > slice_length / 2:
                problems.append(f"{name} at {point[axis]:.1f} um is off the boundary of lane slices 7 and 8 at "
                                f"{middle:.1f} um")
        if not hasattr(self, "net_of"):
            self.build_connectivity()
        scan_net = self.net_of.get(("PIN", "scan_clk"))
        muxes = sorted({inst for inst, term, _ in self.through_buffers(scan_net)[0] if inst != "PIN"}) if scan_net else []
        if len(muxes) != 3:
            problems.append(f"scan_clk reaches {len(muxes)} cells, not the three test clock muxes")

        # Each clock port drives one fixed buffer at its pin
        buffers = []
        for port in CLOCK_PORTS:
            loads = self.loads.get(self.net_of.get(("PIN", port)), [])
            if len(loads) != 1 or loads[0][0] == "PIN":
                problems.append(f"{port} drives {len(loads)} pins, not its one port buffer")
                continue
            buffer = loads[0][0]
            buffers.append(buffer)
            wanted = self.settings.get("ENTRY_BUF_CELL", self.master_name(buffer))
            if self.master_name(buffer) != wanted:
                problems.append(f"port buffer {buffer} of {port} is a {self.master_name(buffer)}, not {wanted}")
        farthest = 0.0
        if points:
            centre_x = sum(x for x, _ in points) / len(points)
            centre_y = sum(y for _, y in points) / len(points)
            for kind, inst in [("test clock mux", inst) for inst in muxes] + [("port buffer", inst) for inst in buffers]:
                component = self.design["components"][inst]
                if component["status"] not in ("FIXED", "FIRM"):
                    problems.append(f"{kind} {inst} is {component['status']}, not fixed")
                if component["location"] is None:
                    continue
                x, y = (value / self.units for value in component["location"])
                distance = abs(x - centre_x) + abs(y - centre_y)
                if kind == "test clock mux":
                    farthest = max(farthest, distance)
                if distance > ENTRY_REACH:
                    problems.append(f"{kind} {inst} stands {distance:.1f} um from the clock entry")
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
        scan_edge = self.edges["scan"]
        reach = self.edge_length("south" if scan_edge in ("west", "east") else "west") / 4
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

            # Both ends within a quarter of the core's depth of the chain's flop nearest the scan edge
            depths = [self.depth(scan_edge, inst) for inst in order]
            if depths:
                for end, depth in (("first", depths[0]), ("last", depths[-1])):
                    if depth - min(depths) > reach:
                        problems.append(f"chain {chain}'s {end} flop stands {depth:.1f} um from the {scan_edge} edge, "
                                        f"{depth - min(depths):.1f} um behind its flop nearest the edge")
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
    parser.add_argument("--level", default="", help="a level's own settings, read ahead of --config")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/frx.limits.toml")
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed")
    parser.add_argument("--expect-fail", default="", help="checks that must fail, comma separated")
    arguments = parser.parse_args()

    settings = read_config(*[path for path in (arguments.level, arguments.config) if path])
    with open(arguments.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    platform = settings["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeregfile_64x64", "fakeram7_64x256")]
    print(f"reading {arguments.def_file}", flush=True)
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
    if checker.lane_edge != "west" or settings.get("PIN_STRAP_TRACKS"):
        checker.check_pin_tracks()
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
