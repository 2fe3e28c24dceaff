#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handlers.py  Handler images run against the handler table
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

MASK64 = (1 << 64) - 1

# Header fields: name, low bit, width
HEADER = {
    "src_x": (124, 4), "src_y": (120, 4), "src_port": (118, 2),
    "dst_x": (114, 4), "dst_y": (110, 4), "dst_port": (108, 2),
    "type": (100, 8), "txn": (92, 8), "line": (66, 26),
    "req_x": (62, 4), "req_y": (58, 4), "req_port": (56, 2), "req_txn": (48, 8),
    "ack": (40, 8),
}

GETS, GETM, PUTM = 0x01, 0x02, 0x43
FWD_GETS, FWD_GETM, INV, RECALL = 0x10, 0x11, 0x12, 0x13
OWN_DATA_S, OWN_DATA_M, INV_ACK, RECALL_DATA = 0xC1, 0xC2, 0x83, 0xC4
DATA_S, DATA_M, RETRY, WB_ACK, ERROR = 0xD0, 0xD1, 0x92, 0x93, 0x94

INVALID, SHARED, OWNED, BUSY = 0, 1, 2, 3


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def get(header, name):
    return field(header, *HEADER[name])


def put(header, name, value):
    low, width = HEADER[name]
    mask = ((1 << width) - 1) << low
    return (header & ~mask) | ((value << low) & mask)


def load_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            words.append(int(line, 16))
    return words


# ---------------------------------------------------------------------------
# Handler processor, from its slot format and operations
# ---------------------------------------------------------------------------

