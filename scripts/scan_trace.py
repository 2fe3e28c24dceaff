#!/usr/bin/env python3
# --------------------------------------------------------------------------
# scan_trace.py   Scan chains traced through a flat netlist
# --------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$", re.S)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dx\w+)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx\d+|CKINVDCx\d+|INVxp\d+)_ASAP7_75t_(L|R|SL)$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_(L|R|SL)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--order", help="the flow's chain order (chain, position, flop)")
parser.add_argument("--header", required=True, help="SystemVerilog include for the testbench")
parser.add_argument("--table", required=True)
args = parser.parse_args()

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

# Each net lists what it feeds that a scan path can pass: a scan input, a
# buffer or inverter input, a lock-up latch's D, or an output port through
# an assign. A lock-up latch passes the bit on uninverted and within the
# same shift cycle, so it is traced as a buffer.
loads = {}
outputs = {}

with open(args.netlist) as netlist:
    text = netlist.read()
body = text[text.index(";") + 1:]
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or statement.startswith(("input", "output", "wire", "endmodule", "//")):
        continue
    match = ASSIGN.match(statement)
    if match:
        target, source = plain(match.group(1)), plain(match.group(2))
        loads.setdefault(source, []).append(("assign", target, None))
        continue
    match = INSTANCE.match(statement)
    if not match:
        if statement.startswith("module"):
            continue
        sys.exit(f"scan_trace: unread statement: {statement[:120]}")
    master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
    if SCAN_FLOP.match(master):
        kind = "flop"
    elif BUFFER.match(master):
        kind = "buffer"
    elif INVERTER.match(master):
        kind = "inverter"
    elif LOCKUP.match(master):
        kind = "lockup"
    else:
        continue
    connections = {pin: plain(net) for pin, net in PIN.findall(pins)}
    if kind == "flop":
        if "SI" in connections:
            loads.setdefault(connections["SI"], []).append(("flop", name, None))
        if "QN" in connections:
            outputs[name] = connections["QN"]
    elif kind == "lockup":
        if "D" in connections and "Q" in connections:
            loads.setdefault(connections["D"], []).append(("buffer", name, connections["Q"]))
    elif "A" in connections and "Y" in connections:
        loads.setdefault(connections["A"], []).append((kind, name, connections["Y"]))


def next_stops(net):
    """Scan inputs and ports that a net reaches through buffers, latches, inverters and assigns."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            stops.append(("port", current, inversions))
            continue
        for kind, name, output in loads.get(current, []):
            if kind == "flop":
                stops.append(("flop", name, inversions))
            elif kind == "assign":
                pending.append((name, inversions))
            else:
                pending.append((output, inversions + (kind == "inverter")))
    return stops


# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

chains = []
failures = []
for chain in range(args.chains):
    net = f"scan_in[{chain}]"
    flops = []
    visited = set()
    inversions = 0
    end = None
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            where = flops[-1] if flops else net
            failures.append(f"chain {chain}: {len(stops)} scan continuations after {where}")
            break
        kind, name, extra = stops[0]
        inversions += extra
        if kind == "port":
            end = name
            break
        if name in visited:
            failures.append(f"chain {chain}: loops back at {name}")
            break
        flops.append(name)
        visited.add(name)
        inversions += 1
        if name not in outputs:
            failures.append(f"chain {chain}: {name} drives nothing from QN")
            break
        net = outputs[name]
    if end is not None and end != f"scan_out[{chain}]":
        failures.append(f"chain {chain}: ends at {end}")
    chains.append((flops, inversions, end))

# --------------------------------------------------------------------------
# The flow's order
# --------------------------------------------------------------------------

planned = {}
if args.order:
    with open(args.order) as order:
        order.readline()
        for line in order:
            chain, position, name = line.rstrip("\n").split("\t")
            planned.setdefault(int(chain), []).append(name.replace("\\", ""))
    for chain, (flops, inversions, end) in enumerate(chains):
        if end is None:
            continue
        listed = planned.get(chain, [])
        if listed != flops:
            differ = next((index for index, pair in enumerate(zip(listed, flops)) if pair[0] != pair[1]),
                          min(len(listed), len(flops)))
            failures.append(f"chain {chain}: netlist ({len(flops)} flops) leaves the flow's order "
                            f"({len(listed)} flops) at position {differ}")

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

with open(args.table, "w") as table:
    table.write(f"{'chain':<6}{'flops':>7}{'inverting':>11}  end\n")
    for chain, (flops, inversions, end) in enumerate(chains):
        table.write(f"{chain:<6}{len(flops):>7}{inversions % 2:>11}  {end or 'broken'}\n")
    for failure in failures:
        table.write(f"  {failure}\n")

# The testbench expects the flow's chain lengths where they are given, so a
# cut chain shows in simulation as well. A chain that could not be traced
# is taken to invert once in each flop.
expected = []
for chain, (flops, inversions, end) in enumerate(chains):
    length = len(planned[chain]) if chain in planned else len(flops)
    traced = end is not None and length == len(flops)
    expected.append((length, inversions % 2 if traced else length % 2))

with open(args.header, "w") as header:
    header.write("// Generated by scripts/scan_trace.py from " + args.netlist + "\n")
    header.write(f"localparam int CHAINS = {args.chains};\n")
    lengths = ", ".join(str(length) for length, inverting in expected)
    inverting = ", ".join(str(inverting) for length, inverting in expected)
    header.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
    header.write(f"localparam bit INVERTING [CHAINS] = '{{{inverting}}};\n")

print(open(args.table).read(), end="")
if failures:
    print(f"SCAN TRACE FAIL: {len(failures)} faults")
    sys.exit(1)
