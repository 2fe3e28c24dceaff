#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# asm.py  Assembler of the handler microcode
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

STORE_SIZE = 512
TABLE_SIZE = 256
OFFSETS = 7

# Slot fields: name, low bit, width
FIELDS = {
    "op":   (59, 5),
    "end":  (58, 1),
    "rd":   (56, 2),
    "sa":   (53, 3),
    "sb":   (50, 3),
    "pa":   (44, 6),
    "pb":   (38, 6),
    "len":  (32, 6),
    "imm":  (16, 16),
    "func": (0, 16),
}

OPS = {
    "nop": 0, "ext": 1, "ins": 2, "mask": 3, "logic": 4, "low": 5, "cnt": 6,
    "br": 7, "drd": 8, "dwr": 9, "send": 10, "mrd": 11, "mwr": 12,
}

# Operations that write rd
WRITERS = {"ext", "ins", "mask", "logic", "low", "cnt", "drd"}

SOURCES = {"r0": 0, "r1": 1, "r2": 2, "r3": 3, "hl": 4, "hh": 5, "cx": 6, "imm": 7}

MESSAGES = {
    "GETS": 0x01, "GETM": 0x02, "PUTM": 0x43,
    "FWD_GETS": 0x10, "FWD_GETM": 0x11, "INV": 0x12, "RECALL": 0x13,
    "OWN_DATA_S": 0xC1, "OWN_DATA_M": 0xC2, "INV_ACK": 0x83, "RECALL_DATA": 0xC4,
    "DATA_S": 0xD0, "DATA_M": 0xD1, "RETRY": 0x92, "WB_ACK": 0x93, "ERROR": 0x94,
}

STATES = {"invalid": 0, "shared": 1, "owned": 2, "busy": 3}

# Options that set func bits, by operation
FLAGS = {
    "mask":  {"one": 0, "field": 1},
    "logic": {"and": 0, "or": 1, "andn": 2, "xor": 3},
    "low":   {"index": 0, "clear": 1},
}
OWNER = {"b": 0, "core": 1, "zero": 3}
SHARERS = {"b": 0, "smask": 1, "ones": 2, "zero": 3}
DESTINATION = {"src": 0, "core": 1, "stop": 2, "req": 3}
REQUESTER = {"zero": 0, "src": 1, "req": 2, "node": 3}
CONDITION = {"always": 0, "eq": 1, "ne": 2}

# Jump-table entry bits
J_VALID = 1 << 9
J_ALLOC = 1 << 10
J_NOPF = 1 << 11
J_DROP = 12


class AsmError(Exception):
    pass


def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise AsmError(f"'{text}' is not a number")


# ---------------------------------------------------------------------------
# Slots
# ---------------------------------------------------------------------------

class Slot:
    def __init__(self, op, line):
        self.op = op
        self.line = line
        self.values = {"op": OPS[op]}
        self.func = 0
        self.func_named = False
        self.target = None
        self.target_address = None
        self.cond = None
        self.options = set()
        self.imm_mask = 0

    def set(self, field, value):
        low, width = FIELDS[field]
        if field in self.values and self.values[field] != value:
            raise AsmError(f"{field} is given twice")
        if not 0 <= value < (1 << width):
            raise AsmError(f"{field}={value} does not fit in {width} bits")
        self.values[field] = value

    def add_func(self, value):
        self.func |= value
        self.func_named = True

    def writes(self):
        return self.op in WRITERS

    def field(self, name):
        if name == "func" and self.func_named:
            return self.func
        return self.values.get(name, 0)

    def closes(self):
        return self.op == "dwr" and bool(self.field("func") >> 9 & 1)

    def class0_send(self):
        return self.op == "send" and not self.field("imm") >> 7 & 1

    def word(self):
        values = dict(self.values)
        if self.func_named:
            if "func" in values:
                raise AsmError("func is given both raw and by name")
            values["func"] = self.func
        word = 0
        for field, value in values.items():
            low, width = FIELDS[field]
            word |= value << low
        return word


