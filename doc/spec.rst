.. ---------------------------------------------------------------------------
.. spec.rst  Gaida-DNC block specification
.. ---------------------------------------------------------------------------

================================
Gaida-DNC Specification
================================

1. Design
=========

Gaida-DNC is the coherence directory home node of one DDR5-4800 channel on a
96-core server die that carries 12 such nodes. It takes coherence messages
from its mesh stop, runs a microcoded handler for each one on a dual-issue
handler processor, keeps a 16-bank SEC-DED directory cache and moves line
data between the mesh and the channel's memory controller through 64 line
buffers. The node, its mesh stop and its memory controller share the
1.2 GHz core clock ``clk``. An AHB-Lite slave on the asynchronous 400 MHz
fabric clock ``hclk`` loads the tables and reads the error counters.

The block is one flat level, ``gaida_dnc``, in ASAP7. Its main figures are
listed below.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Core clock                     ``clk``, 833 ps (1.2 GHz)
Fabric clock                   ``hclk``, 2.5 ns, asynchronous to ``clk``
Modes                          ``func``, ``shift`` (both clocks 10 ns)
Sustained rate                 one request every 2 cycles (38.4 GB/s)
Directory                      16 banks x 2 ways x 256 sets, 8,192 entries
Entry                          56 bits plus 8 SEC-DED check bits
Handler contexts               8, each with 4 x 64-bit registers
Microcode store                512 bundles of 128 bits
Line buffers                   64 x 64 bytes
Macros                         43 (see table 1.1)
Sizing parameter               ``DIR_BANKS``, 16 (accepted 8 to 16)
=============================  ==========================================

The macros are taken from the kit. Table 1.1 lists them.

=================  =====================  =====  ===============
Use                Macro                  Count  Size (um)
=================  =====================  =====  ===============
Directory ways     fakeram_256x64         32     16.72 x 42.0
Microcode store    fakeram_256x128        2      16.72 x 84.0
Jump table         fakeram7_256x32        1      8.36 x 42.0
Line buffers       fakeregfile_64x64      8      8.36 x 28.0
=================  =====================  =====  ===============

Every macro has its pins on the west edge of its R0 view on M4 and blocks
M1 to M4, so a macro is placed R0 or MY and M5 to M7 route over it. Each
macro has one typical Liberty view, so its timing is derated by 10% at
every corner, and every figure that rests on it is an estimate. The
project's own behavioural models carry the LEF pin names, because the kit
ships none that match.

2. Interfaces
=============

The ports, their timing and the register map are given in the interface
document (Gaida-DNC Interface, sections 2 to 5). This section gives the
rules that the rest of this document depends on.

Every port budget counts from the mean clock arrival at the port
registers, because the neighbours' port registers are matched to this
block's insertion delay. Every input and output is registered right at
its pin.

Each header channel carries two message classes, each with its own credit
wire: class 0 holds requests and forwarded requests, class 1 holds
responses. Class is ``msg_type[7]``. A credit return is a one-cycle pulse
on the credit wire of the class whose buffer entry was freed. A sender
starts with zero credits after reset and counts every pulse from the first
cycle after reset. The data channels carry one class, and their credits
count 256-bit flits.

The memory controller returns read data in command order, two 256-bit
beats per line, and orders a read after an earlier write to the same line.
The sustained workload assumes a read latency of at most 80 cycles.

3. Message format
=================

A message is one 128-bit header flit on a header channel. A message that
carries a 64-byte line is followed on the data channel of the same
direction by two 256-bit flits, low half first. Data flits follow their
headers in the order the headers were sent.

The header keeps the field order of the packet layout of "A Practical NoC
Design for Parallel DES Computation", section IV.A: source and destination
coordinates first, then the message control fields, then the tracking
number. The fields are widened for this mesh, and the original requester
of a forwarded message is added behind the tracking number. Table 3.1
gives the bit positions.

===========  ========  =====================================================
Field        Bits      Use
===========  ========  =====================================================
src_x        127:124   sender's mesh stop, x
src_y        123:120   sender's mesh stop, y
src_port     119:118   sender's port at its stop
dst_x        117:114   receiver's mesh stop, x
dst_y        113:110   receiver's mesh stop, y
dst_port     109:108   receiver's port (3 is the stop's shared agent)
msg_type     107:100   opcode; bit 7 is the class, bit 6 says a line follows
txn_id       99:92     tracking number of the sender
line         91:66     channel-local line number
req_x        65:62     original requester, x (forwarded messages)
req_y        61:58     original requester, y
req_port     57:56     original requester, port
req_txn      55:48     original requester's tracking number
ack_count    47:40     invalidation acknowledgements to expect
reserved     39:0      zero when sent, ignored when received; HL reads them
                       as zero
===========  ========  =====================================================

Cores sit at mesh stops with x 0 to 7 and y 0 to 3, three per stop on
ports 0 to 2. The core number is {y[1:0], x[2:0], port[1:0]} and the stop
number, which is also the core's sharer bit, is {y[1:0], x[2:0]}. The
three cores of a stop share one agent at port 3, which takes invalidations
for all three and answers once. The node's own coordinates are set in the
register ``NODE_ID``.

Table 3.2 lists the message types. Every other opcode has an invalid
jump-table entry, so the node drops it and counts it in ``BAD_MSG``.

========  ===========  =====  ====  ==================================
Opcode    Name         Class  Line  Meaning
========  ===========  =====  ====  ==================================
0x01      GETS         0      no    read for a shared copy
0x02      GETM         0      no    read for an exclusive copy
0x43      PUTM         0      yes   writeback of an owned line
0x10      FWD_GETS     0      no    to the owner: send the line home
0x11      FWD_GETM     0      no    to the owner: send the line home, drop it
0x12      INV          0      no    to a stop: invalidate, acknowledge
0x13      RECALL       0      no    to the owner: write the line back, drop it
0xC1      OWN_DATA_S   1      yes   owner's answer to FWD_GETS
0xC2      OWN_DATA_M   1      yes   owner's answer to FWD_GETM
0x83      INV_ACK      1      no    stop's answer to INV
0xC4      RECALL_DATA  1      yes   owner's answer to RECALL
0xD0      DATA_S       1      yes   line for a shared copy
0xD1      DATA_M       1      yes   line for an exclusive copy, with ack_count
0x92      RETRY        1      no    request refused; send it again later
0x93      WB_ACK       1      no    writeback done; the writeback buffer may free
0x94      ERROR        1      no    line unavailable (uncorrectable entry)
========  ===========  =====  ====  ==================================

4. Coherence protocol
=====================

4.1 States
----------

The directory keeps one of four states for each line that it tracks. A
line without an entry is treated as invalid.

=====  ========  ===========================================================
Code   State     Meaning
=====  ========  ===========================================================
0      invalid   no core holds the line; memory is current
1      shared    the stops in the sharer vector may hold read-only copies
2      owned     the core in the owner field holds the only copy, maybe dirty
3      busy      a forward, a recall or its acknowledgements are outstanding
=====  ========  ===========================================================

A handler never waits for a message. A transaction that needs another
message before it completes leaves the entry busy, and every request that
finds a line busy is answered with RETRY. In a busy entry the owner and
sharer fields record what the outstanding answer needs (table 4.2).

4.2 Handlers
------------

Dispatch starts every message's handler at the jump-table base of its
opcode plus four times a start offset from the prefetched directory
state, so the common handlers need no state branch, and each start has
four sequential bundles before the next. Table 4.1 lists the offsets.

======  =================================================================
Offset  Prefetched result
======  =================================================================
0       miss with an invalid way free, or no prefetch for this opcode
1       hit, shared
2       hit, owned
3       hit, busy
4       miss, both ways valid, at least one way not busy (victim given)
5       miss, both ways busy
6       no hit, and a way of the set is uncorrectable
7       not used: dispatch never finds it, and keeps no drop bit for it
        (jump-table entry bit 19 has no effect)
======  =================================================================

Table 4.2 gives every handler's action and its bundle count. R is the
requester (the sender of the request, and for a response the core named
in its requester fields), n the number of sharer stops,
and "victim" the entry that the bank offered at offset 4.

