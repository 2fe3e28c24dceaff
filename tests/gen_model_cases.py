#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_model_cases.py  Bench scripts of the protocol models' counterexamples
# ---------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

import gen_cases as gc
from gen_cases import retag, rm

ROOT = gc.ROOT
CASES = gc.CASES
PIPE_DIR = os.path.join(CASES, "pipe")
PIPE_SOURCE = os.path.join(CASES, "pipe.uc")

# ===========================================================================
# Cores and lines of the case descriptions
# ===========================================================================

S0_0 = rm.core_number(0, 0, 0)
S0_1 = rm.core_number(0, 0, 1)
S1_0 = rm.core_number(1, 0, 0)
OWNER = rm.core_number(6, 3, 2)
READER = rm.core_number(7, 3, 1)

LINE_A = 0x0000010
LINE_B = 0x0001010
LINE_C = 0x0002010
SHARERS_B = 0x0000_1FFD

# Test handlers of the bank pipeline cases
AHEAD  = 0x22
GAP    = 0x23
OLDEST = 0x24
BURST  = 0x25
TIMED  = 0x26
BURST_WRITES = 40
BURST_SETS = (64, 72, 80)

# Banks of the timed reads: 6 lies next to the hub and 3 farthest from it
TIMED_BANKS = (6, 3)
TIMED_SET   = 90


class ModelScript(gc.Script):
    """A script whose case titles carry the whole case name."""

    def case(self, name):
        self.cases += 1
        text = name[:16].ljust(16).encode()
        self.emit(gc.K_NOTE, a=self.cases,
                  header=int.from_bytes(text, "big"),
                  data=int.from_bytes(name.encode(), "big"))
        self.trace.append("case %d %s" % (self.cases, name))

    def send_expect(self, header, data=None, messages=(), memory=(), gap=0):
        """Send a message and expect what the specification asks for, where
        the reference model may not know the rule yet."""
        self.node.handle(header, data)
        self.emit(gc.K_SEND, a=gap, header=header.pack(), data=data or 0)
        for message, mask in messages:
            self.emit(gc.K_EXPECT_TX, header=message.pack(), mask=mask)
        for op, line, line_data in memory:
            self.emit(gc.K_EXPECT_MC, header=(op << 62) | line,
                      data=line_data or 0)

    def test_send(self, msg_type, core, line, replies):
        """A test handler's message, whose RETRY replies carry results in
        their line field."""
        txn = self.new_txn(core)
        header = rm.request(msg_type, core, line, txn, gc.NODE_ID)
        self.emit(gc.K_SEND, header=header.pack())
        for value in replies:
            message, mask = self.node.message(rm.RETRY, rm.core_place(core),
                                              txn, value & 0x3FF_FFFF,
                                              (0, 0, 0, 0))
            self.emit(gc.K_EXPECT_TX, header=message.pack(), mask=mask)

    def clear_set(self, line):
        for way in range(2):
            self.set_entry(line, way, rm.Entry())

    def raw_expect(self, line, way, word):
        index = self.index(line, way)
        self.ahb_read(rm.A_RAW + 8 * index, expect=word & 0xFFFF_FFFF)
        self.ahb_read(rm.A_RAW + 8 * index + 4, expect=word >> 32)

    def planted(self, line, way, word):
        """A raw write that the model does not see, so that its directory
        keeps the clean word."""
        index = self.index(line, way)
        self.emit(gc.K_AHB_WR, a=rm.A_RAW + 8 * index, b=word & 0xFFFF_FFFF)
        self.emit(gc.K_AHB_WR, a=rm.A_RAW + 8 * index + 4, b=word >> 32)


def error_to(s, line, requester, txn):
    message, mask = s.node.message(rm.ERROR, rm.core_place(requester), txn,
                                   line)
    return message, mask