def parse_source(slot, key, text):
    name, _, position = text.partition(":")
    if name not in SOURCES:
        raise AsmError(f"unknown source '{name}'")
    slot.set("s" + key, SOURCES[name])
    if position:
        slot.set("p" + key, number(position))


def parse_slot(text, line):
    words = text.split()
    op = words[0].lower()
    if op not in OPS:
        raise AsmError(f"unknown operation '{words[0]}'")
    slot = Slot(op, line)

    for word in words[1:]:
        key, equals, value = word.partition("=")
        key = key.lower()
        if not equals:
            parse_flag(slot, key)
        elif key in ("a", "b"):
            parse_source(slot, key, value.lower())
        elif key == "len":
            length = number(value)
            if not 1 <= length <= 64:
                raise AsmError(f"len={length} is not 1 to 64")
            slot.set("len", length % 64)
        elif key in ("rd",):
            if not re.fullmatch(r"r[0-3]", value.lower()):
                raise AsmError(f"rd={value} is not r0 to r3")
            slot.set("rd", int(value[1]))
        elif key == "imm" and slot.imm_mask:
            raise AsmError("imm is given both raw and by an option")
        elif key in ("sa", "sb", "pa", "pb", "imm", "func"):
            slot.set(key, number(value))
        else:
            parse_option(slot, key, value)

    check_slot(slot)
    return slot


def parse_flag(slot, key):
    op = slot.op
    if key == "end":
        slot.options.add("end")
    elif op in FLAGS and key in FLAGS[op]:
        slot.add_func(FLAGS[op][key])
    elif op == "br" and key in CONDITION:
        if slot.cond is not None:
            raise AsmError("the branch condition is given twice")
        slot.cond = key
        slot.add_func(CONDITION[key] << 9)
    elif op == "br" and key == "cancel":
        slot.add_func(1 << 12)
    elif op == "dwr" and key == "tag":
        slot.add_func(1 << 0)
    elif op == "dwr" and key == "limit":
        slot.add_func(1 << 8)
    elif op == "dwr" and key == "last":
        slot.add_func(1 << 9)
    elif op in ("send", "mrd") and key == "data":
        slot.add_func(1 << 4)
        slot.options.add("data")
    elif op in ("send", "mrd") and key == "ack":
        slot.add_func(1 << 5)
        slot.options.add("uses_b")
    else:
        raise AsmError(f"'{key}' is not an option of {op}")


def parse_option(slot, key, value):
    op = slot.op
    lower = value.lower()
    if op == "br" and key == "to":
        slot.target = value
    elif op == "dwr" and key == "state":
        state = STATES[lower] if lower in STATES else number(value)
        if state > 3:
            raise AsmError(f"state={value} is not a directory state")
        slot.add_func(1 << 1)
        merge_imm(slot, state, 0x3)
    elif op == "dwr" and key == "owner":
        if lower.startswith("imm:"):
            core = number(lower[4:])
            if core > 0x7F:
                raise AsmError(f"owner {core} is not a core number")
            slot.add_func((1 << 2) | (2 << 4))
            merge_imm(slot, core << 2, 0x7F << 2)
        elif lower in OWNER:
            slot.add_func((1 << 2) | (OWNER[lower] << 4))
        else:
            raise AsmError(f"owner={value} is not b, core, zero or imm:N")
    elif op == "dwr" and key == "sharers":
        if lower not in SHARERS:
            raise AsmError(f"sharers={value} is not b, smask, ones or zero")
        slot.add_func((1 << 3) | (SHARERS[lower] << 6))
    elif op in ("send", "mrd") and key == "type":
        mtype = MESSAGES[value.upper()] if value.upper() in MESSAGES else number(value)
        if mtype > 0xFF:
            raise AsmError(f"type={value} does not fit in 8 bits")
        merge_imm(slot, mtype, 0xFF)
        slot.options.add("type")
    elif op in ("send", "mrd") and key == "to":
        if lower not in DESTINATION:
            raise AsmError(f"to={value} is not src, core, stop or req")
        slot.add_func(DESTINATION[lower])
        slot.options.add("to_" + lower)
    elif op in ("send", "mrd") and key == "reqf":
        if lower not in REQUESTER:
            raise AsmError(f"reqf={value} is not zero, src, req or node")
        slot.add_func(REQUESTER[lower] << 2)
    elif op in ("send", "mrd", "mwr") and key == "line":
        if lower != "b":
            raise AsmError(f"line={value}: only line=b selects F(B)")
        slot.add_func(1 << 6)
        slot.options.add("uses_b")
    else:
        raise AsmError(f"'{key}=' is not an option of {op}")


