#!/usr/bin/env python3
# Scan shift test of a stitched netlist

import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
CELL_SUFFIX = re.compile(r"\b\w+_ASAP7_75t_(R|L|SL)\b")

# Flop and latch outputs get 50 ps, so that in a zero-delay run a flop behind a longer clock path (clock
# gate, tree buffers) still takes its neighbour's old value
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def read_lengths(path):
    """Chain lengths from the stitch table (one row a flop) or from a summary (chain, domain, flops)."""
    lengths = collections.Counter()
    domains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        summary = "flops" in header
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if not fields.get("chain"):
                continue
            chain = int(fields["chain"])
            domains[chain] = fields.get("domain", "")
            lengths[chain] += int(fields["flops"]) if summary else 1
    return lengths, domains


def write_cells(netlist, folder):
    """Run-time copies of the kit's cell models, one set for each threshold flavour in the netlist."""
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"FAIL: no ASAP7 cell models in {kit}")

    # Add the empty models of the tap, fill and decap cells, which a routed netlist may hold
    sources.append(kit / "empty.v")
    flavours = sorted(set(CELL_SUFFIX.findall(netlist.read_text())))
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for flavour in flavours:
        for source in sources:
            text = FLOP_OUTPUT.sub(r"\1buf #(0.05) (\2, \3);", source.read_text())
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = folder / f"{source.stem}_{flavour}.v"
            target.write_text(text)
            written.append(target)
    return flavours, written


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", help="stitched netlist of frx")
    parser.add_argument("--chains", default=ROOT / "build/flow/scan_chains.tsv", type=Path, help="chain table")
    parser.add_argument("--build", default=ROOT / "build/scan", type=Path, help="work folder")
    parser.add_argument("--expect-fail", default="", help="comma-separated chains that must fail")
    parser.add_argument("--short-chain", type=int, help="plant a fault: expect this chain one flop short")
    args = parser.parse_args()

    # Read the chain table
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        sys.exit(f"FAIL: no netlist {netlist}")
    lengths, domains = read_lengths(args.chains)
    label = args.chains.stem
    if args.short_chain is not None:
        lengths[args.short_chain] -= 1
        label += f"_short{args.short_chain}"
        print(f"planted fault: chain {args.short_chain} expected one flop short")
    print(f"chain table {args.chains}: {len(lengths)} chains, {sum(lengths.values())} flops")
    for domain in sorted(set(domains.values())):
        counts = [lengths[chain] for chain in sorted(domains) if domains[chain] == domain]
        sizes = f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)} to {max(counts)}"
        print(f"  {domain}: {len(counts)} chain{'s' if len(counts) > 1 else ''} of {sizes} flops")
    missing = [chain for chain in range(CHAINS) if lengths[chain] == 0]
    if missing:
        print(f"FAIL: the table has no flops for chains {missing}")
        print(f"0 passed, {CHAINS} failed")
        return 1

    # Write the cell models and the file list
    build = args.build
    flavours, cells = write_cells(netlist, build / "cells")
    print(f"cell models for flavours {' '.join(flavours)} in {build / 'cells'}")
    files = cells + sorted((ROOT / "rtl/ram_models").glob("*.sv"))
    files += [netlist, ROOT / "tests/scan/frx_scan_tb.sv"]
    filelist = build / f"{label}.f"
    filelist.write_text("".join(f"{Path(name).resolve()}\n" for name in files))

    # Simulate, echoing the bench's progress
    log_path = build / f"{label}.log"
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    command = [str(ROOT / "tools/simulate.sh"), str(filelist), "frx_scan_tb"] + plusargs
    print(f"simulating {netlist.name}, log in {log_path}", flush=True)
    results = {}
    summary = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            match = re.match(r"(PASS|FAIL) chain (\d+)", line)
            if match:
                results[int(match.group(2))] = match.group(1)
            if re.match(r"\d+ passed, \d+ failed", line):
                summary = line.strip()
            if match or line.startswith(("shifting", "  cycle")) or "rror" in line:
                print(line.rstrip(), flush=True)
        status = process.wait()

    # Judge the run
    if summary is None or status != 0 or len(results) != CHAINS:
        print(f"FAIL: the simulation stopped (exit {status}) before judging every chain, see {log_path}")
        print(summary or f"0 passed, {CHAINS} failed")
        return 1
    failed = sorted(chain for chain, verdict in results.items() if verdict == "FAIL")
    print(summary)
    if args.expect_fail:
        expected = sorted(int(chain) for chain in args.expect_fail.split(","))
        if failed == expected:
            print(f"PASS: exactly chains {expected} failed, as the planted fault demands")
            return 0
        print(f"FAIL: chains {failed} failed, the planted fault demands exactly {expected}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