def own_data(s, forward):
    """The owner's answer to a forward, as gen_cases.Script.answer builds it."""
    x, y, port = s.node.node_fields()
    kind = {rm.FWD_GETS: rm.OWN_DATA_S, rm.FWD_GETM: rm.OWN_DATA_M}[
        forward.msg_type]
    return rm.Header(
        src_x=forward.dst_x, src_y=forward.dst_y, src_port=forward.dst_port,
        dst_x=x, dst_y=y, dst_port=port, msg_type=kind,
        txn_id=forward.txn_id, line=forward.line, req_x=forward.req_x,
        req_y=forward.req_y, req_port=forward.req_port,
        req_txn=forward.req_txn)


def result_word(line, way, entry):
    """A DRD result for a hit (specification, table 6.2)."""
    return ((line & 15) << 60) | (way << 57) | (1 << 56) | entry.pack()


def result_replies(word):
    return [word & 0x3FF_FFFF, (word >> 32) & 0x3FF_FFFF]


# ===========================================================================
# Message model counterexamples
# ===========================================================================


def late_inv(s):
    s.case("model_late_inv")
    s.clear_set(LINE_A)
    s.request(rm.GETS, S1_0, LINE_A)
    s.quiet()
    out = s.request(rm.GETM, S0_0, LINE_A)
    s.quiet()
    invs = gc.forwards(out, rm.INV)
    assert len(invs) == 1 and invs[0].dst_x == 1

    # The INV_ACK goes to S0.0 and the held DATA_S to S1.0, in either
    # order, and neither reaches the node
    s.check_set(LINE_A)
    out = s.request(rm.GETS, S1_0, LINE_A)
    s.quiet()
    forward = gc.forwards(out, rm.FWD_GETS)[0]
    assert forward.dst_x == 0 and forward.req_x == 1
    s.send(own_data(s, forward), s.new_data(S0_0))
    s.quiet()
    s.check_set(LINE_A)
    s.clear_set(LINE_A)


def writeback_forward(s):
    s.case("model_writeback_forward")
    s.clear_set(LINE_A)
    s.request(rm.GETM, S0_0, LINE_A)
    s.quiet()
    written = s.new_data(S0_0)
    out = s.request(rm.GETS, S1_0, LINE_A)
    s.quiet()
    forward = gc.forwards(out, rm.FWD_GETS)[0]
    out = s.request(rm.PUTM, S0_0, LINE_A, written)
    assert [m.msg_type for m, _, _ in out.messages] == [rm.RETRY]
    s.quiet()
    s.send(own_data(s, forward), written)
    s.quiet()
    s.check_set(LINE_A)
    out = s.request(rm.GETM, S0_1, LINE_A)
    s.quiet()
    data_m = [m for m, _, _ in out.messages if m.msg_type == rm.DATA_M]
    assert data_m[0].ack_count == 2
    assert len(gc.forwards(out, rm.INV)) == 2

    # The retried PUTM is stale: WB_ACK and no memory write
    out = s.request(rm.PUTM, S0_0, LINE_A, written)
    assert [m.msg_type for m, _, _ in out.messages] == [rm.WB_ACK]
    assert not out.memory
    s.quiet()
    s.check_set(LINE_A)
    s.clear_set(LINE_A)


# The poison cases follow decision 7 of the protocol models. Their answers
# are written out here, as the decision states them.

def poison_response(s):
    s.case("model_poison_response")
    bank = s.bank(LINE_A)
    s.clear_set(LINE_A)
    s.ahb_write(rm.A_BAD_MSG, 0)
    s.request(rm.GETM, S0_0, LINE_A)
    s.quiet()
    out = s.request(rm.GETM, S1_0, LINE_A)
    s.quiet()
    forward = gc.forwards(out, rm.FWD_GETM)[0]
    s.check_set(LINE_A)

    s.clear_counters(bank)
    good = s.node.dir.raw_read(s.index(LINE_A, 0))
    s.raw_write(LINE_A, 0, good ^ (1 << 33) ^ (1 << 34))
    s.send_expect(own_data(s, forward), s.new_data(S0_0),
                  messages=[error_to(s, LINE_A, S1_0, forward.req_txn)])
    s.quiet()
    s.counter(bank, uncorrectable=True, nonzero=True)
    s.ahb_read(rm.A_BAD_MSG, expect=0)
    for core in (S0_0, S1_0):
        out = s.request(rm.GETS, core, LINE_A)
        assert [m.msg_type for m, _, _ in out.messages] == [rm.ERROR]
        s.quiet()
    s.ahb_read(rm.A_BAD_MSG, expect=0)
    s.clear_set(LINE_A)
    s.clear_counters(bank)


