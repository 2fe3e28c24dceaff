.. ---------------------------------------------------------------------------
.. models.rst  Gaida-DNC protocol model findings
.. ---------------------------------------------------------------------------

==========================
Gaida-DNC Protocol Models
==========================

1. Models
=========

Two Murphi models check the coherence protocol and the directory bank of the
Gaida-DNC Specification before the handler microcode and the bank RTL are
written. The message model holds cores, stop agents, the mesh and the node
with its handlers, directory, queues and contexts (specification, sections
3 to 5). The pipeline model holds one directory bank and its hub arbiter
cycle by cycle (specification, sections 6.3 and 6.5). Both are checked with
Rumur v2025.02.02 on 4 threads, and each run must end within five minutes.

The message model runs at four sizes, each the smallest at which a given
kind of request collides. Table 1.1 gives every run of the committed models.

=================  ========================================  ===========  ======
Run                Size                                      States       Time
=================  ========================================  ===========  ======
messages_line      4 cores on 2 stops, 1 line                1,417,447    51 s
messages_victim    2 cores, 3 lines in 1 set of 2 ways       1,570,034    70 s
messages_sets      2 cores, 2 lines in 2 sets, 3 contexts    3,879,595    170 s
messages_poison    2 cores, 2 lines, 1 uncorrectable error   1,532,037    55 s
bank_pipeline      1 set of 2 ways, write buffer of 2        614,458      4 s
=================  ========================================  ===========  ======

Every run found no error and hit every cover, and the message runs proved
their liveness property. Each message checker takes about 90 s to compile
and the pipeline checker 5 s, which the times above do not include. The
pipeline model also passed once with two sets (17,457,356 states, 242 s),
which is too close to the limit for the regular run.

2. Message model
================

2.1 Contents
------------

The node is modelled as table 4.2 of the specification states it. Dispatch
takes the head of the request queue or of the response queue, computes the
start offset of table 4.1 from the set's two ways (offsets 0 to 6) and runs
the handler's directory and memory update at once, because the same-set
hold makes a handler's directory writes atomic to every later handler of
the set. A request waits while a context of its set is busy, and a response
does not (decision 1). The handler's sends then leave one at a time in
bundle order, each waiting for room in the transmit queue of its class, and
the context stays busy until the last one has left. A request needs two free contexts and a
response one, so one context is kept for responses. A reply behind a memory
read carries the memory value at the handler's start.

The mesh keeps each class in order. Messages to the node enter its receive
queue of their class only with a credit. Class-1 messages from the node are
always sunk. Class-0 messages from the node leave through one in-order queue
shared by all receivers, and a receiver takes the head only when it can
answer it, so a receiver that cannot answer blocks every class-0 message
behind it. This is a pessimistic mesh within what section 4.3 allows.

A core has one of six states for each line: I, S, M, IS (GETS open), IM
(GETM open, counting DATA_M and INV_ACK) and MI (PUTM open, line in the
writeback buffer). It follows section 4.3 and the rules of section 4 of this
document. The agent of a stop answers every INV once. Every store changes
the line's value, which is 0 or 1.

2.2 Checks
----------

Table 2.1 lists what every run checks.

=====================  ==================================================================
Check                  Rule
=====================  ==================================================================
Ownership              a core in M excludes every other core in M or S of the line
Data                   every copy in S or M holds the last written value, and so does
                       every DATA_S and DATA_M that completes a request
Late read              a read whose stop was invalidated while it was open returns a
                       value that the line held while the read was open
Memory                 memory holds the last written value while the line is invalid or
                       shared, outside a set with an uncorrectable way
Unexpected message     every message and offset that table 4.2 does not list is an
                       error (BAD_MSG), as is a message that a core or agent does not
                       expect, and a response that does not match what its busy entry
                       waits for
Order                  every queue is in order and the same-set hold applies; the model
                       relies on no other order
Deadlock               no reachable state without an enabled rule, and from every state
                       a state with no message, no busy context and no open request is
                       reachable (every request is answered)
=====================  ==================================================================

Covers prove that the races which matter are reached. Each run fails if one
is never hit. They are: a request meeting a busy entry, a PUTM from a former
owner, an INV that reaches a stop before the DATA_S of an open GETS, a
forward waiting behind an open GETM, a forward reaching a writeback buffer,
a full class-0 transmit queue, a victim INV and a victim RECALL outstanding
(victim size), handlers of two sets running at once (sets size) and an
uncorrectable entry (poison size).

2.3 Sizes
---------

