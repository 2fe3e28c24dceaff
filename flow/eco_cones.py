#!/usr/bin/env python3
# --------------------------------------------------------------------------
# eco_cones.py   The fan-in cones that a functional change adds to a layout
# --------------------------------------------------------------------------
#
# Compares the synthesized netlist of the released RTL with that of the
# patched RTL, register by register, and writes the edits that carry the
# changed registers' fan-in cones into the released database.
#
# A register's next state is its D input where its clock gate is open and
# its own state where it is shut. Both netlists are simulated from the
# same random register states, macro outputs and input ports, and a
# register whose next state differs in any of the vectors is changed. A
# register that only the patched netlist has is new. The comparison
# selects the cones; the equivalence checks of the final netlist prove
# the result.
#
# Registers keep their names across syntheses, apart from the suffix that
# names the kind of flop (err_valid_q$_SDFFE_PP0P_). Gate and net names do
# not match, so each changed cone is copied whole from the patched
# netlist, down to register outputs, macro outputs, input ports and ties.
#
# Edits (a Tcl file for flow/eco_patch.tcl):
#   eco_cell NAME MASTER {PIN REF ...}   a new gate; REF is net:NAME for a
#                                        new net, q:INST:PIN for an output of
#                                        a kept cell, port:NAME, tie:0/1
#   eco_flop NAME MASTER NEAR            a new register, placed near NEAR
#   eco_drive INST PIN REF               a kept cell's input driven anew
#   eco_clock INST NEAR                  a register moved to the ungated
#                                        clock leaf of NEAR
# --------------------------------------------------------------------------

import argparse
import collections
import gzip
import json
import random
import re
import sys

WORDS = 64
MASK = (1 << WORDS) - 1


# --------------------------------------------------------------------------
# Cell functions from Liberty
# --------------------------------------------------------------------------