def poison_writeback(s):
    s.case("model_poison_writeback")
    bank = s.bank(LINE_A)
    s.clear_set(LINE_A)
    s.ahb_write(rm.A_BAD_MSG, 0)
    s.request(rm.GETM, S0_0, LINE_A)
    s.quiet()
    out = s.request(rm.GETS, S1_0, LINE_A)
    s.quiet()
    forward = gc.forwards(out, rm.FWD_GETS)[0]

    good = s.node.dir.raw_read(s.index(LINE_A, 0))
    s.raw_write(LINE_A, 0, good ^ (1 << 2) ^ (1 << 50))
    out = s.request(rm.PUTM, S0_0, LINE_A, s.new_data(S0_0))
    assert [m.msg_type for m, _, _ in out.messages] == [rm.ERROR]
    s.quiet()

    # S0.0 has freed its buffer and answers with a line of zeros
    s.send_expect(own_data(s, forward), 0,
                  messages=[error_to(s, LINE_A, S1_0, forward.req_txn)])
    s.quiet()
    s.ahb_read(rm.A_BAD_MSG, expect=0)
    s.clear_set(LINE_A)
    s.clear_counters(bank)


def response_hold(s):
    s.case("model_response_hold")
    s.clear_set(LINE_A)
    s.ahb_write(rm.A_BAD_MSG, 0)

    # Owned lines of other sets, for forwards that fill class 0
    owned = [((2 + n) << 4) | 1 for n in range(8)]
    for line in owned:
        s.clear_set(line)
        s.request(rm.GETM, OWNER, line)
    s.quiet()

    # A in way 0 shared by stops 0 and 1, B in way 1 shared by stop 0
    s.request(rm.GETS, S0_0, LINE_A)
    s.request(rm.GETS, S1_0, LINE_A)
    s.request(rm.GETS, S0_0, LINE_B)
    s.quiet()
    s.check_set(LINE_A)

    # Eleven more sharer stops of B, so that GETM B has more INVs to send
    # than the transmit queue can take
    s.set_entry(LINE_B, 1, rm.Entry(rm.line_tag(LINE_B), rm.ST_S, 0,
                                    SHARERS_B))

    # Victim A: both INVs are answered to the node
    out = s.request(rm.GETS, S1_0, LINE_C)
    s.quiet()
    invs = gc.forwards(out, rm.INV)
    assert len(invs) == 2

    # Class-0 credits withheld; forwards fill the transmit queue and request
    # contexts wait behind them
    s.hold(gc.H_TX0)
    forwards = []
    for line in owned:
        out = s.request(rm.GETS, READER, line, gap=1)
        forwards += gc.forwards(out, rm.FWD_GETS)
    s.wait(200)
    out = s.request(rm.GETM, S1_0, LINE_B)
    inv_b = gc.forwards(out, rm.INV)
    assert len(inv_b) == bin(SHARERS_B).count("1")
    s.wait(200)

    # INV_ACK A from stop 1 runs while GETM B waits for class-0 room
    stop1 = [inv for inv in invs if inv.dst_x == 1][0]
    stop0 = [inv for inv in invs if inv.dst_x == 0][0]
    s.answer(stop1)
    s.wait(300)
    s.check_set(LINE_A)

    # Credits back: the queue drains, stop 0 answers and A goes
    s.hold(0)
    s.quiet()
    for forward in forwards:
        s.send(own_data(s, forward), s.new_data(OWNER))
    s.answer(stop0)
    s.quiet()
    s.check_way(LINE_A, 0)
    s.raw_check(LINE_A, 0)
    out = s.request(rm.GETS, S1_0, LINE_C)
    assert [m.msg_type for m, _, _ in out.messages] == [rm.DATA_S]
    s.quiet()
    s.ahb_read(rm.A_BAD_MSG, expect=0)
    s.clear_set(LINE_A)
    for line in owned:
        s.clear_set(line)


