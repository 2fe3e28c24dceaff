#!/usr/bin/env python3
# --------------------------------------------------------------------------
# hold_classes.py   Hold delay cells and lock-up latches by path class
# --------------------------------------------------------------------------

# Each hold delay cell (HB*) is followed forward over other delay cells
# and buffers to the pins that it serves, and back to the cell or port
# that drives its path. The path's class is that of its ends: a scan step
# (a flop's or a scan port's path into a scan input), a macro input, an
# input port at zero minimum delay, or another register path. Spare cells
# (spare_*) are left out, and lock-up latches (lockup_*) are counted with
# the scan steps that they serve.

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)\s*\)")
BUS = re.compile(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$", re.S)
DELAY = re.compile(r"^HB\dxp67_ASAP7_75t_[LRS]+$")
BUFFER = re.compile(r"^BUFx\d+f?_ASAP7_75t_[LRS]+$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def plain(name):
    return name[1:] if name.startswith("\\") else name


text = open(args.netlist).read()
header = text[:text.index(";")]
body = text[text.index(";") + 1:]
inputs = set()
cells = {}      # name -> (master, {pin: net})
drivers = {}    # net -> (cell, pin)
loads = {}      # net -> [(cell, pin)]
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or statement.startswith(("output", "wire", "endmodule", "//", "module")):
        continue
    if statement.startswith("input"):
        for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*$", statement.replace("\n", " ")):
            inputs.add(plain(name))
        continue
    match = ASSIGN.match(statement)
    if match:
        drivers[plain(match.group(1))] = ("assign", plain(match.group(2)))
        continue
    match = INSTANCE.match(statement)
    if not match:
        sys.exit(f"hold_classes: unread statement: {statement[:120]}")
    master, name = match.group(1), plain(match.group(2))
    pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
    for pin, nets in BUS.findall(match.group(3)):
        for index, net in enumerate(reversed([n.strip() for n in nets.split(",")])):
            pins[f"{pin}[{index}]"] = plain(net)
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

# Input port names carry their bus index in the netlist's nets
ports = set()
for net in list(drivers) + list(loads):
    if net.split("[")[0] in inputs or net in inputs:
        if net not in drivers:
            ports.add(net)


def passes(name):
    master = cells[name][0]
    return bool(DELAY.match(master) or BUFFER.match(master))


def ends(net, seen):
    found = []
    for name, pin in loads.get(net, []):
        if name in seen:
            continue
        seen.add(name)
        master, pins = cells[name]
        if passes(name):
            found += ends(pins.get("Y"), seen)
        else:
            found.append((name, pin, master))
    return found


def start(net):
    for _ in range(200):
        if net in ports:
            return ("port", net)
        driver = drivers.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin = driver
        if passes(name):
            net = cells[name][1].get("A")
            continue
        return ("cell", name)
    return ("deep", net)


def unit(name):
    return re.split(r"[./]", name)[0]


classes = Counter()
pairs = Counter()
endpoints = {}
latches = 0
for name, (master, pins) in cells.items():
    if name.startswith("spare_"):
        continue
    if master.startswith("DLL") and name.startswith("lockup_"):
        latches += 1
        continue
    if not DELAY.match(master):
        continue
    served = ends(pins.get("Y"), {name})
    kind, source = start(pins.get("A"))
    if any(m.startswith(("fakeram", "fakeregfile")) for _, _, m in served):
        label = "macro inputs"
    elif served and all(pin == "SI" for _, pin, _ in served):
        label = "scan_in ports to the first SI" if kind == "port" else "scan shift, QN to the next SI"
    elif kind == "port":
        label = "input ports at zero minimum delay"
    else:
        label = "other register to register paths"
        for cell, _, _ in served[:1]:
            pairs[f"{unit(source) if kind == 'cell' else kind} -> {unit(cell)}"] += 1
    classes[label] += 1
    for cell, pin, _ in served:
        endpoints.setdefault(label, set()).add((cell, pin))

order = ["scan shift, QN to the next SI", "scan_in ports to the first SI", "macro inputs",
         "input ports at zero minimum delay", "other register to register paths"]
with open(args.report, "w") as report:
    report.write(f"Hold delay cells by class, written by scripts/hold_classes.py from {args.netlist}\n\n")
    report.write(f"{'class':<40}{'cells':>8}{'endpoints':>11}\n")
    for label in order:
        report.write(f"{label:<40}{classes[label]:>8}{len(endpoints.get(label, ())):>11}\n")
    report.write(f"{'hold delay cells':<40}{sum(classes.values()):>8}\n")
    report.write(f"{'lock-up latches':<40}{latches:>8}\n")
    report.write(f"{'delay cells and latches':<40}{sum(classes.values()) + latches:>8}\n")
    report.write("\nother register to register paths by start and end unit, the ten largest\n")
    for pair, count in pairs.most_common(10):
        report.write(f"  {pair:<38}{count:>8}\n")
print(open(args.report).read(), end="")