The four sizes differ in the constants of table 2.2. Every other constant is
the same in all of them.

=============  ======  ======  ======  ======
Constant       line    victim  sets    poison
=============  ======  ======  ======  ======
STOPS          2       2       2       2
PORTS          2       1       1       1
SETS           1       1       2       1
TAGS           1       3       1       2
CONTEXTS       2       2       3       2
RX_DEPTH       2       1       1       2
TX_DEPTH       2       1       1       2
OPEN           4       2       4       2
STORES         any     1       any     any
POISON         0       0       0       1
=============  ======  ======  ======  ======

RX_DEPTH and TX_DEPTH are the depths of each class's receive and transmit
queue, OPEN bounds the requests open at once over all cores, STORES bounds
the stores of a run, and POISON the uncorrectable errors. A store bound of
one keeps the stale-value checks that matter here, since a stale writeback
of the old value after one store is already a wrong memory value.

2.4 What it leaves out
----------------------

The model leaves out the following.

- Line data flits and the line buffers, with their reserve of eight for
  messages that carry a line. A message with a line is taken as complete.
- The sizes of the node: it has 2 or 3 contexts against 8, queues of 1 or 2
  against 8, and 2 stops against 32. The victim and poison sizes bound the
  open requests to 2.
- Dispatch's eight message slots and context allocation at the prefetch
  result. The model takes the head of each class queue and allocates its
  context at once, which blocks more than the slots do.
- Memory latency, which is an arbitrary delay of the parked reply.
- The time that an INV_ACK to a core spends in the mesh: it reaches the core
  as the agent sends it. The core sinks it in every state in which it can
  arrive.
- Tracking numbers, field widths, the error counters and configuration
  access.

3. Bank pipeline model
======================

3.1 Timing
----------

The model follows one bank cycle by cycle, as section 6.5 of the
specification and the bank RTL give it. Table 3.1 gives the timing, with g
the cycle of the grant (cycle 1 of table 6.3 of the specification).

=========  =========================================================================
Cycle      Work in the model
=========  =========================================================================
g          The hub grants the oldest request, and none while the nearly-full flag
           is set. The request enters the bank input register.
g + 1      Cycle 2. The macro word of the request's way is read at the end of
           the cycle. A write-back can only happen in a cycle with no request here.
g + 2      Cycle 3. The newest write-buffer word of the entry replaces the macro
           word. An entry that drains in this cycle is still in the buffer.
g + 3      Cycle 4. The update of the write one cycle ahead replaces the word if
           it wrote the entry. A read is checked. A write's update, or a scrub's
           word, enters the write buffer at the end of the cycle, and a write's
           update also stays in the result register for the next cycle.
=========  =========================================================================

A write-back takes the head of the write buffer in a cycle whose bank input
register is empty, writes the macro and leaves the buffer at the end of that
cycle. The buffer holds two entries. The nearly-full flag is a register
loaded with the occupancy that each cycle leaves, so it is high in every
cycle that begins with an entry in the buffer.

Two requesters are modelled: a handler slot that writes and the prefetch
that reads. Either can load a request in every cycle. A read may be a scrub,
which corrected a bit and writes back the word that it found in cycle 3. It
writes nothing when the write one cycle ahead wrote its entry, because that
word is older than the write's update.

3.2 Checks
----------

Table 3.2 lists what the run checks.

=================  ===============================================================
Check              Rule
=================  ===============================================================
Read value         every read returns the value of every write granted before
                   it, compared in cycle 4 with a reference copy updated at grant
Idle macros        once no write is in the pipeline or buffer, the macros equal
                   the reference copy
Overflow           no write enters a full write buffer
Order              no request is granted ahead of an older one
Progress           the bank goes at most 5 cycles in a row without a grant while a
                   request waits (with oldest first, this bounds every wait)
=================  ===============================================================

Its covers are a write-back while a request of its entry is in cycle 3, a
write one cycle ahead of a read of its entry, a scrub of the entry that the
write ahead wrote, a waiting write with a younger read behind it, a full
write buffer, the nearly-full flag, and a request waiting the full 5
cycles.

3.3 Size
--------

The run has one set of two ways, a write buffer of 2 entries with the flag
at 1, and the two requesters. An entry has two fields, A and B. At most one
write of a run stores a 1, always into A, and every other write stores 0,
so B is always 0 and only A is kept. A write that touches only B must still
carry A over from the merged word, so a stale merge base is caught. A read
that takes its value from the wrong write is caught, because some run makes
one of the two writes the tracked one.