FORWARDS_AHEAD = 12


def forward_hold(s):
    s.case("model_forward_hold")
    s.clear_set(LINE_A)
    s.ahb_write(rm.A_BAD_MSG, 0)

    # Twelve forwards fill the transmit path, the mesh stop's four credits,
    # the transmit queue and send's staging, so that the forward of B waits
    # for class-0 room. Behind eight, it still went into the staging.
    owned = [((2 + n) << 4) | 1 for n in range(FORWARDS_AHEAD)]
    for line in owned:
        s.clear_set(line)
        s.request(rm.GETM, OWNER, line)
    s.quiet()

    # A in way 0 shared by stops 0 and 1, B in way 1 owned
    s.request(rm.GETS, S0_0, LINE_A)
    s.request(rm.GETS, S1_0, LINE_A)
    s.request(rm.GETM, OWNER, LINE_B)
    s.quiet()
    s.check_set(LINE_A)

    out = s.request(rm.GETS, S1_0, LINE_C)
    s.quiet()
    invs = gc.forwards(out, rm.INV)
    assert len(invs) == 2 and all(inv.line == LINE_A for inv in invs)

    # GETS B finds B owned and waits to send its forward
    s.hold(gc.H_TX0)
    forwards = []
    for line in owned:
        out = s.request(rm.GETS, READER, line, gap=1)
        forwards += gc.forwards(out, rm.FWD_GETS)
    s.wait(200)
    out = s.request(rm.GETS, S0_1, LINE_B)
    forward_b = gc.forwards(out, rm.FWD_GETS)
    assert len(forward_b) == 1
    s.wait(200)

    # INV_ACK A of the other way runs meanwhile
    stop1 = [inv for inv in invs if inv.dst_x == 1][0]
    stop0 = [inv for inv in invs if inv.dst_x == 0][0]
    s.answer(stop1)
    s.wait(300)
    s.check_set(LINE_A)

    s.hold(0)
    s.quiet()
    for forward in forwards + forward_b:
        s.send(own_data(s, forward), s.new_data(OWNER))
    s.answer(stop0)
    s.quiet()
    s.check_set(LINE_A)
    s.ahb_read(rm.A_BAD_MSG, expect=0)
    s.clear_set(LINE_A)
    for line in owned:
        s.clear_set(line)


def last_ack_response(s):
    s.case("model_last_ack_response")
    s.clear_set(LINE_A)

    # A in way 0 shared by stops 0 and 1, B in way 1 owned and forwarded
    s.request(rm.GETS, S0_0, LINE_A)
    s.request(rm.GETS, S1_0, LINE_A)
    s.request(rm.GETM, OWNER, LINE_B)
    s.quiet()
    out = s.request(rm.GETS, S1_0, LINE_C)
    s.quiet()
    invs = gc.forwards(out, rm.INV)
    assert len(invs) == 2
    out = s.request(rm.GETS, S0_1, LINE_B)
    s.quiet()
    forward_b = gc.forwards(out, rm.FWD_GETS)[0]

    # The last INV_ACK takes the branch to its second write, and the owner's
    # answer of the same set arrives in the next cycle
    s.answer(invs[0])
    s.quiet()
    s.answer(invs[1])
    s.send(own_data(s, forward_b), s.new_data(OWNER))
    s.quiet()
    s.check_set(LINE_A)
    s.raw_check(LINE_A, 0)
    out = s.request(rm.GETS, S1_0, LINE_C)
    assert [m.msg_type for m, _, _ in out.messages] == [rm.DATA_S]
    s.quiet()
    s.check_set(LINE_A)
    s.clear_set(LINE_A)


