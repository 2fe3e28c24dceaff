#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ref_model.py  Transaction-level reference model of the node
# ---------------------------------------------------------------------------

import argparse
import sys

# ===========================================================================
# Constants
# ===========================================================================

GETS        = 0x01
GETM        = 0x02
PUTM        = 0x43
FWD_GETS    = 0x10
FWD_GETM    = 0x11
INV         = 0x12
RECALL      = 0x13
OWN_DATA_S  = 0xC1
OWN_DATA_M  = 0xC2
INV_ACK     = 0x83
RECALL_DATA = 0xC4
DATA_S      = 0xD0
DATA_M      = 0xD1
RETRY       = 0x92
WB_ACK      = 0x93
ERROR       = 0x94

OPCODE_NAMES = {
    GETS: "GETS", GETM: "GETM", PUTM: "PUTM", FWD_GETS: "FWD_GETS",
    FWD_GETM: "FWD_GETM", INV: "INV", RECALL: "RECALL",
    OWN_DATA_S: "OWN_DATA_S", OWN_DATA_M: "OWN_DATA_M", INV_ACK: "INV_ACK",
    RECALL_DATA: "RECALL_DATA", DATA_S: "DATA_S", DATA_M: "DATA_M",
    RETRY: "RETRY", WB_ACK: "WB_ACK", ERROR: "ERROR",
}

REQUESTS  = (GETS, GETM, PUTM)
RESPONSES = (OWN_DATA_S, OWN_DATA_M, INV_ACK, RECALL_DATA)

ST_I = 0
ST_S = 1
ST_O = 2
ST_B = 3

MC_READ  = 1
MC_WRITE = 2

# Register map
A_JUMP    = 0x0000_0000
A_UCODE   = 0x0001_0000
A_RAW     = 0x0002_0000
A_ENTRY   = 0x0003_0000
A_CTRL    = 0x0004_0000
A_STATUS  = 0x0004_0004
A_NODE_ID = 0x0004_0008
A_ERR_LOG = 0x0004_000C
A_BAD_MSG = 0x0004_0010
A_COUNT   = 0x0005_0000

OKAY = 0
ERR  = 1

LINE_MASK = (1 << 26) - 1
ONES512   = (1 << 512) - 1


def popcount(value):
    return bin(value).count("1")


# ===========================================================================
# Header
# ===========================================================================

FIELDS = (
    ("src_x", 124, 4), ("src_y", 120, 4), ("src_port", 118, 2),
    ("dst_x", 114, 4), ("dst_y", 110, 4), ("dst_port", 108, 2),
    ("msg_type", 100, 8), ("txn_id", 92, 8), ("line", 66, 26),
    ("req_x", 62, 4), ("req_y", 58, 4), ("req_port", 56, 2),
    ("req_txn", 48, 8), ("ack_count", 40, 8),
)
FIELD_POS = {name: (low, width) for name, low, width in FIELDS}


def field_mask(*names):
    mask = 0
    for name in names:
        low, width = FIELD_POS[name]
        mask |= ((1 << width) - 1) << low
    return mask


HDR_ALL = (1 << 128) - 1
REQ_FIELDS = field_mask("req_x", "req_y", "req_port", "req_txn")


class Header:
    def __init__(self, **values):
        for name, _, _ in FIELDS:
            setattr(self, name, values.pop(name, 0))
        if values:
            raise ValueError("unknown header fields %s" % sorted(values))

    def pack(self):
        word = 0
        for name, low, width in FIELDS:
            value = getattr(self, name)
            if value < 0 or value >= (1 << width):
                raise ValueError("%s = %d does not fit" % (name, value))
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        values = {}
        for name, low, width in FIELDS:
            values[name] = (word >> low) & ((1 << width) - 1)
        return cls(**values)

    def copy(self, **changes):
        values = {name: getattr(self, name) for name, _, _ in FIELDS}
        values.update(changes)
        return Header(**values)

    @property
    def msg_class(self):
        return self.msg_type >> 7

    @property
    def has_line(self):
        return (self.msg_type >> 6) & 1

    @property
    def src_core(self):
        return core_number(self.src_x, self.src_y, self.src_port)

    @property
    def src_stop(self):
        return stop_number(self.src_x, self.src_y)

    def __repr__(self):
        name = OPCODE_NAMES.get(self.msg_type, "0x%02x" % self.msg_type)
        return ("%s src(%d,%d,%d) dst(%d,%d,%d) txn %d line 0x%x "
                "req(%d,%d,%d,%d) ack %d" % (
                    name, self.src_x, self.src_y, self.src_port,
                    self.dst_x, self.dst_y, self.dst_port, self.txn_id,
                    self.line, self.req_x, self.req_y, self.req_port,
                    self.req_txn, self.ack_count))


def core_number(x, y, port):
    return ((y & 3) << 5) | ((x & 7) << 2) | (port & 3)


def stop_number(x, y):
    return ((y & 3) << 3) | (x & 7)


def core_place(core):
    return (core >> 2) & 7, (core >> 5) & 3, core & 3


def stop_place(stop):
    return stop & 7, (stop >> 3) & 3


# ===========================================================================
# Line data
# ===========================================================================

def memory_pattern(line):
    """Initial memory content of a line; the testbench computes the same."""
    value = 0
    for word in range(16):
        item = (line * 0x9E3779B1 + word * 0x85EBCA77 + 0x3C6EF372)
        value |= (item & 0xFFFF_FFFF) << (32 * word)
    return value