===========  ======  ==============================================================  ========
Message      Offset  Action                                                          Bundles
===========  ======  ==============================================================  ========
GETS         0       entry := shared {R's stop}; read memory, DATA_S to R parked     1
GETS         1       add R's stop to sharers; read memory, DATA_S to R parked        1
GETS         2       busy, sharers := {R's stop}; then FWD_GETS to owner             2
                     (requester R)
GETS, GETM   3, 5    RETRY to R                                                      1
GETS, GETM   4       RETRY to R; victim busy; INV to each victim sharer (answers     3 + 2n,
                     home) or RECALL to the victim owner                             or 3
GETS, GETM   6       ERROR to R; directory and memory unchanged                      1
GETM         0       entry := owned by R; read memory, DATA_M to R (ack 0) parked    1
GETM         1       owned by R; read memory, DATA_M to R with ack_count n parked;   2 + 2n
                     INV to each sharer stop (answers R)
GETM         2       busy, owner := R; then FWD_GETM to owner (requester R)          2
PUTM         2       if owner is R: entry invalid, write memory, WB_ACK to R         2
PUTM         0,1,4   stale: WB_ACK to R, data dropped                                1
PUTM         2       if owner is not R: stale, WB_ACK to R, data dropped             2
PUTM         3, 5    RETRY to R, data dropped                                        1
PUTM         6       ERROR to R                                                      1
OWN_DATA_S   3       write memory; shared, add sender's stop; DATA_S to requester    2
OWN_DATA_M   3       DATA_M (ack 0) to requester; owned (owner already R)            1
OWN_DATA_S,  6       ERROR to requester; data dropped, directory and memory          1
OWN_DATA_M           unchanged
INV_ACK      3       clear sender's stop; invalid when it was the last               1 or 2
RECALL_DATA  3       write memory; entry invalid                                     1
INV_ACK      6       dispatch drops it, not counted in BAD_MSG                       0
RECALL_DATA  6       dispatch drops it with its data, not counted in BAD_MSG         0
other        other   protocol error: dispatch drops it and counts it in BAD_MSG      0
===========  ======  ==============================================================  ========

At offset 6 the prefetch read has already counted the uncorrectable way
in its bank's counter (section 6.5), so a response that dispatch drops at
offset 6 is not counted again. BAD_MSG counts the other messages that
dispatch drops, never one that starts a handler.

The sustained workload (section 14) is half GETS to shared lines, a
quarter GETM to lines not held and a quarter PUTM of owned lines. Its
mean is 0.5 x 1 + 0.25 x 1 + 0.25 x 2 = 1.25 bundles a request, below the
limit of 2.

4.3 What the node assumes of the mesh and the cores
---------------------------------------------------

- The mesh delivers each class in order between one sender and one
  receiver, and never lets a class-0 message block a class-1 message.
- A core always sinks class-1 messages, because it has a request
  outstanding for each of them.
- A core takes a class-0 message only when it can send the answer, and
  its answers are class 1.
- A core that has sent PUTM keeps the line in a writeback buffer, also
  after RETRY, and frees it on WB_ACK or ERROR. It answers FWD_GETS,
  FWD_GETM and RECALL from it, retries PUTM after RETRY, and sends no
  request for the line while its PUTM is open.
- A core drops its shared copy when it sends GETM.
- A requester of GETM waits for DATA_M and for ack_count INV_ACK messages
  before it writes. A forwarded request that reaches it meanwhile waits.
- The agent of a stop answers every INV with one INV_ACK, whether or not
  its cores held the line.

4.4 Flow control inside the node
--------------------------------

The node always sinks class-1 headers. Its receive queues hold eight
headers of each class, so at most eight credits of a class are
outstanding. Eight cover the credit loop through the mesh stop, about
eight cycles, at one request every two cycles; with four the workload
measured one request every 2.05 cycles. A receive credit that falls due
while initial credits are still owed waits in a per-wire count, so no two
credits merge into one pulse. One of the eight contexts is kept for responses, so a
request never holds the last context.

Dispatch takes headers from the queues into eight message slots, at most
seven of them requests, and reads their jump-table entries and
prefetches. It allocates a context only when the prefetch result returns:
a request starts only while two contexts are free and a response while
one is, and a result that finds no context it may take is dropped and the
directory read again. Allocating at the pop would hold each context for
the whole prefetch, about 14 cycles, and cap the rate near one request
every two cycles. Dispatch allocates up to three line buffers ahead, only
while more than eight are free, so eight stay for messages that carry a
line, and it takes a GETS or GETM from its queue only while it holds one. A message that carries a line gets
its buffer when its first data flit arrives, and dispatch starts its
handler only when both flits are written.

Dispatch holds a message whose bank and set match an older message or a
running context, so that two misses never choose the same way and every
handler reads the set after the writes of the handlers ahead of it. A
message also waits while another message of its set has a prefetch in
flight. Table 4.3 gives the hold of each class.

=========  ==================================  ==========================================
Message    Waits for                           Until
=========  ==================================  ==========================================
request    an older message of its set         that message's context has ended, or
                                               the message was dropped
request    a running context of its set        that context has ended
response   an older response of its set        that response's context has its
                                               directory writes granted, or the
                                               response was dropped
response   a running context of its set        that context has its directory writes
                                               granted (section 5.4)
=========  ==================================  ==========================================

For the hold, a context runs from the cycle of its fill decision, which
includes the cycle in the fill register, until its ``ctx_done``. A context
whose directory writes have been granted holds no response until it is
filled again. A response does not wait for an older request that has not
started, because that request may wait for a context that only a
response can free. A response handler sends only class 1, so a response
behind a response waits at most until the older handler ends.

A response that passes a waiting request answers a class-0 send of a
context that has already started, and no younger request of the set
starts meanwhile. At most one answer for each way and stop of the set can
pass a waiting request, 64 in all.

Class-1 messages that the node sends (data, RETRY, WB_ACK, ERROR) need
only class-1 transmit credits, which the cores always return, so a
handler that sends only class 1 always ends. Class-0 sends (forwards,
INV, RECALL) can wait for the cores, which in turn wait only for class-1
traffic. A handler's class-0 sends follow its closing bundle (section
5.4), so its directory writes are granted without class-0 transmit room,
even while a send of it waits. The hold therefore never makes a response
wait for class-0 transmit room, and the class-1 receive queue always
drains. The protocol models (section 15) check this argument.

5. Handler processor
====================

5.1 Contexts
------------

Each of the 8 contexts holds 4 registers of 64 bits (r0 to r3), the
message header (H, 128 bits), its PC, a line buffer number and two fields
that dispatch derives from the header's source: the sender's core number
and its one-hot stop mask. Building them from the separate x and y fields
would take four dependent bundles. At handler start dispatch writes r0
with the prefetched directory result (section 6.4), or zero for an entry
without prefetch, and clears r1 to r3.

5.2 Operand sources
-------------------

Every slot names up to two sources with a 3-bit selector. Table 5.1 gives
the selectors.

========  ==========================================================
Selector  Source
========  ==========================================================
0 to 3    r0 to r3
4         HL, header bits 63:0
5         HH, header bits 127:64
6         CX, the context word: [31:0] stop mask, [38:32] core number,
          [45:40] line buffer, [46] buffer valid, others 0
7         IMM, the slot's 16-bit immediate, zero-extended
========  ==========================================================

5.3 Bundle and slot format
--------------------------

A bundle is 128 bits: slot 0 in bits 63:0 and slot 1 in bits 127:64. Both
slots issue together. Table 5.2 gives the slot fields.

=======  ======  ====================================================
Bits     Field   Use
=======  ======  ====================================================
63:59    op      operation (table 5.3)
58       end     the handler ends after this bundle
57:56    rd      destination register
55:53    sa      source A selector
52:50    sb      source B selector
49:44    pa      bit position in A
43:38    pb      bit position in B
37:32    len     field length, 1 to 63 (0 means 64)
31:16    imm     immediate
15:0     func    operation's options (table 5.4)
=======  ======  ====================================================

The field of A is ``F(A) = (A >> pa) & ones(len)``, and likewise ``F(B)``
with pb. Table 5.3 lists the operations.

====  ======  ===============================================================
Op    Name    Action
====  ======  ===============================================================
0     NOP     nothing
1     EXT     rd := F(A)
2     INS     rd := B with bits [pb +: len] replaced by F(A)
3     MASK    func[0] = 0: rd := 1 << F(A); func[0] = 1: rd := ones(len) << pb
4     LOGIC   rd := A and B, A or B, A and not B, A xor B (func[1:0] = 0 to 3)
5     LOW     func[0] = 0: rd := index of the lowest set bit of A (64 if none);
              func[0] = 1: rd := A and (A - 1)
6     CNT     rd := number of set bits in F(A)
7     BR      branch to func[8:0] if F(A) compares with F(B), or with imm
              itself when sb = 7, as func[11:9] says (0 always, 1 equal,
              2 not equal; 3 to 7 never taken);
              func[12] set: a taken branch cancels the other slot;
              pb must equal pa and imm must fit the field's bits below
              bit 64 (imm < 2^(64 - pa))
8     DRD     directory read of line F(A) (len 26); result to rd (section 6.4)
9     DWR     directory write of line F(A) (table 5.5)
10    SEND    message to the mesh (table 5.6)
11    MRD     memory read of the line into the context's buffer, with the reply
              of table 5.6 parked until the second beat is written
12    MWR     memory write of the line from the context's buffer
====  ======  ===============================================================

The branch unit compares the two fields in place, at bit pa of both
operands, so no rotate stands on its operand path, which is the longest
path of the read stage. The assembler refuses a branch whose pb differs
from its pa or whose immediate does not fit the field's bits below bit 64,
and for every other branch this is the same as comparing F(A) with F(B).

Both slots read their sources before either writes, and a later slot
never sees the other slot's result in the same bundle. A bundle holds at
most one BR, one SEND and one MRD or MWR, and at most one END takes effect.
A taken branch overrides END. Codes 13 to 31 are reserved and issue as NOP.

Table 5.5 gives the options of DWR. The entry fields are those of section
6.1. The way is bit 57 of source B, which is normally r0 from the
prefetch.

=========  ==============================================================
func bits  Meaning
=========  ==============================================================
0          write the tag (always the line's own tag)
1          write the state, from imm[1:0]
2          write the owner
3          write the sharers
5:4        owner value: 0 B[38:32], 1 CX core number, 2 imm[8:2], 3 zero
7:6        sharer value: 0 B[31:0], 1 CX stop mask, 2 all ones, 3 zero
8          limit the sharer write to the bits of the CX stop mask
9          last: the context closes its directory access (section 5.4)
=========  ==============================================================

A write with bits 0 to 3 set and bit 8 clear is a full write, and it
clears an uncorrectable entry. Any other write is a masked field update.

Table 5.6 gives the options of SEND, which MRD shares for its parked reply.

=========  ==============================================================
func bits  Meaning
=========  ==============================================================
1:0        destination: 0 H's source, 1 core number F(A) (len 7),
           2 stop F(A) (len 5) at port 3, 3 H's original requester
3:2        requester fields: 0 zero, 1 H's source and txn_id,
           2 H's requester fields, 3 this node (NODE_ID, txn 0)
4          the line follows from the context's buffer
5          ack_count := F(B) (len 8), else 0
6          line := F(B) (len 26), else H's line; for MRD and MWR this
           is also the line of the memory command
=========  ==============================================================

The message type is imm[7:0]. The txn_id is H's req_txn for destination
3 and H's txn_id otherwise. The source fields are ``NODE_ID``.

5.4 Issue
---------

One bundle issues per cycle, from one ready context, chosen round robin.
A context is ready when its next bundle is fetched, no register that the
bundle reads waits for a directory result, and every resource that the
bundle uses has room: the directory request register of each slot that
has DRD or DWR, the mesh transmit queue of the class sent, and the memory
command queue. The store holds 512 bundles in the two 256x128 macros,
interleaved on PC[0], so a context's next sequential bundle is fetched
from the other macro while the current one issues. A taken branch costs
that context one bubble, which other contexts fill.

The issue unit has five stages: pick (round robin over the contexts,
fetch address to the macro of PC[0]), fetch (macro data registered, a
branch predicted taken), read (decode, scoreboard check, operand read,
branch resolved), execute (the issue cycle: bitfield operations,
directory requests, sends) and write. A bundle that finds no room for one
of its resources does not issue, and its context is picked again.

Bitfield results are written one cycle after issue and forwarded, so a
dependent EXT, INS, MASK, LOGIC, LOW or CNT issues in the next cycle. A
DRD result is forwarded in the cycle it arrives, 6 cycles after its issue
without contention, and written one cycle later; a scoreboard holds a
bundle that reads or writes its register until then. A branch reads its
operands one cycle before it issues and takes no forwarded operand, so a
branch that depends on the previous bundle of its context waits, is
picked again and issues four cycles after it, and a
branch that is not taken costs its context two cycles. DRD, DWR, SEND,
MRD and MWR take F(A) and F(B) 26 bits wide, whatever len holds.

Every MRD carries its parked reply with the line (table 5.6, func bit 4),
and the assembler refuses one without it, because an MRD without a reader
would leave its buffer unclaimed while memory writes it. ``NODE_ID`` is
read when a header leaves send, so it may be changed only while the node
is idle. It resets with the core, so software writes it again after every
core reset.

A context closes its directory access when it issues a bundle whose DWR
has func bit 9 set and takes effect, or an END that takes effect. An END
in a bundle whose branch is taken does not close it (section 5.3). Its
directory writes are granted once it has closed and every DWR that it
issued has been granted, and dispatch then releases the responses that
wait for it (section 4.4). The assembler refuses a handler in which a
path from a start has any of the faults below, so a context never waits
for class-0 transmit room before its directory writes are granted.

- A class-0 SEND in the closing bundle or before it, even one that a
  branch cancels, because the bundle waits for class-0 room all the same.
- A DRD or DWR after the closing bundle.
- An MRD or MWR after the closing bundle. A response may write memory of
  a busy line as soon as it is released, so no handler touches memory
  after it has closed.
- A closing DWR in a bundle with a cancelling branch.
- A class-0 SEND in a handler of a class-1 opcode.

The assembler takes func bit 9 as the option ``last``, on DWR only. Only
a DWR closes before END, so a handler that sends class 0 and has nothing
to write closes with a DWR that sets no field (func bits 0 to 3 clear),
which writes the entry back unchanged. A DRD may share the closing bundle,
because it enters the hub before the prefetch of any response that the
closing releases, and the hub grants oldest first. These rules hold only
for images that the assembler accepts. Handlers written over the
configuration port are not checked, and one that breaks the rules can
hold a response behind class-0 traffic. The issue unit's assertions check
the rules in simulation.

A context ends after its END bundle, once every directory request that
it issued has been granted and every read result has been written. At
most one context ends in a cycle. Its line buffer is then released to the line
buffer unit, which frees it when the last read that the context started
has finished.

6. Directory cache
==================

6.1 Entry and code
------------------

An entry is 56 bits. Table 6.1 gives its fields.

=========  ======  ==============================================
Field      Bits    Use
=========  ======  ==============================================
tag        55:41   {line[3], line[25:12]}
state      40:39   table 4.1 codes
owner      38:32   core number
sharers    31:0    one bit per stop
=========  ======  ==============================================

A stored word is 64 bits, ``{check[7:0], entry[55:0]}``. The code is a
Hsiao SEC-DED (64, 56) code. Data bit i has as its column the i-th 8-bit
vector of weight 3 in increasing numeric order (there are exactly 56), and
check bit j has the unit column 1 << j. Check bit j is the parity of the
data bits whose column has bit j set. The syndrome is the stored check
word xor the recomputed one. A zero syndrome is clean, a syndrome equal to
a data column corrects that bit, one of weight 1 is a check-bit error
(the data is correct), and any other is uncorrectable. A check-bit error
counts as a corrected error.

6.2 Banks and mapping
---------------------

Each bank is 2-way set-associative with 256 sets, one way per 256x64
macro. A line goes to slice ``s = line[3:0]``, and slice s to bank
``s mod DIR_BANKS``. The set is ``line[11:4]`` and the tag
``{line[3], line[25:12]}``, so every value from 8 to 16 builds, and
line[3] tells apart the two slices that share a bank. Each bank returns
with a victim the slice of that entry, so a handler rebuilds its line as
``{tag[13:0], set, slice}``.

6.3 Crossbar
------------

The crossbar has four requesters: slot 0, slot 1, dispatch prefetch and
configuration. All four request registers sit in the hub at the centre of
the block. Arbitration is central: sixteen four-input arbiters in the hub
grant each bank at most one request per cycle, oldest first, and round
robin among requests of equal age. A request that is not granted stays in
its register and holds its requester, so each requester is granted at
most once per cycle, and its results return at most once per cycle,
exactly four cycles after the grant. The return select at the requester
is the grant delayed by four cycles, a 16:1 AND-OR select.

A bank whose write buffer is nearly full raises a flag, and the hub
grants it nothing in the next cycle, so the write-back takes the macros.

6.4 Read result
---------------

A read returns 64 bits to its requester. Table 6.2 gives the format.

=========  =======================================================
Bits       Use
=========  =======================================================
55:0       the entry (the hit way, or the victim on a miss)
56         hit
57         way of the entry
58         full: a miss with no invalid way
59         uncorrectable: no hit, and a way of the set is uncorrectable
63:60      slice of the returned entry
=========  =======================================================

A hit needs a valid state, and an invalid way is free whatever its tag. On
a miss with an invalid way free, bits 55:0 are zero and bit 57 gives the
free way (way 0 first). An uncorrectable result has bits 55:0 zero, way 0
and full 0. A victim carries its own slice, from its tag bit 14; every
other result carries the request's slice. On a miss without one, the bank
offers a way that is not busy, a shared one before an owned one, way 0
before way 1; if both are busy it returns way 0, with its own slice, and
state busy. A poisoned way is never free and never offered.

6.5 Bank pipeline
-----------------

Every request, read or write, reads the whole set. A write is a masked
field update: the bank corrects the word, merges the update, re-encodes it
and puts it into its write buffer. The write buffer writes a word back in
a cycle in which no request uses the macros. Table 6.3 gives the read
path, cycle 0 being the issue of the DRD.

=====  ======================  ==============================================
Cycle  Place                   Work
=====  ======================  ==============================================
0      issue                   decode, operand read, bank, set and tag split,
                               request register in the hub
1      hub and request wires   central arbitration, transit of up to 200 um,
                               bank input register
2      bank                    write-back data encode, macro address and
                               enable, both ways read
3      bank                    macro read, syndrome of both ways, raw tag
                               compare
4      bank                    correction, merge of pending writes to the set,
                               hit and way select, result register
5      return wires            transit back, 16:1 select by the delayed grant,
                               return register at the requester
6      issue                   dependent bundle issues with the result bypassed
=====  ======================  ==============================================

The count is the same for every bank, and without contention it meets the
6-cycle limit of the specification.

A read takes the value of every write granted before it: the macro word,
then, newest last, the write-buffer entries of its set and the update of
the write one cycle ahead of it. The write buffer holds two entries, each
a whole set with a write bit for each way, and its nearly-full flag is
set while it holds one or more, and during reset and the walk. A request
looks up the write buffer in cycle 3, so a word that drains while it is
in cycles 3 and 4 is still found there, and the plan's shadow register is
not needed. A raw write one cycle ahead is taken in cycle 3, and the
update of a write one cycle ahead in cycle 4. Each update is encoded as it
enters the write buffer, and the tag is compared on the corrected word in
cycle 4. A pending write therefore reaches a same-line read without a
stall. The pipeline model (section 15) checks this timing.

Every read or write of a handler or of the prefetch checks both ways of
its set. Configuration accesses, to either window, count, write back and
log nothing. Each way with a corrected error is counted and written back
corrected, as the request saw it, never as a raw corrected word that
misses a pending write. Each uncorrectable way is counted, so a counter
can rise by two in one cycle, and the bank reports the set and its last
uncorrectable way to ``ERR_LOG`` (Gaida-DNC Interface, table 4.2). From
release 1.1, ``ERR_LOG`` keeps the first error until a write clears it
and flags later ones in its ``more`` bit; from release 2.1 ``more`` also
flags errors of the logged one's cycle (a lower bank, or the other way of
the same bank), which each bank passes on as ``unc_both``. In release 1.0
the log holds the last error and cannot be cleared. The bank never writes an uncorrectable way by a
masked update, and keeps it poisoned; only a full write clears it. Each
bank has a 16-bit saturating counter of corrected and one of
uncorrectable errors.

6.6 Initial walk
----------------

After a core reset every bank writes all 256 sets of both ways with an
all-zero word (entry and check bits 0), one set a cycle. No port accepts a
transfer until the walk ends, 256 cycles after the reset tree releases
the banks.

7. Line data
============

Each line buffer row is spread over the eight two-port macros, one
64-bit word in each, so a 256-bit flit writes or reads four macros in one
cycle (flit 0 in macros 0 to 3, flit 1 in macros 4 to 7). The writers are
the mesh receive data channel and the memory controller's read data. The
readers are the mesh transmit data channel and the memory controller's
write data. Each half has one write and one read port, and a
fixed-priority arbiter with a starvation bound of 4 cycles serves them.

A send names the buffer whose data follows its header. A reply that needs
memory data is parked with its buffer number in the memory controller's
read-return FIFO and released to mesh transmit when the second beat is
written, so the handler ends at the send. Memory controller commands and
mesh headers leave from separate queues. A buffer is free again when its
context has ended and every read of it has finished.

8. Configuration
================

The AHB-Lite slave runs on ``hclk``. A transfer is held with
``ahb_hreadyout`` low while a four-phase request and acknowledge
handshake carries it into the ``clk`` domain through two-flop
synchronizers, with the address and data held stable as qualified data.
A level that says the core is in reset or in its initial walk crosses
back to ``hclk`` through its own synchronizer. A transfer held when it
rises ends with ERROR, and a transfer started while it is high ends with
ERROR. The read data and the error flag cross back as qualified data on
the acknowledge. No reset clears them, so an answer that a core reset
meets while its acknowledge crosses still reaches the bus as given.

The ``clk`` side takes a request only after it has seen the request low
since its own reset. After its own reset the ``hclk`` side raises a flush
request, and holds new transfers waiting until the ``clk`` side has
finished any access that it had taken and acknowledged the flush. So an
old access's acknowledge never completes a new one.

The bridge stages four 32-bit writes into one 128-bit bundle, because the
microcode macro has no write mask. A jump-table entry changes in one 32-bit
write. Microcode is written only into bundles that no jump-table entry
reaches, or while ``CTRL.stop`` is set and ``STATUS`` shows every context
idle and dispatch idle (bits 1 and 2).

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

Table 9.1 lists the clocks.

=======  ======  =======  ===========================================
Clock    Port    Period   Domain
=======  ======  =======  ===========================================
clk      clk     833 ps   core, mesh and memory controller ports
hclk     hclk    2.5 ns   AHB-Lite slave only, asynchronous to clk
=======  ======  =======  ===========================================

9.2 Resets
----------

``rst_n`` resets the whole channel domain (node, mesh stop and memory
controller) and ``hresetn`` resets the fabric's AHB side. Both are
deasserted on an edge of their own clock outside the block, so each is
timed as a synchronous input and spread through a register tree, with no
synchronizer that would blind a port in the first cycles after release.
ASAP7 scan flops have no asynchronous reset, so every flop resets
synchronously.

The reset tree of each domain has two register stages: one at the pin and
one per region. Every unit's flops see reset two cycles after the pin.
From release 1.1 the AHB slave's transfer state (its state, the
``ahb_hreadyout`` and ``ahb_hresp`` registers and the request and flush
levels towards ``clk``) also resets from the pin stage, so it enters reset
one cycle after the pin; its release still follows the region stage, as
for every other unit. The register tree starts at random values at power-on
like any other register, so only the pin stage is known after the first
edge of ``hresetn`` low. In release 1.0 the transfer state reset from the
region stage alone: ``ahb_hreadyout`` was high from the fourth hclk cycle
of ``hresetn`` low, and low in the third cycle whenever a transfer was
held when ``hresetn`` fell, or at power-on from some start states.
Both transmit credit inputs pass through two flops without reset, so the
credit counters, which leave reset two cycles after the pin, see every
pulse that the mesh stop returns from the first cycle after its own reset.