def merge_imm(slot, value, mask):
    if "imm" in slot.values and not slot.imm_mask:
        raise AsmError("imm is given both raw and by an option")
    if slot.imm_mask & mask:
        raise AsmError("two options set the same immediate bits")
    slot.imm_mask |= mask
    slot.values["imm"] = slot.values.get("imm", 0) | value


def check_slot(slot):
    op = slot.op
    values = slot.values
    if slot.func_named and "func" in values:
        raise AsmError("func is given both raw and by name")
    if op in ("drd", "dwr", "send", "mrd", "mwr") and "len" not in values:
        # Lines are 26 bits, and send takes the low bits it needs
        values["len"] = 26
    if op in WRITERS and "rd" not in values:
        raise AsmError(f"{op} needs rd=")
    if op in ("ext", "ins", "mask", "logic", "low", "cnt", "drd", "dwr") and "sa" not in values:
        raise AsmError(f"{op} needs a=")
    if op in ("ins", "logic", "dwr") and "sb" not in values:
        raise AsmError(f"{op} needs b=")
    if op == "br":
        if slot.target is None and "func" not in values:
            raise AsmError("br needs to=")
        if slot.cond is None and not slot.func_named and "func" not in values:
            raise AsmError("br needs always, eq or ne")
        if slot.cond in ("eq", "ne") and ("sa" not in values or "sb" not in values):
            raise AsmError("a compare needs a= and b=")
        if slot.cond in ("eq", "ne"):
            # The branch unit compares both fields in place, at pa
            pa = values.get("pa", 0)
            length = values.get("len", 0) or 64
            width = min(length, 64 - pa)
            if values["sb"] == 7:
                if values.get("imm", 0) >> width:
                    raise AsmError(f"the immediate does not fit the {width}-bit field compared")
            elif values.get("pb", 0) != pa:
                raise AsmError("a branch compares fields at one position: b's position must equal a's")
    if op in ("send", "mrd"):
        if "type" not in slot.options:
            raise AsmError(f"{op} needs type=")
        if ("to_core" in slot.options or "to_stop" in slot.options) and "sa" not in values:
            raise AsmError("to=core and to=stop take F(A), so they need a=")
    if "uses_b" in slot.options and "sb" not in values:
        raise AsmError("ack and line=b take F(B), so they need b=")
    if op == "mrd" and "data" not in slot.options:
        # The parked reply is what claims the buffer that memory writes
        raise AsmError("mrd needs data: its reply must carry the line it reads")


# ---------------------------------------------------------------------------
# Bundles
# ---------------------------------------------------------------------------