class Context:
    def __init__(self, header, r0, core, smask, node):
        self.regs = [r0, 0, 0, 0]
        self.header = header
        self.core = core
        self.smask = smask
        self.node = node
        self.buffer = 33
        self.writes = []
        self.messages = []
        self.memory = []
        self.closed_at = None
        self.faults = []

    def cx(self):
        return self.smask | (self.core << 32) | (self.buffer << 40) | (1 << 46)

    def source(self, selector, imm):
        if selector < 4:
            return self.regs[selector]
        if selector == 4:
            return self.header & MASK64
        if selector == 5:
            return self.header >> 64
        if selector == 6:
            return self.cx()
        return imm

    def compose(self, func, mtype, fa, fb):
        h = self.header
        m = 0
        m = put(m, "src_x", self.node & 0xF)
        m = put(m, "src_y", (self.node >> 4) & 0xF)
        m = put(m, "src_port", self.node >> 8)
        destination = func & 3
        if destination == 0:
            x, y, port = get(h, "src_x"), get(h, "src_y"), get(h, "src_port")
        elif destination == 1:
            core = fa & 0x7F
            x, y, port = (core >> 2) & 7, core >> 5, core & 3
        elif destination == 2:
            stop = fa & 0x1F
            x, y, port = stop & 7, stop >> 3, 3
        else:
            x, y, port = get(h, "req_x"), get(h, "req_y"), get(h, "req_port")
        m = put(m, "dst_x", x)
        m = put(m, "dst_y", y)
        m = put(m, "dst_port", port)
        m = put(m, "type", mtype)
        m = put(m, "txn", get(h, "req_txn") if destination == 3 else get(h, "txn"))
        m = put(m, "line", fb & 0x3FFFFFF if func & 0x40 else get(h, "line"))
        requester = (func >> 2) & 3
        if requester == 1:
            req = (get(h, "src_x"), get(h, "src_y"), get(h, "src_port"), get(h, "txn"))
        elif requester == 2:
            req = (get(h, "req_x"), get(h, "req_y"), get(h, "req_port"), get(h, "req_txn"))
        elif requester == 3:
            req = (self.node & 0xF, (self.node >> 4) & 0xF, self.node >> 8, 0)
        else:
            req = (0, 0, 0, 0)
        for name, value in zip(("req_x", "req_y", "req_port", "req_txn"), req):
            m = put(m, name, value)
        m = put(m, "ack", fb & 0xFF if func & 0x20 else 0)
        return {"header": m, "data": bool(func & 0x10)}

    def run(self, store, pc, limit=64):
        """Runs from pc to the END bundle; returns the bundles issued."""
        issued = 0
        while True:
            issued += 1
            if issued > limit:
                raise AssertionError(f"no END within {limit} bundles")
            bundle = store[pc]
            slots = [bundle & MASK64, bundle >> 64]
            decoded = []
            for slot in slots:
                decoded.append({
                    "op": field(slot, 59, 5), "end": field(slot, 58, 1), "rd": field(slot, 56, 2),
                    "sa": field(slot, 53, 3), "sb": field(slot, 50, 3), "pa": field(slot, 44, 6),
                    "pb": field(slot, 38, 6), "len": field(slot, 32, 6) or 64,
                    "imm": field(slot, 16, 16), "func": field(slot, 0, 16),
                })

            # Both slots read their sources before either writes
            results = []
            taken = None
            for slot in decoded:
                a = self.source(slot["sa"], slot["imm"])
                b = self.source(slot["sb"], slot["imm"])
                ones = (1 << slot["len"]) - 1
                fa = (a >> slot["pa"]) & ones
                fb = (b >> slot["pb"]) & ones
                results.append(self.execute(slot, a, b, fa, fb))
                if slot["op"] == 7 and results[-1] is not None:
                    taken = (results[-1], bool(slot["func"] & (1 << 12)), slot)

            ended = False
            closing = False
            closed = self.closed_at is not None
            for slot, result in zip(decoded, results):
                cancelled = taken is not None and taken[1] and slot is not taken[2]
                if slot["op"] == 10 and not slot["imm"] & 0x80 and not closed:
                    self.faults.append(f"class-0 send in bundle {issued} before the access closed")
                if cancelled:
                    continue
                if slot["op"] in (8, 9, 11, 12) and closed:
                    self.faults.append(f"directory or memory operation in bundle {issued} after the access closed")
                if slot["op"] == 9 and slot["func"] & (1 << 9):
                    closing = True
                if slot["end"]:
                    ended = True
                self.commit(slot, result)
            if not closed and (closing or (ended and taken is None)):
                self.closed_at = issued
            if taken is not None:
                pc = taken[0]
            elif ended:
                return issued
            else:
                pc += 1

    def execute(self, slot, a, b, fa, fb):
        op, func, length = slot["op"], slot["func"], slot["len"]
        ones = (1 << length) - 1
        if op == 1:
            return fa
        if op == 2:
            return (b & ~(ones << slot["pb"]) | (fa << slot["pb"])) & MASK64
        if op == 3:
            return (1 << fa) & MASK64 if not func & 1 else (ones << slot["pb"]) & MASK64
        if op == 4:
            return [a & b, a | b, a & ~b & MASK64, a ^ b][func & 3]
        if op == 5:
            if func & 1:
                return a & (a - 1) & MASK64
            return (a & -a).bit_length() - 1 if a else 64
        if op == 6:
            return bin(fa).count("1")
        if op == 7:
            if slot["sb"] == 7:
                assert slot["imm"] <= ones, "a branch immediate wider than len"
                other = slot["imm"]
            else:
                other = fb
            condition = (func >> 9) & 7
            taken = condition == 0 or (condition == 1 and fa == other) or (condition == 2 and fa != other)
            return func & 0x1FF if taken else None
        if op == 9:
            assert length == 26, "a directory write without len 26"
            return {"line": fa, "way": (b >> 57) & 1, "func": func, "imm": slot["imm"], "b": b}
        if op == 10:
            return ("send", self.compose(func, slot["imm"] & 0xFF, fa, fb))
        if op in (11, 12):
            line = fb & 0x3FFFFFF if func & 0x40 else get(self.header, "line")
            reply = self.compose(func, slot["imm"] & 0xFF, fa, fb) if op == 11 else None
            return ("mrd" if op == 11 else "mwr", {"line": line, "reply": reply})
        if op == 0:
            return None
        raise AssertionError(f"operation {op} is not used by the handlers")

    def commit(self, slot, result):
        op = slot["op"]
        if op in (1, 2, 3, 4, 5, 6):
            self.regs[slot["rd"]] = result
        elif op == 9:
            self.writes.append(result)
        elif op == 10:
            self.messages.append(result[1])
        elif op in (11, 12):
            self.memory.append((result[0], result[1]))