def read_liberty(paths):
    """Cell -> {'in': [pins], 'out': {pin: python expression}, 'kind'}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"in": [], "out": {}, "kind": "comb"}
            if re.search(r"\bff\s*\(", body):
                cell["kind"] = "ff"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "icg"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["in"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["out"][pin.group(1)] = python_expr(function.group(1)) if function else None
            cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty group")


def python_expr(function):
    expr = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expr = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expr)
    return compile(expr.strip(), function, "eval")


def read_lef_pins(paths):
    """Macro -> {pin base name: direction}."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {}
            elif name and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif name and pin and words[0] == "DIRECTION":
                macros[name][pin] = words[1].lower()
    return macros


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs, self.outputs = set(), set()
        for kind, width, names in re.findall(r"\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.assigns = {}
        for left, right in re.findall(r"\n\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text):
            self.assigns[net_name(left)] = net_name(right)
        self.cells = {}
        for master, name, body in re.findall(r"\n  (\w+) (\\\S+|[\w$]+)\s*\((.*?)\n  \);", text, re.S):
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body.strip(), re.S):
                value = value.strip()
                if value.startswith("{"):
                    bits = [net_name(b) for b in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif value:
                    pins[pin] = net_name(value)
            self.cells[unescape(name)] = (master, pins)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    """A register's name without the suffix of its flop kind."""
    return re.sub(r"\$_\w+_$", "", name)


class Design:
    """A netlist with its drivers, registers and clock gates."""

    def __init__(self, netlist, cells, macros):
        self.net = netlist
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = {}
        self.gates = {}
        for name, (master, pins) in netlist.cells.items():
            if master in cells:
                outs = set(cells[master]["out"])
                kind = cells[master]["kind"]
            elif master in macros:
                outs = {p for p in pins if macros[master].get(re.sub(r"\[\d+\]$", "", p)) == "output"}
                kind = "macro"
            else:
                raise SystemExit(f"eco_cones: no Liberty or LEF for {master} ({name})")
            for pin, net in pins.items():
                if pin in outs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if kind == "ff":
                key = register_key(name)
                if key in self.registers:
                    raise SystemExit(f"eco_cones: two registers named {key}")
                self.registers[key] = name
            elif kind == "icg":
                self.gates[pins["GCLK"]] = name

    def resolve(self, net):
        seen = 0
        while net in self.net.assigns and net not in self.driver:
            net = self.net.assigns[net]
            seen += 1
            if seen > 100:
                raise SystemExit(f"eco_cones: assign loop at {net}")
        return net

    def clock_gate(self, register):
        """The clock gate in front of a register, or None for the root."""
        clock = self.resolve(self.net.cells[register][1]["CLK"])
        return self.gates.get(clock)

    def clock_root(self, register):
        """The clock net ahead of every clock gate in front of a register."""
        clock = self.resolve(self.net.cells[register][1]["CLK"])
        seen = 0
        while clock in self.gates:
            clock = self.resolve(self.net.cells[self.gates[clock]][1]["CLK"])
            seen += 1
            if seen > 10:
                raise SystemExit(f"eco_cones: clock gate loop in front of {register}")
        return clock


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

class Simulator:
    def __init__(self, design, cells, leaves, mask=MASK):
        self.d = design
        self.cells = cells
        self.leaves = leaves
        self.mask = mask
        self.values = {}

    def net(self, net):
        net = self.d.resolve(net)
        if net in self.values:
            return self.values[net]
        if re.fullmatch(r"\d+'b[01]", net):
            return self.mask if net.endswith("1") else 0
        if net in self.d.net.inputs:
            value = self.leaves("port", net)
        elif net in self.d.driver:
            inst, pin = self.d.driver[net]
            master, pins = self.d.net.cells[inst]
            cell = self.cells.get(master)
            if cell is None:
                value = self.leaves("macro", f"{inst}/{pin}")
            elif cell["kind"] == "ff":
                state = self.leaves("reg", register_key(inst))
                value = state ^ self.mask if pin == "QN" else state
            elif cell["kind"] == "icg":
                raise SystemExit(f"eco_cones: clock gate output {net} reaches data")
            else:
                value = self.evaluate(inst, master, pins, cell, pin)
        else:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        self.values[net] = value
        return value

    def evaluate(self, inst, master, pins, cell, pin):
        if cell["out"][pin] is None:
            raise SystemExit(f"eco_cones: {master} has no function for {pin}")
        inputs = {p: self.net(pins[p]) for p in cell["in"] if p in pins}
        return eval(cell["out"][pin], {}, {"v": inputs}) & self.mask

    def next_state(self, register):
        master, pins = self.d.net.cells[register]
        data = self.net(pins["D"])
        gate = self.d.clock_gate(register)
        if gate is None:
            return data
        state = self.leaves("reg", register_key(register))
        gpins = self.d.net.cells[gate][1]
        enable = self.net(gpins["ENA"])
        if "SE" in gpins:
            enable |= self.net(gpins["SE"])
        return (enable & data) | (~enable & state & self.mask)


# Each leaf draws its bits with a density of its own, so that wide ANDs and
# ORs (a clear with no bank reporting an error, say) are reached too.
DENSITIES = (0.5, 0.5, 0.125, 0.875, 0.03, 0.97)


def random_leaves(seed):
    table = {}

    def leaf(kind, name):
        key = (kind, name)
        if key not in table:
            draw = random.Random(f"{seed}:{kind}:{name}")
            density = draw.choice(DENSITIES)
            value = 0
            for bit in range(WORDS):
                if draw.random() < density:
                    value |= 1 << bit
            table[key] = value
        return table[key]
    return leaf


def support(design, cells, register):
    """The leaves that a register's next state reads."""
    leaves, seen = set(), set()
    pins = design.net.cells[register][1]
    todo = [pins["D"]]
    gate = design.clock_gate(register)
    if gate is not None:
        leaves.add(("reg", register_key(register)))
        gate_pins = design.net.cells[gate][1]
        todo += [gate_pins[p] for p in ("ENA", "SE") if p in gate_pins]
    while todo:
        net = design.resolve(todo.pop())
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'b[01]", net):
            continue
        if net in design.net.inputs:
            leaves.add(("port", net))
            continue
        inst, pin = design.driver[net]
        master, inst_pins = design.net.cells[inst]
        cell = cells.get(master)
        if cell is None:
            leaves.add(("macro", f"{inst}/{pin}"))
        elif cell["kind"] == "ff":
            leaves.add(("reg", register_key(inst)))
        elif cell["kind"] == "comb":
            todo += [inst_pins[p] for p in cell["in"] if p in inst_pins]
    return leaves


def net_support(design, cells, net):
    """The leaves that one net reads."""
    leaves, seen, todo = set(), set(), [net]
    while todo:
        net = design.resolve(todo.pop())
        if net in seen or re.fullmatch(r"\d+'b[01]", net):
            continue
        seen.add(net)
        if net in design.net.inputs:
            leaves.add(("port", net))
            continue
        inst, pin = design.driver[net]
        master, inst_pins = design.net.cells[inst]
        cell = cells.get(master)
        if cell is None:
            leaves.add(("macro", f"{inst}/{pin}"))
        elif cell["kind"] == "ff":
            leaves.add(("reg", register_key(inst)))
        elif cell["kind"] == "comb":
            todo += [inst_pins[p] for p in cell["in"] if p in inst_pins]
    return leaves


def same_function(old, new, cells, old_net, new_net, args):
    """Whether two nets agree over every value of their leaves, or over
    the random vectors where they have too many."""
    order = sorted(net_support(old, cells, old_net) | net_support(new, cells, new_net))
    if len(order) <= args.exhaustive:
        leaves, mask = exhaustive_leaves(order)
        return (Simulator(old, cells, leaves, mask).net(old_net)
                == Simulator(new, cells, leaves, mask).net(new_net))
    for round_index in range(args.rounds):
        leaves = random_leaves(round_index)
        if Simulator(old, cells, leaves).net(old_net) != Simulator(new, cells, leaves).net(new_net):
            return False
    return True


def exhaustive_leaves(order):
    """Truth-table patterns over every value of the leaves in order."""
    width = 1 << len(order)
    mask = (1 << width) - 1
    table = {}
    for index, key in enumerate(order):
        half = 1 << index
        period = ((1 << half) - 1) << half
        table[key] = period * (mask // ((1 << (2 * half)) - 1))

    def leaf(kind, name):
        return table[(kind, name)]
    return leaf, mask


# --------------------------------------------------------------------------
# Cones
# --------------------------------------------------------------------------

def cone(design, cells, net, old, added, gates, refs):
    """Reference for a net of the patched netlist, adding its gates."""
    net = design.resolve(net)
    if net in refs:
        return refs[net]
    if re.fullmatch(r"\d+'b[01]", net):
        ref = "tie:" + net[-1]
    elif net in design.net.inputs:
        ref = "port:" + net
    else:
        inst, pin = design.driver[net]
        master, pins = design.net.cells[inst]
        cell = cells.get(master)
        if cell is None:
            ref = f"q:{inst}:{pin}"
        elif cell["kind"] == "ff":
            key = register_key(inst)
            if key in old.registers:
                ref = f"q:{old.registers[key]}:{pin}"
            else:
                ref = f"q:{added[key]}:{pin}"
        else:
            name = f"eco1_g{len(gates)}"
            ref = f"net:eco1_n{len(gates)}"
            refs[net] = ref
            gates.append(None)
            index = len(gates) - 1
            connections = {p: cone(design, cells, pins[p], old, added, gates, refs)
                           for p in cell["in"] if p in pins}
            connections[pin] = ref
            for other, other_net in pins.items():
                if other in cell["out"] and other != pin:
                    # a second output of the gate: its own net
                    connections[other] = f"net:eco1_n{index}_{other}"
                    refs[design.resolve(other_net)] = connections[other]
            gates[index] = (name, master, connections)
    refs[net] = ref
    return ref


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--rounds", type=int, default=32)
    parser.add_argument("--exhaustive", type=int, default=18, help="most leaves compared over all values")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    macros = read_lef_pins(args.lef)
    old = Design(Netlist(args.old), cells, macros)
    new = Design(Netlist(args.new), cells, macros)

    common = sorted(set(old.registers) & set(new.registers))
    added_keys = sorted(set(new.registers) - set(old.registers))
    removed_keys = sorted(set(old.registers) - set(new.registers))

    # Registers with few leaves are compared over every value of them
    changed, exhaustive = set(), set()
    for key in common:
        order = sorted(support(old, cells, old.registers[key]) | support(new, cells, new.registers[key]))
        if len(order) > args.exhaustive:
            continue
        exhaustive.add(key)
        leaves, mask = exhaustive_leaves(order)
        if (Simulator(old, cells, leaves, mask).next_state(old.registers[key])
                != Simulator(new, cells, leaves, mask).next_state(new.registers[key])):
            changed.add(key)

    for round_index in range(args.rounds):
        leaves = random_leaves(round_index)
        sim_old = Simulator(old, cells, leaves)
        sim_new = Simulator(new, cells, leaves)
        for key in common:
            if key in changed or key in exhaustive:
                continue
            if sim_old.next_state(old.registers[key]) != sim_new.next_state(new.registers[key]):
                changed.add(key)
        # ports
        for port in sorted(new.net.outputs):
            if sim_old.net(port) != sim_new.net(port):
                changed.add("port:" + port)

    if removed_keys:
        raise SystemExit(f"eco_cones: registers removed by the patch: {removed_keys}")
    changed_ports = sorted(k for k in changed if k.startswith("port:"))
    if changed_ports:
        raise SystemExit(f"eco_cones: output ports whose function changed: {changed_ports}")
    changed = sorted(changed)

    # Names of new registers in the database: their patched names
    added = {key: new.registers[key] for key in added_keys}

    gates, refs, drives, clocks, flops = [], {}, [], [], []

    # Clock gates: a gate whose registers all changed and now share one
    # new enable takes that enable's cone.
    # A gate whose enable keeps its function stays as it is.
    gate_enables = {}
    both = [k for k in changed
            if old.clock_gate(old.registers[k]) and new.clock_gate(new.registers[k])]
    same_enable = set(both)
    for round_index in range(args.rounds):
        leaves = random_leaves(round_index)
        sim_old = Simulator(old, cells, leaves)
        sim_new = Simulator(new, cells, leaves)
        for key in both:
            old_pins = old.net.cells[old.clock_gate(old.registers[key])][1]
            new_pins = new.net.cells[new.clock_gate(new.registers[key])][1]
            if sim_old.net(old_pins["ENA"]) != sim_new.net(new_pins["ENA"]):
                same_enable.discard(key)
    for key in changed:
        old_gate = old.clock_gate(old.registers[key])
        new_gate = new.clock_gate(new.registers[key])
        if new_gate is None:
            if old_gate is not None:
                clocks.append((old.registers[key], None))
            continue
        if old_gate is None:
            raise SystemExit(f"eco_cones: {key} gains a clock gate; not handled")
        if key in same_enable:
            continue
        enable = new.resolve(new.net.cells[new_gate][1]["ENA"])
        gate_enables.setdefault(old_gate, set()).add(enable)
    for old_gate, enables in sorted(gate_enables.items()):
        if len(enables) != 1:
            raise SystemExit(f"eco_cones: {old_gate} would need {len(enables)} enables")
        members = [k for k, n in old.registers.items() if old.clock_gate(n) == old_gate]
        unchanged = [k for k in members if k not in changed]
        if unchanged:
            raise SystemExit(f"eco_cones: {old_gate} also clocks unchanged {unchanged[:4]}")
        ref = cone(new, cells, next(iter(enables)), old, added, gates, refs)
        drives.append((old_gate, "ENA", ref))

    # A changed register whose D input keeps its function changed only in
    # its clock gate or clock, and keeps its D cone.
    same_data = set()
    for key in changed:
        old_d = old.net.cells[old.registers[key]][1]["D"]
        new_d = new.net.cells[new.registers[key]][1]["D"]
        if same_function(old, new, cells, old_d, new_d, args):
            same_data.add(key)
    for key in changed:
        if key in same_data:
            continue
        register = old.registers[key]
        ref = cone(new, cells, new.net.cells[new.registers[key]][1]["D"], old, added, gates, refs)
        drives.append((register, "D", ref))

    for key in added_keys:
        register = new.registers[key]
        master, pins = new.net.cells[register]
        if new.clock_gate(register) is not None:
            raise SystemExit(f"eco_cones: new register {key} behind a clock gate; not handled")
        # placed and clocked beside an ungated changed register of its
        # module on the same clock
        near = next((old.registers[k] for k in changed
                     if k.rsplit(".", 1)[0] == key.rsplit(".", 1)[0]
                     and new.clock_gate(new.registers[k]) is None
                     and new.clock_root(new.registers[k]) == new.clock_root(register)), None)
        if near is None:
            raise SystemExit(f"eco_cones: no ungated changed register beside {key}")
        flops.append((register, master, near))
        ref = cone(new, cells, pins["D"], old, added, gates, refs)
        drives.append((register, "D", ref))

    with open(args.edits, "w") as out:
        out.write("# Edits of ECO 1, written by flow/eco_cones.py\n")
        for register, master, near in flops:
            out.write(f"eco_flop {{{register}}} {master} {{{near}}}\n")
        for name, master, connections in gates:
            pins = " ".join(f"{p} {{{r}}}" for p, r in sorted(connections.items()))
            out.write(f"eco_cell {name} {master} {{{pins}}}\n")
        for inst, pin, ref in drives:
            out.write(f"eco_drive {{{inst}}} {pin} {{{ref}}}\n")
        # A register that loses its clock gate takes the clock leaf of an
        # ungated changed register on the same clock, of its own module
        # where there is one
        for register, _ in clocks:
            module = register_key(register).rsplit(".", 1)[0]
            ungated = [old.registers[k] for k in changed
                       if old.clock_gate(old.registers[k]) is None
                       and old.clock_root(old.registers[k]) == old.clock_root(register)]
            ungated.sort(key=lambda name: register_key(name).rsplit(".", 1)[0] != module)
            if not ungated:
                raise SystemExit(f"eco_cones: no ungated register on the clock of {register} to take its leaf from")
            out.write(f"eco_clock {{{register}}} {{{ungated[0]}}}\n")

    masters = collections.Counter(master for _, master, _ in gates)
    cone_nets = len({ref for _, _, connections in gates for ref in connections.values()}
                    | {ref for _, _, ref in drives})

    # Gates of the released cones that the drives replace: what the sweep
    # can remove at most
    old_gates, todo = set(), []
    for inst, pin, _ in drives:
        if inst in old.net.cells:
            todo.append(old.net.cells[inst][1][pin])
    while todo:
        net = old.resolve(todo.pop())
        if net not in old.driver:
            continue
        inst, _ = old.driver[net]
        master, pins = old.net.cells[inst]
        cell = cells.get(master)
        if cell is None or cell["kind"] != "comb" or inst in old_gates:
            continue
        old_gates.add(inst)
        todo += [pins[p] for p in cell["in"] if p in pins]
    summary = {
        "registers_compared": len(common),
        "vectors": args.rounds * WORDS,
        "exhaustive": len(exhaustive),
        "exhaustive_leaves": args.exhaustive,
        "changed": changed,
        "added": added_keys,
        "clock_gates_changed": sorted(gate_enables),
        "moved_to_root_clock": [r for r, _ in clocks],
        "same_data": sorted(same_data),
        "cone_gates": len(gates),
        "cone_nets": cone_nets,
        "released_cone_gates": len(old_gates),
        "cone_masters": dict(sorted(masters.items())),
    }
    json.dump(summary, open(args.json, "w"), indent=1)
    with open(args.report, "w") as out:
        out.write("ECO 1 cones, written by flow/eco_cones.py\n\n")
        out.write(f"{len(common)} registers compared: {len(exhaustive)} over every value of at most "
                  f"{args.exhaustive} leaves, the rest over {args.rounds * WORDS} random vectors\n")
        out.write(f"changed next state: {len(changed)}\n")
        for key in changed:
            out.write(f"  {key}\n")
        out.write(f"new registers: {len(added_keys)}\n")
        for key in added_keys:
            out.write(f"  {key}\n")
        out.write(f"changed registers whose D input keeps its function: {len(same_data)}\n")
        for key in sorted(same_data):
            out.write(f"  {key}\n")
        out.write(f"clock gates with a new enable: {len(gate_enables)}\n")
        for gate in sorted(gate_enables):
            out.write(f"  {gate}\n")
        out.write(f"registers moved to the ungated clock: {len(clocks)}\n")
        for register, _ in clocks:
            out.write(f"  {register}\n")
        out.write(f"nets that the new cells and drives touch: {cone_nets}\n")
        out.write(f"gates in the released cones of the inputs driven anew: {len(old_gates)}\n")
        out.write(f"cone gates to add: {len(gates)}\n")
        for master, number in sorted(masters.items()):
            out.write(f"  {master} {number}\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
