#!/usr/bin/env python3
"""Prepares an rxf_unit gate netlist for Icarus with the kit's cell models."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# The kit's Verilog models exist only for RVT, and every threshold flavour has the same function
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
HEADER = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()])*?)\s*\)")

FLOP = re.compile(r"^(SDF[HL]|DFF[HL]Q|DFFASRHQN)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}

# Clock-to-output delays in ns
FLOP_DELAY = 0.1
CLOCK_SOURCE_DELAY = 0.02


def fail(message):
    print(f"gatesim_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """A netlist or database name without Verilog or Tcl escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Cells as (type, name, pins, first line, last line) with pins as {pin: net}."""
    lines = path.read_text().splitlines()
    cells = []
    index = 0
    while index < len(lines):
        match = HEADER.match(lines[index])
        if not match or match.group(1) in KEYWORDS:
            index += 1
            continue
        first = index
        text = lines[index]
        while not text.rstrip().endswith(");"):
            index += 1
            if index >= len(lines):
                fail(f"{path}: cell {match.group(2)} is not closed")
            text += " " + lines[index]
        pins = {pin: net.strip() for pin, net in PIN.findall(text[match.end():])}
        cells.append((match.group(1), match.group(2).strip(), pins, first, index))
        index += 1
    if not cells:
        fail(f"{path}: no cells found")
    return lines, cells


def clock_sources(cells):
    """Flops whose output reaches a clock pin through buffers, inverters, clock gates or the clock mux."""
    sinks = defaultdict(list)
    for position, (kind, _, pins, _, _) in enumerate(cells):
        for pin, net in pins.items():
            sinks[net].append((position, pin))
    sources = set()
    for position, (kind, _, pins, _, _) in enumerate(cells):
        if not FLOP.match(kind):
            continue
        # Each net is walked once, since reconvergent AO22 logic would otherwise
        # multiply the frontier at every level
        frontier = {pins.get("QN") or pins.get("Q")}
        seen = set(frontier)
        for _ in range(32):
            following = set()
            for net in frontier:
                for sink, pin in sinks.get(net, []):
                    sink_kind, _, sink_pins, _, _ = cells[sink]
                    if pin in CLOCK_PINS and sink != position:
                        sources.add(position)
                    elif re.match(r"^(INV|BUF|HB)", sink_kind) and pin == "A":
                        following.add(sink_pins.get("Y"))
                    elif sink_kind.startswith("AO22"):
                        following.add(sink_pins.get("Y"))
            frontier = {net for net in following if net and net not in seen}
            seen |= frontier
            if position in sources or not frontier:
                break
    return sources


def read_chains(path):
    chains = defaultdict(list)
    lockups = defaultdict(int)
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "branch"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            chain, _, instance, branch = line.rstrip("\n").split("\t")
            if branch == "lockup":
                lockups[int(chain)] += 1
            else:
                chains[int(chain)].append(plain(instance))
    if not chains:
        fail(f"{path}: no chains")
    return [chains[index] for index in range(max(chains) + 1)], [lockups[index] for index in range(max(chains) + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--chains", type=Path, help="chain order from the flow (5_scan_chains.tsv)")
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"{args.netlist}: no such netlist")
    args.out.mkdir(parents=True, exist_ok=True)
    lines, cells = read_netlist(args.netlist)

    # Cell models
    # Physical-only cells have no model and are dropped.
    for kind, _, _, first, last in cells:
        if PHYSICAL.match(kind):
            lines[first:last + 1] = [""] * (last + 1 - first)
        else:
            lines[first] = lines[first].replace(kind, FLAVOUR.sub("_ASAP7_75t_R", kind), 1)

    # Flop delays
    # Zero-delay UDP flops race with flops whose clock passes more gates, so every flop
    # output reaches its net through a delay and each capture sees the old value. The
    # divider flop gets a shorter delay, so that a control clock edge still comes before
    # any core flop changes.
    sources = clock_sources(cells)
    delays = []
    for position, (kind, name, pins, first, last) in enumerate(cells):
        if not FLOP.match(kind):
            continue
        output = "QN" if "QN" in pins else "Q"
        net = pins.get(output, "")
        if not net:
            continue
        source = f"gatesim_q_{len(delays)}"
        pattern = re.compile(r"\." + output + r"\(\s*" + re.escape(net) + r"\s*\)")
        for index in range(first, last + 1):
            lines[index], count = pattern.subn(f".{output}({source})", lines[index])
            if count:
                break
        else:
            fail(f"output {output} of {plain(name)} not found")
        delay = CLOCK_SOURCE_DELAY if position in sources else FLOP_DELAY
        delays.append(f"  wire {source};\n  assign #{delay} {net} = {source};")
    first_cell = cells[0][3]
    lines[first_cell:first_cell] = delays
    (args.out / "netlist.v").write_text(
        f"// Written by scripts/gatesim_netlist.py from {args.netlist}\n`timescale 1ns/1ps\n"
        + "\n".join(lines) + "\n")
    print(f"{len(cells)} cells, {len(delays)} flops, clock sources: "
          + (", ".join(plain(cells[position][1]) for position in sorted(sources)) or "none"))

    if not args.chains:
        return

    # Chains
    if not args.chains.is_file():
        fail(f"{args.chains}: no chain file")
    chains, lockups = read_chains(args.chains)
    by_name = {plain(name): position for position, (kind, name, _, _, _) in enumerate(cells) if FLOP.match(kind)}
    missing = [name for chain in chains for name in chain if name not in by_name]
    if missing:
        fail(f"{len(missing)} flops of the chain file are not in the netlist, first {missing[0]}")
    listed = sum(len(chain) for chain in chains)
    chained = {name for chain in chains for name in chain}
    if len(chained) != listed:
        fail(f"{listed - len(chained)} flops stand twice in the chain file")
    outside = sorted(set(by_name) - chained)
    if outside:
        fail(f"{len(outside)} flops of the netlist are in no chain, first {outside[0]}")

    with (args.out / "scan_chains.svh").open("w") as handle:
        handle.write(f"// Written by scripts/gatesim_netlist.py from {args.chains}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int FLOPS = {listed};\n")
        for function, values in (("chain_length", [len(chain) for chain in chains]), ("chain_lockups", lockups)):
            handle.write(f"function automatic int {function}(int chain);\n  case (chain)\n")
            for index, value in enumerate(values):
                handle.write(f"    {index}: return {value};\n")
            handle.write("    default: return 0;\n  endcase\nendfunction\n")
        handle.write(f"localparam int LONGEST_CHAIN = {max(len(chain) for chain in chains)};\n\n")
        handle.write("string flop_name [FLOPS];\n")
        handle.write("logic flop_state [FLOPS];\n\n")
        handle.write("initial begin\n")
        index = 0
        for chain in chains:
            for name in chain:
                handle.write(f'  flop_name[{index}] = "{name}";\n')
                index += 1
        handle.write("end\n\n")
        handle.write("// Flops in chain order, chain 0 position 0 first\n")
        handle.write("task automatic sample_flops();\n")
        index = 0
        for chain in chains:
            for name in chain:
                position = by_name[name]
                output = "QN" if "QN" in cells[position][2] else "Q"
                handle.write(f"  flop_state[{index}] = dut.{cells[position][1]} .{output};\n")
                index += 1
        handle.write("endtask\n")
    print("chains: " + ", ".join(f"{len(chain)} flops, {count} lockups" for chain, count in zip(chains, lockups)))


if __name__ == "__main__":
    main()