class Bundle:
    def __init__(self, address, line, text, handler):
        self.address = address
        self.line = line
        self.text = [text]
        self.handler = handler
        self.slots = []

    def add(self, slot):
        if len(self.slots) == 2:
            raise AsmError("a bundle holds two slots")
        self.slots.append(slot)

    def ends(self):
        return any("end" in slot.options for slot in self.slots)

    def branch(self):
        for slot in self.slots:
            if slot.op == "br":
                return slot
        return None

    def check(self):
        ops = [slot.op for slot in self.slots]
        if ops.count("br") > 1:
            raise AsmError("two BR in one bundle")
        if ops.count("send") > 1:
            raise AsmError("two SEND in one bundle")
        if ops.count("mrd") + ops.count("mwr") > 1:
            raise AsmError("two memory operations in one bundle")
        writers = [slot.values["rd"] for slot in self.slots if slot.writes()]
        if len(writers) == 2 and writers[0] == writers[1]:
            raise AsmError(f"both slots write r{writers[0]}")

    def word(self):
        end = self.ends()
        words = []
        for slot in self.slots:
            # END is set in both slots, so either slot ends the handler
            if end:
                slot.values["end"] = 1
            words.append(slot.word())
        while len(words) < 2:
            words.append(OPS["nop"] << 59 | (end << 58))
        return words[1] << 64 | words[0]


class Handler:
    def __init__(self, name, opcode, base, flags, drops, line):
        self.name = name
        self.opcode = opcode
        self.base = base
        self.flags = flags
        self.drops = drops
        self.line = line
        self.starts = {}
        self.bundles = []

    def entry(self):
        entry = J_VALID | self.base
        if "alloc" in self.flags:
            entry |= J_ALLOC
        if "noprefetch" in self.flags:
            entry |= J_NOPF
        for offset in self.drops:
            entry |= 1 << (J_DROP + offset)
        return entry

    def offsets(self):
        if "noprefetch" in self.flags:
            return [0]
        return [offset for offset in range(OFFSETS) if offset not in self.drops]