# ===========================================================================
# Bank pipeline counterexamples, through test handlers
# ===========================================================================

def pipe_source():
    """Test handlers that place a handler write and reads of one entry a
    fixed number of cycles apart. Each result leaves in two RETRY messages,
    bits 25:0 and 57:32 of the read result."""
    text = [
        "; " + "-" * 76,
        "; pipe.uc  Test handlers of the bank pipeline cases",
        "; " + "-" * 76,
        "; Generated by tests/gen_model_cases.py; do not edit.",
        "",
        "; Write in cycle g, read in g + 1",
        ".handler AHEAD 0x%02x base=0x1a0 noprefetch" % AHEAD,
        ".start 0",
        "        dwr   a=hh:2 b=imm owner=imm:0x55",
        "        drd   rd=r1 a=hh:2",
        "        send  type=RETRY to=src line=b b=r1:0",
        "        send  type=RETRY to=src line=b b=r1:32 end",
        "",
        "; Write in cycle g, reads in g + 2 and g + 5",
        ".handler GAP 0x%02x base=0x1b0 noprefetch" % GAP,
        ".start 0",
        "        dwr   a=hh:2 b=imm owner=imm:0x2a",
        "        nop",
        "        drd   rd=r1 a=hh:2",
        "        nop",
        "        nop",
        "        drd   rd=r2 a=hh:2",
        "        send  type=RETRY to=src line=b b=r1:32",
        "        send  type=RETRY to=src line=b b=r2:32 end",
        "",
        "; Writes to two other sets of the bank, one a cycle from alternate",
        "; slots, fill its write buffer. A write of the entry then waits behind",
        "; the flag with a younger read of it in the other slot. The last write",
        "; before it comes from the slot ahead of the read's in round robin",
        "; order, so a round robin grant alone would take the read first.",
        ".handler OLDEST 0x%02x base=0x1c0 noprefetch" % OLDEST,
        ".start 0",
        "        ext   rd=r2 a=hh:2 len=26",
        "        logic rd=r3 a=r2 b=imm imm=0x10 xor",
        "      | logic rd=r1 a=r2 b=imm imm=0x20 xor",
        "        nop",
        "      | dwr   a=r1 b=imm owner=imm:2",
        "        dwr   a=r3 b=imm owner=imm:1",
        "        nop",
        "      | dwr   a=r1 b=imm owner=imm:4",
        "        dwr   a=r3 b=imm owner=imm:3",
        "        dwr   a=r2 b=imm owner=imm:0x5a",
        "        nop",
        "      | drd   rd=r0 a=r2",
        "        send  type=RETRY to=src line=b b=r0:32",
        "",
        "; The same with the slots swapped",
        "        dwr   a=r3 b=imm owner=imm:7",
        "        nop",
        "      | dwr   a=r1 b=imm owner=imm:8",
        "        dwr   a=r3 b=imm owner=imm:9",
        "        nop",
        "      | dwr   a=r1 b=imm owner=imm:10",
        "        nop",
        "      | dwr   a=r2 b=imm owner=imm:0x6b",
        "        drd   rd=r0 a=r2",
        "        send  type=RETRY to=src line=b b=r0:32 end",
        "",
        "; Both ways of the entry's set written one a cycle from alternate",
        "; slots, with two reads that correct other sets of the bank",
        ".handler BURST 0x%02x base=0x1d0 noprefetch" % BURST,
        ".start 0",
        "        ext   rd=r2 a=hh:2 len=26",
        "      | mask  rd=r1 a=imm imm=57 len=6 one",
        "        logic rd=r3 a=r2 b=imm imm=0x20 xor",
        "      | logic rd=r2 a=r2 b=imm imm=0x10 xor",
    ]
    for step in range(BURST_WRITES):
        if step % 2 == 0:
            text.append("        dwr   a=hh:2 b=imm owner=imm:%d"
                        % burst_owner(step))
        else:
            text.append("        nop")
            text.append("      | dwr   a=hh:2 b=r1 owner=imm:%d"
                        % burst_owner(step))
        if step == 12:
            text.append("        drd   rd=r0 a=r2")
        elif step == 26:
            text.append("        drd   rd=r0 a=r3")
    text += [
        "        drd   rd=r2 a=hh:2",
        "        send  type=RETRY to=src line=b b=r2:32 end",
        "",
        "; A read and the bundle that needs its result, for the read timing",
        ".handler TIMED 0x%02x base=0x0e0 noprefetch" % TIMED,
        ".start 0",
        "        drd   rd=r1 a=hh:2",
        "        send  type=RETRY to=src line=b b=r1:32",
        "        send  type=RETRY to=src line=b b=r1:0 end",
        "",
    ]
    return "\n".join(text)