3.4 What it leaves out
----------------------

The model leaves out the configuration requester with its raw accesses and
the second slot (two of four requesters), the initial walk, tags, hit and
victim selection, the SEC-DED code itself, uncorrectable ways and the error
counters. A buffer entry holds one way, where the bank's entry holds the
set with a write bit for each way. Each request inserts at most one entry
in both, so the occupancy is the same, but a write that also scrubs the
other way of its set is left out. The regular run has one set, because two
sets take 242 s. The set compare is the same as the way compare.

4. Decisions
============

The specification does not state the following, so the models decide them.
Decisions 11 to 14 follow the bank RTL where section 6.5 leaves the timing
open. Table 4.1 gives each decision and where it is needed.

===  ================================================================  ==========
No.  Decision                                                          Needed by
===  ================================================================  ==========
1    A response waits for a running context on its set only until      5.1
     that context's directory writes are granted, not until it ends.
     A request waits until the context ends.
2    A core whose GETS is open when its stop's agent takes an INV for  5.2
     the line uses the DATA_S that follows for one read and keeps no
     copy.
3    The agent invalidates shared copies and marks open reads. It      5.3
     leaves a writeback buffer and an open GETM alone.
4    A core drops its shared copy when it sends GETM, so an INV to     2.1
     its own stop for its own GETM is harmless. The ack_count counts
     that stop.
5    After RETRY a core keeps its writeback buffer and sends PUTM      2.1
     again. It frees the buffer on WB_ACK or ERROR only.
6    A core sends no request for a line while its PUTM of the line is  2.1
     open. The model assumes this and does not check it.
7    OWN_DATA_S and OWN_DATA_M at offset 6 answer the requester with   5.4
     ERROR and drop the data. RECALL_DATA and INV_ACK at offset 6 are
     dropped. None of them counts in BAD_MSG.
8    A core answers a forward for a line that it no longer holds with  5.5
     a line of zeros. This happens only after its PUTM got ERROR.
9    The victim handler sends RETRY before its INVs or RECALL.         2.1
10   Dispatch may take a request or a response first. No order         2.1
     between them is needed.
11   A write's update enters the write buffer at the end of its cycle  5.6
     4 and stays in the result register for the next cycle, where the
     request one cycle behind takes it in its own cycle 4.
12   A word leaves the write buffer at the end of the cycle in which   5.6
     it is written back, so a request that searches the buffer in
     that cycle still finds it.
13   The nearly-full flag register is loaded with the occupancy that   5.6
     each cycle leaves (one entry or more), and the hub grants the
     bank nothing in a cycle in which it is high. Loaded from the
     occupancy at the start of the cycle, two entries overflow.
14   A scrub writes back the word that it found in cycle 3, and        5.6
     nothing when the write one cycle ahead wrote the same entry.
===  ================================================================  ==========

5. Counterexamples
==================

Cores are named by stop and port, so S1.0 is port 0 of stop 1.

5.1 Response held behind a waiting request context
--------------------------------------------------

With a response held by the same-set hold until the running context ends,
as the Gaida-DNC Interface states for two messages to one line (section 5),
the victim size deadlocks after 130,560 states. Table 5.1 gives the trace.

====  ====================================================================
Step  Event
====  ====================================================================
1     Lines A and B fill both ways of the set. A is shared by stops 0 and
      1, and B is owned by S1.0.
2     GETS C misses with both ways valid (offset 4). The handler sends
      RETRY and INV A to stops 1 and 0, answered to the node, and A is busy.
3     Stop 1 answers. Its INV_ACK A fills the class-1 receive queue.
4     INV A for stop 0 fills the class-0 transmit queue. The agent cannot
      take it without a class-1 receive credit.
5     GETS B from S0.0 finds B owned (offset 2). Its handler must send
      FWD_GETS (class 0) and waits for transmit room, so its context holds
      the set.
6     INV_ACK A waits for that context to end. Nothing can move.
====  ====================================================================

A response handler sends only class 1, which always drains, and its
directory writes are ordered by grant. So a response waits for a context on
its set only until that context's directory writes have been granted
(decision 1). The testbench case is model_response_hold.

5.2 INV before the DATA_S of an open GETS
-----------------------------------------

An agent that only acknowledges an INV while a core of its stop has a GETS
open breaks ownership after 685 states. Table 5.2 gives the trace.