def core_data(core, serial):
    """A line value written by a core; unique per core and serial."""
    value = 0
    for word in range(16):
        item = (core * 0x01000193 + serial * 0x2545F491
                + word * 0x9E3779B9 + 0x7F4A7C15)
        value |= (item & 0xFFFF_FFFF) << (32 * word)
    return value


# ===========================================================================
# SEC-DED code
# ===========================================================================

COLUMNS = [value for value in range(256) if popcount(value) == 3]
assert len(COLUMNS) == 56
COLUMN_BIT = {column: bit for bit, column in enumerate(COLUMNS)}

CLEAN, CORRECTED, CHECK_FIXED, UNCORRECTABLE = range(4)


def check_bits(entry):
    check = 0
    for bit in range(56):
        if (entry >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def encode(entry):
    return (check_bits(entry) << 56) | (entry & ((1 << 56) - 1))


def decode(word):
    """Return (kind, entry) for a stored 64-bit word."""
    entry = word & ((1 << 56) - 1)
    syndrome = (word >> 56) ^ check_bits(entry)
    if syndrome == 0:
        return CLEAN, entry
    if syndrome in COLUMN_BIT:
        return CORRECTED, entry ^ (1 << COLUMN_BIT[syndrome])
    if popcount(syndrome) == 1:
        return CHECK_FIXED, entry
    return UNCORRECTABLE, entry


# ===========================================================================
# Directory entry
# ===========================================================================

class Entry:
    def __init__(self, tag=0, state=ST_I, owner=0, sharers=0):
        self.tag = tag
        self.state = state
        self.owner = owner
        self.sharers = sharers

    def pack(self):
        return ((self.tag << 41) | (self.state << 39) | (self.owner << 32)
                | self.sharers)

    @classmethod
    def unpack(cls, value):
        return cls(tag=(value >> 41) & 0x7FFF, state=(value >> 39) & 3,
                   owner=(value >> 32) & 0x7F, sharers=value & 0xFFFF_FFFF)

    def __repr__(self):
        return "Entry(tag=0x%x state=%d owner=%d sharers=0x%08x)" % (
            self.tag, self.state, self.owner, self.sharers)


def line_bank(line, banks=16):
    return (line & 15) % banks


def line_set(line):
    return (line >> 4) & 255


def line_tag(line):
    return (((line >> 3) & 1) << 14) | ((line >> 12) & 0x3FFF)


def victim_line(tag, set_index, slice_index):
    return ((tag & 0x3FFF) << 12) | (set_index << 4) | slice_index


def victim_slice(tag, bank, banks=16):
    """Slice of a victim entry, from its tag bit 14 and its bank."""
    if (bank >> 3) == (tag >> 14) & 1:
        return bank
    return bank + banks


def entry_index(bank, set_index, way):
    return (bank << 9) | (set_index << 1) | way


# ===========================================================================
# Directory
# ===========================================================================

class Prefetch:
    """Prefetched directory result and the dispatch offset it selects."""

    def __init__(self, offset, way, entry, slice_index):
        self.offset = offset
        self.way = way
        self.entry = entry
        self.slice = slice_index


class Directory:
    def __init__(self, banks=16):
        self.banks = banks
        self.words = [[[encode(0), encode(0)] for _ in range(256)]
                      for _ in range(banks)]
        self.corrected = [0] * banks
        self.uncorrectable = [0] * banks
        self.err_log = 0
        self.vague = {}

    def walk(self):
        for bank in range(self.banks):
            for set_index in range(256):
                self.words[bank][set_index] = [encode(0), encode(0)]
        self.vague = {}

    # Fields whose value the specification leaves to the handler
    def set_vague(self, line, way, *names):
        index = entry_index(line_bank(line, self.banks), line_set(line), way)
        self.vague[index] = set(names)

    def add_vague(self, line, way, *names):
        index = entry_index(line_bank(line, self.banks), line_set(line), way)
        self.vague.setdefault(index, set()).update(names)

    def vague_fields(self, index):
        return self.vague.get(index, set())

    # A request of any kind reads the whole set
    def read_set(self, bank, set_index):
        result = []
        for way in range(2):
            kind, entry = decode(self.words[bank][set_index][way])
            if kind in (CORRECTED, CHECK_FIXED):
                self.corrected[bank] = min(self.corrected[bank] + 1, 0xFFFF)
                self.words[bank][set_index][way] = encode(entry)
            elif kind == UNCORRECTABLE:
                self.uncorrectable[bank] = min(self.uncorrectable[bank] + 1,
                                               0xFFFF)
                self.err_log = ((1 << 31) | (bank << 9) | (set_index << 1)
                                | way)
            result.append((kind, Entry.unpack(entry)))
        return result

    def prefetch(self, line):
        bank = line_bank(line, self.banks)
        set_index = line_set(line)
        tag = line_tag(line)
        ways = self.read_set(bank, set_index)
        for way, (kind, entry) in enumerate(ways):
            if kind != UNCORRECTABLE and entry.state != ST_I \
                    and entry.tag == tag:
                offset = {ST_S: 1, ST_O: 2, ST_B: 3}[entry.state]
                return Prefetch(offset, way, entry, line & 15)
        if any(kind == UNCORRECTABLE for kind, _ in ways):
            return Prefetch(6, 0, Entry(), line & 15)
        for way, (kind, entry) in enumerate(ways):
            if entry.state == ST_I:
                return Prefetch(0, way, Entry(), line & 15)

        # Victim: not busy, shared before owned, way 0 before way 1
        for state in (ST_S, ST_O):
            for way, (_, entry) in enumerate(ways):
                if entry.state == state:
                    return Prefetch(4, way, entry,
                                    victim_slice(entry.tag, bank, self.banks))
        return Prefetch(5, 0, ways[0][1], line & 15)

    def read_result(self, line):
        """Prefetch or DRD of a line: the start offset and the result word."""
        pre = self.prefetch(line)
        word = pre.slice << 60
        if pre.offset in (1, 2, 3):
            word |= pre.entry.pack() | (1 << 56) | (pre.way << 57)
        elif pre.offset == 0:
            word |= pre.way << 57
        elif pre.offset in (4, 5):
            word |= pre.entry.pack() | (pre.way << 57) | (1 << 58)
        else:
            word |= 1 << 59
        return pre.offset, word

    def entry(self, line, way):
        bank = line_bank(line, self.banks)
        kind, value = decode(self.words[bank][line_set(line)][way])
        return kind, Entry.unpack(value)

    def write(self, line, way, entry, full=False, fields=None):
        """Handler write; a masked write never touches a poisoned way."""
        bank = line_bank(line, self.banks)
        set_index = line_set(line)
        ways = self.read_set(bank, set_index)
        kind, old = ways[way]
        if full:
            self.words[bank][set_index][way] = encode(entry.pack())
            return
        if kind == UNCORRECTABLE:
            return
        for name in fields:
            setattr(old, name, getattr(entry, name))
        self.words[bank][set_index][way] = encode(old.pack())

    def raw_read(self, index):
        bank, set_index, way = index >> 9, (index >> 1) & 255, index & 1
        return self.words[bank][set_index][way]

    def raw_write(self, index, word):
        bank, set_index, way = index >> 9, (index >> 1) & 255, index & 1
        self.words[bank][set_index][way] = word & ((1 << 64) - 1)

    # The configuration window reads the word raw and decodes it in the
    # bridge, so it neither counts nor scrubs
    def config_read(self, index):
        kind, value = decode(self.raw_read(index))
        entry = Entry.unpack(value)
        flags = 0
        if kind in (CORRECTED, CHECK_FIXED):
            flags |= 1
        if kind == UNCORRECTABLE:
            flags |= 2
        return flags, entry

    def config_write(self, index, value):
        self.raw_write(index, encode(value))
        self.vague.pop(index, None)


# ===========================================================================
# Handler processor
# ===========================================================================

MASK64 = (1 << 64) - 1

OP_NOP, OP_EXT, OP_INS, OP_MASK, OP_LOGIC, OP_LOW, OP_CNT, OP_BR, OP_DRD, \
    OP_DWR, OP_SEND, OP_MRD, OP_MWR = range(13)

# Operations that take source A, and those that take source B
USES_A = (OP_EXT, OP_INS, OP_LOGIC, OP_LOW, OP_CNT, OP_DRD)
USES_B = (OP_INS, OP_LOGIC)

J_VALID   = 1 << 9
J_ALLOC   = 1 << 10
J_NOPF    = 1 << 11
J_DROP    = 12
MAX_STEPS = 4096


class Slot:
    """One 64-bit slot, decoded by its field positions."""

    def __init__(self, word):
        self.op = (word >> 59) & 0x1F
        self.end = (word >> 58) & 1
        self.rd = (word >> 56) & 3
        self.sa = (word >> 53) & 7
        self.sb = (word >> 50) & 7
        self.pa = (word >> 44) & 0x3F
        self.pb = (word >> 38) & 0x3F
        self.length = ((word >> 32) & 0x3F) or 64
        self.imm = (word >> 16) & 0xFFFF
        self.func = word & 0xFFFF


def field_of(value, position, length):
    return (value >> position) & ((1 << length) - 1)


def lowest_index(value):
    if value == 0:
        return 64
    return (value & -value).bit_length() - 1


class Handler:
    """A running context: its registers, header and context word.

    The context word carries the buffer-valid bit but not the buffer
    number, which the node chooses.
    """

    def __init__(self, node, header, r0, buffered, out):
        self.node = node
        self.header = header
        self.word = header.pack()
        self.regs = [r0, 0, 0, 0]
        self.context = ((1 << header.src_stop) | (header.src_core << 32)
                        | (int(buffered) << 46))
        self.out = out

    def source(self, select, slot):
        if select < 4:
            value = self.regs[select]
            if value is None:
                raise ValueError("r%d read before it is written" % select)
            return value
        if select == 4:
            return self.word & MASK64
        if select == 5:
            return self.word >> 64
        if select == 6:
            return self.context
        return slot.imm

    def wide(self, slot, select, position):
        """F(A) or F(B) of a directory or message operation: 26 bits."""
        return field_of(self.source(select, slot), position, 26)

    def bitfield(self, slot, a, b):
        length = slot.length
        if slot.op == OP_EXT:
            return field_of(a, slot.pa, length)
        if slot.op == OP_INS:
            place = ((1 << length) - 1) << slot.pb
            value = field_of(a, slot.pa, length) << slot.pb
            return ((b & ~place) | (value & place)) & MASK64
        if slot.op == OP_MASK:
            if slot.func & 1:
                return (((1 << length) - 1) << slot.pb) & MASK64
            shift = field_of(a, slot.pa, length)
            return 1 << shift if shift < 64 else 0
        if slot.op == OP_LOGIC:
            return (a & b, a | b, a & ~b & MASK64, a ^ b)[slot.func & 3]
        if slot.op == OP_LOW:
            if slot.func & 1:
                return a & ((a - 1) & MASK64)
            return lowest_index(a)
        return popcount(field_of(a, slot.pa, length))

    def taken(self, slot, a, b):
        condition = (slot.func >> 9) & 7
        if condition == 0:
            return True
        if condition > 2:
            return False
        left = field_of(a, slot.pa, slot.length)
        right = slot.imm if slot.sb == 7 else field_of(b, slot.pb, slot.length)
        return (left == right) == (condition == 1)

    def send(self, slot):
        node = self.node
        header = self.header
        func = slot.func
        if func & (1 << 4):
            raise ValueError("SEND with line data is not modelled")
        target = func & 3
        if target == 0:
            dst = (header.src_x, header.src_y, header.src_port)
        elif target == 1:
            dst = core_place(self.wide(slot, slot.sa, slot.pa) & 0x7F)
        elif target == 2:
            dst = stop_place(self.wide(slot, slot.sa, slot.pa) & 0x1F) + (3,)
        else:
            dst = (header.req_x, header.req_y, header.req_port)
        requester = (func >> 2) & 3
        req = {0: (0, 0, 0, 0),
               1: (header.src_x, header.src_y, header.src_port,
                   header.txn_id),
               2: (header.req_x, header.req_y, header.req_port,
                   header.req_txn),
               3: node.node_fields() + (0,)}[requester]
        b = self.wide(slot, slot.sb, slot.pb) if func & 0x60 else 0
        ack = b & 0xFF if func & (1 << 5) else 0
        line = b if func & (1 << 6) else header.line
        txn = header.req_txn if target == 3 else header.txn_id
        message, mask = node.message(slot.imm & 0xFF, dst, txn, line, req,
                                     ack)
        self.out.messages.append((message, None, HDR_ALL))

    def run(self, pc):
        for _ in range(MAX_STEPS):
            word = self.node.ucode[pc]
            slots = [Slot(word & MASK64), Slot(word >> 64)]
            writes = []
            actions = []
            branch = None
            for index, slot in enumerate(slots):
                one_hot = slot.op == OP_MASK and not slot.func & 1
                compare = slot.op == OP_BR and (slot.func >> 9) & 7 in (1, 2)
                uses_a = slot.op in USES_A or one_hot or compare
                uses_b = slot.op in USES_B or compare
                a = self.source(slot.sa, slot) if uses_a else 0
                b = self.source(slot.sb, slot) if uses_b else 0
                if slot.op in (OP_EXT, OP_INS, OP_MASK, OP_LOGIC, OP_LOW,
                               OP_CNT):
                    writes.append((index, slot.rd, self.bitfield(slot, a, b)))
                elif slot.op == OP_BR:
                    if self.taken(slot, a, b):
                        branch = (index, slot)
                elif slot.op == OP_DRD:
                    line = field_of(a, slot.pa, 26)
                    _, result = self.node.dir.read_result(line)
                    writes.append((index, slot.rd, result))
                elif slot.op == OP_SEND:
                    actions.append((index, slot))
                elif slot.op in (OP_DWR, OP_MRD, OP_MWR):
                    raise ValueError("operation %d is not modelled" % slot.op)
            cancelled = None
            if branch is not None and (branch[1].func >> 12) & 1:
                cancelled = 1 - branch[0]
            for index, slot in actions:
                if index != cancelled:
                    self.send(slot)
            for index, register, value in writes:
                if index != cancelled:
                    self.regs[register] = value
            if branch is not None:
                pc = branch[1].func & 0x1FF
            elif slots[0].end or slots[1].end:
                return
            else:
                pc = (pc + 1) % len(self.node.ucode)
        raise ValueError("handler runs past %d bundles" % MAX_STEPS)


# ===========================================================================
# Node
# ===========================================================================

class Output:
    """Everything the node does in answer to one input."""

    def __init__(self):
        self.messages = []      # (Header, line data or None, compare mask)
        self.memory = []        # (op, line, data or None)
        self.dropped = False
        self.bad_msg = False

    def __repr__(self):
        lines = ["  send %r" % (header,) for header, _, _ in self.messages]
        lines += ["  mem %s 0x%x" % ("read" if op == MC_READ else "write",
                                     line)
                  for op, line, _ in self.memory]
        if self.bad_msg:
            lines.append("  dropped, BAD_MSG")
        elif self.dropped:
            lines.append("  dropped")
        return "\n".join(lines) or "  nothing"


class Node:
    def __init__(self, banks=16):
        self.dir = Directory(banks)
        self.memory = {}
        self.node_id = 0
        self.bad_msg = 0
        self.ctrl = 0
        self.jump = [0] * 256
        self.ucode = [0] * 512
        self.staged_ucode = [0, 0, 0]
        self.staged_raw = 0
        self.staged_entry = 0

    # -----------------------------------------------------------------------
    # Helpers
    # -----------------------------------------------------------------------

    def read_memory(self, line):
        return self.memory.get(line, memory_pattern(line))

    def node_fields(self):
        return (self.node_id & 15, (self.node_id >> 4) & 15,
                (self.node_id >> 8) & 3)

    def message(self, msg_type, dst, txn, line, req=None, ack=0):
        x, y, port = self.node_fields()
        header = Header(src_x=x, src_y=y, src_port=port,
                        dst_x=dst[0], dst_y=dst[1], dst_port=dst[2],
                        msg_type=msg_type, txn_id=txn, line=line,
                        ack_count=ack)
        mask = HDR_ALL
        if req is None:
            mask &= ~REQ_FIELDS
        else:
            header.req_x, header.req_y, header.req_port, header.req_txn = req
        return header, mask

    def send(self, out, msg_type, dst, txn, line, req=None, ack=0,
             data=None, mask_req=False):
        header, mask = self.message(msg_type, dst, txn, line, req, ack)
        if mask_req:
            mask &= ~REQ_FIELDS
        out.messages.append((header, data, mask))

    # -----------------------------------------------------------------------
    # Messages
    # -----------------------------------------------------------------------

    def handle(self, header, data=None):
        """Run the handler of one received message."""
        out = Output()
        if header.msg_type not in REQUESTS + RESPONSES:
            return self.run_entry(header, out)
        pre = self.dir.prefetch(header.line)
        handler = {GETS: self.on_gets, GETM: self.on_getm,
                   PUTM: self.on_putm, OWN_DATA_S: self.on_own_data_s,
                   OWN_DATA_M: self.on_own_data_m, INV_ACK: self.on_inv_ack,
                   RECALL_DATA: self.on_recall_data}[header.msg_type]
        if handler(header, data, pre, out) is False:
            return self.drop(out, counted=pre.offset != 6)
        return out

    def run_entry(self, header, out):
        """A message whose handler is loaded microcode."""
        entry = self.jump[header.msg_type]
        if not entry & J_VALID:
            return self.drop(out)
        base = entry & 0x1FF
        if entry & J_NOPF:
            offset, result = 0, None
        else:
            offset, result = self.dir.read_result(header.line)
            # At offset 6 the bank has counted the error already
            if (entry >> (J_DROP + offset)) & 1:
                return self.drop(out, counted=offset != 6)
        buffered = bool(entry & J_ALLOC) or bool(header.has_line)
        Handler(self, header, result, buffered, out).run(base + 4 * offset)
        return out

    def drop(self, out, counted=True):
        out.dropped = True
        if counted:
            out.bad_msg = True
            self.bad_msg = min(self.bad_msg + 1, 0xFFFF)
        return out

    def requester(self, header):
        return (header.src_x, header.src_y, header.src_port)

    def on_request_common(self, header, pre, out):
        line = header.line
        if pre.offset in (3, 5):
            self.send(out, RETRY, self.requester(header), header.txn_id, line)
            return True
        if pre.offset == 6:
            self.send(out, ERROR, self.requester(header), header.txn_id, line)
            return True
        if pre.offset == 4:
            self.evict(header, pre, out)
            return True
        return False

    def evict(self, header, pre, out):
        line = header.line
        self.send(out, RETRY, self.requester(header), header.txn_id, line)
        victim = pre.entry
        vline = victim_line(victim.tag, line_set(line), pre.slice)
        assert line_bank(vline, self.dir.banks) == line_bank(line,
                                                             self.dir.banks)
        self.dir.write(vline, pre.way, Entry(state=ST_B), fields=["state"])
        if victim.state == ST_S:
            for stop in range(32):
                if (victim.sharers >> stop) & 1:
                    x, y = stop_place(stop)
                    self.send(out, INV, (x, y, 3), header.txn_id, vline,
                              req=self.node_fields() + (0,))
        else:
            self.send(out, RECALL, core_place(victim.owner), header.txn_id,
                      vline, mask_req=True)

    def on_gets(self, header, data, pre, out):
        line = header.line
        stop_mask = 1 << header.src_stop
        if self.on_request_common(header, pre, out):
            return True
        if pre.offset == 0:
            self.dir.write(line, pre.way,
                           Entry(line_tag(line), ST_S, 0, stop_mask),
                           full=True)
            self.dir.set_vague(line, pre.way, "owner")
        elif pre.offset == 1:
            self.dir.write(line, pre.way,
                           Entry(sharers=pre.entry.sharers | stop_mask),
                           fields=["sharers"])
        elif pre.offset == 2:
            self.send(out, FWD_GETS, core_place(pre.entry.owner),
                      header.txn_id, line,
                      req=self.requester(header) + (header.txn_id,))
            self.dir.write(line, pre.way,
                           Entry(state=ST_B, sharers=stop_mask),
                           fields=["state", "sharers"])
            return True
        out.memory.append((MC_READ, line, None))
        self.send(out, DATA_S, self.requester(header), header.txn_id, line,
                  data=self.read_memory(line))
        return True

    def on_getm(self, header, data, pre, out):
        line = header.line
        core = header.src_core
        if self.on_request_common(header, pre, out):
            return True
        if pre.offset == 0:
            self.dir.write(line, pre.way, Entry(line_tag(line), ST_O, core, 0),
                           full=True)
            self.dir.set_vague(line, pre.way, "sharers")
            ack = 0
        elif pre.offset == 1:
            sharers = pre.entry.sharers
            ack = popcount(sharers)
            self.dir.write(line, pre.way, Entry(state=ST_O, owner=core),
                           fields=["state", "owner"])
            self.dir.set_vague(line, pre.way, "sharers")
            for stop in range(32):
                if (sharers >> stop) & 1:
                    x, y = stop_place(stop)
                    self.send(out, INV, (x, y, 3), header.txn_id, line,
                              req=self.requester(header) + (header.txn_id,))
        else:
            self.send(out, FWD_GETM, core_place(pre.entry.owner),
                      header.txn_id, line,
                      req=self.requester(header) + (header.txn_id,))
            self.dir.write(line, pre.way, Entry(state=ST_B, owner=core),
                           fields=["state", "owner"])
            return True
        out.memory.append((MC_READ, line, None))
        self.send(out, DATA_M, self.requester(header), header.txn_id, line,
                  ack=ack, data=self.read_memory(line))
        return True

    def on_putm(self, header, data, pre, out):
        line = header.line
        if pre.offset in (3, 5):
            self.send(out, RETRY, self.requester(header), header.txn_id, line)
            return True
        if pre.offset == 6:
            self.send(out, ERROR, self.requester(header), header.txn_id, line)
            return True
        if pre.offset == 2 and pre.entry.owner == header.src_core:
            self.dir.write(line, pre.way, Entry(state=ST_I), fields=["state"])
            self.dir.set_vague(line, pre.way, "tag", "owner", "sharers")
            self.memory[line] = data
            out.memory.append((MC_WRITE, line, data))
        self.send(out, WB_ACK, self.requester(header), header.txn_id, line)
        return True

    def lost_forward(self, header, pre, out):
        """An owner's data for an entry that became uncorrectable: ERROR to
        the requester, the data dropped."""
        if pre.offset != 6:
            return False
        self.send(out, ERROR, (header.req_x, header.req_y, header.req_port),
                  header.req_txn, header.line)
        return True

    def on_own_data_s(self, header, data, pre, out):
        if self.lost_forward(header, pre, out):
            return True
        if pre.offset != 3:
            return False
        line = header.line
        sharers = pre.entry.sharers | (1 << header.src_stop)
        self.dir.write(line, pre.way, Entry(state=ST_S, sharers=sharers),
                       fields=["state", "sharers"])
        self.dir.set_vague(line, pre.way, "owner")
        self.memory[line] = data
        out.memory.append((MC_WRITE, line, data))
        self.send(out, DATA_S, (header.req_x, header.req_y, header.req_port),
                  header.req_txn, line, data=data)
        return True

    def on_own_data_m(self, header, data, pre, out):
        if self.lost_forward(header, pre, out):
            return True
        if pre.offset != 3:
            return False
        line = header.line
        self.dir.write(line, pre.way, Entry(state=ST_O), fields=["state"])
        self.send(out, DATA_M, (header.req_x, header.req_y, header.req_port),
                  header.req_txn, line, data=data)
        return True

    def on_inv_ack(self, header, data, pre, out):
        if pre.offset != 3:
            return False
        line = header.line
        sharers = pre.entry.sharers & ~(1 << header.src_stop)
        if sharers == 0:
            self.dir.write(line, pre.way, Entry(state=ST_I, sharers=0),
                           fields=["state", "sharers"])
            self.dir.set_vague(line, pre.way, "tag", "owner", "sharers")
        else:
            self.dir.write(line, pre.way, Entry(sharers=sharers),
                           fields=["sharers"])
        return True

    def on_recall_data(self, header, data, pre, out):
        if pre.offset != 3:
            return False
        line = header.line
        self.dir.write(line, pre.way, Entry(state=ST_I), fields=["state"])
        self.dir.set_vague(line, pre.way, "tag", "owner", "sharers")
        self.memory[line] = data
        out.memory.append((MC_WRITE, line, data))
        return True

    # -----------------------------------------------------------------------
    # Configuration access
    # -----------------------------------------------------------------------

    def ahb(self, address, write=False, data=0, size=2):
        """Return (response, read data) of one AHB-Lite transfer."""
        if size != 2 or address & 3:
            return ERR, 0
        if address < A_JUMP + 0x400:
            index = address >> 2
            if write:
                self.jump[index] = data
                return OKAY, 0
            return OKAY, self.jump[index]
        if A_UCODE <= address < A_UCODE + 16 * 512:
            bundle = (address - A_UCODE) >> 4
            word = (address >> 2) & 3
            if write:
                if word < 3:
                    self.staged_ucode[word] = data
                else:
                    words = self.staged_ucode + [data]
                    self.ucode[bundle] = sum(value << (32 * k)
                                             for k, value in enumerate(words))
                return OKAY, 0
            return OKAY, (self.ucode[bundle] >> (32 * word)) & 0xFFFF_FFFF
        if A_RAW <= address < A_ENTRY + 8 * 8192:
            raw = address < A_ENTRY
            index = ((address - (A_RAW if raw else A_ENTRY)) >> 3)
            word = (address >> 2) & 1
            if (index >> 9) >= self.dir.banks:
                return ERR, 0
            return self.dir_access(raw, index, word, write, data)
        if address == A_CTRL:
            if write:
                self.ctrl = data & 1
            return OKAY, self.ctrl
        if address == A_STATUS:
            return (ERR, 0) if write else (OKAY, 0x7)
        if address == A_NODE_ID:
            if write:
                self.node_id = data & 0x3FF
            return OKAY, self.node_id
        if address == A_ERR_LOG:
            return (ERR, 0) if write else (OKAY, self.dir.err_log)
        if address == A_BAD_MSG:
            if write:
                self.bad_msg = 0
            return OKAY, self.bad_msg
        if A_COUNT <= address < A_COUNT + 8 * self.dir.banks:
            bank = (address - A_COUNT) >> 3
            if write:
                self.dir.corrected[bank] = 0
                self.dir.uncorrectable[bank] = 0
                return OKAY, 0
            counters = (self.dir.uncorrectable if address & 4
                        else self.dir.corrected)
            return OKAY, counters[bank]
        return ERR, 0

    def dir_access(self, raw, index, word, write, data):
        if raw:
            if write:
                if word == 0:
                    self.staged_raw = data
                else:
                    self.dir.raw_write(index, (data << 32) | self.staged_raw)
                return OKAY, 0
            value = self.dir.raw_read(index)
            return OKAY, (value >> (32 * word)) & 0xFFFF_FFFF
        if write:
            if word == 0:
                self.staged_entry = data
            else:
                value = ((data & 0xFF_FFFF) << 32) | self.staged_entry
                self.dir.config_write(index, value)
            return OKAY, 0
        flags, entry = self.dir.config_read(index)
        value = entry.pack()
        if word == 0:
            return OKAY, value & 0xFFFF_FFFF
        return OKAY, ((value >> 32) & 0xFF_FFFF) | (flags << 24)


# ===========================================================================
# Self-test
# ===========================================================================

NODE = 0x043
CORE_A = core_number(1, 0, 0)
CORE_B = core_number(2, 1, 1)
CORE_C = core_number(5, 3, 2)


def request(msg_type, core, line, txn, node_id=NODE):
    x, y, port = core_place(core)
    return Header(src_x=x, src_y=y, src_port=port, dst_x=node_id & 15,
                  dst_y=(node_id >> 4) & 15, dst_port=(node_id >> 8) & 3,
                  msg_type=msg_type, txn_id=txn, line=line)


def slot(op, rd=0, sa=0, sb=0, pa=0, pb=0, length=64, imm=0, func=0,
         end=0):
    return ((op << 59) | (end << 58) | (rd << 56) | (sa << 53) | (sb << 50)
            | (pa << 44) | (pb << 38) | ((length % 64) << 32) | (imm << 16)
            | func)


def sent(out):
    return [(header.msg_type, header.dst_x, header.dst_y, header.dst_port,
             header.txn_id, header.line, header.ack_count)
            for header, _, _ in out.messages]


def selftest_cases():
    """Yield (name, seen, expected) pairs."""

    # Code
    yield "columns weight 3", sorted(set(COLUMNS)) == COLUMNS, True
    errors = 0
    for bit in range(64):
        kind, entry = decode(encode(0x00AB_CDEF_0123_4567) ^ (1 << bit))
        if entry != 0x00AB_CDEF_0123_4567 or kind == UNCORRECTABLE:
            errors += 1
    yield "every single error corrected", errors, 0
    misses = 0
    for first in range(0, 64, 3):
        for second in range(first + 1, 64, 5):
            word = encode(0x0012_3456_789A_BCDE) ^ (1 << first) ^ (1 << second)
            if decode(word)[0] != UNCORRECTABLE:
                misses += 1
    yield "double errors detected", misses, 0
    yield "check of zero", encode(0), 0

    # Requests at every offset
    node = Node()
    node.node_id = NODE
    line = 0x12345
    out = node.handle(request(GETS, CORE_A, line, 7))
    yield "GETS miss", sent(out), [(DATA_S, 1, 0, 0, 7, line, 0)]
    yield "GETS miss memory", out.memory, [(MC_READ, line, None)]
    out = node.handle(request(GETS, CORE_B, line, 8))
    yield "GETS shared", sent(out), [(DATA_S, 2, 1, 1, 8, line, 0)]
    kind, entry = node.dir.entry(line, 0)
    yield "GETS shared sharers", entry.sharers, (1 << 1) | (1 << 10)
    out = node.handle(request(GETM, CORE_C, line, 9))
    yield "GETM shared", sent(out), [
        (INV, 1, 0, 3, 9, line, 0), (INV, 2, 1, 3, 9, line, 0),
        (DATA_M, 5, 3, 2, 9, line, 2)]
    out = node.handle(request(GETS, CORE_A, line, 10))
    yield "GETS owned", sent(out), [(FWD_GETS, 5, 3, 2, 10, line, 0)]
    out = node.handle(request(GETM, CORE_B, line, 11))
    yield "GETM busy", sent(out), [(RETRY, 2, 1, 1, 11, line, 0)]

    # Owner answers the forward
    answer = request(OWN_DATA_S, CORE_C, line, 10).copy(
        req_x=1, req_y=0, req_port=0, req_txn=10)
    out = node.handle(answer, core_data(CORE_C, 1))
    yield "OWN_DATA_S", sent(out), [(DATA_S, 1, 0, 0, 10, line, 0)]
    yield "OWN_DATA_S memory", out.memory, [
        (MC_WRITE, line, core_data(CORE_C, 1))]
    kind, entry = node.dir.entry(line, 0)
    yield "OWN_DATA_S entry", (entry.state, entry.sharers), (
        ST_S, (1 << 1) | (1 << stop_number(5, 3)))

    # Victim choice in a full set
    node = Node()
    node.node_id = NODE
    base = 0x0040
    node.handle(request(GETM, CORE_A, base, 1))
    node.handle(request(GETS, CORE_B, base | (1 << 12), 2))
    out = node.handle(request(GETS, CORE_C, base | (2 << 12), 3))
    yield "victim shared first", sent(out), [
        (RETRY, 5, 3, 2, 3, base | (2 << 12), 0),
        (INV, 2, 1, 3, 3, base | (1 << 12), 0)]
    ack = request(INV_ACK, core_number(2, 1, 3), base | (1 << 12), 0)
    out = node.handle(ack)
    yield "victim INV_ACK", node.dir.entry(base, 1)[1].state, ST_I
    out = node.handle(request(GETS, CORE_C, base | (2 << 12), 4))
    yield "retry after victim", sent(out), [
        (DATA_S, 5, 3, 2, 4, base | (2 << 12), 0)]
    out = node.handle(request(GETM, CORE_B, base | (3 << 12), 5))
    yield "victim shared again", [message[0] for message in sent(out)], [
        RETRY, INV]

    # Eight banks: the victim's line is rebuilt from its own slice
    node = Node(8)
    node.node_id = NODE
    first = (1 << 12) | (0x0A << 4) | 3
    second = (2 << 12) | (0x0A << 4) | 11
    node.handle(request(GETM, CORE_A, first, 1))
    node.handle(request(GETS, CORE_B, second, 2))
    out = node.handle(request(GETM, CORE_C, (3 << 12) | (0x0A << 4) | 3, 3))
    yield "victim slice, 8 banks", [(m[0], m[5]) for m in sent(out)], [
        (RETRY, (3 << 12) | (0x0A << 4) | 3), (INV, second)]

    # Poisoned way
    node = Node()
    node.node_id = NODE
    line = 0x777
    node.handle(request(GETS, CORE_A, line, 1))
    index = entry_index(line_bank(line), line_set(line), 0)
    node.dir.raw_write(index, node.dir.raw_read(index) ^ 0x3)
    memory_before = dict(node.memory)
    out = node.handle(request(PUTM, CORE_A, line, 2), core_data(CORE_A, 5))
    yield "PUTM poisoned", sent(out), [(ERROR, 1, 0, 0, 2, line, 0)]
    yield "memory unchanged", node.memory, memory_before
    response, value = node.ahb(A_ENTRY + 8 * index + 4)
    yield "entry flagged", (response, value >> 24), (OKAY, 2)
    yield "error log", node.dir.err_log, (1 << 31) | (7 << 9) | (0x77 << 1)
    node.ahb(A_ENTRY + 8 * index, True, 0)
    node.ahb(A_ENTRY + 8 * index + 4, True, 0)
    yield "full write clears", decode(node.dir.raw_read(index))[0], CLEAN

    # Owner's data after the entry became uncorrectable
    node = Node()
    node.node_id = NODE
    line = 0x10
    node.handle(request(GETM, CORE_A, line, 1))
    node.handle(request(GETM, CORE_B, line, 2))
    index = entry_index(line_bank(line), line_set(line), 0)
    node.dir.raw_write(index, node.dir.raw_read(index) ^ 0x5)
    memory_before = dict(node.memory)
    answer = request(OWN_DATA_M, CORE_A, line, 2).copy(
        req_x=2, req_y=1, req_port=1, req_txn=2)
    out = node.handle(answer, core_data(CORE_A, 3))
    yield "OWN_DATA_M poisoned", sent(out), [(ERROR, 2, 1, 1, 2, line, 0)]
    yield "OWN_DATA_M poisoned memory", (out.memory, node.memory), (
        [], memory_before)
    out = node.handle(answer.copy(msg_type=OWN_DATA_S), core_data(CORE_A, 4))
    yield "OWN_DATA_S poisoned", sent(out), [(ERROR, 2, 1, 1, 2, line, 0)]
    out = node.handle(request(INV_ACK, CORE_A, line, 0))
    yield "INV_ACK poisoned dropped", (sent(out), out.dropped, out.bad_msg), ([], True, False)
    out = node.handle(request(RECALL_DATA, CORE_A, line, 0), core_data(CORE_A, 5))
    yield "RECALL_DATA poisoned dropped", (sent(out), out.memory, out.dropped), ([], [], True)
    yield "BAD_MSG counts no drop at offset 6", node.bad_msg, 0

    # A response at another marked offset is a protocol error
    node = Node()
    node.node_id = NODE
    out = node.handle(request(INV_ACK, CORE_A, 0x20, 0))
    yield "INV_ACK on an invalid line counted", (out.dropped, out.bad_msg, node.bad_msg), (True, True, 1)

    # Registers
    node = Node()
    yield "unknown register", node.ahb(0x0004_0020), (ERR, 0)
    yield "status is read-only", node.ahb(A_STATUS, True, 1)[0], ERR
    yield "byte size refused", node.ahb(A_CTRL, size=0)[0], ERR
    node.handle(request(0x55, CORE_A, 1, 1))
    yield "bad message counted", node.ahb(A_BAD_MSG), (OKAY, 1)

    # Handler processor: one operation into r1, then r1 sent in the line
    # field of a RETRY
    def run(first, second=0, r0=0):
        node = Node()
        node.node_id = NODE
        node.ucode[0] = (second << 64) | first
        node.ucode[1] = slot(OP_SEND, sb=1, length=26, imm=RETRY,
                             func=0x60, end=1)
        out = Output()
        Handler(node, request(0x20, CORE_A, 0, 3), r0, False, out).run(0)
        return [(header.line, header.ack_count) for header, _, _ in
                out.messages]

    yield "MASK past bit 63", run(slot(OP_MASK, rd=1, pa=4, length=8),
                                  r0=64 << 4), [(0, 0)]
    yield "MASK one", run(slot(OP_MASK, rd=1, length=7), r0=21), [
        (1 << 21, 0)]
    yield "INS past the field", run(slot(OP_INS, rd=1, sb=7, pa=60, pb=4,
                                         length=8, imm=0xFFFF),
                                    r0=0xF << 60), [(0xF0FF, 0xFF)]
    yield "LOW of zero", run(slot(OP_LOW, rd=1)), [(64, 64)]
    yield "CNT of a field", run(slot(OP_CNT, rd=1, pa=8, length=8),
                                r0=0xFFFF), [(8, 8)]
    taken = slot(OP_BR, func=(1 << 12) | 1)
    yield "taken branch cancels", run(taken, slot(OP_EXT, rd=1, sa=7,
                                                  imm=9)), [(0, 0)]


def selftest():
    failures = 0
    count = 0
    for name, seen, expected in selftest_cases():
        count += 1
        if seen != expected:
            failures += 1
            print("FAIL %s: seen %r, expected %r" % (name, seen, expected))
    print("%d passed, %d failed" % (count - failures, failures))
    return 1 if failures else 0


# ===========================================================================
# Command line
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
