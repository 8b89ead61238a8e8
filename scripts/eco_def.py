#!/usr/bin/env python3
# DEF steps of the metal-only ECO

import argparse
import re
import sys
from collections import defaultdict

# Default wire widths of the signal layers (DEF units), from the technology LEF
LAYER_WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}


def read_sections(path):
    """Split a DEF into the text before NETS, the net statements and the text after them."""
    with open(path) as def_file:
        text = def_file.read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise SystemExit(f"{path}: no NETS section")
    body = text[start.end():end.start()]
    statements = {}
    order = []
    for statement in re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S):
        name = statement.split()[1]
        statements[name] = statement
        order.append(name)
    if len(order) != int(start.group(1)):
        raise SystemExit(f"{path}: NETS says {start.group(1)} nets, {len(order)} read")
    return text[:start.start()], statements, order, text[end.end():]


def split_statement(statement):
    """Connections and properties of a net statement, and its routing tokens."""
    tokens = statement.split()
    routed = None
    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
            routed = index
            break
    if tokens[-1] != ";":
        raise ValueError(f"net statement without its end: {tokens[:3]}")
    if routed is None:
        return tokens[:-1], []
    return tokens[:routed], tokens[routed + 2:-1]


def read_rules(text):
    """Wire widths of each non-default rule, by layer."""
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    for rule in re.findall(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        rules[rule[0]] = {layer: int(width) for layer, width in re.findall(r"LAYER (\S+) WIDTH (\d+)", rule[1])}
    return rules


def wiring_shapes(tokens, name, widths=None):
    """Shapes of regular wiring: ('wire', layer, width, x1, y1, x2, y2), ('via', via, x, y), ('rect', ...)."""
    widths = widths or LAYER_WIDTHS
    shapes = []
    index = 0
    layer = None
    width = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW",) or (index == 0 and token in LAYER_WIDTHS):
            if token == "NEW":
                index += 1
            layer = tokens[index]
            if layer not in LAYER_WIDTHS:
                raise ValueError(f"net {name}: layer {layer} is not a signal layer")
            width = widths.get(layer, LAYER_WIDTHS[layer])
            point = None
            index += 1
            if index < len(tokens) and tokens[index] == "TAPER":
                width = LAYER_WIDTHS[layer]
                index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) != 2:
                raise ValueError(f"net {name}: point {values} has an extension or is not a point")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                shapes.append(("wire", layer, width, point[0], point[1], x, y))
            point = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError(f"net {name}: unreadable RECT")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append(("rect", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index += 7
            continue
        if re.fullmatch(r"VIA\d+\w*|\w+_via\w*", token):
            shapes.append(("via", token, point[0], point[1]))
            index += 1
            continue
        raise ValueError(f"net {name}: unknown wiring token {token}")
    return shapes


def special_wiring(shapes):
    """The same shapes as special wiring: paths with their width and half-width extensions, and rectangles."""
    parts = []
    rects = []
    for shape in shapes:
        if shape[0] == "wire":
            _, layer, width, x1, y1, x2, y2 = shape
            parts.append(f"{layer} {width} ( {x1} {y1} {width // 2} ) ( {x2} {y2} {width // 2} )")
        elif shape[0] == "via":
            _, via, x, y = shape
            layer = "M" + via[3] if via.startswith("VIA") else None
            parts.append(f"{layer} {LAYER_WIDTHS[layer]} ( {x} {y} ) {via}")
        else:
            _, layer, x1, y1, x2, y2 = shape
            rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return parts, rects


def hold(arguments):
    """Every net but the patch nets becomes a special net with its wires as special wires."""
    patch = set(read_names(arguments.nets))
    head, statements, order, tail = read_sections(arguments.input)
    missing = patch - set(order)
    if missing:
        raise SystemExit(f"patch nets not in {arguments.input}: {sorted(missing)}")
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", head, re.M | re.S)
    if not special:
        raise SystemExit(f"{arguments.input}: no SPECIALNETS section ahead of NETS")

    rules = read_rules(head)
    kept, held = [], []
    shapes_held = 0
    for name in order:
        if name in patch:
            kept.append(statements[name])
            continue
        head_tokens, routing = split_statement(statements[name])
        parts, rects = special_wiring(wiring_shapes(routing, name, net_widths(head_tokens, rules))) if routing else ([], [])
        shapes_held += len(parts) + len(rects)
        text = "    " + " ".join(head_tokens)
        text = re.sub(r"\+ NONDEFAULTRULE \S+ ?", "", text)
        if parts:
            text += "\n      + ROUTED " + "\n      NEW ".join(parts)
        if rects:
            text += "\n      " + "\n      ".join(rects)
        held.append(text + " ;")

    nets = f"NETS {len(kept)} ;\n" + "\n".join(kept) + ("\n" if kept else "") + "END NETS\n"
    specials = (f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n" + special.group(2)
                + "\n".join(held) + "\nEND SPECIALNETS\n")
    head = head[:special.start()] + specials + head[special.end():]
    with open(arguments.output, "w") as out:
        out.write(head + nets + tail)
    print(f"held {len(held)} nets with {shapes_held} shapes as special wiring, {len(kept)} patch nets left to route")


def splice(arguments):
    """Routing of the patch nets from the routed copy into the patched DEF."""
    patch = read_names(arguments.nets)
    head, statements, order, tail = read_sections(arguments.input)
    _, routed, _, _ = read_sections(arguments.routed)
    for name in patch:
        if name not in routed or name not in statements:
            raise SystemExit(f"patch net {name} is missing from a DEF")
        old_head, _ = split_statement(statements[name])
        new_head, routing = split_statement(routed[name])
        if sorted(connections(old_head)) != sorted(connections(new_head)):
            raise SystemExit(f"patch net {name} has other pins in the routed copy")
        if not routing and len(connections(old_head)) > 1:
            raise SystemExit(f"patch net {name} was left unrouted")
        statements[name] = routed[name]
    nets = f"NETS {len(order)} ;\n" + "\n".join(statements[name] for name in order) + "\nEND NETS\n"
    with open(arguments.output, "w") as out:
        out.write(head + nets + tail)
    print(f"spliced the routing of {len(patch)} patch nets into {arguments.output}")


def net_widths(tokens, rules):
    if "NONDEFAULTRULE" in tokens:
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
        if rule not in rules:
            raise ValueError(f"net {tokens[1]}: unknown rule {rule}")
        return rules[rule]
    return None


def connections(tokens):
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        pairs.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return pairs


def net_shapes(path):
    head, statements, order, _ = read_sections(path)
    rules = read_rules(head)
    shapes = {}
    for name in order:
        head_tokens, routing = split_statement(statements[name])
        shapes[name] = set(wiring_shapes(routing, name, net_widths(head_tokens, rules))) if routing else set()
    return shapes


def shape_layers(shape):
    if shape[0] == "via":
        number = int(re.match(r"VIA(\d)", shape[1]).group(1))
        return [f"V{number}"]
    return [shape[1]]


def compare(arguments):
    """Nets whose wiring differs between two DEFs, and the layers and via layers that changed."""
    before = net_shapes(arguments.before)
    after = net_shapes(arguments.after)
    changed_nets = []
    layer_changes = defaultdict(lambda: [0, 0])
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name, set()), after.get(name, set())
        if old == new:
            continue
        changed_nets.append(name)
        for shape in old - new:
            for layer in shape_layers(shape):
                layer_changes[layer][0] += 1
        for shape in new - old:
            for layer in shape_layers(shape):
                layer_changes[layer][1] += 1
    lines = [f"nets rerouted: {len(changed_nets)}"]
    lines += [f"    {name}" for name in changed_nets]
    lines.append("layer  shapes removed  shapes added")
    order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
    for layer in order:
        removed, added = layer_changes.get(layer, (0, 0))
        lines.append(f"{layer:<5}  {removed:>14}  {added:>12}")
    unchanged = [layer for layer in order if layer not in layer_changes]
    lines.append("layers unchanged: " + " ".join(unchanged))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(report)
    if arguments.expect_nets is not None:
        unexpected = sorted(set(changed_nets) - set(read_names(arguments.expect_nets)))
        if unexpected:
            print(f"FAIL: nets outside the patch changed: {' '.join(unexpected[:10])}")
            return 1
        print("PASS: only patch nets changed")
    return 0


def read_names(path):
    with open(path) as names:
        return [line.split()[0] for line in names if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="DEF steps of the metal-only ECO")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("hold")
    step.add_argument("input")
    step.add_argument("output")
    step.add_argument("--nets", required=True, help="file of the patch nets, one a line")
    step = steps.add_parser("splice")
    step.add_argument("input")
    step.add_argument("routed")
    step.add_argument("output")
    step.add_argument("--nets", required=True)
    step = steps.add_parser("compare")
    step.add_argument("before")
    step.add_argument("after")
    step.add_argument("--report")
    step.add_argument("--expect-nets", help="file of the nets that may change; any other fails")
    arguments = parser.parse_args()
    return {"hold": hold, "splice": splice, "compare": compare}[arguments.step](arguments) or 0


if __name__ == "__main__":
    sys.exit(main())