Table 9.2 states what each port shows while its domain is in reset and
after it.

===================  ==================================================================
Port group           Behaviour
===================  ==================================================================
mesh receive         no credit is returned during reset or the walk; the eight header
                     credits of each class and the four data credits follow as
                     one pulse a cycle per wire from the cycle after the walk ends
mesh transmit        valid low during reset; credits counted from the first cycle
                     after the pin's release (through the two delay flops)
memory controller    valid low and mc_rd_ready low during reset and the walk
AHB, core reset      a held or new transfer ends with ERROR while the core is not ready,
                     unless the clk side answered it before the reset (section 8)
AHB, hclk reset      ahb_hreadyout high from the third hclk cycle of hresetn low (release
                     1.0: from the fourth); the first transfer after reset waits until
                     the flush is acknowledged
===================  ==================================================================

A reset of one domain alone leaves the other running.

9.3 Modes
---------

The two modes are ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns, ``scan_en`` is 1 and every clock gate is open through its test
enable. The scan chains do not cross domains: chains 0 to 14 hold the
``clk`` flops and chain 15 the ``hclk`` flops. The chains are stitched by
placement and ordered again by clock-tree leaf once the tree is built, so
that neighbours in a chain share a leaf where they can. The scan flop has
only an inverted output, so a chain of odd length inverts. The layout
times ``scan_en`` from ``clk`` in one cycle through its own buffer tree,
so shift and capture may follow each other at any edge. ``scan_out`` is defined only while ``scan_en`` is 1;
in functional mode a chain may end on a data register without reset, and
its output is then unknown until that register is written.