def burst_owner(step):
    return (step + 1) & 0x7F


def build_pipe():
    with open(PIPE_SOURCE, "w") as handle:
        handle.write(pipe_source())
    os.makedirs(PIPE_DIR, exist_ok=True)
    subprocess.run([sys.executable, os.path.join(ROOT, "microcode", "asm.py"),
                    PIPE_SOURCE, "-o", PIPE_DIR], check=True)


def pipe_line(slice_index, set_index, tag=0):
    return (tag << 12) | (set_index << 4) | slice_index


def shared(line, sharers, owner=0):
    return rm.Entry(rm.line_tag(line), rm.ST_S, owner, sharers)


def result_forward(s):
    s.case("model_result_forward")
    line = pipe_line(5, 60)
    s.clear_set(line)
    s.set_entry(line, 0, shared(line, 0x100))
    s.test_send(AHEAD, READER, line,
                result_replies(result_word(line, 0, shared(line, 0x100, 0x55))))
    s.quiet()
    s.clear_set(line)


def drain_cycle3(s):
    s.case("model_drain_cycle3")
    line = pipe_line(6, 61)
    s.clear_set(line)
    s.set_entry(line, 0, shared(line, 0x200))
    word = result_word(line, 0, shared(line, 0x200, 0x2A))
    s.test_send(GAP, READER, line, [word >> 32, word >> 32])
    s.quiet()
    s.clear_set(line)


def oldest_first(s):
    s.case("model_oldest_first")
    line = pipe_line(7, 62)
    others = [line ^ 0x10, line ^ 0x20]
    for each in [line] + others:
        s.clear_set(each)
    s.set_entry(line, 0, shared(line, 0x400))

    replies = [result_word(line, 0, shared(line, 0x400, owner)) >> 32
               for owner in (0x5A, 0x6B)]
    s.test_send(OLDEST, READER, line, replies)
    s.quiet()

    # The last write of each slot to the other sets, on invalid entries
    for number, other in enumerate(others):
        index = s.index(other, 0)
        s.ahb_read(rm.A_ENTRY + 8 * index + 4, mask=0xFF00_01FF,
                   expect=(9, 10)[number])
    for each in [line] + others:
        s.clear_set(each)