# ---------------------------------------------------------------------------
# Directory entries
# ---------------------------------------------------------------------------

def entry_word(tag, state, owner, sharers):
    return (tag << 41) | (state << 39) | (owner << 32) | sharers


def entry_fields(word):
    return {"tag": field(word, 41, 15), "state": field(word, 39, 2),
            "owner": field(word, 32, 7), "sharers": field(word, 0, 32)}


def tag_of(line):
    return (((line >> 3) & 1) << 14) | (line >> 12)


def apply_write(entry, write, context):
    func, imm, b = write["func"], write["imm"], write["b"]
    fields = entry_fields(entry)
    if func & 1:
        fields["tag"] = tag_of(write["line"])
    if func & 2:
        fields["state"] = imm & 3
    if func & 4:
        fields["owner"] = [(b >> 32) & 0x7F, context.core, (imm >> 2) & 0x7F, 0][(func >> 4) & 3]
    if func & 8:
        value = [b & 0xFFFFFFFF, context.smask, 0xFFFFFFFF, 0][(func >> 6) & 3]
        if func & 0x100:
            value = (fields["sharers"] & ~context.smask) | (value & context.smask)
        fields["sharers"] = value
    return entry_word(fields["tag"], fields["state"], fields["owner"], fields["sharers"])


# ---------------------------------------------------------------------------
# Scenarios of the handler table
# ---------------------------------------------------------------------------

