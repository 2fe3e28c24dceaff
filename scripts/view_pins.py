#!/usr/bin/env python3
# --------------------------------------------------------------------------
# view_pins.py   LEF and Liberty pins against the RTL's ports
# --------------------------------------------------------------------------

import argparse
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

parser = argparse.ArgumentParser()
parser.add_argument("--ports", required=True, help="port list of the elaborated RTL top")
parser.add_argument("--lef", required=True)
parser.add_argument("--lib", nargs="+", required=True)
parser.add_argument("--cell", default="gaida_dnc")
args = parser.parse_args()


# --------------------------------------------------------------------------
# RTL ports, one entry a bit
# --------------------------------------------------------------------------

def read_ports(path):
    ports = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)", line.strip())
            if not match:
                continue
            direction, high, low, name = match.groups()
            high, low = int(high), int(low)
            if high == 0 and low == 0:
                ports[name] = direction
                continue
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# --------------------------------------------------------------------------
# LEF pins
# --------------------------------------------------------------------------

def read_lef(path, cell):
    pins = {}
    supplies = {}
    inner = []
    size = None
    inside = False
    pin = None
    with open(path) as text:
        for line in text:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                inside = len(fields) > 1 and fields[1] == cell
            elif not inside:
                continue
            elif fields[0] == "SIZE" and pin is None:
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = {"name": fields[1], "direction": None, "use": "SIGNAL", "layers": set(), "rects": []}
            elif pin is None:
                continue
            elif fields[0] == "DIRECTION":
                pin["direction"] = fields[1].lower()
            elif fields[0] == "USE":
                pin["use"] = fields[1]
            elif fields[0] == "LAYER":
                pin["layers"].add(fields[1])
            elif fields[0] == "RECT":
                pin["rects"].append([float(value) for value in fields[1:5]])
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin["name"]:
                if pin["use"] in ("POWER", "GROUND"):
                    supplies[pin["name"]] = pin
                else:
                    pins[pin["name"]] = pin["direction"]
                    if size and not any(x0 <= 0 or y0 <= 0 or x1 >= size[0] or y1 >= size[1]
                                        for x0, y0, x1, y1 in pin["rects"]):
                        inner.append(pin["name"])
                pin = None
    return pins, supplies, inner


# --------------------------------------------------------------------------
# Liberty pins
# --------------------------------------------------------------------------

# Groups are followed by brace depth. A bus's direction stands for the
# pins inside it that do not give their own.
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r"^\s*direction\s*:\s*(\w+)")


def read_lib(path, cell):
    pins = {}
    stack = []
    with open(path) as text:
        for line in text:
            opens = line.count("{")
            match = GROUP.match(line)
            if match:
                kind, name = match.groups()
                stack.append({"kind": kind, "name": name, "direction": None})
                opens -= 1
            elif stack and ATTRIBUTE.match(line):
                stack[-1]["direction"] = ATTRIBUTE.match(line).group(1)
            stack.extend({"kind": None, "name": None, "direction": None} for _ in range(opens))
            for _ in range(line.count("}")):
                group = stack.pop()
                kinds = [entry["kind"] for entry in stack]
                if group["kind"] != "pin" or "cell" not in kinds or stack[kinds.index("cell")]["name"] != cell:
                    continue
                direction = group["direction"]
                if direction is None and stack[-1]["kind"] == "bus":
                    direction = stack[-1]["direction"]
                pins[group["name"]] = direction
    return pins


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def compare(label, found, ports):
    faults = []
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    turned = sorted(name for name in set(ports) & set(found) if found[name] != ports[name])
    for title, names in (("missing from the view", missing), ("not in the RTL", extra),
                         ("with the wrong direction", turned)):
        if names:
            shown = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
            faults.append(f"{label}: {title} ({len(names)}): {shown}")
    print(f"{label:40s} {len(found):6d} pins  {'match' if not faults else 'DIFFER'}")
    return faults


ports = read_ports(args.ports)
if not ports:
    sys.exit("VIEW PINS FAIL: no ports read from the RTL port list")
print(f"{'RTL ports of ' + args.cell:40s} {len(ports):6d} bits")

faults = []
lef_pins, supplies, inner = read_lef(args.lef, args.cell)
faults += compare(f"LEF {args.lef.split('/')[-1]}", lef_pins, ports)
if inner:
    faults.append(f"LEF: signal pins off the boundary ({len(inner)}): {', '.join(sorted(inner)[:8])}")
for name, use in SUPPLIES.items():
    pin = supplies.get(name)
    if pin is None:
        faults.append(f"LEF: no supply pin {name}")
    elif pin["use"] != use or SUPPLY_LAYER not in pin["layers"]:
        faults.append(f"LEF: supply pin {name} is {pin['use']} on {sorted(pin['layers'])}, not {use} on {SUPPLY_LAYER}")
for path in args.lib:
    faults += compare(f"Liberty {path.split('/')[-1]}", read_lib(path, args.cell), ports)

if faults:
    for fault in faults:
        print(f"  {fault}")
    print(f"VIEW PINS FAIL: {len(faults)} faults")
    sys.exit(1)
print(f"VIEW PINS PASS: the LEF and {len(args.lib)} Liberty models carry exactly the RTL's {len(ports)} port bits, "
      f"every signal pin of the LEF is on the boundary, and {' and '.join(SUPPLIES)} are on {SUPPLY_LAYER}")