class Program:
    def __init__(self, source):
        self.source = source
        self.errors = []
        self.handlers = []
        self.bundles = {}
        self.labels = {}
        self.mix = []
        self.current = None
        self.address = None
        self.pending = []
        self.last = None

    def error(self, line, message):
        self.errors.append(f"{self.source}:{line}: error: {message}")

    # -- Reading -----------------------------------------------------------

    def read(self, text):
        for number_, raw in enumerate(text.splitlines(), start=1):
            body = raw.split(";", 1)[0].strip()
            if not body:
                continue
            try:
                self.statement(body, number_)
            except AsmError as problem:
                self.error(number_, str(problem))
        self.finish_bundle()
        for label, line in self.pending:
            self.error(line, f"label '{label}' names no bundle")

    def statement(self, body, line):
        if body.startswith("."):
            self.finish_bundle()
            self.directive(body, line)
            return
        if body.startswith("|"):
            if self.last is None:
                raise AsmError("'|' continues no bundle")
            self.last.text.append(body)
            self.last.add(parse_slot(body[1:].strip(), line))
            return
        self.finish_bundle()
        match = re.match(r"([A-Za-z_][\w.]*):\s*(.*)", body)
        if match:
            label, body = match.groups()
            if label in self.labels or label in [name for name, _ in self.pending]:
                raise AsmError(f"label '{label}' is defined twice")
            self.pending.append((label, line))
            if not body:
                return
        self.begin_bundle(body, line)

    def directive(self, body, line):
        words = body.split()
        name = words[0]
        if name == ".handler":
            self.handler(words[1:], line)
        elif name in (".start", ".at"):
            if self.current is None:
                raise AsmError(f"{name} outside a handler")
            if len(words) != 2:
                raise AsmError(f"{name} takes one number")
            value = number(words[1])
            if name == ".start":
                if not 0 <= value < OFFSETS:
                    raise AsmError(f"start offset {value} is not 0 to {OFFSETS - 1}")
                if value in self.current.starts:
                    raise AsmError(f"start {value} is given twice")
                self.address = self.current.base + 4 * value
                self.current.starts[value] = self.address
            else:
                self.address = self.current.base + value
        elif name == ".mix":
            if len(words) != 4:
                raise AsmError(".mix takes a handler, an offset and a weight")
            self.mix.append((words[1], number(words[2]), float(words[3]), line))
        else:
            raise AsmError(f"unknown directive '{name}'")

    def handler(self, words, line):
        if len(words) < 3 or not words[2].startswith("base="):
            raise AsmError(".handler takes a name, an opcode and base=")
        name, opcode_text = words[0], words[1]
        opcode = MESSAGES[opcode_text.upper()] if opcode_text.upper() in MESSAGES else number(opcode_text)
        base = number(words[2][5:])
        flags = {word for word in words[3:] if not word.startswith("drop=")}
        drops = set()
        for word in words[3:]:
            if word.startswith("drop="):
                drops |= {number(text) for text in word[5:].split(",")}
        for flag in flags - {"alloc", "noprefetch"}:
            raise AsmError(f"'{flag}' is not a handler option")
        if any(not 0 <= offset < OFFSETS for offset in drops):
            raise AsmError(f"a dropped start must be an offset from 0 to {OFFSETS - 1}")
        if drops and "noprefetch" in flags:
            raise AsmError("a handler without prefetch has no state to drop on")
        if opcode >= TABLE_SIZE:
            raise AsmError(f"opcode {opcode:#x} does not fit the jump table")
        if any(other.opcode == opcode for other in self.handlers):
            raise AsmError(f"opcode {opcode:#04x} has two handlers")
        if any(other.name == name for other in self.handlers):
            raise AsmError(f"handler {name} is defined twice")
        last_start = base + 4 * (OFFSETS - 1)
        if base < 0 or last_start >= STORE_SIZE:
            raise AsmError(f"base {base:#x} puts start {OFFSETS - 1} outside the store")
        self.current = Handler(name, opcode, base, flags, drops, line)
        self.handlers.append(self.current)
        self.address = None

    def begin_bundle(self, body, line):
        if self.current is None or self.address is None:
            raise AsmError("a bundle needs .start or .at first")
        for label, _ in self.pending:
            self.labels[label] = self.address
        self.pending = []
        if self.address >= STORE_SIZE:
            raise AsmError(f"bundle address {self.address} is outside the store")
        if self.address in self.bundles:
            other = self.bundles[self.address]
            raise AsmError(f"bundle {self.address:#05x} is already taken by line {other.line}")
        bundle = Bundle(self.address, line, body, self.current)
        self.bundles[self.address] = bundle
        self.current.bundles.append(self.address)
        self.address += 1
        self.last = bundle
        bundle.add(parse_slot(body, line))

    def finish_bundle(self):
        if self.last is not None:
            try:
                self.last.check()
            except AsmError as problem:
                self.error(self.last.line, str(problem))
        self.last = None

    # -- Resolution --------------------------------------------------------

    def resolve(self):
        for bundle in self.bundles.values():
            for slot in bundle.slots:
                if slot.op != "br" or slot.target is None:
                    continue
                if slot.target in self.labels:
                    target = self.labels[slot.target]
                    if target >= STORE_SIZE:
                        self.error(slot.line, f"label '{slot.target}' at {target} is out of range")
                        continue
                elif re.fullmatch(r"(0x)?[0-9a-fA-F]+", slot.target):
                    target = number(slot.target)
                else:
                    self.error(slot.line, f"label '{slot.target}' is not defined")
                    continue
                if not 0 <= target < STORE_SIZE:
                    self.error(slot.line, f"branch target {target} is out of range")
                    continue
                slot.add_func(target)
                slot.target_address = target
        for handler in self.handlers:
            for offset in handler.offsets():
                if offset not in handler.starts:
                    self.error(handler.line, f"handler {handler.name} has no start {offset}")
        if not self.errors:
            self.check_closing()

    # -- Closing of the directory access -----------------------------------

    def check_closing(self):
        """A context closes its directory access at the first bundle whose
        DWR with func bit 9 takes effect, or at an END that takes effect.
        Every path from every start is walked with the closed state."""
        found = {}

        def refuse(slot, message):
            found.setdefault((slot.line, message), None)

        for bundle in self.bundles.values():
            branch = bundle.branch()
            guard = branch is not None and branch.field("func") >> 12 & 1
            for slot in bundle.slots:
                if slot.closes() and guard:
                    refuse(slot, "a closing DWR shares its bundle with a cancelling branch")
                if slot.class0_send() and bundle.handler.opcode >> 7 & 1:
                    refuse(slot, "a class-0 SEND in a handler of a class-1 opcode")

        for handler in self.handlers:
            seen = set()
            pending = [(handler.starts[offset], False) for offset in handler.offsets()]
            while pending:
                address, closed = pending.pop()
                if (address, closed) in seen:
                    continue
                seen.add((address, closed))
                bundle = self.bundles.get(address)
                if bundle is None:
                    continue
                branch = bundle.branch()
                outcomes = [False]
                if branch is not None and branch.target_address is not None:
                    outcomes = [True] if branch.cond == "always" else [True, False]
                for taken in outcomes:
                    cancel = taken and branch.field("func") >> 12 & 1
                    closing = False
                    for slot in bundle.slots:
                        if closed and slot.op in ("drd", "dwr"):
                            refuse(slot, "a directory operation after the directory access has closed")
                        if closed and slot.op in ("mrd", "mwr"):
                            refuse(slot, "a memory operation after the directory access has closed")
                        # The send waits for class-0 room even when cancelled
                        if not closed and slot.class0_send():
                            refuse(slot, "a class-0 SEND before the directory access has closed")
                        cancelled = cancel and slot is not branch
                        if slot.closes() and not cancelled:
                            closing = True
                    ends = bundle.ends() and not taken
                    if ends:
                        continue
                    following = branch.target_address if taken else address + 1
                    pending.append((following, closed or closing))

        for line, message in found:
            self.error(line, message)

    # -- Bundle counts -----------------------------------------------------

    def paths(self, start):
        """Every path from a start to an END: (bundles, loops, branch-free)."""
        found = []
        loops = set()

        def walk(address, path, taken):
            if address not in self.bundles:
                raise AsmError(f"a path from {start:#05x} runs into empty bundle {address:#05x}")
            if len(path) > STORE_SIZE:
                raise AsmError(f"a path from {start:#05x} never ends")
            path = path + [address]
            bundle = self.bundles[address]
            branch = bundle.branch()
            following = []
            if branch is not None and branch.target_address is not None:
                target = branch.target_address
                if target in path:
                    loops.add((target, address, len(path) - path.index(target)))
                else:
                    following.append((target, True))
                if branch.cond != "always":
                    following.append((None, False))
            else:
                following.append((None, False))
            for target, is_taken in following:
                if target is None and bundle.ends():
                    found.append((path, taken))
                elif target is None:
                    walk(address + 1, path, taken)
                else:
                    walk(target, path, True)

        walk(start, [], False)
        results = []
        for path, taken in found:
            per_n = 0
            for first, last, length in loops:
                if first in path and last in path:
                    per_n += length
            results.append((len(path) - per_n, per_n, not taken))
        return results

    # -- Output ------------------------------------------------------------

    def jump_table(self):
        table = [0] * TABLE_SIZE
        for handler in self.handlers:
            table[handler.opcode] = handler.entry()
        return table

    def store(self):
        image = [0] * STORE_SIZE
        for address, bundle in self.bundles.items():
            image[address] = bundle.word()
        return image