Synchronizers and macros stand behind wrapper modules. Registers that load
under an enable are written as plain enable registers, and synthesis maps
every enable shared by enough bits to the kit's LVT clock-gate cell. The
scan stage joins every gate's test enable to ``scan_en``. The RTL holds no
clock-gate cell, because the cycle-based simulator that runs the bench
orders flops behind a gate cell against ungated logic at the same edge as
its optimisation allows (design review DR-23).

10. Floorplan
=============

The outline was fixed at RTL freeze, where the synthesized standard-cell
area with the scan flops counted (16,905 um2 at 8 banks) plus the macro
area (16,269 um2) filled the core to the specification's 62% starting
utilization, square within an aspect ratio of 1.2. Since then the flow
takes the core size from its settings rather than from the netlist, so
the die stays within 55,570 um2, and a later netlist changes only the
utilization, which the flow's check holds within one point of 62%. Each
region is sized from its own units' synthesized area at no more than 65%
local density. Table 10.1 gives the outline at the freeze.

=====================  =============================================
Item                   Value
=====================  =============================================
Core                   211.63 x 252.99 um, aspect 1.195
Die                    215.95 x 257.31 um
Utilization            62.0% (cells, taps and macros over the core)
Bank channel           27.76 um between the two ways of a bank tile
Centre stripe          88.72 um
North band             46.71 um
South band             37.80 um
=====================  =============================================

The arrangement follows the data flow. The north band holds the mesh
header queues, dispatch and the jump table on its west half and the mesh
data registers on its east half. The centre stripe holds the two
microcode macros stacked on its west side, with issue, the context file,
send and the crossbar hub beside them. The bank array is one column pair
of tiles on each side of the stripe at 8 banks, four tiles high, each tile
one bank with its way-0 macro mirrored (MY) and way 1 at R0, so both pin
edges face the channel that holds the bank's logic. The south band holds
the eight line-buffer macros in a row on its east half, with pin
channels, and the memory controller interface on its west half. The AHB
slave, the configuration bridge and the scan ports sit at the west edge.
The stripe is wider than the plan's 58 um, because with one column pair a
side the outline needs it to stay within the aspect ratio.

Table 10.2 gives each region's density at the floorplan, as reported by
the flow for the run named in runs/runs.csv (hold-missed).

=========  ===========  ==========  =======
Region     Cells (um2)  Free (um2)  Density
=========  ===========  ==========  =======
bank0..7   685 to 690   1,078       63.6 to 64.0%
stripe     4,311        11,745      36.7%
north      3,872        9,344       41.4%
south      3,227        5,452       59.2%
=========  ===========  ==========  =======

The regions size the floorplan and its reports. They are not placement
fences, because the placer closes a fenced region to every other cell, so
placed densities drift from table 10.2.

11. Clock tree and power grid
=============================

The clock enters at the centre of the north edge. The tree is built by
the layout flow's clock-tree stage from LVT BUFx24 and BUFx16f cells, with
the BUFx24 at the root, in clusters of at most 24 sinks within 30 um, and
is routed on M5 to M7. Every flop and macro clock pin is at most 380 ps
from the ``clk`` pin at SS, and the design target is 340 ps. Synthesis
gives every clock gate (ICGx1, LVT) at most 8 register bits, and the tree
balances the gated and ungated branches together.

The macros hang on the register tree, each macro clock pin behind a
buffer of its own, which the clock-tree stage sizes to clock the pin
about 60 ps ahead of the registers that drive its inputs at SS, because
the macros need 50 ps of hold at every corner. After the tree is
balanced, the lead in the release layout ranges from 18 ps ahead to 67 ps
behind those registers, and delay cells on the macro inputs meet hold.
In the release layout the clock arrives at SS in 230.8 to 323.9 ps at the
flops and in 210.8 to 345.7 ps at the macro pins, the latest at line
buffer 7, over the 340 ps design target and within the 380 ps limit. The
``hclk`` tree is built the same way and reaches its flops in 79.2 to
99.4 ps at SS.

Signals route on M2 to M7 and clocks on M5 to M7, so M8 and M9 carry the
supplies alone.

11.1 Power grid
---------------

The grid is sized for the power of the sustained workload at SS, 180.7 mW
at 0.63 V, which is 287 mA on each net. The specification allows a static
drop of 3% (18.9 mV), and the grid is designed for 2.5% (15.8 mV). The
macros take 156.6 mW of the total, with the power that the specification
assumes for them, and the eight line buffers alone 62.7 mW. The south
macro row thus draws 100 mA over about 130 x 28 um, five times the die's
mean current density, and sets the grid.

The top level feeds the block through straps of its own on the layer
above M9. They cross the block from east to west, 2 um wide, with a strap
of each net every 43.2 um, and each joins every M9 strap of its net that
it crosses through a via array. The lowest VDD strap lies 10.8 um above
the block's south edge and the lowest VSS strap 16.2 um, so that a strap of
each net crosses the line-buffer row (2.16 to 30.16 um) near its middle.
The top level must keep that phase. The block's abstract gives each M9 strap
as a supply pin over its whole length, so the top level's straps land on
pin shapes wherever they cross. The drop analysis feeds each net at these
crossings, at two points across each top-level strap, which makes 468
feed points on each net. The drop from the top level's bumps to its
straps belongs to the top level's own budget.

Table 11.1 lists the grid. Cuts stand 0.114 um apart in every stack,
because the V8 pitch that the grid generator picks by itself breaks the
deck, and each stack is at most two cuts across (V5 has one), so that M3
to M7 stay free for signals.

=========  ===================================================  ========  ==============
Layer      Shapes                                               Width     Pitch, each net
=========  ===================================================  ========  ==============
M1, M2     rails on every row                                   0.018 um  0.54 um
V2 to V8   a stack where a rail crosses an M9 strap of its net  2 cuts    5.4 um
V4 to V8   a stack where a macro's M4 supply bar crosses an     2 cuts    5.4 um
           M9 strap of its net
V4 to V7   a stack in the middle of each line buffer's supply   2 cuts    one a bar
           bar, up to its M8 line
M8         a line on every rail and on every macro supply bar   0.2 um    0.54 um on rows
           that has a stack
