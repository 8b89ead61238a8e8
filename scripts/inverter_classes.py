#!/usr/bin/env python3
# Inverter classes of a netlist

import argparse
import collections
import fnmatch
import glob
import gzip
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
DEFAULT_LIBS = [
    path
    for vt in ("LVT", "RVT")
    for kind in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
    for path in sorted(glob.glob(f"{LIB_DIR}/asap7sc7p5t_{kind}_{vt}_SS_nldm_2*.lib*"))
] + [f"{LIB_DIR}/fakeregfile_64x64.lib", f"{LIB_DIR}/fakeram7_64x256.lib"]
DEFAULT_DONT_USE = "DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*"

REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
REGISTER_OUTPUTS = ("QN", "Q")
CLOCK_PINS = ("CLK", "CLKN", "GCLK")

# Complemented forms: F(~x) = ~G(x) for the family named
DUAL_FAMILY = {"AND": "NOR", "OR": "NAND", "NAND": "OR", "NOR": "AND",
               "AO": "OAI", "OA": "AOI", "AOI": "OA", "OAI": "AO"}


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def family_and_shape(cell):
    match = re.match(r"^(AOI|OAI|AO|OA|NAND|NOR|AND|OR|XNOR|XOR|FA|HA|MAJI?|INV|BUF|CKINVDC|TIEHI|TIELO)(\d*)x", base_name(cell))
    if not match:
        return None, None
    return match.group(1), match.group(2)


# Read pin directions from Liberty
def read_liberty(paths):
    directions = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    token = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\s\"\)]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)|([{}])")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                for match in token.finditer(line):
                    group, name, direction, brace = match.groups()
                    if brace == "{":
                        depth += 1
                    elif brace == "}":
                        depth -= 1
                        if pin_depth is not None and depth < pin_depth:
                            pin = pin_depth = None
                        if cell_depth is not None and depth < cell_depth:
                            cell = cell_depth = None
                    elif group == "cell":
                        cell, cell_depth = name, depth + 1
                        directions.setdefault(cell, {})
                    elif group in ("pin", "bus") and cell and pin is None:
                        pin, pin_depth = name, depth + 1
                    elif direction and cell and pin:
                        directions[cell][pin] = direction
    return directions


# Split a netlist into modules of ports, instances and assignments
def read_netlist(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    bodies = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
    if not bodies:
        raise ParseError("no module")
    modules = {}
    for name, body in bodies:
        modules[name] = read_module(body)
    return modules


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        raise ParseError("text after the last statement of a module")
    return statements


IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
BIT = rf"{IDENT}(?:\s*\[\s*\d+\s*\])?"


def normal_net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0] if " " not in text.strip() else text.replace(" ", "")
    return re.sub(r"\s+", "", text)


def expand_nets(text, widths):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ParseError(f"bad concatenation {text[:40]}")
        nets = []
        for part in split_top(text[1:-1]):
            nets.extend(expand_nets(part, widths))
        return nets
    if re.fullmatch(r"\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+", text):
        return ["<const>"]
    match = re.fullmatch(rf"({IDENT})\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", text)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if re.fullmatch(BIT, text):
        name = normal_net(text)
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    raise ParseError(f"cannot read net {text[:40]}")