class Checker:
    def __init__(self, store, table, seed):
        self.store = store
        self.table = table
        self.random = random.Random(seed)
        self.failures = []
        self.cases = 0
        self.counts = {}

    def fail(self, name, text):
        self.failures.append(f"{name}: {text}")

    def header(self, mtype, line):
        h = self.random.getrandbits(128) & ~((1 << 40) - 1)
        h = put(h, "type", mtype)
        h = put(h, "line", line)
        h = put(h, "src_x", self.random.randrange(8))
        h = put(h, "src_y", self.random.randrange(4))
        h = put(h, "src_port", self.random.randrange(3))
        return h

    def start(self, mtype, offset, r0, header):
        entry = self.table[mtype]
        assert entry & (1 << 9), f"opcode {mtype:#x} has no valid entry"
        x, y, port = get(header, "src_x"), get(header, "src_y"), get(header, "src_port")
        core = (y & 3) << 5 | (x & 7) << 2 | port
        smask = 1 << ((y & 3) << 3 | (x & 7))
        node = self.random.getrandbits(10)
        context = Context(header, r0, core, smask, node)
        issued = context.run(self.store, (entry & 0x1FF) + 4 * offset)
        self.last = context
        return context, issued

    def message(self, name, message, mtype, destination, header, context, line=None, requester=None,
                ack=0, data=False, txn=None):
        m = message["header"]
        if get(m, "type") != mtype:
            self.fail(name, f"sent type {get(m, 'type'):#x}, expected {mtype:#x}")
            return
        if (get(m, "dst_x"), get(m, "dst_y"), get(m, "dst_port")) != destination:
            self.fail(name, f"{mtype:#x} went to {(get(m, 'dst_x'), get(m, 'dst_y'), get(m, 'dst_port'))}, expected {destination}")
        node = context.node
        if (get(m, "src_x"), get(m, "src_y"), get(m, "src_port")) != (node & 0xF, (node >> 4) & 0xF, node >> 8):
            self.fail(name, f"{mtype:#x} source is not NODE_ID")
        if get(m, "line") != (get(header, "line") if line is None else line):
            self.fail(name, f"{mtype:#x} carries line {get(m, 'line'):#x}")
        if get(m, "txn") != (get(header, "txn") if txn is None else txn):
            self.fail(name, f"{mtype:#x} carries txn {get(m, 'txn'):#x}")
        req = (get(m, "req_x"), get(m, "req_y"), get(m, "req_port"), get(m, "req_txn"))
        if req != (requester or (0, 0, 0, 0)):
            self.fail(name, f"{mtype:#x} requester fields {req}, expected {requester}")
        if get(m, "ack") != ack:
            self.fail(name, f"{mtype:#x} ack_count {get(m, 'ack')}, expected {ack}")
        if message["data"] != data:
            self.fail(name, f"{mtype:#x} data flag {message['data']}")
        if m & ((1 << 40) - 1):
            self.fail(name, f"{mtype:#x} has reserved bits set")

    def source_of(self, header):
        return (get(header, "src_x"), get(header, "src_y"), get(header, "src_port"))

    def requester_of(self, header):
        return (get(header, "req_x"), get(header, "req_y"), get(header, "req_port"))

    def final_entry(self, name, context, entry, line):
        for write in context.writes:
            if write["line"] != line:
                self.fail(name, f"directory write to line {write['line']:#x}, expected {line:#x}")
            entry = apply_write(entry, write, context)
        return entry

    def expect(self, name, issued, count, closes=None):
        self.cases += 1
        self.counts.setdefault(name.split(" n=")[0], set()).add(issued)
        if issued != count:
            self.fail(name, f"{issued} bundles, expected {count}")

        # Directory access closes at the flagged write, else at END
        closes = issued if closes is None else closes
        if self.last.closed_at != closes:
            self.fail(name, f"closes in bundle {self.last.closed_at}, expected {closes}")
        for fault in self.last.faults:
            self.fail(name, fault)

    def result(self, hit, state, owner=0, sharers=0, tag=0, full=0, unc=0, way=None, slice_=0):
        way = self.random.randrange(2) if way is None else way
        return (slice_ << 60) | (unc << 59) | (full << 58) | (way << 57) | (hit << 56) | entry_word(tag, state, owner, sharers)

    def line(self, tag_bits, set_, slice_):
        return (tag_bits << 12) | (set_ << 4) | slice_

    def sharer_set(self, count, include=None):
        stops = self.random.sample(range(32), count)
        if include is not None and count and include not in stops:
            stops[0] = include
        mask = 0
        for stop in stops:
            mask |= 1 << stop
        return mask

    def stop_of(self, stop):
        return (stop & 7, stop >> 3, 3)

    def core_of(self, core):
        return ((core >> 2) & 7, core >> 5, core & 3)

    # -- Requests ----------------------------------------------------------

    def check_gets_getm(self, mtype):
        kind = "GETS" if mtype == GETS else "GETM"
        line = self.line(self.random.getrandbits(14), self.random.randrange(256), self.random.randrange(16))
        tag = tag_of(line)

        # Offset 0: miss with a free way
        h = self.header(mtype, line)
        r0 = self.result(0, INVALID, way=1)
        c, issued = self.start(mtype, 0, r0, h)
        name = f"{kind} 0"
        self.expect(name, issued, 1)
        entry = self.final_entry(name, c, 0, line)
        want = entry_word(tag, SHARED, 0, c.smask) if mtype == GETS else entry_word(tag, OWNED, c.core, 0)
        if entry != want:
            self.fail(name, f"entry {entry_fields(entry)}, expected {entry_fields(want)}")
        if any(w["way"] != 1 for w in c.writes):
            self.fail(name, "write to the wrong way")
        self.memory_read(name, c, h, DATA_S if mtype == GETS else DATA_M, 0)

        # Offset 1: hit, shared, with 1 to 3 sharers
        for count in (1, 2, 3):
            h = self.header(mtype, line)
            sharers = self.sharer_set(count)
            r0 = self.result(1, SHARED, owner=self.random.getrandbits(7), sharers=sharers, tag=tag)
            c, issued = self.start(mtype, 1, r0, h)
            name = f"{kind} 1 n={count}"
            entry = self.final_entry(name, c, r0 & ((1 << 56) - 1), line)
            if mtype == GETS:
                self.expect(name, issued, 1)
                want = entry_word(tag, SHARED, entry_fields(r0)["owner"], sharers | c.smask)
                if entry != want:
                    self.fail(name, f"entry {entry_fields(entry)}, expected {entry_fields(want)}")
                self.memory_read(name, c, h, DATA_S, 0)
            else:
                self.expect(name, issued, 2 + 2 * count, closes=2)
                want = entry_word(tag, OWNED, c.core, 0)
                if entry != want:
                    self.fail(name, f"entry {entry_fields(entry)}, expected {entry_fields(want)}")
                self.memory_read(name, c, h, DATA_M, count, expect_sends=count)
                self.invalidations(name, c, h, sharers, line, self.source_of(h) + (get(h, "txn"),))

        # Offset 2: hit, owned
        h = self.header(mtype, line)
        owner = self.random.getrandbits(7)
        r0 = self.result(1, OWNED, owner=owner, sharers=0, tag=tag)
        c, issued = self.start(mtype, 2, r0, h)
        name = f"{kind} 2"
        self.expect(name, issued, 2, closes=1)
        entry = self.final_entry(name, c, r0 & ((1 << 56) - 1), line)
        want = entry_word(tag, BUSY, owner, c.smask) if mtype == GETS else entry_word(tag, BUSY, c.core, 0)
        if entry != want:
            self.fail(name, f"entry {entry_fields(entry)}, expected {entry_fields(want)}")
        if len(c.messages) != 1 or c.memory:
            self.fail(name, "expected one forward and no memory operation")
        else:
            self.message(name, c.messages[0], FWD_GETS if mtype == GETS else FWD_GETM, self.core_of(owner), h, c,
                         requester=self.source_of(h) + (get(h, "txn"),))

        # Offsets 3, 5 and 6: nothing changes
        for offset, state, full, unc, reply in ((3, BUSY, 0, 0, RETRY), (5, BUSY, 1, 0, RETRY), (6, INVALID, 0, 1, ERROR)):
            h = self.header(mtype, line)
            r0 = self.result(1 if offset == 3 else 0, state, owner=5, sharers=9, tag=tag, full=full, unc=unc)
            c, issued = self.start(mtype, offset, r0, h)
            name = f"{kind} {offset}"
            self.expect(name, issued, 1)
            if c.writes or c.memory or len(c.messages) != 1:
                self.fail(name, "expected one message and no other operation")
            else:
                self.message(name, c.messages[0], reply, self.source_of(h), h, c)

        # Offset 4: a victim, shared or owned
        for count in (0, 1, 2, 3):
            h = self.header(mtype, line)
            victim_slice = self.random.randrange(16)
            victim_line = self.line(self.random.getrandbits(14), (line >> 4) & 0xFF, victim_slice)
            owner = self.random.getrandbits(7)
            sharers = self.sharer_set(count)
            state = SHARED if count else OWNED
            r0 = self.result(0, state, owner=owner, sharers=sharers, tag=tag_of(victim_line), full=1,
                             slice_=victim_slice)
            c, issued = self.start(mtype, 4, r0, h)
            name = f"{kind} 4 n={count}"
            self.expect(name, issued, 3 + 2 * count if count else 3, closes=2)
            victim = self.final_entry(name, c, r0 & ((1 << 56) - 1), line)
            want = entry_word(tag_of(victim_line), BUSY, owner, sharers)
            if victim != want:
                self.fail(name, f"victim {entry_fields(victim)}, expected {entry_fields(want)}")
            if any(w["way"] != (r0 >> 57) & 1 for w in c.writes):
                self.fail(name, "write to the wrong way")
            if c.memory or not c.messages:
                self.fail(name, "expected messages only")
                continue
            self.message(name, c.messages[0], RETRY, self.source_of(h), h, c)
            node = (c.node & 0xF, (c.node >> 4) & 0xF, c.node >> 8, 0)
            if count:
                self.invalidations(name, c, h, sharers, victim_line, node, first=1)
            elif len(c.messages) != 2:
                self.fail(name, "expected RETRY and RECALL")
            else:
                self.message(name, c.messages[1], RECALL, self.core_of(owner), h, c, line=victim_line, requester=node)

    def memory_read(self, name, c, h, reply_type, ack, expect_sends=0):
        if len(c.memory) != 1 or c.memory[0][0] != "mrd":
            self.fail(name, "expected one memory read")
            return
        operation = c.memory[0][1]
        if operation["line"] != get(h, "line"):
            self.fail(name, "memory read of the wrong line")
        self.message(name, operation["reply"], reply_type, self.source_of(h), h, c, ack=ack, data=True)
        if len(c.messages) != expect_sends:
            self.fail(name, f"{len(c.messages)} messages sent, expected {expect_sends}")

    def invalidations(self, name, c, h, sharers, line, requester, first=0):
        stops = [stop for stop in range(32) if sharers >> stop & 1]
        sent = c.messages[first:]
        if len(sent) != len(stops):
            self.fail(name, f"{len(sent)} INV for {len(stops)} sharer stops")
            return
        for stop, message in zip(stops, sent):
            self.message(name, message, INV, self.stop_of(stop), h, c, line=line, requester=requester)

    def check_putm(self):
        line = self.line(self.random.getrandbits(14), self.random.randrange(256), self.random.randrange(16))
        tag = tag_of(line)
        for owner_is_r in (True, False):
            h = self.header(PUTM, line)
            x, y, port = self.source_of(h)
            core = (y & 3) << 5 | (x & 7) << 2 | port
            owner = core if owner_is_r else (core + 1) & 0x7F
            r0 = self.result(1, OWNED, owner=owner, tag=tag)
            c, issued = self.start(PUTM, 2, r0, h)
            name = f"PUTM 2 {'R' if owner_is_r else 'not R'}"
            self.expect(name, issued, 2)
            entry = self.final_entry(name, c, r0 & ((1 << 56) - 1), line)
            if owner_is_r:
                if entry_fields(entry)["state"] != INVALID:
                    self.fail(name, "entry is not invalid")
                if len(c.memory) != 1 or c.memory[0][0] != "mwr" or c.memory[0][1]["line"] != line:
                    self.fail(name, "expected one memory write of the line")
            else:
                if c.writes or c.memory:
                    self.fail(name, "a stale writeback changed the entry or memory")
            if len(c.messages) != 1:
                self.fail(name, "expected one WB_ACK")
            else:
                self.message(name, c.messages[0], WB_ACK, self.source_of(h), h, c)

        cases = ((0, 0, INVALID, 0, 0, WB_ACK), (1, 1, SHARED, 0, 0, WB_ACK), (4, 0, SHARED, 1, 0, WB_ACK),
                 (3, 1, BUSY, 0, 0, RETRY), (5, 0, BUSY, 1, 0, RETRY), (6, 0, INVALID, 0, 1, ERROR))
        for offset, hit, state, full, unc, reply in cases:
            h = self.header(PUTM, line)
            r0 = self.result(hit, state, owner=3, sharers=6, tag=tag, full=full, unc=unc)
            c, issued = self.start(PUTM, offset, r0, h)
            name = f"PUTM {offset}"
            self.expect(name, issued, 1)
            if c.writes or c.memory or len(c.messages) != 1:
                self.fail(name, "expected one message and no other operation")
            else:
                self.message(name, c.messages[0], reply, self.source_of(h), h, c)

    # -- Responses ---------------------------------------------------------

    def response_header(self, mtype, line):
        h = self.header(mtype, line)
        h = put(h, "req_x", self.random.randrange(8))
        h = put(h, "req_y", self.random.randrange(4))
        h = put(h, "req_port", self.random.randrange(3))
        h = put(h, "req_txn", self.random.getrandbits(8))
        return h

    def check_responses(self):
        line = self.line(self.random.getrandbits(14), self.random.randrange(256), self.random.randrange(16))
        tag = tag_of(line)

        # OWN_DATA_S: memory, shared by requester and sender, DATA_S to the requester
        h = self.response_header(OWN_DATA_S, line)
        requester_stop = self.random.randrange(32)
        r0 = self.result(1, BUSY, owner=9, sharers=1 << requester_stop, tag=tag)
        c, issued = self.start(OWN_DATA_S, 3, r0, h)
        name = "OWN_DATA_S 3"
        self.expect(name, issued, 2)
        entry = entry_fields(self.final_entry(name, c, r0 & ((1 << 56) - 1), line))
        if entry["state"] != SHARED or entry["sharers"] != (1 << requester_stop) | c.smask:
            self.fail(name, f"entry {entry}")
        if len(c.memory) != 1 or c.memory[0][0] != "mwr":
            self.fail(name, "expected one memory write")
        if len(c.messages) != 1:
            self.fail(name, "expected one DATA_S")
        else:
            self.message(name, c.messages[0], DATA_S, self.requester_of(h), h, c, data=True, txn=get(h, "req_txn"))

        # OWN_DATA_M: DATA_M to the requester, owned
        h = self.response_header(OWN_DATA_M, line)
        r0 = self.result(1, BUSY, owner=17, sharers=0, tag=tag)
        c, issued = self.start(OWN_DATA_M, 3, r0, h)
        name = "OWN_DATA_M 3"
        self.expect(name, issued, 1)
        entry = entry_fields(self.final_entry(name, c, r0 & ((1 << 56) - 1), line))
        if entry["state"] != OWNED or entry["owner"] != 17:
            self.fail(name, f"entry {entry}")
        if c.memory or len(c.messages) != 1:
            self.fail(name, "expected one DATA_M and no memory operation")
        else:
            self.message(name, c.messages[0], DATA_M, self.requester_of(h), h, c, data=True, txn=get(h, "req_txn"))

        # INV_ACK: the sender's stop leaves, the last one frees the entry
        for others in (0, 1, 2):
            h = self.response_header(INV_ACK, line)
            c0, _ = self.start(INV_ACK, 3, 0, h)
            sharers = self.sharer_set(others) & ~c0.smask
            r0 = self.result(1, BUSY, owner=2, sharers=sharers | c0.smask, tag=tag)
            c, issued = self.start(INV_ACK, 3, r0, h)
            name = f"INV_ACK 3 others={others}"
            entry = entry_fields(self.final_entry(name, c, r0 & ((1 << 56) - 1), line))
            if others == 0 or sharers == 0:
                self.expect(name, issued, 2)
                if entry["state"] != INVALID:
                    self.fail(name, "the last acknowledgement left the entry valid")
            else:
                self.expect(name, issued, 1)
                if entry["state"] != BUSY or entry["sharers"] != sharers:
                    self.fail(name, f"entry {entry}")
            if c.messages or c.memory:
                self.fail(name, "an acknowledgement sent something")

        # RECALL_DATA: memory, invalid
        h = self.response_header(RECALL_DATA, line)
        r0 = self.result(1, BUSY, owner=4, tag=tag)
        c, issued = self.start(RECALL_DATA, 3, r0, h)
        name = "RECALL_DATA 3"
        self.expect(name, issued, 1)
        entry = entry_fields(self.final_entry(name, c, r0 & ((1 << 56) - 1), line))
        if entry["state"] != INVALID:
            self.fail(name, "entry is not invalid")
        if len(c.memory) != 1 or c.memory[0][0] != "mwr" or c.messages:
            self.fail(name, "expected one memory write and no message")

        # An owner's data on an uncorrectable set: ERROR to the requester,
        # the data dropped, directory and memory unchanged
        for mtype, kind in ((OWN_DATA_S, "OWN_DATA_S"), (OWN_DATA_M, "OWN_DATA_M")):
            h = self.response_header(mtype, line)
            r0 = self.result(0, INVALID, unc=1, way=0)
            c, issued = self.start(mtype, 6, r0, h)
            name = f"{kind} 6"
            self.expect(name, issued, 1)
            if c.writes or c.memory or len(c.messages) != 1:
                self.fail(name, "expected one ERROR and no other operation")
            else:
                self.message(name, c.messages[0], ERROR, self.requester_of(h), h, c, txn=get(h, "req_txn"))

        # Every other start is marked in the entry, so dispatch drops the
        # message and counts it without starting a handler
        kept = {OWN_DATA_S: (3, 6), OWN_DATA_M: (3, 6), INV_ACK: (3,), RECALL_DATA: (3,)}
        for mtype, starts in kept.items():
            for offset in range(7):
                name = f"{mtype:#x} {offset}"
                marked = (self.table[mtype] >> (12 + offset)) & 1
                if offset in starts and marked:
                    self.fail(name, "a start with a handler is marked for dropping")
                elif offset not in starts and not marked:
                    self.fail(name, "an unexpected response is not marked for dropping")

    def check_table(self):
        for mtype in range(256):
            entry = self.table[mtype]
            handled = mtype in (GETS, GETM, PUTM, OWN_DATA_S, OWN_DATA_M, INV_ACK, RECALL_DATA)
            if bool(entry & (1 << 9)) != handled:
                self.fail("jump table", f"opcode {mtype:#x} entry {entry:#x}")
            if handled and bool(entry & (1 << 10)) != (mtype in (GETS, GETM)):
                self.fail("jump table", f"opcode {mtype:#x} allocation bit")
            if handled and entry & (1 << 11):
                self.fail("jump table", f"opcode {mtype:#x} skips the prefetch")
            if entry >> 19:
                self.fail("jump table", f"opcode {mtype:#x} sets bits 31:19")
            if (entry >> 12) & 0xFF and mtype not in (OWN_DATA_S, OWN_DATA_M, INV_ACK, RECALL_DATA):
                self.fail("jump table", f"opcode {mtype:#x} drops a request")