M9         straps, VDD and VSS in turn                          1.7 um    5.4 um
=========  ===================================================  ========  ==============

The M8 lines carry current across from one M9 strap to the next, where
the drop analysis would otherwise find each M9 strap fed only at the
crossings. M8 cannot carry straps of the usual width, because a wide M8
strap of one net would cut off every stack of the other net beneath it.
At the 5.4 um pitch a line buffer, 8.36 um wide, holds three straps. The
floorplan places every line buffer so that two of them are VSS straps, so
that all eight are fed alike. The analysis draws a macro's current from
the middle of each supply bar, and the 0.096 um bar loses 5 ohm a micron
on the way to a stack, so every bar of a line buffer also has a stack in
its middle, which its M8 line joins to the M9 straps. The other macros
draw a fifth of a line buffer's current a bar and have none. Line buffers
that stand back to back keep 2.16 um apart, because the grid generator
joins no bar to a strap that lies in the neighbouring macro's halo.

Table 11.2 shares the worst drop out between the parts of the grid, from
the flow's own analysis of the hold-missed placement with the sign-off's
instance power. With every M9 strap fed over its whole length, what is
left is the drop below M9.

======================================  ============  =========
Drop (VDD)                              10.8 um grid  5.4 um grid
======================================  ============  =========
M9 fed over its whole length, macros    30.4 mV       14.8 mV
M9 fed at the crossings, macros         37.1 mV       17.8 mV
M9 fed at the crossings, cells          14.5 mV       6.6 mV
======================================  ============  =========

The remaining drop is nearly all in the line buffers' own path: the two
cuts of each stack and the M4 bar from the stack to the middle of the
macro, where the analysis draws the macro's current.

With the stacks in the middle of the bars, the line buffers apart and on
two VSS straps each, and the feed phase above, the flow's own analysis of
the ir-grid-2 layout reads 16.6 mV (2.64%) on VDD and 11.7 mV (1.86%) on
VSS, both at line buffer 4. The sign-off's figures for that layout are not
yet in.

12. Timing budgets
==================

At SS with 25 ps of setup uncertainty and 5% OCV a register-to-register
path has about 760 ps. A mesh port leaves about 470 ps inside the block,
a memory controller port about 380 ps and an AHB port about 1.37 ns, so
every port is registered at its pin.

13. Sizing
==========

The plan estimated about 88,000 cells at 16 banks. The first synthesis of
the whole RTL, with every register kept and every flop a scan candidate,
gave the counts below (SS libraries, 833 ps, before layout repair).

==========  ===========  =========  ======  =========================
DIR_BANKS   Cells        Flops      Macros  Standard-cell area (um2)
==========  ===========  =========  ======  =========================
16          127,469      33,034     43      19,851
12          109,774      29,362     35      17,301
8           90,943       25,690     27      14,630
==========  ===========  =========  ======  =========================

A bank came to about 4,200 cells against the plan's 2,600, because it
reads, checks and scrubs both ways of its set for every request and keeps
two whole sets in its write buffer, and every ASAP7 flop brings an
inverter. The context file, the read-return FIFO (48 parked replies) and
the receive queues are register arrays of about 3,400, 4,100 and 2,900
flops. Layout adds buffers and repair, about 10% on a design of this
kind, so 8 banks give about 100,000 placed cells and 16 about 140,000.

``DIR_BANKS`` is therefore set to 8, the value of the accepted range
nearest the specification's 85,000 placed cells, and the block holds 27
macros (16 directory ways, 2 microcode, 1 jump table, 8 line buffers).
The corrected planned size is about 91,000 synthesized and 100,000
placed cells. Sixteen banks would also exceed the 110,000 synthesized
cells that the sign-off command fits on this machine in one level.

With 8 banks each bank holds two slices, and a request reaches a bank at
about one cycle in five at the sustained rate (a prefetch and one or two
writes a request, spread over 8 banks), so the rate of one request every
2 cycles does not rest on the bank count. The workload run measures it
(section 14).

14. Sustained workload
======================

The workload issues requests from all 96 cores to lines spread evenly
over the 16 slices: half GETS to shared lines, a quarter GETM to lines
not held and a quarter PUTM of owned lines. The testbench's memory
controller answers reads after 60 cycles (and 80 in a second run). The
figure ``request_interval`` is the mean number of cycles between accepted
requests over the steady-state window, and it must be 2.0 or less.

15. Protocol models
===================

Two Murphi models, run by ``make model`` outside CI, check the protocol of
section 4 and the bank pipeline of section 6 at the smallest sizes at which
requests collide. Their runs, checks, decisions and counterexamples are
given in the Gaida-DNC Protocol Models document, sections 1 to 5. Every run
of the committed models ends with no error within five minutes.

The models' decisions that bind the design are these. A core whose GETS is
open when its stop takes an INV for the line uses the DATA_S that follows
for one read and keeps no copy. A stop's agent invalidates shared copies
and leaves a writeback buffer and an open GETM alone. A core keeps its
writeback buffer after RETRY and frees it on WB_ACK or ERROR. A core
answers a forward for a line that it no longer holds, which happens only
after its PUTM got ERROR, with a line of zeros.

OWN_DATA_S and OWN_DATA_M at offset 6 answer the requester with ERROR
(models, section 5.4), as table 4.2 gives. RECALL_DATA and INV_ACK at
offset 6 are dropped and not counted in BAD_MSG.

A response waits for a running context of its set only until that
context's directory writes are granted, not until it ends (models,
section 5.1). Sections 4.4 and 5.4 give the rule, with the DWR bit 9 of
table 5.5 and the two-bundle GETS and GETM starts at offset 2. Without
it, a request context that waits for class-0 transmit room could hold
the set while the acknowledgements that would free the mesh wait behind
it.

The pipeline model holds the bank as section 6.5 now states it, with the
timing that the text leaves open taken from the bank as built: a two-entry
write buffer searched in cycle 3, the update of the write one cycle ahead
merged in cycle 4, an update that stays in the result register for the
cycle after its cycle 4, and the nearly-full flag loaded with the
occupancy that each cycle leaves. It holds one set, two of the four
requesters and buffer entries of one way, so a write that also scrubs the
other way is not modelled.

16. Unit interfaces
===================

The units of table 16.1 are connected as the top level ``gaida_dnc``
instantiates them. Every signal is in the ``clk`` domain unless it is
named for the crossing (section 8). Every unit takes ``clk``, a
synchronous active-high reset from the reset tree of its region, and
``scan_en`` for its clock gates.

============  ======================  ============================================
Instance      Module                  Function
============  ======================  ============================================
u_rst         rst_tree                reset registers, core_ready
u_mesh_rx     mesh_rx                 pin registers, class queues, receive credits
u_mesh_tx     mesh_tx                 class queues, data flits, transmit credits
u_dispatch    dispatch                jump table, prefetch, context start
u_issue       issue                   microcode store, select, decode, both slots
u_ctx         context_file            8 contexts
u_send        send                    header composition, staging
u_xbar        dir_xbar                hub registers, arbiters, return select
g_bank[b]     dir_bank                one directory bank
u_lbuf        line_buffer             8 macros, allocation, reader counts
u_mc          mc_if                   commands, read-return FIFO, write data
u_ahb         ahb_slave               AHB-Lite on hclk, crossing
u_bridge      cfg_bridge              crossing into clk, access decode
u_cfg         cfg_regs                control, status, counters
============  ======================  ============================================

16.1 Handshakes
---------------

A ``*_valid`` with ``*_ready`` transfers in a cycle in which both are
high. An ``*_ok`` answers an allocation request in the same cycle, and
the allocation is made when valid and ok are both high. ``*_done`` is a
one-cycle pulse that ends a configuration access, with read data valid in
that cycle. Claims, completions, releases, grants, ``fill_valid``,
``ctx_done`` and ``rxq_pop`` are one-cycle pulses.

16.2 Receive queues to dispatch
-------------------------------

``rxq_valid[k]`` says that the head of class queue k is ready: a header
without a line, or one whose two flits are written into buffer
``rxq_buf[6k +: 6]`` (``rxq_has_buf[k]`` set). Its header is
``rxq_hdr[128k +: 128]``. ``rxq_pop[k]`` removes the head, and the queue
returns one class-k credit on ``mesh_rx_hdr_credit[k]`` a cycle later.

16.3 Line buffers
-----------------

``alloc_rx`` serves mesh_rx for a line that arrives, from any free
buffer. ``alloc_req`` serves dispatch for GETS and GETM, and is ok only
while more than eight buffers are free. Both can be granted in one cycle,
with different buffers.

Each buffer has an owner flag and a reader count. A buffer is owned from
its allocation until ``rel_ctx`` (the context that held it ended) or
``rel_drop`` (dispatch dropped its message). ``claim_msg`` adds one reader
for a mesh message with the line, and ``claim_mem`` one for an MWR or for
an MRD's parked reply. ``done_tx`` and ``done_mc`` remove one reader, when
mesh_tx or mc_if has read both halves. A buffer is free when it is not
owned and has no reader.

The four data ports (``rxw``, ``mcw`` write; ``txr``, ``mcr`` read) move
one 256-bit half (``*_half``) of one buffer. A read's data is valid in
the cycle after the cycle in which ready was high. Each half's write port
and read port have fixed-priority arbiters (memory controller first) with
a starvation bound of 4 cycles.

16.4 Context start and end
--------------------------

Dispatch allocates contexts. ``fill_valid`` starts context ``fill_ctx`` at
``fill_pc`` and writes its header, r0, core number, stop mask and buffer
into the context file. ``ctx_done[i]`` pulses when context i has ended,
and ``ctx_lines`` gives the line field of every context's header, for the
same-set hold. ``ctx_written[i]`` pulses once in every run of context i,
when its directory writes are granted (section 5.4), and at the latest in
the cycle of its ``ctx_done[i]``. It is a pulse and not a level, because
a level left from the previous run would release a response that waits
for a context just filled. Dispatch keeps the level itself and clears it
at its own fill decision. ``ctx_written`` is registered, so the prefetch
of a response that it releases is granted after the context's last
write. ``ctx_idle`` is high when no context runs.