def count_text(constant, per_n):
    if per_n == 0:
        return str(constant)
    return f"{constant} + {per_n}n"


def banner(comment, name, description):
    rule = comment + " " + "-" * (77 - len(comment))
    return [rule, f"{comment} {name}  {description}", rule, ""]


def write_outputs(program, folder, source_name):
    folder.mkdir(parents=True, exist_ok=True)
    table = program.jump_table()
    image = program.store()

    counts = {}
    for handler in program.handlers:
        counts[handler.name] = {}
        for offset in handler.offsets():
            paths = program.paths(handler.starts[offset])
            counts[handler.name][offset] = paths

    mean_numerator = 0.0
    mean_weight = 0.0
    for name, offset, weight, line in program.mix:
        handler = next((h for h in program.handlers if h.name == name), None)
        if handler is None or offset not in counts[name]:
            raise AsmError(f"line {line}: .mix names no start {name} {offset}")
        straight = [p for p in counts[name][offset] if p[2]]
        if not straight or straight[0][1] != 0:
            raise AsmError(f"line {line}: {name} {offset} has no branch-free path without a loop")
        mean_numerator += weight * straight[0][0]
        mean_weight += weight
    mean = mean_numerator / mean_weight if mean_weight else None

    generated = f"generated by asm.py from {source_name}"

    lines = banner("//", "jump_table.hex", "Jump-table image, " + generated)
    lines += [f"{entry:08x}" for entry in table]
    (folder / "jump_table.hex").write_text("\n".join(lines) + "\n")

    lines = banner("//", "store.hex", "Microcode store image, " + generated)
    lines += [f"{word:032x}" for word in image]
    (folder / "store.hex").write_text("\n".join(lines) + "\n")

    lines = banner(";", "handlers.lst", "Handler listing, " + generated)
    lines.append("; Bundle counts (n: sharer stops; the branch-free path first)")
    lines.append(";")
    lines.append(f"; {'Handler':<12} {'Opcode':<7} {'Entry':<9} " + " ".join(f"{'Off ' + str(o):<11}" for o in range(OFFSETS)))
    for handler in program.handlers:
        cells = []
        for offset in range(OFFSETS):
            if offset in counts[handler.name]:
                paths = sorted(counts[handler.name][offset], key=lambda p: (not p[2], p[1], p[0]))
                texts = []
                for constant, per_n, _ in paths:
                    text = count_text(constant, per_n)
                    if text not in texts:
                        texts.append(text)
                cells.append(" | ".join(texts))
            else:
                cells.append("-")
        lines.append(f"; {handler.name:<12} {handler.opcode:#04x}    {handler.entry():#07x}   " + " ".join(f"{c:<11}" for c in cells))
    if mean is not None:
        lines.append(";")
        lines.append(f"; Workload mean: {mean:.2f} bundles a request")
    lines.append("")
    lines.append("; Listing")
    lines.append(";")
    for address in sorted(program.bundles):
        bundle = program.bundles[address]
        word = image[address]
        starts = [f"{bundle.handler.name}.{o}" for o, a in bundle.handler.starts.items() if a == address]
        labels = [name for name, a in program.labels.items() if a == address]
        tag = " ".join(starts + labels)
        lines.append(f"{address:03x}  {word >> 64:016x} {word & (2**64 - 1):016x}  ; {tag}")
        for text in bundle.text:
            lines.append(f"                                        ;   {text}")
    (folder / "handlers.lst").write_text("\n".join(lines) + "\n")

    summary = {
        "generator": f"asm.py from {source_name}",
        "store_size": STORE_SIZE,
        "handlers": [],
        "workload_mean": mean,
    }
    for handler in program.handlers:
        summary["handlers"].append({
            "name": handler.name,
            "opcode": handler.opcode,
            "entry": handler.entry(),
            "base": handler.base,
            "starts": {str(o): a for o, a in sorted(handler.starts.items())},
            "bundles": sorted(handler.bundles),
            "counts": {
                str(o): [count_text(c, n) for c, n, _ in sorted(p, key=lambda q: (not q[2], q[1], q[0]))]
                for o, p in sorted(counts[handler.name].items())
            },
        })
    (folder / "handlers.json").write_text(json.dumps(summary, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Assemble handler microcode into the store and jump-table images.")
    parser.add_argument("source", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True, help="folder for the images")
    args = parser.parse_args()

    program = Program(str(args.source))
    program.read(args.source.read_text())
    program.resolve()
    if not program.errors:
        try:
            write_outputs(program, args.output, args.source.name)
        except AsmError as problem:
            program.errors.append(f"{args.source}: error: {problem}")
    for message in program.errors:
        print(message, file=sys.stderr)
    return 1 if program.errors else 0


if __name__ == "__main__":
    sys.exit(main())
