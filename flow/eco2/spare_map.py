#!/usr/bin/env python3
# --------------------------------------------------------------------------
# spare_map.py   ECO 2 logic mapped onto the layout's spare cells
# --------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import eco_cones as ec  # noqa: E402

HELD = {"M6", "M7", "M8", "M9"}
PATH_WEIGHT = 1.0
SPARE = re.compile(r"^spare_(.+)_(\d+)$")


class Unusable(Exception):
    pass


# --------------------------------------------------------------------------
# Layout netlist and DEF
# --------------------------------------------------------------------------

def read_layout_netlist(path):
    """The router's Verilog as an eco_cones netlist."""
    text = open(path).read()
    netlist = ec.Netlist.__new__(ec.Netlist)
    netlist.inputs, netlist.outputs, netlist.assigns, netlist.cells = set(), set(), {}, {}
    for kind, width, names in re.findall(r"\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = ec.net_name(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (netlist.inputs if kind == "input" else netlist.outputs).update(bits)
    for left, right in re.findall(r"\n\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text):
        netlist.assigns[ec.net_name(left)] = ec.net_name(right)
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(((?:\s*\.\w+\([^()]*\),?)*)\s*\);", text):
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            value = value.strip()
            if value.startswith("{"):
                bits = [ec.net_name(b) for b in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif value:
                pins[pin] = ec.net_name(value)
        # an unused spare clock gate leaves GCLK open
        if master.startswith("ICG") and "GCLK" not in pins:
            pins["GCLK"] = f"open_{ec.unescape(name)}_GCLK"
        if pins:
            netlist.cells[ec.unescape(name)] = (master, pins)
    return netlist


def def_name(text):
    return text.replace("\\", "")


def read_def(path, wanted_nets):
    """Placements, and the layers of the wanted nets' wires."""
    places, layers = {}, {}
    section, net, current = None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[def_name(words[1])] = (int(match.group(1)) / 1000, int(match.group(2)) / 1000, words[2])
            elif section == "NETS":
                if words[0] == "-":
                    net = def_name(words[1])
                    current = layers.setdefault(net, set()) if net in wanted_nets else None
                if current is not None:
                    for layer in re.findall(r"\b(M\d)\b", line):
                        current.add(layer)
                    for low, high in re.findall(r"\bVIA(\d)(\d)", line):
                        current.update({f"M{low}", f"M{high}"})
    return places, layers


def read_lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# --------------------------------------------------------------------------
# Patch description
# --------------------------------------------------------------------------

def read_patch(path):
    leaves, cells, drives, isolate, released = {}, [], [], None, {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "leaf" and len(words) >= 3:
            leaves[words[1]] = " ".join(words[2:])
        elif words[0] == "cell" and len(words) >= 4:
            pins = dict(word.split("=", 1) for word in words[3:])
            cells.append((words[1], words[2], pins))
        elif words[0] == "drive" and len(words) == 4:
            drives.append((words[1], words[2], words[3]))
        elif words[0] == "release" and len(words) >= 3:
            released[words[1]] = set(words[2:])
        elif words[0] == "isolate" and len(words) >= 3:
            isolate = (words[1:-1], float(words[-1]))
        else:
            raise Unusable(f"{path}:{number}: cannot read '{line}'")
    return leaves, cells, drives, isolate, released


def leaf_function(text):
    """A leaf's Boolean expression as Python over register states."""
    registers = sorted(set(re.findall(r"[A-Za-z_][\w.\[\]]*", text)))
    expression = text
    for index, name in enumerate(sorted(registers, key=len, reverse=True)):
        expression = expression.replace(name, f"r[{registers.index(name)}]")
    expression = expression.replace("!", "~")
    return registers, expression


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="ECO 2 logic on the spare cells")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--cones", required=True, help="cones.json of the changed registers")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--netlist", required=True, help="the layout's Verilog")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--spares", required=True, help="the spare plan, spares.tsv")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=4, help="gates from a register searched for a leaf")
    parser.add_argument("--rounds", type=int, default=64, help="random rounds where leaves exceed --exhaustive")
    parser.add_argument("--exhaustive", type=int, default=24)
    parser.add_argument("--candidates", help="write the nets that may be tapped to this file and stop")
    parser.add_argument("--slack", help="setup slack at SS through each candidate net (net_slack.tcl)")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    leaves, patch_cells, drives, isolate, released = read_patch(args.patch)
    cones = json.load(open(args.cones))
    driven = sorted(ec.register_key(r) for r, _, _ in drives)
    if sorted(cones["changed"]) != driven or cones["added"]:
        raise Unusable(f"the patch drives {driven}, the cones changed {cones['changed']} and added {cones['added']}")

    cells = ec.read_liberty(args.lib)
    macros = ec.read_lef_pins(args.lef)
    sizes = read_lef_sizes(args.cell_lef + args.lef)
    layout = ec.Design(read_layout_netlist(args.netlist), cells, macros)
    new = ec.Design(ec.Netlist(args.new), cells, macros)
    print(f"layout netlist: {len(layout.net.cells)} cells")

    # Spares, free ones by type
    spare_plan = {}
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        name, master, cluster = line.split("\t")[:3]
        spare_plan[name] = (master, cluster)
    wanted = set()
    for name, (master, pins) in layout.net.cells.items():
        if name in spare_plan:
            wanted.update(pins.values())
    places, _ = read_def(args.def_file, set())

    def centre(inst):
        x, y, master = places[inst]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    # Free spares: every input on a tie net of the cluster, output open
    free = collections.defaultdict(list)
    for name, (master, cluster) in sorted(spare_plan.items()):
        cell = cells.get(master)
        if cell is None or cell["kind"] != "comb":
            continue
        pins = layout.net.cells[name][1]
        outs = [p for p in cell["out"] if p in pins and layout.loads.get(pins[p])]
        if outs:
            continue
        free[master].append(name)

    # ----------------------------------------------------------------------
    # Leaves by function
    # ----------------------------------------------------------------------

    leaf_nets = {}
    for leaf, text in leaves.items():
        registers, expression = leaf_function(text)
        insts = []
        for register in registers:
            inst = layout.registers.get(register)
            if inst is None:
                raise Unusable(f"leaf {leaf}: no register {register} in the layout")
            insts.append(inst)
        keys = [("reg", r) for r in registers]
        order = sorted(keys)
        pattern, mask = ec.exhaustive_leaves(order)
        values = [pattern("reg", r) for r in registers]
        target = eval(expression, {}, {"r": values}) & mask
        # nets within --depth gates of the registers' outputs
        found, seen, frontier = [], set(), []
        for inst in insts:
            frontier += [net for pin, net in layout.net.cells[inst][1].items() if pin in ("QN", "Q")]
        for _ in range(args.depth + 1):
            following = []
            for net in frontier:
                net = layout.resolve(net)
                if net in seen:
                    continue
                seen.add(net)
                support = ec.net_support(layout, cells, net)
                if support <= set(keys):
                    value = ec.Simulator(layout, cells, pattern, mask).net(net)
                    if value == target:
                        found.append(net)
                else:
                    continue
                for load, _pin in layout.loads.get(net, []):
                    master, pins = layout.net.cells[load]
                    cell = cells.get(master)
                    if cell and cell["kind"] == "comb":
                        following += [pins[p] for p in cell["out"] if p in pins]
            frontier = following
        if not found:
            raise Unusable(f"leaf {leaf} ({text}): no net of that function within {args.depth} gates")
        leaf_nets[leaf] = found
        wanted.update(found)

    # The driven registers' present D nets
    old_nets = {}
    for register, pin, _ in drives:
        inst = layout.registers[ec.register_key(register)] if ec.register_key(register) in layout.registers else None
        if inst is None:
            raise Unusable(f"no register {register} in the layout")
        old_nets[register] = layout.net.cells[inst][1][pin]
        wanted.add(old_nets[register])

    _, net_layers = read_def(args.def_file, wanted)

    def pin_points(net):
        points = []
        for inst, _pin in layout.loads.get(net, []) + ([layout.driver[net]] if net in layout.driver else []):
            if inst in places:
                points.append(centre(inst))
        return points

    candidates = {}
    for leaf, nets in leaf_nets.items():
        kept = [n for n in nets if not (net_layers.get(n, set()) & HELD - released.get(n, set()))]
        if not kept:
            raise Unusable(f"leaf {leaf}: every net of its function has wires on {sorted(HELD)}: {nets}")
        candidates[leaf] = [(n, pin_points(n)) for n in kept]

    if args.candidates:
        with open(args.candidates, "w") as out:
            out.write("# Nets that ECO 2 may tap, written by flow/eco2/spare_map.py\n")
            for net in sorted({n for nets in candidates.values() for n, _ in nets} | set(old_nets.values())):
                out.write(net + "\n")
        return 0

    # A leaf whose every net has less setup slack than the isolation margin
    # is taken through a spare buffer, so that the critical net sees one
    # pin and a short stub in place of the patch's wires.
    slack = {}
    if args.slack:
        for line in open(args.slack):
            if line.startswith("#") or not line.strip():
                continue
            name, setup, _hold = line.rstrip("\n").split("\t")
            slack[name] = None if setup == "none" else float(setup)
    isolated = []
    if isolate:
        if not args.slack:
            raise Unusable("the patch isolates taps by slack, and no --slack file was given")
        kinds, margin = isolate
        for leaf in leaves:
            values = {n: slack.get(n) for n, _ in candidates[leaf]}
            missing = [n for n, v in values.items() if n not in slack]
            if missing:
                raise Unusable(f"leaf {leaf}: no slack for {missing}")
            fine = [(n, p) for n, p in candidates[leaf] if values[n] is None or values[n] >= margin]
            if fine:
                candidates[leaf] = fine
                continue
            buffer = f"iso_{leaf}"
            isolated.append(leaf)
            patch_cells = [(c, k, {pin: (buffer if ref == leaf else ref) for pin, ref in pins.items()})
                           for c, k, pins in patch_cells]
            patch_cells.insert(0, (buffer, kinds, {"A": leaf, "Y": buffer}))

    # ----------------------------------------------------------------------
    # Spare assignment
    # ----------------------------------------------------------------------

    def masters_of(kind):
        kinds = kind if isinstance(kind, list) else [kind]
        options = sorted(m for m in free for k in kinds if m.startswith(k + "_ASAP7_75t_"))
        if not options:
            raise Unusable(f"no free spare of type {kind}")
        return options

    def master_of(kind):
        return masters_of(kind)[0]

    def spares_of(kind):
        return [spare for master in masters_of(kind) for spare in free[master]]

    outputs = {}
    for name, kind, pins in patch_cells:
        cell = cells[master_of(kind)]
        for pin, ref in pins.items():
            if pin in cell["out"]:
                outputs[ref] = name
            elif pin not in cell["in"]:
                raise Unusable(f"{name}: {kind} has no pin {pin}")
    drive_of = {ref: (register, pin) for register, pin, ref in drives}
    flop_points = {register: centre(layout.registers[ec.register_key(register)]) for register, _, _ in drives}

    def fixed_points(ref, near):
        """Where a net of the patch meets the layout, nearest to a point."""
        if ref in leaves:
            best = None
            for net, points in candidates[ref]:
                for point in points:
                    distance = abs(point[0] - near[0]) + abs(point[1] - near[1])
                    if best is None or distance < best[0]:
                        best = (distance, net, point)
            return [best[2]], best[1]
        if ref == "old":
            register = drives[0][0]
            net = old_nets[register]
            driver = layout.driver.get(net)
            return [centre(driver[0]) if driver else flop_points[register]], net
        points = []
        if ref in drive_of:
            points.append(flop_points[drive_of[ref][0]])
        return points, None

    position = {}
    chosen = {}

    # The cost is the wire length of the patch's nets (half perimeter) plus
    # PATH_WEIGHT times the runs from every tap to the register, so that no
    # chain of gates doubles back across the die.
    inputs_of = {name: [ref for pin, ref in pins.items() if outputs.get(ref) != name]
                 for name, _, pins in patch_cells}
    refs = sorted({ref for _, _, pins in patch_cells for ref in pins.values()})
    members = {ref: [c for c, _, p in patch_cells if ref in p.values()] for ref in refs}

    def total_cost():
        wire = 0.0
        for ref in refs:
            xs = [position[c][0] for c in members[ref]]
            ys = [position[c][1] for c in members[ref]]
            near = (sum(xs) / len(xs), sum(ys) / len(ys))
            fixed, _ = fixed_points(ref, near)
            xs += [f[0] for f in fixed]
            ys += [f[1] for f in fixed]
            wire += (max(xs) - min(xs)) + (max(ys) - min(ys))
        down = {}

        def to_register(name):
            # the longest run from this cell's output to the register
            if name in down:
                return down[name]
            here, best = position[name], 0.0
            out_ref = next(ref for ref in members if outputs.get(ref) == name)
            if out_ref in drive_of:
                end = flop_points[drive_of[out_ref][0]]
                best = abs(end[0] - here[0]) + abs(end[1] - here[1])
            for consumer in members[out_ref]:
                if consumer != name:
                    there = position[consumer]
                    best = max(best, abs(there[0] - here[0]) + abs(there[1] - here[1]) + to_register(consumer))
            down[name] = best
            return best
        path = 0.0
        for name in position:
            for ref in inputs_of[name]:
                if ref in outputs:
                    continue
                fixed, _ = fixed_points(ref, position[name])
                run = sum(abs(f[0] - position[name][0]) + abs(f[1] - position[name][1]) for f in fixed[:1])
                path += run + to_register(name)
        return wire + PATH_WEIGHT * path

    taken = {}
    fixed_cells = set()
    # An isolating buffer stands at the free spare nearest to its net
    for name, kind, pins in patch_cells:
        if not name.startswith("iso_"):
            continue
        points = [p for _, pts in candidates[pins["A"]] for p in pts]
        best = min((s for s in spares_of(kind) if s not in taken),
                   key=lambda s: (min(abs(centre(s)[0] - x) + abs(centre(s)[1] - y) for x, y in points), s))
        taken[best] = name
        chosen[name] = best
        position[name] = centre(best)
        fixed_cells.add(name)
    # first pass: in order of the patch file, nearest free spare to what is
    # placed already
    for name, kind, pins in patch_cells:
        if name in fixed_cells:
            continue
        points = []
        for ref in pins.values():
            points += [position[c] for c in members[ref] if c in position and c != name]
            if ref in leaves or ref == "old" or ref in drive_of:
                points += fixed_points(ref, points[0] if points else flop_points[drives[0][0]])[0]
        if not points:
            points = [flop_points[drives[0][0]]]
        def spread(spare):
            x, y = centre(spare)
            return sum(abs(x - px) + abs(y - py) for px, py in points)
        best = min((s for s in spares_of(kind) if s not in taken), key=lambda s: (spread(s), s))
        taken[best] = name
        chosen[name] = best
        position[name] = centre(best)
    # improvement: move or swap while the total shrinks
    current = total_cost()
    for _ in range(30):
        changed = False
        for name, kind, pins in patch_cells:
            if name in fixed_cells:
                continue
            for spare in spares_of(kind):
                here = chosen[name]
                if spare == here or taken.get(spare) in fixed_cells:
                    continue
                other = taken.get(spare)
                position[name] = centre(spare)
                if other:
                    position[other] = centre(here)
                value = total_cost()
                if value < current - 1e-6:
                    current = value
                    if other:
                        chosen[other], taken[here] = here, other
                    else:
                        del taken[here]
                    chosen[name], taken[spare] = spare, name
                    changed = True
                else:
                    position[name] = centre(here)
                    if other:
                        position[other] = centre(spare)
        if not changed:
            break
    print(f"spare assignment: cost {current:.1f} (wire plus {PATH_WEIGHT} times the runs to the register)")

    # ----------------------------------------------------------------------
    # Connections
    # ----------------------------------------------------------------------

    net_of = {}       # patch ref -> layout net name
    for ref in outputs:
        net_of[ref] = f"eco2_{ref}"
    edits = []        # (inst, pin, net)
    taps = {}
    for name, kind, pins in patch_cells:
        spare = chosen[name]
        for pin, ref in sorted(pins.items()):
            if ref in outputs:
                net = net_of[ref]
            elif ref in leaves:
                _, net = fixed_points(ref, position[name])
                taps.setdefault(ref, set()).add(net)
            elif ref == "old":
                net = old_nets[drives[0][0]]
            else:
                raise Unusable(f"{name}/{pin}: {ref} is neither a leaf, a cell output nor old")
            edits.append((spare, pin, net))
    for register, pin, ref in drives:
        edits.append((layout.registers[ec.register_key(register)], pin, net_of[ref]))

    # Apply to a copy of the netlist and find freed cells
    patched = ec.Netlist.__new__(ec.Netlist)
    patched.inputs, patched.outputs, patched.assigns = layout.net.inputs, layout.net.outputs, layout.net.assigns
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in layout.net.cells.items()}
    before = {}
    for inst, pin, net in edits:
        before[(inst, pin)] = patched.cells[inst][1].get(pin)
        patched.cells[inst][1][pin] = net
    # A cell whose output nets lose every load is freed: its output is cut
    # and its inputs stay on their nets.
    result = ec.Design(patched, cells, macros)
    freed = []
    for net in sorted({n for n in before.values() if n}):
        if result.loads.get(net) or net in patched.outputs or net not in layout.driver:
            continue
        inst, pin = layout.driver[net]
        if inst not in spare_plan and (inst, [pin]) not in freed:
            freed.append((inst, [pin]))
    for name, outs in freed:
        for pin in outs:
            del patched.cells[name][1][pin]
    result = ec.Design(patched, cells, macros)

    # ----------------------------------------------------------------------
    # Proof: each driven register's D against the patched synthesis
    # ----------------------------------------------------------------------

    proof = []
    for register, pin, _ in drives:
        key = ec.register_key(register)
        mine = result.net.cells[result.registers[key]][1][pin]
        theirs = new.net.cells[new.registers[key]][1][pin]
        support = sorted(ec.net_support(result, cells, mine) | ec.net_support(new, cells, theirs))
        if len(support) <= args.exhaustive:
            pattern, mask = ec.exhaustive_leaves(support)
            equal = ec.Simulator(result, cells, pattern, mask).net(mine) == ec.Simulator(new, cells, pattern, mask).net(theirs)
            how = f"every value of its {len(support)} leaves"
        else:
            equal = all(ec.Simulator(result, cells, ec.random_leaves(r)).net(mine)
                        == ec.Simulator(new, cells, ec.random_leaves(r)).net(theirs) for r in range(args.rounds))
            how = f"{args.rounds * ec.WORDS} random vectors over {len(support)} leaves"
        proof.append((register, pin, equal, how, [name for _, name in support]))

    # ----------------------------------------------------------------------
    # Reports
    # ----------------------------------------------------------------------

    changed_nets = set()
    for inst, pin, net in edits:
        changed_nets.add(net)
        if before[(inst, pin)]:
            changed_nets.add(before[(inst, pin)])
    for name, outs in freed:
        for pin in outs:
            changed_nets.add(layout.net.cells[name][1][pin])
    existing = sorted(n for n in changed_nets if n in layout.driver or n in layout.loads)
    _, touched_layers = read_def(args.def_file, set(existing))

    with open(os.path.join(args.out, "edits.tcl"), "w") as out:
        out.write("# ECO 2 connections, written by flow/eco2/spare_map.py\n")
        for ref in sorted(net_of.values()):
            out.write(f"eco2_net {ref}\n")
        for inst, pin, net in edits:
            out.write(f"eco2_connect {{{inst}}} {pin} {{{net}}}\n")
        for name, outs in freed:
            for pin in outs:
                out.write(f"eco2_cut {{{name}}} {pin}\n")
        for net in existing:
            out.write(f"eco2_reroute {{{net}}}\n")

    with open(os.path.join(args.out, "changed_nets.txt"), "w") as out:
        out.write("# Nets whose pins ECO 2 changes, written by flow/eco2/spare_map.py\n")
        for net in sorted(changed_nets):
            kind = "existing" if net in existing else "new"
            layers = ",".join(sorted(touched_layers.get(net, []))) or "-"
            out.write(f"{net}\t{kind}\t{layers}\n")

    with open(os.path.join(args.out, "used_spares.tsv"), "w") as out:
        out.write("# Spares that ECO 2 uses and their connections, written by flow/eco2/spare_map.py\n")
        out.write("# cell\tmaster\tcluster\tpin\tnet\n")
        for inst, pin, net in edits:
            if inst in spare_plan:
                master, cluster = spare_plan[inst]
                out.write(f"{inst}\t{master}\t{cluster}\t{pin}\t{net}\n")

    rows = []
    for name, kind, pins in patch_cells:
        spare = chosen[name]
        master, cluster = spare_plan[spare]
        x, y = position[name]
        out_ref = next(ref for pin, ref in pins.items() if outputs.get(ref) == name)
        sinks = [position[c] for c, _, p in patch_cells if c != name and out_ref in p.values()]
        if out_ref in drive_of:
            sinks.append(flop_points[drive_of[out_ref][0]])
        far = max(abs(sx - x) + abs(sy - y) for sx, sy in sinks)
        rows.append((name, spare, master, cluster, x, y, far))

    summary = {
        "cells": len(patch_cells),
        "by_type": dict(collections.Counter(spare_plan[chosen[n]][0] for n, _, _ in patch_cells)),
        "by_cluster": dict(collections.Counter(spare_plan[chosen[n]][1] for n, _, _ in patch_cells)),
        "taps": {leaf: sorted(nets) for leaf, nets in taps.items()},
        "freed": [name for name, _ in freed],
        "isolated": isolated,
        "changed_nets": len(changed_nets),
        "existing_nets": existing,
        "existing_layers": {n: sorted(touched_layers.get(n, [])) for n in existing},
        "proof": [{"register": r, "pin": p, "equal": e, "over": h} for r, p, e, h, _ in proof],
        "mapping": [{"cell": r[0], "spare": r[1], "master": r[2], "cluster": r[3],
                     "x": round(r[4], 2), "y": round(r[5], 2), "farthest_load_um": round(r[6], 2)} for r in rows],
    }
    json.dump(summary, open(os.path.join(args.out, "mapping.json"), "w"), indent=1)

    with open(os.path.join(args.out, "mapping.txt"), "w") as out:
        out.write("ECO 2 mapping onto the spare cells, written by flow/eco2/spare_map.py\n\n")
        out.write(f"{'patch cell':<12} {'spare':<22} {'master':<22} {'cluster':<18} {'x':>7} {'y':>7} {'to loads':>9}\n")
        for name, spare, master, cluster, x, y, far in rows:
            out.write(f"{name:<12} {spare:<22} {master:<22} {cluster:<18} {x:7.2f} {y:7.2f} {far:8.2f}u\n")
        out.write("\nLeaves taken from the layout (net, its wire layers):\n")
        for leaf in leaves:
            for net in sorted(taps.get(leaf, [])):
                layers = ",".join(sorted(net_layers.get(net, []))) or "-"
                margin = f", setup slack {slack[net]:.1f} ps at SS" if slack.get(net) is not None else ""
                through = " through a spare buffer" if leaf in isolated else ""
                out.write(f"  {leaf:<6} {leaves[leaf]:<58} {net} ({layers}{margin}){through}\n")
        out.write(f"\nExisting nets whose pins change: {len(existing)}\n")
        for net in existing:
            out.write(f"  {net} ({','.join(sorted(touched_layers.get(net, []))) or '-'})\n")
        out.write(f"New nets: {len(net_of)}\n")
        out.write(f"Cells freed (output cut): {len(freed)}\n")
        for name, _ in freed:
            out.write(f"  {name}\n")
        for register, pin, equal, how, support in proof:
            verdict = "EQUAL" if equal else "DIFFERENT"
            out.write(f"\n{register}/{pin} against the patched synthesis over {how}: {verdict}\n")
    print(open(os.path.join(args.out, "mapping.txt")).read())
    if not all(equal for _, _, equal, _, _ in proof):
        print("SPARE MAP FAIL: the mapped logic differs from the patched synthesis")
        return 1
    held = [n for n in existing if touched_layers.get(n, set()) & HELD - released.get(n, set())]
    if held:
        print(f"SPARE MAP FAIL: changed nets with wires on {sorted(HELD)}: {held}")
        return 1
    print("SPARE MAP PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unusable as error:
        print(f"SPARE MAP FAIL: {error}")
        sys.exit(1)
