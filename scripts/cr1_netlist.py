#!/usr/bin/env python3
# Change CR1 on the synthesized netlist

import argparse
import re
import sys

# The cells of the zero test and the gate, as synthesis would map them
AND4 = "AND4x1_ASAP7_75t_R"
OR2 = "OR2x2_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser(description="Write the synthesized netlist of release 1.2 with change CR1 in it")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--timeout", default="u_apb.nak_timeout", help="the core-clock NAK_TIMEOUT register")
    parser.add_argument("--expiry", required=True, help="the OR4 whose output blocks the timer's expiry")
    parser.add_argument("--substitution", required=True, help="CELL/PIN: the zero-test input of the APB substitution")
    parser.add_argument("--tie", default="0", choices=("0", "1"), help="its value; 1 is a planted fault")
    arguments = parser.parse_args()

    print(f"reading {arguments.netlist}")
    text = open(arguments.netlist).read()

    # Inverted outputs of the sixteen NAK_TIMEOUT flip-flops
    inverted = {}
    for match in re.finditer(r"\n  (\w+) \\" + re.escape(arguments.timeout) + r"\[(\d+)\]\$\S* +\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if "QN" not in pins:
            sys.exit(f"FAIL: {arguments.timeout}[{match.group(2)}] has no inverted output")
        inverted[int(match.group(2))] = pins["QN"]
    if sorted(inverted) != list(range(16)):
        sys.exit(f"FAIL: found bits {sorted(inverted)} of {arguments.timeout}, not 0 to 15")

    # The expiry OR4 and the net that it drives
    match = re.search(r"\n  \w+ " + re.escape(arguments.expiry) + r" \(\n    \.Y\((\w+)\),", text)
    if not match:
        sys.exit(f"FAIL: no cell {arguments.expiry} with its output first")
    blocked = match.group(1)
    loads = len(re.findall(r"\((" + re.escape(blocked) + r")\)", text)) - 1
    if loads < 1:
        sys.exit(f"FAIL: {blocked} has no load")

    # Every load of the blocking net takes the new net, the OR4 keeps its own output
    text = re.sub(r"\(" + re.escape(blocked) + r"\)", "(cr1_expiry_blocked)", text)
    text = text.replace(f"  {match.group(0).split()[0]} {arguments.expiry} (\n    .Y(cr1_expiry_blocked),",
                        f"  {match.group(0).split()[0]} {arguments.expiry} (\n    .Y({blocked}),", 1)

    # Zero test, and the OR of it with the blocking term
    cells = []
    for group in range(4):
        bits = [inverted[4 * group + index] for index in range(4)]
        cells.append(f"  {AND4} cr1_zero_and_{group} (\n    .Y(cr1_zero_{group}),\n" +
                     ",\n".join(f"    .{pin}({net})" for pin, net in zip("ABCD", bits)) + "\n  );\n")
    cells.append(f"  {AND4} cr1_zero_all (\n    .Y(cr1_timeout_zero),\n" +
                 ",\n".join(f"    .{pin}(cr1_zero_{group})" for pin, group in zip("ABCD", range(4))) + "\n  );\n")
    cells.append(f"  {OR2} cr1_expiry_gate (\n    .Y(cr1_expiry_blocked),\n    .A({blocked}),\n"
                 f"    .B(cr1_timeout_zero)\n  );\n")
    wires = "".join(f"  wire {name};\n" for name in
                    ["cr1_zero_0", "cr1_zero_1", "cr1_zero_2", "cr1_zero_3", "cr1_timeout_zero", "cr1_expiry_blocked"])

    # The substitution's zero-test input tied low
    cell, pin = arguments.substitution.split("/")
    pattern = re.compile(r"(\n  \w+ " + re.escape(cell) + r" \(.*?\." + re.escape(pin) + r"\()([^()]*)(\))", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"FAIL: no pin {arguments.substitution}")
    old_net = found.group(2)
    text = text[:found.start(2)] + f"1'b{arguments.tie}" + text[found.end(2):]

    end = text.rindex("endmodule")
    first_cell = re.search(r"\n  \w+ (\\\S+ |\w+ )\(\n", text).start()
    text = text[:first_cell] + "\n" + wires + text[first_cell:end] + "".join(cells) + text[end:]
    with open(arguments.output, "w") as out:
        out.write(text)
    print(f"{blocked}: {loads} loads moved to cr1_expiry_blocked, the OR of it and the zero test of "
          f"{arguments.timeout}; {arguments.substitution}: {old_net} -> 1'b{arguments.tie}; wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
