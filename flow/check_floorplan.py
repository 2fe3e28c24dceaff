#!/usr/bin/env python3
# --------------------------------------------------------------------------
# check_floorplan.py   Placed design against the floorplan and scan targets
# --------------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys

from pins import GROUPS
from units import read_lef

ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = collections.Counter()
        self.sections = set()
        section = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                self.die = [v / self.units for v in values[:4]]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                self.sections.add(section)
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += words
                if words[-1] == ";":
                    self.statement(section, statement)
                    statement = []

    def point(self, words, at):
        return float(words[at + 2]) / self.units, float(words[at + 3]) / self.units

    def statement(self, section, words):
        if words[0] != "-":
            return
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            place = None
            for key in ("PLACED", "FIXED", "COVER", "FIRM"):
                if key in words:
                    at = words.index(key)
                    place = (key, *self.point(words, at), words[at + 5])
            self.components[name] = (words[2], place)
        elif section == "PINS":
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    place = self.point(words, words.index(key))
            self.pins[name] = (layer, place)
        elif section == "NETS":
            connections = []
            at = 2
            while at < len(words) and words[at] == "(":
                connections.append((words[at + 1].replace("\\", ""), words[at + 2]))
                at += 4
            self.nets[name] = connections
            for key in ("ROUTED", "NEW", "FIXED"):
                for index, word in enumerate(words):
                    if word == key and index + 1 < len(words):
                        self.net_layers[words[index + 1]] += 1


# A check that cannot be made counts as a miss.
class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, label, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {label}{'  ' + str(detail) if detail != '' else ''}")
        self.misses += not ok


