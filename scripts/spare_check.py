#!/usr/bin/env python3
# --------------------------------------------------------------------------
# spare_check.py   The spare cell clusters of a DEF against their plan
# --------------------------------------------------------------------------

# Connections come from the NETS section, a net's "( inst pin )" groups
# before its first "+", so the routed wires are never read.

import argparse
import json
import re
import sys

import numpy as np

SPARE_NAME = re.compile(r"^spare_((?:main_\d+)|(?:channel_\d+_\d+_[we]))_(\d+)$")
TIE_MASTER = re.compile(r"^TIE(LO|HI)")
FLOP_MASTER = re.compile(r"^SDF")
TREE_MASTER = re.compile(r"^(BUF|INV|CLK|CK)")
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP")
CLOCK_NET = "clk"
SHOWN = 40   # fault lines of one check shown on the terminal

parser = argparse.ArgumentParser(description="spare cell clusters of a DEF against their plan")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
parser.add_argument("--plan", required=True, help="the floorplan's plan.json")
parser.add_argument("--spares", required=True, help="the spare plan, spares.tsv")
parser.add_argument("--max-distance", type=float, default=30.0, help="um, Manhattan (default 30)")
parser.add_argument("--tie-fanout", type=int, default=16)
parser.add_argument("--clock-tree", action="store_true",
                    help="flop CLK on a clock tree leaf net, not on the port net clk")
parser.add_argument("--used", help="spares that an ECO uses, with the net of each pin taken (used_spares.tsv)")
parser.add_argument("--report", required=True)
args = parser.parse_args()


class Unreadable(Exception):
    pass


faults = {}     # check letter: fault lines
lines = []      # report


def fault(check, text):
    faults.setdefault(check, []).append(f"FAULT ({check}) {text}")


def out(text=""):
    lines.append(text)