16.5 Context file
-----------------

``cf_rd_ctx`` selects a context, and ``cf_rd_regs`` ({r3, r2, r1, r0}),
``cf_rd_hdr`` and ``cf_rd_cx`` (table 5.1) show it in the same cycle.
There are four write ports, each writing register ``cf_wr_rd[2i +: 2]``
of context ``cf_wr_ctx[3i +: 3]`` at the clock edge: ports 0 and 1 take
the bitfield results of slots 0 and 1, and ports 2 and 3 their directory
read results.

16.6 Directory requests and results
-----------------------------------

Requester r (table: 0 slot 0, 1 slot 1, 2 prefetch, 3 configuration)
loads its hub register with ``dq_valid[r]`` and ``dq_data`` when
``dq_ready[r]`` is high, which it is when the register is empty or its
request is granted in that cycle. ``dq_grant[r]`` pulses in the cycle of
the grant (cycle 1 of table 6.3). For a read, ``dr_valid[r]`` and
``dr_data[64r +: 64]`` follow in the fifth cycle after the grant cycle,
so a DRD issued in cycle 0 and granted in cycle 1 returns in cycle 6. A
write returns nothing, and is ordered before every request granted after
it.

Table 16.2 gives the request word (``dnc_pkg``, ``Q_*``).

=========  =======================================================
Bits       Use
=========  =======================================================
25:0       line
27:26      operation: 0 read, 1 write, 2 raw read, 3 raw write
28         way (writes and raw operations)
32:29      fields written: tag, state, owner, sharers (bit 29 first)
33         limit the sharer write to the stop mask
97:34      data: entry layout of table 6.1 (tag ignored), or the raw
           64-bit word of a raw write
129:98     stop mask
=========  =======================================================