====  ====================================================================
Step  Event
====  ====================================================================
1     GETS A from core S1.0 finds A invalid: shared by S1, DATA_S parked.
2     GETM A from core S0.0: owned by S0.0, DATA_M (ack_count 1), INV to S1.
3     The INV (class 0) reaches S1 before the DATA_S (class 1). The agent
      answers INV_ACK to S0.0.
4     DATA_S reaches S1.0, which keeps the line in S.
5     DATA_M reaches S0.0, which now has both. S0.0 is in M while S1.0 is
      in S.
====  ====================================================================

The rule is decision 2. The model then checks that the late read returns a
value that the line held while the read was open. The testbench case is
model_late_inv.

5.3 INV at a stop with a writeback buffer
-----------------------------------------

An agent that takes an INV at a stop whose core holds the line in its
writeback buffer as an error fails after 53,053 states. A core in M sends
PUTM while a FWD_GETS for the line is on its way. The PUTM finds the entry
busy and gets RETRY, and the core answers the FWD_GETS from its buffer. The
node writes memory and makes the line shared by both stops. A GETM from a
third core then sends INV to the old owner's stop. The
protocol is correct here, because the retried PUTM finds the line owned by
another core and is dropped as stale. The agent must leave the buffer alone
(decision 3). The testbench case is model_writeback_forward.

5.4 Response to an entry lost to an uncorrectable error
-------------------------------------------------------

With one uncorrectable error allowed, table 4.2 as written fails after
5,835 states. The line is owned, a GETM forwards FWD_GETM and the entry is
busy. Its way then becomes uncorrectable. The owner's OWN_DATA_M finds
offset 6, which table 4.2 does not list for a response, so it is dropped and
counted in BAD_MSG. The requester waits for DATA_M for ever. The rule is
decision 7, with ERROR to the requester. The testbench case is
model_poison_response.

5.5 Forward after a PUTM that got ERROR
---------------------------------------

With decision 7 in place, the poison size fails after 17,052 states. A
FWD_GETS to the owner is in flight when the line's way becomes
uncorrectable. The owner's PUTM then finds offset 6 and gets ERROR, so the
owner frees its writeback buffer as section 4.3 allows, and the forward
reaches a core that no longer holds the line. The rule is decision 8, after
which the node answers the requester with ERROR. The testbench case is
model_poison_writeback.

5.6 Bank pipeline
-----------------

The bank as section 6.5 of the specification states it, with decisions 11
to 14, passes. Each of its mechanisms is needed, and each decision is the
one that works: every change in table 5.3 fails. The cycles are those of
table 3.1, with the write granted in cycle g.

====================  ===================================  ==========  ===========================
Change                Fails with                           States      Testbench case
====================  ===================================  ==========  ===========================
No buffer search      read misses a write (read granted    73,367      model_drain_cycle3
                      in g + 2)
No update ahead       read misses a write (read granted    145,793     model_result_forward
                      in g + 1)
Search in cycle 4     read misses a write (read granted    77,728      model_drain_cycle3
                      in g + 2, write drained in g + 4)
Late flag             write buffer overflow                491,642     model_write_buffer_full
Flag ignored          write buffer overflow                773         model_write_buffer_full
Round robin only      younger request granted first (a     52,952      model_oldest_first
                      write waits while the flag is set,
                      a read arrives behind it)
Scrub behind write    macros differ from the reference     342,805     model_scrub_merge
                      when idle (scrub granted in g + 1)
Progress bound 4      bank without a grant for 5 cycles    562,751     model_write_buffer_full
====================  ===================================  ==========  ===========================

A search in cycle 4 misses an entry that drained at the end of the
request's cycle 3, after its macro read. A late flag is loaded from the
occupancy at the start of the cycle. A scrub behind a write writes its
cycle-3 word although the write one cycle ahead wrote the entry.

A write stream at the full rate fills both entries. The first update sets
the flag for the next cycle, and the three writes already granted arrive
while the buffer drains one entry a cycle. The flag then stays high until
the buffer is empty, which takes 5 cycles.

6. Running
==========

``make -f model/model.mk model`` builds and runs the five checkers under
build/model, one run after another. A run passes only when the checker
exits with status 0, prints "No error found" and a state count, and ends
within 300 s. A size that names a constant missing from its model is an
error. With ``make -j4`` the checkers compile in parallel, while the runs
stay serial. The summary lists each run with its state count and time.

The state counts repeat exactly from run to run. The times of table 1.1 are
from a serial run and grow with the load of the machine. Over three full
runs, serial and under ``make -j4``, messages_sets took 132 s to 170 s and
every other run at most 94 s.