def split_top(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def read_module(body):
    statements = split_statements(body)
    ports = {}
    widths = {}
    instances = []
    assigns = []
    for statement in statements[1:]:
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            rest = words[1] if len(words) > 1 else ""
            rest = re.sub(r"^\s*(wire|reg|signed)\s+", "", rest)
            match = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, flags=re.S)
            names = match.group(3) if match else rest
            for name in split_top(names):
                name = normal_net(name.split("=")[0])
                if match:
                    widths[name] = (int(match.group(1)), int(match.group(2)))
                if keyword in ("input", "output", "inout"):
                    ports[name] = keyword
            continue
        if keyword == "assign":
            left, _, right = words[1].partition("=")
            left_nets = expand_nets(left, widths)
            right_nets = expand_nets(right, widths)
            if len(left_nets) != len(right_nets):
                raise ParseError("assignment of unequal widths")
            assigns.extend(zip(left_nets, right_nets))
            continue
        match = re.fullmatch(rf"({IDENT})\s*(?:#\s*\(.*?\)\s*)?({IDENT})\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise ParseError(f"cannot read statement {statement[:60]!r}")
        cell, name, connections = match.groups()
        pins = {}
        for part in split_top(connections):
            pin_match = re.fullmatch(r"\s*\.\s*(\w+)\s*\((.*)\)\s*", part, flags=re.S)
            if not pin_match:
                raise ParseError(f"positional or broken connection in {name}")
            pins[pin_match.group(1)] = expand_nets(pin_match.group(2), widths)
        instances.append((cell, name.strip(), pins))
    port_bits = {}
    for name, direction in ports.items():
        for net in expand_nets(name, widths):
            port_bits[net] = direction
    return {"ports": port_bits, "instances": instances, "assigns": assigns}


def unit_of(register):
    name = register.lstrip("\\")
    name = re.sub(r"\$.*$", "", name)
    path = name.rsplit(".", 1)[0] if "." in name else "(top level)"
    return re.sub(r"\[\d+\]", "[*]", path)


def classify(module, directions, allowed):
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in module["assigns"]:
        alias[root(left)] = root(right)

    drivers = {}
    readers = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(module["instances"]):
        pin_directions = directions.get(cell)
        if pin_directions is None:
            raise ParseError(f"cell {cell} has no Liberty or module view")
        for pin, nets in pins.items():
            direction = pin_directions.get(pin)
            if direction is None:
                raise ParseError(f"cell {cell} has no pin {pin}")
            for net in nets:
                if net == "<const>":
                    continue
                net = root(net)
                if direction == "output":
                    drivers[net] = (index, pin)
                else:
                    readers[net].append((index, pin))
    instances = module["instances"]
    outputs = {root(net) for net, direction in module["ports"].items() if direction != "input"}

    def is_register(cell):
        return base_name(cell).startswith(REGISTER_PREFIXES)

    def is_buffer(cell):
        return family_and_shape(cell)[0] == "BUF"

    def source_of(net):
        while True:
            driver = drivers.get(net)
            if driver is None:
                return ("port", None) if net in module["ports"] else ("none", None)
            cell, name, pins = instances[driver[0]]
            if is_buffer(cell):
                net = root(pins["A"][0])
                continue
            if is_register(cell) and driver[1] in REGISTER_OUTPUTS:
                return ("register", name)
            return ("logic", name)

    def loads_of(net, seen=None):
        seen = seen if seen is not None else set()
        if net in seen:
            return [], False
        seen.add(net)
        loads, to_port = [], net in outputs
        for index, pin in readers.get(net, []):
            cell, _, pins = instances[index]
            if is_buffer(cell):
                for output in (nets[0] for output_pin, nets in pins.items() if directions[cell].get(output_pin) == "output"):
                    more, port = loads_of(root(output), seen)
                    loads.extend(more)
                    to_port = to_port or port
            else:
                loads.append((index, pin))
        return loads, to_port

    def inverter_driven(net):
        driver = drivers.get(root(net))
        return driver is not None and family_and_shape(instances[driver[0]][0])[0] == "INV"

    def reader_kind(index, pin):
        cell, _, pins = instances[index]
        family, shape = family_and_shape(cell)
        if family in ("XOR", "XNOR"):
            return "parity"
        if family in ("FA", "HA"):
            return "adder"
        if family in DUAL_FAMILY:
            inputs = [nets for name, nets in pins.items() if directions[cell].get(name) == "input"]
            all_inverted = all(inverter_driven(nets[0]) for nets in inputs if nets and nets[0] != "<const>")
            dual = DUAL_FAMILY[family] + shape
            if not any(fnmatch.fnmatch(name, f"{dual}x*") for name in allowed):
                return "output only"
            return "dual" if all_inverted else "dual, other inputs true"
        if family is None and not is_register(cell):
            return "macro or clock gate"
        return "output only"

    classes = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    reader_cells = collections.Counter()
    reader_kinds = collections.Counter()
    for cell, name, pins in instances:
        if family_and_shape(cell)[0] not in ("INV", "CKINVDC"):
            continue
        kind, register = source_of(root(pins["A"][0]))
        loads, to_port = loads_of(root(pins["Y"][0]))
        to_register = [load for load in loads if is_register(instances[load[0]][0]) and load[1] not in CLOCK_PINS]
        to_logic = [load for load in loads if load not in to_register]
        if kind != "register":
            label = "d logic -> logic" if kind == "logic" else f"d {kind} -> any"
        elif to_port and not to_logic and not to_register:
            label = "c QN -> port"
        elif to_port:
            label = "c QN -> port and cells"
        elif to_register and not to_logic:
            label = "a QN -> D"
        elif not to_logic:
            label = "e QN -> nothing"
        else:
            kinds = {reader_kind(*load) for load in to_logic}
            for load in to_logic:
                reader_cells[base_name(instances[load[0]][0])] += 1
                reader_kinds[reader_kind(*load)] += 1
            register_output = root(pins["A"][0])
            direct = [load for load in loads_of(register_output)[0] if family_and_shape(instances[load[0]][0])[0] not in ("INV", "CKINVDC")]
            phases = ", both phases read" if direct else ""
            if kinds == {"macro or clock gate"}:
                label = "c QN -> macro or clock gate"
            elif kinds <= {"parity", "dual"}:
                label = "b QN -> logic, absorbable"
            elif kinds <= {"parity", "dual", "adder"}:
                label = "b QN -> logic, absorbable through adders"
            else:
                label = "b QN -> logic, output only"
            if to_register:
                label += " (and D)"
            if label.startswith("b"):
                label += phases
        classes[label] += 1
        if kind == "register":
            by_unit[unit_of(register)][label[0]] += 1
    return classes, by_unit, reader_cells, reader_kinds


def main():
    parser = argparse.ArgumentParser(description="Count the inverters of a netlist by what they read and feed.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", help="Liberty file (default: the slow corner of ASAP7)")
    parser.add_argument("--dont-use", default=DEFAULT_DONT_USE, help="patterns of barred cells")
    parser.add_argument("--units", type=int, default=15, help="units to list")
    arguments = parser.parse_args()

    libs = arguments.lib or DEFAULT_LIBS
    print(f"reading {len(libs)} Liberty files")
    missing = [path for path in libs if not os.path.exists(path)]
    if missing:
        fail(f"missing Liberty file {missing[0]}")
    directions = read_liberty(libs)
    barred = arguments.dont_use.split()
    allowed = {base_name(cell) for cell in directions if not any(fnmatch.fnmatch(cell, pattern) for pattern in barred)}

    print(f"reading {arguments.netlist}")
    try:
        modules = read_netlist(arguments.netlist)
        for name, module in modules.items():
            directions[name] = module["ports"]
        if not any(module["instances"] for module in modules.values()):
            fail(f"{arguments.netlist}: no cells")
        totals = collections.Counter()
        units = collections.defaultdict(collections.Counter)
        readers = collections.Counter()
        kinds = collections.Counter()
        for name, module in modules.items():
            classes, by_unit, reader_cells, reader_kinds = classify(module, directions, allowed)
            totals.update(classes)
            readers.update(reader_cells)
            kinds.update(reader_kinds)
            for unit, counts in by_unit.items():
                units[unit].update(counts)
    except (ParseError, OSError, UnicodeError) as error:
        fail(f"{arguments.netlist}: {error}")

    # Report the counts
    cells = sum(len(module["instances"]) for module in modules.values())
    print(f"{cells} cells in {len(modules)} module(s), {sum(totals.values())} inverters")
    print("\nclass" + " " * 55 + "inverters")
    for label in sorted(totals):
        print(f"  {label:58s} {totals[label]:8d}")
    print("\nlogic pins read behind a QN inverter, by cell")
    print("  " + "  ".join(f"{cell} {count}" for cell, count in readers.most_common(12)))
    print("  by form: " + "  ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    print(f"\nunit (QN inverters)                    {'a':>6s} {'b':>6s} {'c':>6s} {'e':>6s} {'all':>6s}")
    ranked = sorted(units.items(), key=lambda item: -sum(item[1].values()))
    for unit, counts in ranked[:arguments.units]:
        print(f"  {unit:36s} " + " ".join(f"{counts[key]:6d}" for key in "abce") + f" {sum(counts.values()):6d}")
    print("PASS: inverters classified")


if __name__ == "__main__":
    main()