def layer_range(text):
    low, high = text.split("-")
    return int(low[1:]), int(high[1:])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--utilization", type=float, required=True, help="starting utilization")
    parser.add_argument("--max-utilization", type=float, default=0.72, help="ceiling after placement")
    parser.add_argument("--aspect", type=float, default=1.2)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--routing-layers", required=True)
    parser.add_argument("--clock-layers", required=True)
    parser.add_argument("--top-layer", type=int, default=7)
    parser.add_argument("--spares", help="name prefix of spare cells, which are on no chain and no scan_en")
    args = parser.parse_args()

    report = Report()
    plan = json.load(open(args.plan))
    masters = read_lef(args.lef)
    design = Def(args.def_file)
    for section in ("COMPONENTS", "PINS", "NETS"):
        report.check(section in design.sections, f"DEF has its {section} section")
    if report.misses:
        sys.exit(1)

    # ----------------------------------------------------------------------
    # Outline and utilization
    # ----------------------------------------------------------------------

    x0, y0, x1, y1 = plan["core"]
    width, height = x1 - x0, y1 - y0
    aspect = max(width / height, height / width)
    report.check(design.die is not None and all(abs(a - b) < 0.01 for a, b in zip(design.die, plan["die"])),
                 "die matches the plan", f"{design.die}")
    report.check(aspect <= args.aspect, f"core aspect ratio at most {args.aspect}", f"{aspect:.3f}")
    report.check(abs(plan["utilization"] - args.utilization) <= 0.01,
                 f"starting utilization within 1 point of {100 * args.utilization:.0f}%",
                 f"{100 * plan['utilization']:.1f}%")

    area = 0.0
    unplaced = []
    for name, (master, place) in design.components.items():
        if master not in masters:
            report.check(False, f"master {master} of {name} has a LEF")
            continue
        if place is None:
            unplaced.append(name)
        if not master.startswith(("FILLER", "DECAP")):
            area += masters[master][0] * masters[master][1]
    utilization = area / (width * height)
    report.check(not unplaced, "every instance is placed", f"{len(unplaced)} not placed {unplaced[:3]}")
    report.check(utilization <= args.max_utilization,
                 f"placed utilization at most {100 * args.max_utilization:.0f}%", f"{100 * utilization:.1f}%")

    # ----------------------------------------------------------------------
    # Macros and halos
    # ----------------------------------------------------------------------

    macros = {n: (m, p) for n, (m, p) in design.components.items() if masters.get(m, (0, 0, False))[2]}
    report.check(len(macros) == len(plan["macros"]), "macro count matches the plan",
                 f"{len(macros)} placed, {len(plan['macros'])} slots")
    boxes = {}
    for slot in plan["macros"]:
        found = [n for n in macros if re.search(slot["pattern"], n)]
        if len(found) != 1:
            report.check(False, f"{slot['role']} found once", f"{len(found)} match {slot['pattern']}")
            continue
        master, place = macros[found[0]]
        mw, mh, _ = masters[master]
        if place is None:
            report.check(False, f"{slot['role']} placed")
            continue
        status, x, y, orient = place
        boxes[found[0]] = (x, y, x + mw, y + mh)
        orient = ORIENTS.get(orient, orient)
        ok = (status in ("FIXED", "FIRM") and orient == slot["orient"]
              and abs(x - slot["x"]) < 0.5 and abs(y - slot["y"]) < 0.5)
        if not ok:
            report.check(False, f"{slot['role']} in its slot, fixed, {slot['orient']}",
                         f"{status} {orient} at {x:.2f} {y:.2f}, slot {slot['x']:.2f} {slot['y']:.2f}")
    orients = collections.Counter(ORIENTS.get(p[3], p[3]) for _, p in macros.values() if p)
    report.check(set(orients) <= {"R0", "MY"}, "macros only R0 or MY", dict(orients))
    report.check(all(x0 - 1e-3 <= b[0] and b[2] <= x1 + 1e-3 and y0 - 1e-3 <= b[1] and b[3] <= y1 + 1e-3
                     for b in boxes.values()), "macros inside the core")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check(not clashes, "macros overlap nothing", f"{clashes[:2]}")
    if len(boxes) == len(plan["macros"]):
        report.check(True, "every macro in its slot, fixed, in its orientation")

    halo = args.halo - 1e-3
    kept = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    for name, (master, place) in design.components.items():
        if place is None or name in macros or master.startswith(PHYSICAL):
            continue
        cw, ch, _ = masters[master]
        cell = (place[1], place[2], place[1] + cw, place[2] + ch)
        if any(overlaps(cell, box) for box in kept):
            intruders.append(name)
    report.check(not intruders, f"no cell inside the {args.halo} um halo of a macro",
                 f"{len(intruders)} inside, such as {intruders[:3]}")

    # ----------------------------------------------------------------------
    # Pins
    # ----------------------------------------------------------------------

    die = design.die
    clock_x = plan["clock_x"]
    north_y0 = plan["array"][3]

    def edge_of(point):
        x, y = point
        gaps = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        return min(gaps, key=gaps.get)

    def wanted(name):
        if name == "clk":
            return "top", lambda x, y: abs(x - clock_x) <= 1.0
        if re.match(r"scan_(in|out)\[", name):
            return "left", lambda x, y: True
        for _, edge, pattern, side in GROUPS:
            if re.match(pattern, name):
                test = {"west": lambda x, y: x < clock_x, "east": lambda x, y: x > clock_x,
                        "north band": lambda x, y: y >= north_y0 - 1e-3, "middle": lambda x, y: True}[side]
                return edge, test
        return None, None

    misplaced = []
    for name, (layer, point) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        edge, test = wanted(name)
        if point is None or edge is None or edge_of(point) != edge or not test(*point):
            misplaced.append(f"{name}@{point}")
    report.check(not misplaced, f"all {len(design.pins) - 2} signal pins on their edge and side",
                 f"{len(misplaced)} off, such as {misplaced[:3]}")
    pin_layers = {layer for name, (layer, _) in design.pins.items() if name not in ("VDD", "VSS")}
    report.check(all(l and l.startswith("M") and 1 <= int(l[1:]) <= args.top_layer for l in pin_layers),
                 f"signal pins on M1 to M{args.top_layer}", f"{sorted(pin_layers)}")

    # ----------------------------------------------------------------------
    # Routing layers
    # ----------------------------------------------------------------------

    for label, text in (("signal", args.routing_layers), ("clock", args.clock_layers)):
        low, high = layer_range(text)
        report.check(1 <= low <= high <= args.top_layer, f"{label} routing layers within M1 to M{args.top_layer}", text)
    wired = [l for l in design.net_layers if re.match(r"^M\d+$", l) and int(l[1:]) > args.top_layer]
    report.check(not wired, f"no signal wire above M{args.top_layer}", f"{wired}")

    # ----------------------------------------------------------------------
    # Scan chains
    # ----------------------------------------------------------------------

    pin_net = {}
    driver = {}
    loads = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                pin_net[pin.replace("\\", "")] = net
                continue
            master = design.components.get(component, ("?", None))[0]
            if pin in ("QN", "Q", "Y", "GCLK", "H", "L") or (pin.startswith("rd") and "out" in pin):
                driver[net] = (component, master, pin)
            else:
                loads[net].append((component, master, pin))
    net_of = {}
    pins_of = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            pins_of[component].append((pin, net))

    def clock_of(component):
        net = net_of.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [p for p, n in pin_net.items() if n == net]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                return None
            cell, master, _ = source
            if master.startswith("ICG"):
                net = net_of.get((cell, "CLK"))
            elif master.startswith(("BUF", "INV", "HB", "CKINV")):
                net = net_of.get((cell, "A"))
            else:
                return None
        return None

    def reach(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        inputs, ports, todo, seen = [], [], [net], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            ports += [p for p, n in pin_net.items() if n == net]
            for component, master, pin in loads.get(net, []):
                if pin == "SI":
                    inputs.append(component)
                elif pin == "A" and master.startswith(("BUF", "INV", "HB")):
                    todo.append(net_of.get((component, "Y")))
        return inputs, ports

    def spare(name):
        return bool(args.spares) and name.startswith(args.spares)

    scan_flops = {n for n, (m, _) in design.components.items() if m.startswith("SDF") and not spare(n)}
    plain_flops = [n for n, (m, _) in design.components.items() if m.startswith("DFF")]
    report.check(not plain_flops, "every flop is a scan flop", f"{len(plain_flops)} plain, such as {plain_flops[:2]}")

    chains = []
    problems = []
    for index in range(args.chains):
        start = pin_net.get(f"scan_in[{index}]")
        end = pin_net.get(f"scan_out[{index}]")
        if start is None or end is None:
            problems.append(f"chain {index} has no scan ports")
            chains.append([])
            continue
        chain = []
        net = start
        while True:
            inputs, ports = reach(net)
            if f"scan_out[{index}]" in ports and not inputs:
                break
            if len(inputs) != 1 or inputs[0] in chain:
                problems.append(f"chain {index} forks or ends after {len(chain)} flops")
                break
            chain.append(inputs[0])
            net = net_of.get((inputs[0], "QN"))
        if not chain or (net_of.get((chain[-1], "QN")) is None):
            problems.append(f"chain {index} is broken after {len(chain)} flops")
        chains.append(chain)

    report.check(len(chains) == args.chains and not problems, f"{args.chains} chains from scan_in to scan_out",
                 "; ".join(problems[:3]))
    chained = [f for chain in chains for f in chain]
    report.check(len(chained) == len(set(chained)) and set(chained) == scan_flops,
                 "every scan flop on exactly one chain",
                 f"{len(set(chained))} of {len(scan_flops)} chained, {len(chained) - len(set(chained))} twice")
    domains = [collections.Counter(clock_of(f) for f in chain) for chain in chains]
    core = domains[:-1]
    report.check(all(set(d) == {"clk"} for d in core) and set(domains[-1]) == {"hclk"},
                 f"chains 0 to {args.chains - 2} hold clk flops only, chain {args.chains - 1} hclk flops only",
                 f"{[dict(d) for d in domains if len(d) != 1][:2]}")
    def cone(net, depth):
        """Flops within a few levels of logic before a net."""
        source = driver.get(net)
        if source is None:
            return []
        component, master, _ = source
        if component in scan_flops:
            return [component]
        if depth == 0 or masters.get(master, (0, 0, True))[2]:
            return []
        found = []
        for pin, other in pins_of[component]:
            if other != net:
                found += cone(other, depth - 1)
        return found

    crossing_ends = []
    for chain in chains:
        if chain:
            home = clock_of(chain[-1])
            if any(clock_of(f) != home for f in cone(net_of.get((chain[-1], "D")), 3)):
                crossing_ends.append(chain[-1])
    report.check(not crossing_ends, "no chain ends on a flop fed from the other clock domain", f"{crossing_ends[:2]}")

    sizes = [len(c) for c in chains[:-1]]
    report.check(sizes and max(sizes) - min(sizes) <= 1, "clk chains balanced within one flop",
                 f"{min(sizes, default=0)} to {max(sizes, default=0)} flops, hclk chain {len(chains[-1])}")

    # ----------------------------------------------------------------------
    # Clock gate test enables
    # ----------------------------------------------------------------------

    # Every gate's SE must follow scan_en through buffers and an even count
    # of inverters, so that shift opens every gate.
    enabled = {}
    todo = [(pin_net.get("scan_en"), False)]
    seen = set()
    while todo:
        net, inverted = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for component, master, pin in loads.get(net, []):
            if master.startswith("ICG") and pin == "SE":
                enabled[component] = not inverted
            elif pin == "A" and master.startswith(("BUF", "HB")):
                todo.append((net_of.get((component, "Y")), inverted))
            elif pin == "A" and master.startswith("INV"):
                todo.append((net_of.get((component, "Y")), not inverted))
    gates = [n for n, (m, _) in design.components.items() if m.startswith("ICG") and not spare(n)]
    off = [g for g in gates if not enabled.get(g)]
    report.check(gates and not off, f"all {len(gates)} clock gates enabled by scan_en",
                 f"{len(off)} not, such as {off[:2]}")

    print(f"\n{report.misses} misses")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