def table(header, rows, right=()):
    """Rows of strings as a table, columns in `right` aligned right."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    def fmt(row):
        cells = []
        for i, cell in enumerate(row):
            cells.append(str(cell).rjust(widths[i]) if i in right else str(cell).ljust(widths[i]))
        return "  " + "  ".join(cells).rstrip()
    out(fmt(header))
    out(("  " + "  ".join("-" * w for w in widths)).rstrip())
    for row in rows:
        out(fmt(row))


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read the {what} {path}: {error.strerror}")


def read_lefs(paths):
    """Master: (width, height, class, {pin: (direction, use)})."""
    masters = {}
    for path in paths:
        text = read_text(path, "LEF")
        found = 0
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            klass = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            if not size:
                raise Unreadable(f"{path}: MACRO {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = (float(size.group(1)), float(size.group(2)),
                             klass.group(1).strip() if klass else "", pins)
            found += 1
        if not found:
            raise Unreadable(f"{path}: no MACRO read")
    return masters


def read_plan(path):
    try:
        plan = json.loads(read_text(path, "floorplan plan"))
        macros = [[float(v) for v in m["box"]] for m in plan["macros"]]
        regions = [(r["name"], [float(v) for v in r["box"]]) for r in plan["regions"]]
        halo, row = float(plan["halo"]), float(plan["row"])
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: not a floorplan plan ({type(error).__name__}: {error})")
    if any(len(box) != 4 for box in macros + [box for _, box in regions]):
        raise Unreadable(f"{path}: a box without four numbers")
    return macros, regions, halo, row


def read_spares(path):
    """Ordered {cell: (master, cluster, x, y)}."""
    spares = {}
    for number, line in enumerate(read_text(path, "spare plan").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            name, master, cluster, x, y = fields
            place = (master, cluster, float(x), float(y))
        except ValueError:
            raise Unreadable(f"{path}:{number}: not cell, master, cluster, x, y: {line!r}")
        if name in spares:
            raise Unreadable(f"{path}:{number}: {name} listed twice")
        spares[name] = place
    if not spares:
        raise Unreadable(f"{path}: no spare cell listed")
    return spares


def section(text, name, path):
    """The statements of a DEF section, header count and end checked."""
    head = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not head:
        raise Unreadable(f"{path}: no {name} section")
    end = text.find(f"\nEND {name}", head.end())
    if end < 0:
        raise Unreadable(f"{path}: no END {name}")
    first = text.count("\n", 0, head.start()) + 2
    return int(head.group(1)), text[head.end():end], first


def statements(body, first, path, name):
    """(line number, tokens) of each '- ... ;' statement of a section."""
    result = []
    current = None
    for number, line in enumerate(body.split("\n"), first - 1):
        tokens = line.split()
        if not tokens:
            continue
        if current is None:
            if tokens[0] != "-":
                raise Unreadable(f"{path}:{number}: {name} line not read: {line.strip()[:80]!r}")
            current = (number, [])
        current[1].extend(tokens)
        if tokens[-1] == ";":
            result.append(current)
            current = None
    if current is not None:
        raise Unreadable(f"{path}:{current[0]}: {name} statement without its ';'")
    return result


def net_statements(body, first, path):
    """{net: [(inst, pin)]}: pin groups before the first '+', the wiring skipped."""
    nets = {}
    current = None      # [net, pins, reading pins]
    for number, line in enumerate(body.split("\n"), first - 1):
        tokens = line.split()
        if not tokens:
            continue
        if current is None:
            if tokens[0] != "-" or len(tokens) < 2:
                raise Unreadable(f"{path}:{number}: NETS line not read: {line.strip()[:80]!r}")
            current = [tokens[1], [], True]
            if tokens[1] in nets:
                raise Unreadable(f"{path}:{number}: net {tokens[1]} twice")
            tokens = tokens[2:]
        if current[2]:
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    try:
                        close = tokens.index(")", index)
                    except ValueError:
                        raise Unreadable(f"{path}:{number}: pin group not closed on its line: {line.strip()[:80]!r}")
                    group = tokens[index + 1:close]
                    if not (len(group) == 2 or (len(group) == 4 and group[2:] == ["+", "SYNTHESIZED"])) \
                            or any(t in ("(", "+", ";") for t in group[:2]):
                        raise Unreadable(f"{path}:{number}: pin group not read: {' '.join(tokens[index:close + 1])!r}")
                    current[1].append((group[0], group[1]))
                    index = close + 1
                elif token in ("+", ";"):
                    current[2] = False
                    break
                else:
                    raise Unreadable(f"{path}:{number}: NETS token not read: {token!r} in {line.strip()[:80]!r}")
        if tokens and tokens[-1] == ";":
            nets[current[0]] = current[1]
            current = None
    if current is not None:
        raise Unreadable(f"{path}: net {current[0]} without its ';'")
    return nets


def read_used(path):
    """(cell, pin): net of each spare pin that an ECO connects."""
    used = {}
    for number, line in enumerate(read_text(path, "used spare list").split("\n"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise Unreadable(f"{path}:{number}: not cell, master, cluster, pin, net: {line!r}")
        used[(fields[0], fields[3])] = fields[4].strip()
    return used


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))

    rows = []
    for number, line in enumerate(text[:text.find("\nCOMPONENTS")].split("\n"), 1):
        if not line.startswith("ROW "):
            continue
        row = re.match(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line.strip())
        if not row:
            raise Unreadable(f"{path}:{number}: ROW not read: {line.strip()!r}")
        x, y, nx, ny, sx, sy = (int(v) for v in row.groups())
        if ny == 1:
            rows.append((x / dbu, y / dbu, nx * sx / dbu))
        elif nx == 1:
            raise Unreadable(f"{path}:{number}: vertical ROW not handled: {line.strip()!r}")
        else:
            raise Unreadable(f"{path}:{number}: ROW of {nx} by {ny} sites not handled")
    if not rows:
        raise Unreadable(f"{path}: no ROW")

    count, body, first = section(text, "COMPONENTS", path)
    components = {}
    for number, tokens in statements(body, first, path, "COMPONENTS"):
        if len(tokens) < 4:
            raise Unreadable(f"{path}:{number}: component not read: {' '.join(tokens)[:80]!r}")
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                try:
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                        raise ValueError
                    place = (int(tokens[index + 2]) / dbu, int(tokens[index + 3]) / dbu, tokens[index + 5], token)
                except (ValueError, IndexError):
                    raise Unreadable(f"{path}:{number}: placement not read: {' '.join(tokens)[:100]!r}")
        if name in components:
            raise Unreadable(f"{path}:{number}: component {name} twice")
        components[name] = (master, place)
    if len(components) != count:
        raise Unreadable(f"{path}: COMPONENTS says {count}, {len(components)} read")

    count, body, first = section(text, "NETS", path)
    nets = net_statements(body, first, path)
    if len(nets) != count:
        raise Unreadable(f"{path}: NETS says {count}, {len(nets)} read")
    return dbu, rows, components, nets


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check(masters, macros, regions, halo, row_height, spares, dbu, rows, components, nets):
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def direction(inst, pin):
        """OUTPUT, INPUT, INOUT, PORT or UNKNOWN."""
        if inst == "PIN":
            return "PORT"
        master = components.get(inst, (None,))[0]
        if master not in masters or pin not in masters[master][3]:
            return "UNKNOWN"
        return masters[master][3][pin][0]

    def drivers(net):
        return [(inst, pin) for inst, pin in nets[net] if direction(inst, pin) != "INPUT"]

    def centre(master, place):
        width, height = masters[master][0], masters[master][1]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return place[0] + width / 2, place[1] + height / 2

    # ---------------------------------------------------------------- (a)
    out("(a) spare cells in the DEF against the plan")
    for name, (master, cluster, _, _) in spares.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(1) != cluster:
            fault("a", f"{name}: planned name is not spare_<cluster>_<index> of its cluster {cluster}")
        if name not in components:
            fault("a", f"{name}: planned {master}, not in the DEF")
            continue
        found, place = components[name]
        if found != master:
            fault("a", f"{name}: planned {master}, in the DEF as {found}")
        if place is None:
            fault("a", f"{name}: not placed")
        if found not in masters:
            fault("a", f"{name}: master {found} not in the cell LEFs")
    extra = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    for name in extra:
        fault("a", f"{name}: spare_* cell ({components[name][0]}) not in the plan")
    found = {name: components[name][0] for name in components if name.startswith("spare_")}

    std_area, left_out, unknown = 0.0, {}, 0
    for name, (master, _) in components.items():
        if master not in masters:
            unknown += 1
        elif master.startswith(LEFT_OUT):
            left_out[master.split("_")[0]] = left_out.get(master.split("_")[0], 0) + 1
        else:
            std_area += masters[master][0] * masters[master][1]

    def area(master):
        return masters[master][0] * masters[master][1] if master in masters else 0.0

    by_master = sorted(set(m for m, _, _, _ in spares.values()) | set(found.values()))
    rows_out = []
    totals = [0, 0, 0.0]
    for master in by_master:
        planned = sum(1 for m, _, _, _ in spares.values() if m == master)
        there = sum(1 for m in found.values() if m == master)
        totals[0] += planned
        totals[1] += there
        totals[2] += there * area(master)
        rows_out.append((master, planned, there, f"{area(master):.4f}", f"{there * area(master):.2f}",
                         "" if planned == there else "differs"))
    rows_out.append(("total", totals[0], totals[1], "", f"{totals[2]:.2f}", "" if totals[0] == totals[1] else "differs"))
    table(("master", "planned", "found", "um2 each", "um2 found", ""), rows_out, right=(1, 2, 3, 4))
    share = 100 * totals[2] / std_area if std_area else float("nan")
    out(f"  spare area {totals[2]:.2f} um2 = {share:.2f}% of the {std_area:.2f} um2 of standard cells in the DEF")
    out(f"  (the standard-cell area leaves out taps, fill and decap cells: "
        + (", ".join(f"{n} {k}" for k, n in sorted(left_out.items())) or "none in this DEF")
        + f"; and {unknown} instances of masters not in the cell LEFs, the macros)")
    clusters = sorted(set(c for _, c, _, _ in spares.values()))
    out(f"  {len(spares)} cells planned in {len(clusters)} clusters "
        f"({sum(1 for c in clusters if c.startswith('main_'))} main, "
        f"{sum(1 for c in clusters if c.startswith('channel_'))} channel); {len(found)} spare_* cells in the DEF")
    out()

    present = {name: spares[name] for name in spares if name in components and components[name][0] in masters}

    # ---------------------------------------------------------------- (b)
    out("(b) spare inputs tied through the cluster's tie cells")
    tied = {}            # tie: number of loads checked
    inputs_checked = 0
    for name, (_, cluster, _, _) in present.items():
        master = components[name][0]
        if TIE_MASTER.match(master):
            continue
        for pin, (pin_dir, use) in masters[master][3].items():
            if pin_dir != "INPUT" or use in ("POWER", "GROUND"):
                continue
            if FLOP_MASTER.match(master) and pin == "CLK":
                continue
            if (name, pin) in used:
                continue
            inputs_checked += 1
            net = pin_net.get((name, pin))
            if net is None:
                fault("b", f"{name}/{pin}: input on no net (floating)")
                continue
            driving = drivers(net)
            if len(driving) != 1:
                what = ", ".join(f"{i}/{p}" for i, p in driving) or "none"
                fault("b", f"{name}/{pin}: net {net} has {len(driving)} drivers ({what}), not one spare tie")
                continue
            inst, out_pin = driving[0]
            tie_master = components.get(inst, ("",))[0]
            if inst not in spares or not TIE_MASTER.match(tie_master):
                fault("b", f"{name}/{pin}: net {net} driven by {inst}/{out_pin} ({tie_master or 'port'}), not a spare tie")
                continue
            if spares[inst][1] != cluster:
                fault("b", f"{name}/{pin}: tied by {inst} of cluster {spares[inst][1]}, not of {cluster}")
            tied[inst] = tied.get(inst, 0) + 1
    ties = [name for name in present if TIE_MASTER.match(components[name][0])]
    fanouts = []
    for tie in ties:
        out_pins = [p for p, (d, _) in masters[components[tie][0]][3].items() if d == "OUTPUT"]
        loads = 0
        for pin in out_pins:
            net = pin_net.get((tie, pin))
            if net is None:
                continue
            others = [(i, p) for i, p in nets[net] if (i, p) != (tie, pin)]
            loads += len(others)
            for inst, other in others:
                if inst not in spares or (inst, other) in used:
                    fault("b", f"{tie}/{pin}: tie net {net} reaches {inst}/{other}, not a spare cell")
        if loads > args.tie_fanout:
            fault("b", f"{tie}: drives {loads} pins, more than {args.tie_fanout}")
        fanouts.append(loads)
    unused = sum(1 for n in fanouts if n == 0)
    table(("inputs checked", "tie cells", "pins a tie (max)", "ties driving none", "faults"),
          [(inputs_checked, len(ties), max(fanouts) if fanouts else 0, unused, len(faults.get("b", [])))],
          right=(0, 1, 2, 3, 4))
    out()

    # ---------------------------------------------------------------- (c)
    out("(c) spare outputs left open")
    outputs_checked, open_outputs, single = 0, 0, 0
    for name in present:
        master = components[name][0]
        if TIE_MASTER.match(master):
            continue
        for pin, (pin_dir, use) in masters[master][3].items():
            if pin_dir not in ("OUTPUT", "INOUT") or use in ("POWER", "GROUND"):
                continue
            if (name, pin) in used:
                continue
            outputs_checked += 1
            net = pin_net.get((name, pin))
            if net is None:
                open_outputs += 1
                continue
            others = [(i, p) for i, p in nets[net] if (i, p) != (name, pin)]
            if others:
                what = ", ".join(f"{i}/{p}" for i, p in others[:4]) + (" ..." if len(others) > 4 else "")
                fault("c", f"{name}/{pin}: output drives net {net} with {len(others)} other pins ({what})")
            else:
                single += 1
    table(("outputs checked", "on no net", "alone on a net", "faults"),
          [(outputs_checked, open_outputs, single, len(faults.get("c", [])))], right=(0, 1, 2, 3))
    out()

    # ---------------------------------------------------------------- (d)
    want = "a clock tree leaf net (BUF/INV/CLK driver, up to clk)" if args.clock_tree else f"the net {CLOCK_NET}"
    out(f"(d) spare scan flop CLK on {want}")
    flop_rows = []
    for name, (_, cluster, _, _) in present.items():
        master = components[name][0]
        if not FLOP_MASTER.match(master):
            continue
        net = pin_net.get((name, "CLK"))
        if net is None:
            fault("d", f"{name}/CLK: on no net")
            flop_rows.append((name, "-", "-", "-", "fault"))
            continue
        if not args.clock_tree:
            ok = net == CLOCK_NET
            if not ok:
                fault("d", f"{name}/CLK: on net {net}, not {CLOCK_NET}")
            flop_rows.append((name, net, "", "", "" if ok else "fault"))
            continue
        if net == CLOCK_NET:
            fault("d", f"{name}/CLK: on the port net {CLOCK_NET}, not on a clock tree leaf")
            flop_rows.append((name, net, "port", "0", "fault"))
            continue
        # Up the tree through buffers and inverters to clk
        chain, current, why = [], net, None
        while current != CLOCK_NET:
            driving = drivers(current)
            if len(driving) != 1:
                why = f"net {current} has {len(driving)} drivers"
                break
            inst, _ = driving[0]
            tree_master = components.get(inst, ("",))[0]
            if inst == "PIN" or not TREE_MASTER.match(tree_master) or inst in spares:
                why = f"net {current} driven by {inst} ({tree_master or 'a port'}), not a clock tree buffer or inverter"
                break
            chain.append(inst)
            ins = [p for p, (d, u) in masters[tree_master][3].items() if d == "INPUT" and u not in ("POWER", "GROUND")]
            upper = pin_net.get((inst, ins[0])) if len(ins) == 1 else None
            if upper is None:
                why = f"{inst} ({tree_master}) input not on one net"
                break
            current = upper
            if len(chain) > 64:
                why = "more than 64 levels"
                break
        if why:
            fault("d", f"{name}/CLK: on net {net}: {why}")
        driver = chain[0] if chain else "-"
        flop_rows.append((name, net, f"{driver} ({components.get(driver, ('-',))[0]})", len(chain), "fault" if why else ""))
    table(("flop", "CLK net", "driver", "levels to clk", ""), flop_rows, right=(3,))
    out()

    # ---------------------------------------------------------------- (e)
    out(f"(e) farthest row site from the nearest spare cluster (Manhattan, limit {args.max_distance:.1f} um)")
    places = {}
    for name, (_, cluster, _, _) in present.items():
        if components[name][1] is not None:
            places.setdefault(cluster, []).append(centre(components[name][0], components[name][1]))
    if not places:
        raise Unreadable("no placed spare cell, no cluster place")
    names = sorted(places)
    points = np.array([np.mean(places[c], axis=0) for c in names])
    planned = {c: (x, y) for _, c, x, y in spares.values()}
    moved = max(abs(points[i][0] - planned[c][0]) + abs(points[i][1] - planned[c][1]) for i, c in enumerate(names))

    boxes = np.array(macros) + np.array([-halo, -halo, halo, halo]) if macros else np.zeros((0, 4))
    xs, ys = [], []
    for x0, y0, width in rows:
        x = np.arange(x0 + 0.5, x0 + width, 1.0)
        xs.append(x)
        ys.append(np.full(len(x), y0 + row_height / 2))
    xs, ys = np.concatenate(xs), np.concatenate(ys)
    keep = np.ones(len(xs), bool)
    for box in boxes:
        keep &= ~((xs >= box[0]) & (xs <= box[2]) & (ys >= box[1]) & (ys <= box[3]))
    xs, ys = xs[keep], ys[keep]
    far = np.empty(len(xs))
    near = np.empty(len(xs), int)
    for start in range(0, len(xs), 20000):
        d = (np.abs(xs[start:start + 20000, None] - points[None, :, 0])
             + np.abs(ys[start:start + 20000, None] - points[None, :, 1]))
        near[start:start + 20000] = np.argmin(d, axis=1)
        far[start:start + 20000] = d[np.arange(len(d)), near[start:start + 20000]]
    region = np.full(len(xs), "core", dtype=object)
    unset = np.ones(len(xs), bool)
    for rname, box in regions:
        inside = unset & (xs >= box[0]) & (xs <= box[2]) & (ys >= box[1]) & (ys <= box[3])
        region[inside] = rname
        unset &= ~inside
    order = [r for r, _ in regions] + ["core"]
    region_rows = []
    for rname in order:
        mask = region == rname
        if not mask.any():
            continue
        index = int(np.flatnonzero(mask)[np.argmax(far[mask])])
        beyond = int(np.count_nonzero(far[mask] > args.max_distance))
        if beyond:
            fault("e", f"region {rname}: {beyond} row sites beyond {args.max_distance:.1f} um, farthest "
                       f"{far[index]:.1f} um at {xs[index]:.1f} {ys[index]:.1f} (nearest cluster {names[near[index]]})")
        region_rows.append((rname, int(mask.sum()), f"{far[index]:.1f}", f"{xs[index]:.1f} {ys[index]:.1f}",
                            names[near[index]], beyond, "fault" if beyond else ""))
    table(("region", "sites", "farthest um", "at x y", "nearest cluster", "beyond", ""), region_rows,
          right=(1, 2, 5))
    out(f"  {len(xs)} row sites at 1 um along {len(rows)} rows, outside {len(macros)} macros grown by the "
        f"{halo} um halo; {len(names)} cluster places (mean of the cells' centres), "
        f"at most {moved:.1f} um from the planned centres")
    out()

    # ---------------------------------------------------------------- (f)
    if not used:
        return
    out("(f) spares that the ECO uses, connected as its mapping says")
    used_rows = []
    for (name, pin), net in sorted(used.items()):
        found = pin_net.get((name, pin))
        if name not in spares:
            fault("f", f"{name}/{pin}: listed as used, not a planned spare")
            verdict = "not a spare"
        elif found is None:
            fault("f", f"{name}/{pin}: on no net, the mapping says {net}")
            verdict = "open"
        elif found.replace("\\", "") != net.replace("\\", ""):
            fault("f", f"{name}/{pin}: on net {found}, the mapping says {net}")
            verdict = "other net"
        else:
            verdict = "as mapped"
        used_rows.append((name, pin, net, verdict))
    cells = sorted({name for name, _ in used})
    table(("cells", "pins", "as mapped", "faults"),
          [(len(cells), len(used_rows), sum(1 for row in used_rows if row[3] == "as mapped"),
            len(faults.get("f", [])))], right=(0, 1, 2, 3))
    out()


# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------

out(f"Spare cell check, written by scripts/spare_check.py")
out(f"DEF {args.def_file}")
out(f"plan {args.spares}, floorplan {args.plan}, {'with' if args.clock_tree else 'without'} --clock-tree")
out()
used = {}
try:
    if args.used:
        used = read_used(args.used)
    masters = read_lefs(args.lef)
    macros, regions, halo, row_height = read_plan(args.plan)
    spares = read_spares(args.spares)
    dbu, rows, components, nets = read_def(args.def_file)
    check(masters, macros, regions, halo, row_height, spares, dbu, rows, components, nets)
except Unreadable as error:
    fault("input", f"unreadable input: {error}")

total = sum(len(v) for v in faults.values())
summary = ["faults by check: " + (", ".join(f"({k}) {len(v)}" for k, v in faults.items()) or "none")]
for key, items in faults.items():
    summary.extend(items)
verdict = "SPARES PASS" if total == 0 else f"SPARES FAIL: {total} faults"
try:
    with open(args.report, "w") as report:
        report.write("\n".join(lines + summary + [verdict]) + "\n")
except OSError as error:
    print(f"spare_check: cannot write {args.report}: {error.strerror}")
    verdict = f"SPARES FAIL: {total + 1} faults"
shown = lines + summary[:1]
for key, items in faults.items():
    shown.extend(items[:SHOWN])
    if len(items) > SHOWN:
        shown.append(f"  ... {len(items) - SHOWN} more ({key}) faults in {args.report}")
print("\n".join(shown + [verdict]))
sys.exit(0 if verdict == "SPARES PASS" else 1)