def main():
    parser = argparse.ArgumentParser(description="Run the handler images against the handler table.")
    parser.add_argument("images", type=Path, help="folder with store.hex and jump_table.hex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=40)
    args = parser.parse_args()

    store = load_hex(args.images / "store.hex")
    table = load_hex(args.images / "jump_table.hex")
    checker = Checker(store, table, args.seed)
    checker.check_table()
    for _ in range(args.rounds):
        for step in (lambda: checker.check_gets_getm(GETS), lambda: checker.check_gets_getm(GETM),
                     checker.check_putm, checker.check_responses):
            try:
                step()
            except AssertionError as problem:
                checker.fail("run", str(problem))

    # One line for each failing case, with the first of its messages
    failing = {}
    for failure in checker.failures:
        name, text = failure.split(": ", 1)
        failing.setdefault(name, [text, 0])[1] += 1
    for name in sorted(failing):
        text, count = failing[name]
        print(f"FAIL {name}: {text}" + (f" ({count} runs)" if count > 1 else ""))
    for name in sorted(checker.counts):
        if not name.startswith("0x"):
            print(f"  {name:<22} {' or '.join(str(n) for n in sorted(checker.counts[name]))} bundles")
    failed = sum(count for _, count in failing.values())
    print(f"{checker.cases - failed} passed, {failed} failed")
    return 1 if failed or checker.cases == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