def write_buffer_full(s):
    s.case("model_write_buffer_full")
    bank = s.bank(pipe_line(3, 64))
    checks = []
    clean = []
    for base in BURST_SETS:
        line = pipe_line(3, base)
        second = pipe_line(3, base, tag=2)
        scrubbed = [line ^ 0x10, line ^ 0x20]
        for each in [line] + scrubbed:
            s.clear_set(each)
        s.set_entry(line, 0, shared(line, 0x1))
        s.set_entry(second, 1, shared(second, 0x2))
        checks.append((line, second))
        for number, each in enumerate(scrubbed):
            victim = retag(each, 5)
            s.set_entry(victim, 1, shared(victim, 0x4))
            word = rm.encode(shared(victim, 0x4).pack())
            clean.append((each, word))
            s.planted(each, 1, word ^ (1 << (5 + number)))
    s.clear_counters(bank)

    # Three contexts at once keep writes waiting for the bank
    last = [burst_owner(BURST_WRITES - 2), burst_owner(BURST_WRITES - 1)]
    for line, _ in checks:
        word = result_word(line, 0, shared(line, 0x1, last[0]))
        s.test_send(BURST, READER, line, [word >> 32])
    s.quiet(400)

    # Both ways hold their last write with good check bits, and each scrub
    # wrote back the clean word
    for line, second in checks:
        s.raw_expect(line, 0, rm.encode(shared(line, 0x1, last[0]).pack()))
        s.raw_expect(second, 1,
                     rm.encode(shared(second, 0x2, last[1]).pack()))
    for each, clean_word in clean:
        s.raw_expect(each, 1, clean_word)
    s.ahb_read(rm.A_COUNT + 8 * bank, expect=len(clean))
    s.ahb_read(rm.A_COUNT + 8 * bank + 4, expect=0)
    for line, _ in checks:
        for each in (line, line ^ 0x10, line ^ 0x20):
            s.clear_set(each)
    s.clear_counters(bank)


def read_timing(s):
    """One read at each timed bank, with the bank otherwise idle. The probe
    in the issue unit checks the cycles, and the replies the result."""
    s.case("read_timing")
    for bank in TIMED_BANKS:
        # The upper slice of the bank where two slices share it
        slice_index = bank + s.banks if bank + s.banks < 16 else bank
        line = pipe_line(slice_index, TIMED_SET, tag=0x2C)
        s.clear_set(line)
        s.set_entry(line, 1, shared(line, 0x8000))
        s.quiet()
        word = result_word(line, 1, shared(line, 0x8000))
        s.test_send(TIMED, READER, line, [word >> 32, word])
        s.quiet()
        s.clear_set(line)


def scrub_merge(s):
    s.case("model_scrub_merge")
    line = pipe_line(4, 63)
    bank = s.bank(line)
    s.clear_set(line)
    for opcode, owner in ((AHEAD, 0x55), (GAP, 0x2A)):
        s.set_entry(line, 0, shared(line, 0x800))
        good = rm.encode(shared(line, 0x800).pack())
        s.clear_counters(bank)
        s.planted(line, 0, good ^ (1 << 12))
        word = result_word(line, 0, shared(line, 0x800, owner))
        replies = (result_replies(word) if opcode == AHEAD
                   else [word >> 32, word >> 32])
        s.test_send(opcode, READER, line, replies)
        s.quiet()
        s.raw_expect(line, 0, rm.encode(shared(line, 0x800, owner).pack()))
        s.ahb_read(rm.A_COUNT + 8 * bank, expect=1)
    s.clear_set(line)
    s.clear_counters(bank)


# ===========================================================================
# Command line
# ===========================================================================


def build(banks):
    script = ModelScript("Protocol model counterexamples, %d banks" % banks,
                         banks)
    gc.load_image(script, PIPE_DIR)
    late_inv(script)
    writeback_forward(script)
    result_forward(script)
    drain_cycle3(script)
    oldest_first(script)
    write_buffer_full(script)
    scrub_merge(script)
    last_ack_response(script)
    response_hold(script)
    forward_hold(script)
    poison_response(script)
    poison_writeback(script)
    read_timing(script)
    return script


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args()
    build_pipe()
    for banks in gc.BANK_COUNTS:
        script = build(banks)
        path = os.path.join(args.out, "model_b%d.hex" % banks)
        script.write(path, "tests/gen_model_cases.py")
        if args.trace:
            print("\n".join(script.trace))
        if args.list:
            print("%s: %d cases, %d records" % (path, script.cases,
                                                len(script.lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