A raw read returns the stored 64-bit word of the way, uncorrected, and a
raw write stores its 64 bits unchanged. Only the configuration requester
uses them: it addresses entry {bank, set, way} with the line
``{14'b0, set, bank}`` and the way bit. For the corrected entry window it
decodes the raw word itself, and for an entry write it encodes the entry
and writes it raw, so a written entry is always a full write. Raw
operations take part in the write buffer, forwarding and ordering exactly
as other reads and writes do. The hub therefore registers no raw bit: it
drives bit 27 as 1 for configuration and 0 for the others, and the
prefetch register keeps no operation bit, because the prefetch only
reads. A flop that held a constant would be removed by synthesis and
leave the register without a partner in the netlist. Bank b receives its granted
request as ``bq_valid[b]`` and ``bq_data``, registers it, raises
``b_nearly_full[b]`` from a register, and drives its result register on
``b_ret_valid[b]`` and ``b_ret_data``.

16.7 Handler operations
-----------------------

Issue hands SEND to send on ``op_msg_*`` and MRD or MWR on ``op_mem_*``
(``op_mem_write`` set for MWR), with the context's header and buffer. The
func, type, F(A) and F(B) fields are those of tables 5.3 and 5.6, F(A)
and F(B) with len as the operation needs. ``op_msg_room[k]`` says that
send can take a class-k message, and ``op_mem_room`` a memory operation;
issue issues a bundle only where its operations have room.

Send composes the header and pushes it to mesh_tx (``tx_push_*``, room
per class ``tx_room``) or to mc_if (``mc_push_*``, ``mc_room``). An MRD's
push carries its parked reply header. Send also claims the buffer reads.

16.8 Memory controller interface and parked replies
---------------------------------------------------

mc_if keeps a command queue and a read-return FIFO of 48 entries (at
0.375 reads a cycle and about 90 cycles from command to second beat at
80 cycles of latency, 34 are in use), each
with its buffer and, where the MRD asked for one, its parked reply (header
bits 117:40; the source fields are refilled from ``NODE_ID``). Read beats
are written to the FIFO head's buffer, half 0 then half 1. After the
second beat it hands the reply to mesh_tx on ``park_*``. A write command's
two beats are read from its buffer and sent on ``mc_wr_*`` in command
order. ``mc_cmd`` is ``{op[1:0], 36'b0, line[25:0]}``, op 01 for a read
and 10 for a write. ``mc_cmd_ready`` and ``mc_wr_ready`` select the next
load of their output registers, one mux level ahead of the flop, so a
command can leave every cycle. The source fields of a parked reply are
those that send filled from ``NODE_ID`` at its MRD.

The receive data queue holds four flits, two beside the pins and two
beside the line buffer. A data credit leaves two cycles after its flit is
written, and ``rxq_valid`` rises two cycles after a carrier's second
flit. ``tx_room[k]`` and ``mc_room`` mean that a push in this cycle is
taken. They count a push in flight but not this cycle's pops, and class
1 keeps one place for a parked reply.

16.9 Configuration access
-------------------------

cfg_bridge decodes an access (interface document, section 4) and drives
one of: the jump-table port of dispatch (``jt_cfg_*``), the microcode port
of issue (``uc_cfg_*``, one 128-bit bundle), the configuration requester
of the crossbar, or the register port of cfg_regs (``reg_*``, with
``reg_err`` for an address that has no register). Each port ends its
access with ``*_done``; the register port answers in the cycle of
``reg_valid``.

17. Testbench
=============

The top-level testbench ``gaida_dnc_tb`` drives every port of the node as
its mesh stop, memory controller, cores and AHB master would, and checks
what the node sends against the protocol of section 4 and the register map
of the interface document. Directed cases are scripts generated from the
reference model by ``tests/gen_cases.py`` and ``tests/gen_model_cases.py``.
Each script case prints its name with ``pass`` or ``FAIL`` when it ends,
and every failing check names its case. Probes bound to some units check
rules that the ports do not show (section 17.3).

17.1 Runs
---------

Sign-off runs the bench once for each run of table 17.1, and every run
must pass. Table 17.1 lists the runs.

================================  =====================================================  =======
Run                               Content                                                Cycles
================================  =====================================================  =======
``test=workload``                 sustained workload, memory latency 60                  12,856
``test=workload mem_latency=80``  the same at a memory latency of 80                     13,186
``test=directed``                 handler, victim, register, collision and ECC cases,    143,346
                                  test handlers, victim acknowledgements with the
                                  node held, the buffer pool and its release timing,
                                  the model cases, the read timing
``test=stress``                   collisions and back-pressure in random traffic         60,177
``test=reset_core``               ``rst_n`` in mid-traffic, credits after the walk       21,010
``test=fabric``                   ``hresetn`` in mid-traffic, handler swap, BAD_MSG      29,561
================================  =====================================================  =======

The cycle counts are from Verilator with this bench on the RTL of commit
4d9266a, which is that of commit e2fe726. The six runs took 6.7 to 12.5 s
together, as the load of a machine shared with other work varied. The
workload runs give ``request_interval`` 1.894 at a memory latency of 60
and 1.970 at 80, in Verilator and in the simulator alike.

17.2 Protocol model cases
-------------------------

Each counterexample of the protocol models is a case of the ``directed``
run. The bank cases run test handlers (``tests/cases/pipe.uc``) that place
a handler write and its reads of one entry a fixed number of bundles
apart, and return each read result in the line field of RETRY messages.
The bank's flag and buffer occupancy are not visible at the ports, so
those cases check the value that every read returns and the stored words
once the bank is idle. Table 17.2 lists the cases.

=========================  ====================================================================
Case                       Checks
=========================  ====================================================================
model_late_inv             GETS, then GETM with INV to the reader's stop; the reader's next
                           GETS gets FWD_GETS to the writer, and DATA_S carries the written line
model_writeback_forward    PUTM behind a forward gets RETRY; the forward answered from the
                           writeback buffer writes memory; GETM sends INV to both stops with
                           ack_count 2; the retried PUTM gets WB_ACK and writes no memory
model_result_forward       DWR issued one bundle ahead of a DRD of its entry: the read returns
                           the new owner
model_drain_cycle3         DWR, then DRD two and five bundles later: both return the new owner
model_oldest_first         writes to two other sets of the bank, one a cycle from alternate
                           slots, then a write of the entry that waits behind the flag with a
                           read of it one bundle behind, once in each slot order: each read
                           returns its write, and each other set holds its last write
model_write_buffer_full    three contexts each write both ways of their set, one write a cycle
                           from alternate slots, 40 writes each, with reads that correct a
                           planted single-bit error in six other sets: last writes, check bits,
                           scrubbed words and a corrected count of exactly 6
model_scrub_merge          a planted single-bit error, then DWR with a DRD one and then two
                           bundles behind: both reads return the update, and the stored word is
                           the update with good check bits
model_last_ack_response    the last INV_ACK of a victim takes the branch to its second write, and
                           OWN_DATA_S of the other way arrives in the next cycle: both ways and
                           the stored word are as the model gives, and the retried GETS gets
                           DATA_S
model_response_hold        with class-0 transmit credits withheld, GETM B waits to send INV to
                           twelve stops; INV_ACK A of the same set must run meanwhile, so entry
                           A shows only stop 0 as a sharer before the credits return
model_forward_hold         with class-0 transmit credits withheld, twelve forwards fill the
                           transmit path, and GETS B finds B owned and waits to send
                           FWD_GETS; INV_ACK A of the other way must run meanwhile, as the
                           set check shows before the credits return
model_poison_response      OWN_DATA_M for an entry made uncorrectable gets ERROR to the
                           requester, no memory write and BAD_MSG 0; later GETS get ERROR
model_poison_writeback     after PUTM got ERROR, the owner's OWN_DATA_S with a line of zeros
                           gets ERROR to the requester, no memory write and BAD_MSG 0
=========================  ====================================================================

The bank cases were seen to fail on the changes of table 5.3 of the
Gaida-DNC Protocol Models, each made in a copy of the RTL, as table 17.3
gives.

===========================  ===========================================================
Change in a copy of the RTL  Cases that failed
===========================  ===========================================================
No update ahead              model_result_forward, model_oldest_first, model_scrub_merge
No buffer search             model_drain_cycle3, model_scrub_merge
Flag ignored                 model_oldest_first, model_write_buffer_full, and the bank's
                             overflow assertion
Scrub behind write           model_scrub_merge
Round robin only             model_oldest_first
===========================  ===========================================================

On the RTL of commit f2ead97, before decision 1 of the protocol models
was carried into the design, ``model_response_hold`` and
``model_forward_hold`` fail with the lines below. As first written,
``model_forward_hold`` had eight forwards ahead of GETS B. The transmit
path took all of them and the forward of B as well, so the context of B
ended at once, INV_ACK A never waited, and the case passed there. With
twelve forwards ahead, the forward of B waits for class-0 room. The poison
cases failed on the RTL of commit 27ba525 and pass from commit aedd4fb on.

::

  ERROR cycle 136941 (case 9 model_response_hold): case 9 model_response_hold: AHB read 0x00030010 = 0x00000003, expected 0x00000001 under mask 0xffffffff
  ERROR cycle 141615 (case 10 model_forward_hold): case 10 model_forward_hold: AHB read 0x00030010 = 0x00000003, expected 0x00000001 under mask 0xffffffff

17.3 Checks inside the node
---------------------------

Probes bound to the line buffer unit, the memory controller interface,
dispatch, issue and the directory banks check rules that the ports show
only late or not at all. They are bound to those modules rather than to
the top, so the gate-level runs, whose netlists have no such modules,
build the bench without them. Table 17.4 lists the probes.

=================  ==========================================================================
Probe              Checks
=================  ==========================================================================
buffer pool        Each buffer's owner flag and reader count are rebuilt from the unit's
                   ports (section 16.3). An allocation takes effect at once, and a release,
                   claim or completion one cycle after it is raised, so a buffer is free,
                   and can be offered again, from the cycle after its last release or
                   completion is registered. The unit's free flags must equal the rebuilt
                   ones in every cycle.
dispatch buffer    When dispatch needs a new candidate (it has none, took it, or the free
candidate          count refused it) and the count allows it, dispatch holds a candidate
                   in the next cycle if a free buffer is held by neither candidate, or two
                   such buffers when mesh receive needs a new candidate in the same cycle.
reply flags        The reply flags of the read-return FIFO have no reset. The probe clears
                   them before the first clock edge, because sign-off starts its RTL runs
                   from all ones, which is also the value that every read loads. A flag
                   that is used before it is written then shows as a lost reply.
write order        When a context starts, no handler directory write of its bank and set
                   may have been waiting in a slot's request register or in the hub since
                   its prefetch was granted. The probe records, for each bank and set, the
                   last cycle of such a write and of a prefetch grant.
written pulse      ``ctx_written`` pulses at most once in each run of a context, and never
                   after the cycle of its ``ctx_done``.
class-1 queue      While dispatch is not stopped, the head of the class-1 receive queue is
                   taken within 500 cycles.
read timing        A DRD of the timed test handler (opcode 0x26) is followed through the
                   bank that its line maps to. Counted from the DRD's issue, the bank's
                   input register must take the request in cycle 1, its result register
                   must load in cycle 4 and the requester's return register in cycle 5,
                   and the bundle that reads the result must issue in cycle 6 (table 6.3).
                   The ``directed`` run must time a read at bank 3 and one at bank 6.
=================  ==========================================================================

The write order, written pulse and class-1 queue probes follow decision 1
of the protocol models. On the RTL of commit f2ead97, before that decision
was carried into the design, the class-1 queue probe failed in the
``stress`` run with this line, while the other runs passed. That bench had
no written pulse probe, because dispatch had no ``ctx_written`` input
then::

  ERROR cycle 49621 (back-pressure class 0 held): class-1 queue head 0x21cd0830000d56b00000000000000000 not taken in 500 cycles

The write order and written pulse probes were also seen to fail on copies
of the RTL of commit e2fe726, each with one change, run without the RTL's
assertions, as sign-off runs its mutants. In the first, an END that a
taken branch overrides still closes the directory access. In the second,
dispatch does not clear a context's written flag when the context starts
again. In the third, ``ctx_written`` comes one cycle late. All six runs
pass on the unchanged RTL. Table 17.5 gives the first failing line of each
copy.

==================  ====================================================================
Copy                First failing line
==================  ====================================================================
END overridden      ERROR cycle 49998 (back-pressure memory): RECALL_DATA 0x00355ac
                    started from a prefetch granted at cycle 49992, with a directory
                    write of its set waiting at cycle 49993 (``stress``)
written flag kept   ERROR cycle 5579 (collide hot): INV_ACK 0x0011073 started from a
                    prefetch granted at cycle 5573, with a directory write of its set
                    waiting at cycle 5574 (``stress``)
written pulse late  ERROR cycle 4984 (case 1 gets miss): context 0 reported its writes
                    granted after it ended (``directed``, and ``stress`` and
                    ``workload`` alike)
==================  ====================================================================

Two cases of the ``directed`` run load the response hold of decision 1
harder than the model cases do. Table 17.6 gives their sequences and
checks.

=================  ==========================================================================
Case               Sequence and checks
=================  ==========================================================================
victim acks full   A miss makes a victim of an entry shared by 24 stops, and its INVs
                   leave. With class-0 transmit credits withheld, 45 GETS of owned lines
                   follow, one of them in the victim's set. Their forwards fill the
                   transmit path, seven request contexts wait for class-0 room (the GETS
                   of the victim's set among them), seven more requests wait in their
                   slots, and further requests wait at the stop. The 24 INV_ACKs of
                   the victim then arrive together, more than the one free slot and the
                   class-1 receive queue take. Every one must be taken while the requests
                   still wait, some of them after waiting at the stop for a receive
                   credit, and the victim's entry must then be invalid. When the credits
                   return, every forward is answered, every request completes and the
                   sets read back as the reference model gives.
victim inv stall   With class-0 transmit credits withheld, a miss makes a victim of an
                   entry shared by 24 stops, and its INV loop stops after the four INVs
                   that the credits allow. For about 2,700 cycles GETS, GETM and PUTM of
                   other sets, an owner's answer, the acknowledgements of the four INVs
                   and an INV_ACK for the busy other way of the set arrive. Every class-1
                   answer must leave meanwhile, with exactly four class-0 headers out, and
                   the set must show both acknowledgements written. A GETS of the set
                   must wait for the loop's context. When the credits return, the loop
                   sends the other 20 INVs, their acknowledgements free the victim, the
                   GETS is served and the sets read back as the reference model gives.
=================  ==========================================================================

The dispatch probe counts the responses that dispatch takes while seven
request slots and seven request contexts are held, and prints the count
when the bench's phase changes. In ``victim acks full`` it counts all 24
INV_ACKs. On the RTL of commit f2ead97 both cases fail, ``victim acks
full`` when the class-1 queue head waits 500 cycles and the INV_ACKs are
not drained, and ``victim inv stall`` at the set check during the stall.
The runs are recorded in ``runs/bench-cases.rst``.

The read timing probe times one read at bank 6, next to the hub, and one
at bank 3, the farthest from it (E2 report). The ``read_timing`` case of
the model script sends the timed test handler of ``tests/cases/pipe.uc``
for a line that hits in each of them, with nothing else running. Its
first bundle is the DRD and its second sends a field of the result. At 8
banks the lines are in slices 14 and 11, which map to banks 6 and 3
(section 6.2), and the probe takes the bank from the instance that
receives the request. Sign-off's bench has no probes, so there the case
checks only the results that the replies carry. Table 17.7 gives the
cycles of both reads on the RTL of commit 4d9266a, the same in the
simulator and in Verilator.

=============================================  =========  =======  =======
Event                                          Table 6.3  Bank 6   Bank 3
=============================================  =========  =======  =======
DRD issues                                     0          142,730  143,162
bank input register takes the request          1          142,731  143,163
bank result register loads the entry           4          142,734  143,166
return register of slot 0 loads the entry      5          142,735  143,167
dependent bundle issues                        6          142,736  143,168
=============================================  =========  =======  =======

In a copy of the RTL whose issue unit holds a bundle that reads a
directory result one cycle longer, the dependent bundles issued 9 cycles
after their DRDs, because a held bundle is picked again, and the case
failed while every other case passed.

17.4 Mutants
------------

The mutant check of sign-off draws 30 mutants over all modules and 20 in
control logic. It builds the bench on a flattened netlist of the RTL, in
which the unit modules do not exist, so the probes of section 17.3 are
not bound there and only the ports can catch a mutant. On the RTL of
commit e2fe726 it caught 26 of 30 and 18 of 20 with the bench of commit
4f4540b, against bars of 26 and 14, and 28 of 30 and 18 of 20 with the
bench of commit 503597c, which adds the buffer release case. The cases
added since have not been through the mutant check. Table 17.8 gives the
survivors of the first run, and what catches each at the ports or in the
RTL runs, or why nothing can.

The buffer release case of the ``directed`` run catches two of them at the
ports. It fills the pool with 104 GETS misses while the memory controller
holds its read data, so that 56 GETS are taken and the eight spare buffers
stay free, and then lets the 48 held reads return one at a time. Each read
frees the buffer of its parked reply once the reply has left, and exactly
one waiting GETS must then be taken, with its class-0 receive credit 18
cycles after the read's second beat. Section 16.3 gives no such figure,
so the 18 cycles are the timing of the RTL of commit e2fe726, and a change
to the buffer or dispatch pipeline must change the case with it. The
reads return in the order of the GETS, which took the buffers from the
highest down, so the early reads free buffers 63, 62 and onward in turn
(read 15 frees buffer 48).

=================================  ==================================================================
Survivor                           Test or reason
=================================  ==================================================================
line_buffer.sv 169, buffer 48:     Caught by the buffer release case. The free flag of buffer 48 rises
``readers_q == 1`` stuck at 0 in   one cycle late after its last read ends with no claim in the same
the no-reader term                 cycle, so the GETS that it lets in is taken one cycle late. In a copy
                                   of the RTL of commit e2fe726 with this change, built without the
                                   probes and the RTL's assertions, the ``directed`` run failed with
                                   ``ERROR cycle 100047 (buffer release timing): read 15 freed its
                                   buffer and the GETS credit came 19 cycles after its last beat, not
                                   18``. The buffer pool probe catches it in every RTL run.
line_buffer.sv 154, buffer 28:     Caught by the buffer release case. Buffer 28 is released by the
``rel_ctx_buf_q[0]`` inverted in   release of buffer 29 and not by its own, so it can be offered again
the release match                  while its context still uses it, or stays owned after its context
                                   has ended. In a copy of the RTL of commit e2fe726 with this change,
                                   built as above, the ``directed`` run failed with ``ERROR cycle
                                   101472 (buffer release timing): read 40 freed its buffer and 2 GETS
                                   were taken, not 1``. The buffer pool probe catches it in the
                                   ``stress``, ``workload``, ``reset_core`` and ``fabric`` runs.
mc_if.sv 303: bit 67 of the        Equivalent for every handler image that the specification allows.
released parked header stuck at 1  The bit is ``msg_type[7]`` of the parked reply, and the only
                                   messages with a line that the node sends are DATA_S and DATA_M, of
                                   class 1. A class-0 parked reply would leave on a class-1 credit,
                                   which the protocol forbids.
dir_bank.sv 539: the walk term of  Equivalent. No request reaches a bank during the walk. Dispatch
the nearly-full flag stuck at 0    starts and the configuration bridge accepts only with
                                   ``core_ready``, which is registered from every bank's
                                   ``walk_done``, and no context runs to drive the issue slots.
line_buffer.sv 273:                Equivalent at the ports of the node. The term matters only when
``|group_two`` stuck at 0 in       both candidates are due and every buffer that neither holds lies in
``two_avail``                      one group of eight. Dispatch's ok in the next cycle needs the free
                                   count, which is taken from the free flags of three cycles before,
                                   less every allocation since, to show at least nine buffers. Those
                                   buffers are still free, held by no candidate and so span two
                                   groups, which sets ``two_avail`` without the term. Otherwise ok is
                                   low with or without the change, and the candidate is loaded again
                                   in the next cycle. Mesh receive's next candidate is the same,
                                   because the buffer that the change leaves out of dispatch's
                                   candidate is the highest of its group, and dispatch reads
                                   ``alloc_buf`` only with ok. The dispatch candidate probe sees the
                                   missing candidate, but no run reached the condition.
mc_if.sv 204: the load of entry    Equivalent in the mutant check, caught in RTL runs by the reply
22's reply flag stuck at 0         flags probe. The mutant check starts from all ones, and every
                                   MRD carries its parked reply (the assembler refuses one without
                                   it, section 5.4), so the flag that the change leaves at its
                                   power-up value is the one that every load writes, and no case at
                                   the ports can tell them apart. From zeros, entry 22 never releases
                                   its reply. In a copy of the RTL of
                                   commit f2ead97 with this change, run from all ones, the
                                   ``directed`` run failed
                                   first with ``case 11 victim shared: missing DATA_S src(3,4,0)
                                   dst(7,2,0) txn 6 line 0x0012012``, and the ``workload`` run
                                   stopped making progress.
=================================  ==================================================================

17.5 Release 1.1 cases
----------------------

Release 1.1 changes ``ERR_LOG`` (Gaida-DNC Interface, table 4.2) and the
AHB side's entry into reset (section 9.2). Its bench and reference model
stand as patches beside the RTL patches (ECO 1), and the release 1.0
bench stays as it is. The patched bench adds five cases to the
``directed`` run, one to ``reset_core`` and one to ``fabric``, and a unit
bench of the reset tree and the AHB slave that starts from random register
values, which Table 17.9 lists. Each was seen to fail on the release 1.0
RTL. The existing ECC and
register cases clear the log before each error and read the new fields,
and the register case no longer expects ERROR from a write to ``ERR_LOG``.
With the patches the ``directed`` run takes 148,311 cycles and
``reset_core`` 23,599.

=====================  ==========  ==================================================
Case                   Run         What it checks
=====================  ==========  ==================================================
err_log first kept     directed    a later error at another bank leaves the first
err_log more           directed    ``more`` rises with the second error and stays
err_log clear          directed    a write answers OKAY and clears valid and more,
                                   whatever its data
err_log clear cycle    directed    an error report moved one cycle at a time past a
                                   clearing write: before it the log ends clear, in
                                   its cycle or after it a new first error with more 0
err_log two banks      directed    two banks reporting in one cycle log the higher
                                   one, as release 1.0 picks, with more 0
err_log core reset     reset_core  after ``rst_n`` in mid-traffic the first allowed
                                   read gives 0 and a clearing write answers OKAY
hresetn over a held    fabric      four ``hresetn`` pulses of six cycles, each while a
transfer                           transfer is held: ``ahb_hreadyout`` is high in
                                   every cycle of ``hresetn`` low from the third
hresetn random starts  unit bench  1,000 runs, each with every register of the reset
                                   tree and the AHB slave drawn at random: the same
                                   rule at power-on and over a held transfer, and a
                                   transfer taken in the first cycle after each
                                   release still gets its wait state
=====================  ==========  ==================================================

Which cycle meets the clearing write shows only inside the node, because
the write crosses from ``hclk``. A probe bound to the register unit
records the cycles of clearing writes and error reports, so that the
clear cycle case can tell the outcomes apart. Sign-off's bench and mutant
runs do not bind the probe, so a change that drops an error in the
clearing cycle passes those runs, while the project's bench catches it.
In release 1.1, two errors that reach the log in the same cycle while
``valid`` is 0 leave ``more`` at 0, so the lower bank's error is seen
only in its counter. Release 2.1 changes that (section 17.6).

17.6 Release 2.1 cases
----------------------

Release 2.1 sets ``more`` for every uncorrectable error that is not the
logged one, those of the logged one's cycle included (Gaida-DNC
Interface, table 4.2). Its RTL, model, bench and unit-bench patches (ECO
2) apply after those of ECO 1, and the release 1.0 bench and ECO 1's
bench patches stay as they are. The model patch adds a test handler that
reads two banks in one bundle, so that two and three banks can report in
one cycle. Table 17.10 lists the new cases of the ``directed`` run, and
the rewritten ``err_log two banks``. Each new case except the guard was
seen to fail on the release 2.0 RTL, and the guard was seen to fail on a
copy that sets ``more`` on every first error. With the patches the
``directed`` run takes 153,967 cycles.

=========================  ==================================================
Case                       What it checks
=========================  ==================================================
err_log one error          guard: one error with the log clear gives valid 1
                           and more 0 with the exact place
err_log two banks          one poisoned way in bank 5 and a GETS of bank 2,
                           gaps 1 to 9: the log turns once from bank 2 to bank
                           5, and more is set at the turn
err_log two banks at once  two banks in one bundle with the log clear: valid,
                           more, the higher bank
err_log both ways          both ways of one set poisoned, log clear: valid,
                           more, way 1
err_log three banks        the two-bank bundle and a GETS of a third bank,
                           gaps 3 to 11: more set where the log turns
err_log clear two banks    two banks released step by step against a clearing
                           write: clear before it, and from its cycle on the
                           higher bank with more set
=========================  ==================================================

Release 1.1's ``err_log two banks`` poisoned both ways of bank 5 and took
``more`` 0 as its proof that the two reports met in one cycle. From 2.1
those two ways set ``more`` by themselves, so the case now poisons one way
and finds the meeting gap from the turn of the logged bank. Where the
project's bench binds its log probe, the three-bank and clearing-write
cases also fail unless the probe saw three banks report in one cycle and
two banks meet the clearing write's cycle. Sign-off's bench binds no
probe, so it cannot tell that a turn or a kept step came from reports
that met in one cycle.

17.7 Release 3.0 cases
----------------------

Release 3.0 counts up to 255 transmit credits on each wire and keeps the
configuration error flag through a core reset (sections 2 and 8). Its RTL
and bench patches apply after those of ECO 2. Table 17.11 lists the new
cases of the ``directed`` run. Each credit case resets the core, has the
mesh stop give N credits on one wire from the cycle after ``rst_n``
rises and the minimum on the others, withholds that wire's returns while
the bench offers 14 more headers or flits than N, and requires exactly N
to leave. The returns then flow, and every transaction must complete with
the right messages, data and acknowledgement counts, with no RETRY or
ERROR. Class-0 headers are made by forwards: owners take the lines with
GETM first, and cores of another stop then send GETS or GETM. Each case
except the guard was seen to fail on the release 2.1 RTL, which sends no
header or flit on 16 credits and 15 on 255, and ends the refused read OKAY
at starts 9 to 14. With the patches the ``directed`` run takes 185,636
cycles.

================================  ============================================
Case                              What it checks
================================  ============================================
core reset during a refused read  a read of 0x0006_0000 with ``rst_n`` low for
                                  14 cycles from 0 to 47 cycles after the
                                  address phase: the two-cycle ERROR at every
                                  start, no stray ``ahb_hresp`` for 8 hclk
                                  cycles after the reset, and a jump-table
                                  read then ends OKAY with its value
transmit credits at 15            guard: 15 credits on every wire, one wire
                                  withheld at a time
transmit credits class 0 at 16    16 credits on ``mesh_tx_hdr_credit[0]``
transmit credits class 1 at 16    16 credits on ``mesh_tx_hdr_credit[1]``
transmit credits data at 16       16 credits on ``mesh_tx_dat_credit``
transmit credits class 0 at 255   255 credits on ``mesh_tx_hdr_credit[0]``
transmit credits class 1 at 255   255 credits on ``mesh_tx_hdr_credit[1]``
transmit credits data at 255      255 credits on ``mesh_tx_dat_credit``
================================  ============================================

The release 2.1 counters' bound assertion stops a Verilator run at the
first 16-credit case, so the run on the 2.1 RTL (``make v3-bench-old``)
goes on past assertion errors. The sweep's starts fall on whatever phase
of ``hclk`` each one meets, since the two clocks drift against each other.
No case gives more than the 255 credits that the interface allows, and the
unit bench of mesh_tx counts only up to 4. The sign-off's fault check
applies four faults to the 3.0 copy (header counters of 4 bits, the data
counter of 4 bits, every counter of 7 bits, and the error flag cleared by
the core reset), and the bench must fail on each.
