.. ---------------------------------------------------------------------------
.. interface.rst  Gaida-DNC ports, registers and ordering
.. ---------------------------------------------------------------------------

================================
Gaida-DNC Interface
================================

1. Overview
===========

Gaida-DNC connects to its mesh stop on the north edge, to its channel's
memory controller on the south edge and to the fabric's AHB-Lite bus and
the scan controller on the west edge. This document gives every port and
register, and the outcome wherever two requests can meet on one address or
resource. Message formats and handler behaviour are those of the Gaida-DNC
Specification, sections 3 and 4.

2. Ports
========

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below. Both resets are active
low and synchronous: each is deasserted on an edge of its own clock.

=============  ====  =====  ====  ============================================
Port           Dir   Width  Edge  Function
=============  ====  =====  ====  ============================================
clk            in    1      N     core clock, 833 ps
rst_n          in    1      W     channel domain reset, clk domain
hclk           in    1      W     fabric clock, 2.5 ns
hresetn        in    1      W     AHB reset, hclk domain
scan_en        in    1      W     scan shift enable; opens every clock gate
scan_in        in    16     W     chain inputs (0 to 14 clk, 15 hclk)
scan_out       out   16     W     chain outputs
=============  ====  =====  ====  ============================================

2.2 Mesh stop
-------------

The mesh ports are listed below. Every one is registered at its pin and
has a budget of 330 ps in and out.

====================  ====  =====  ===========================================
Port                  Dir   Width  Function
====================  ====  =====  ===========================================
mesh_rx_hdr_valid     in    1      a header is on mesh_rx_hdr
mesh_rx_hdr           in    128    header flit
mesh_rx_hdr_credit    out   2      one pulse per freed header entry, bit k for class k
mesh_rx_dat_valid     in    1      a data flit is on mesh_rx_dat
mesh_rx_dat           in    256    data flit
mesh_rx_dat_credit    out   1      one pulse per freed data entry
mesh_tx_hdr_valid     out   1      a header is on mesh_tx_hdr
mesh_tx_hdr           out   128    header flit
mesh_tx_hdr_credit    in    2      one pulse per freed entry at the mesh stop, bit k for
                                   class k
mesh_tx_dat_valid     out   1      a data flit is on mesh_tx_dat
mesh_tx_dat           out   256    data flit
mesh_tx_dat_credit    in    1      one pulse per freed data entry at the mesh stop
====================  ====  =====  ===========================================

The node gives the mesh stop eight header credits of each class and four
data credits. It sends them after reset as one pulse a cycle on each wire,
starting in the cycle after the initial walk ends. In the other direction
the mesh stop must give the node at least four header credits of each
class and eight data credits (the node takes up to 255 on each wire),
because the credit loop takes about six cycles and the sustained rate
sends a line every two cycles. A header may be sent
only with a credit of its class (``msg_type[7]``). Data flits follow their
headers in header order, two per line, low half first. A data flit may
come in its header's cycle or later, never before it.

2.3 Memory controller
---------------------

The memory controller ports are listed below, each registered at its pin,
with a budget of 420 ps.

==============  ====  =====  =================================================
Port            Dir   Width  Function
==============  ====  =====  =================================================
mc_cmd_valid    out   1      a command is on mc_cmd
mc_cmd_ready    in    1      the controller takes the command
mc_cmd          out   64     {op[1:0], 36'b0, line[25:0]}; op 01 read, 10 write
mc_rd_valid     in    1      a read beat is on mc_rd_data
mc_rd_ready     out   1      the node takes the beat
mc_rd_data      in    256    read beat; two per line, low half first, in command
                             order
mc_wr_valid     out   1      a write beat is on mc_wr_data
mc_wr_ready     in    1      the controller takes the beat
mc_wr_data      out   256    write beat; two per write command, low half first,
                             in command order
==============  ====  =====  =================================================

The controller returns read beats in command order and orders a read after
an earlier write to the same line. Write beats may be sent before or after
their command has been taken, but in the order of the write commands.
``mc_rd_ready`` is low during reset and the initial walk.

2.4 AHB-Lite slave
------------------

The AHB-Lite ports are listed below, on ``hclk``, with a budget of 1.1 ns.

==============  ====  =====  =================================================
Port            Dir   Width  Function
==============  ====  =====  =================================================
ahb_hsel        in    1      slave select
ahb_haddr       in    32     byte address
ahb_htrans      in    2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite      in    1      write
ahb_hsize       in    3      only 2 (word) is accepted
ahb_hburst      in    3      taken as single transfers
ahb_hprot       in    4      ignored
ahb_hmastlock   in    1      ignored
ahb_hready      in    1      the previous transfer has ended
ahb_hwdata      in    32     write data, in the data phase
ahb_hrdata      out   32     read data
ahb_hreadyout   out   1      this slave ends its data phase
ahb_hresp       out   1      ERROR (two-cycle response)
==============  ====  =====  =================================================

Every transfer waits with ``ahb_hreadyout`` low while it crosses into the
core clock domain. A transfer to an address without a register, of a size
other than a word, a write to a read-only register or any transfer while
the core is in reset or in its initial walk ends with the two-cycle ERROR
response. BUSY and IDLE transfers get a zero-wait OKAY.

3. Timing of the ports
======================

Port budgets count from the mean clock arrival at the block's port
registers. The clock pin's insertion delay is at most 380 ps to every flop
and macro clock pin, and the port registers stay within the sign-off skew
of the mean.

4. Register map
===============

All registers are 32 bits wide and word addressed. The map is listed
below. Offsets are byte addresses on the AHB port.

===================  ======  ===================================================
Offset               Access  Content
===================  ======  ===================================================
0x0000_0000 + 4n     R/W     jump-table entry n (n 0 to 255), table 4.1
0x0001_0000 + 16b    R/W     microcode bundle b (b 0 to 511), word k at + 4k
0x0002_0000 + 8e     R/W     raw directory word of entry e, word 0 bits 31:0,
                             word 1 bits 63:32
0x0003_0000 + 8e     R/W     directory entry e, corrected; word 1 bits 31:24 flags
0x0004_0000          R/W     CTRL
0x0004_0004          R       STATUS
0x0004_0008          R/W     NODE_ID
0x0004_000C          R/W     ERR_LOG (read-only in release 1.0)
0x0004_0010          R/W     BAD_MSG
0x0005_0000 + 8b     R/W     bank b corrected-error counter
0x0005_0004 + 8b     R/W     bank b uncorrectable-error counter
===================  ======  ===================================================

Entry e is ``{bank[3:0], set[7:0], way}``, so e runs from 0 to 8191 and
banks at or above ``DIR_BANKS`` answer ERROR.

Table 4.1 gives a jump-table entry. A message whose opcode has no valid
entry is dropped at its jump-table read, before any directory read, and
is always counted. A message whose entry marks its start offset for
dropping is dropped and counted in BAD_MSG, except at offset 6, because
the bank has counted the uncorrectable entry already.

======  ==============================================================
Bits    Field
======  ==============================================================
8:0     base PC; the handler starts at base + 4 x offset
        (Specification, table 4.1)
9       valid
10      allocate a line buffer (GETS and GETM)
11      no prefetch: start at offset 0 without reading the directory
19:12   drop: bit 12 + k set drops a message that finds start offset k,
        without starting a handler, and counts it in BAD_MSG unless k is 6;
        these bits apply only to an entry with prefetch (bit 11 clear)
31:20   zero
======  ==============================================================

A microcode bundle is written by four word writes, and word k holds bundle
bits 32k+31:32k. Words 0 to 2 are staged in one register each, shared by
every bundle, so word 3 writes its bundle with the words 0 to 2 last
written to any bundle. A read returns the stored word, not the staged
one.

A raw directory write stages word 0 and writes the 64-bit stored word
unchanged with word 1, so a test can plant check-bit errors. A raw read
returns the stored word without correction. A corrected entry read returns
the entry's bits 31:0 in word 0 and, in word 1, bits 55:32 in bits 23:0
and the flags in bits 31:24: bit 24 corrected, bit 25 uncorrectable. The
word is decoded by the configuration port, and nothing is counted, written
back or logged. A write to the entry window stages word 0 and writes the
entry with word 1 (bits 23:0 give entry bits 55:32) as a full write, with
fresh check bits. Word 0 of the two directory windows shares one staging
register, so a word 1 write uses the word 0 last written to either
window.

Table 4.2 gives the control and status registers.

==========  ======  ============================================================
Register    Bits    Content
==========  ======  ============================================================
CTRL        0       stop: dispatch takes no new message; the messages that it
                    holds still start
STATUS      0       core ready (reset and initial walk done)
            1       every context idle
            2       dispatch idle: no message held in dispatch, and CTRL.stop
                    set or both receive queues empty
NODE_ID     3:0     this node's x; 7:4 y; 9:8 port
ERR_LOG     31      valid: an uncorrectable error was logged since reset or the
                    last clear
            30      more: an uncorrectable error other than the logged one came
                    while valid was 1, or from release 2.1 in the same cycle
            12:9    bank of the first uncorrectable error
            8:1     set of the first uncorrectable error
            0       way of the first uncorrectable error
BAD_MSG     15:0    dropped messages except those dropped at offset 6, saturating;
                    a write clears it
==========  ======  ============================================================

ERR_LOG keeps the first uncorrectable error until software clears it.
While valid is 0, an uncorrectable error logs its bank, set and way and
sets valid. While valid is 1, these fields hold. Where banks report in the
same cycle, the highest bank is logged, and a bank with both ways
uncorrectable reports way 1. Every uncorrectable error that is not the
logged one sets more: a further error while valid is 1, a second or
further bank that reports in the same cycle as the logged one, and the
other way of a bank whose two ways are both uncorrectable in one access.
A single error while valid is 0 therefore gives valid 1 and more 0. A
write to ERR_LOG answers OKAY and clears valid and more, whatever its
data. Uncorrectable errors in the cycle of the clearing write are logged
as a new first error: one error gives valid 1 and more 0, two or more give
valid 1 and more 1. After a clear with no new error, bank, set and way
keep their old values and are read only with valid set. Bits 29:13 read
as zero.

This is the behaviour of release 2.1. In releases 1.1 and 2.0, more is set
only by an error that comes while valid is 1, so two errors that reach the
log in one cycle while valid is 0 (two banks, or both ways of one bank)
give valid 1 and more 0, and the one not logged shows only in its bank's
counter. Release 2.1 sets more for them, so that software can tell that an
error went unlogged. In release 1.0, ERR_LOG holds the last uncorrectable
error in bits 31 and 12:0, bit 30 reads as zero, a write answers ERROR and
changes nothing, and only a core reset clears the log.

The error counters are 16-bit and saturating. A write to either counter
of a bank clears both of that bank's counters, and an error in the same
cycle as the clear is kept. The registers reset to zero with the core
reset, except that the AHB side's own state resets with ``hresetn``. From
release 1.1, ``ahb_hreadyout`` is high from the third hclk cycle of
``hresetn`` low, at power-on too; in release 1.0 it is high from the
fourth (Gaida-DNC Specification, section 9.2).

5. Where requests meet
======================

The outcome is given below for every pair of requests that can meet on
one address or resource.

==================================  ==========================================================
Requests that meet                  Outcome
==================================  ==========================================================
Two messages to one line            Dispatch holds a request until the context of every
                                    older message of the set has ended. A response waits for
                                    older responses and running contexts of the set only
                                    until their directory writes are granted (Specification,
                                    table 4.3), so it may run while a request's handler still
                                    sends. Each class starts in arrival order, and between a
                                    request and a response the order is free.
Two messages to one set             The same hold applies, so two misses never pick the same
                                    way.
Two messages to one bank            Both run; the bank takes one request a cycle, oldest
                                    first. The order of different lines is free.
Handler write, then a read of the   The read returns the written value, at any distance in
same entry                          cycles, with no stall.
Two requests for one line buffer    Cannot happen: a buffer has one owner. Its two halves are
                                    shared by four ports; each port is served within 4 cycles.
AHB jump-table write during         The entry changes between two dispatches; each message uses
traffic                             either the old or the new entry in full.
AHB microcode write during traffic  Written between two fetches. A bundle that a context can
                                    reach may be written only while CTRL.stop is set and
                                    STATUS shows every context idle and dispatch idle
                                    (bits 1 and 2). The node does not check
                                    a written handler against the closing rules of
                                    Specification section 5.4, so an image that breaks them
                                    can hold a response behind class-0 traffic.
AHB directory access against a      Runs as the fourth requester; ordered with the handler's
running handler at one bank         accesses by grant. A write is seen by every later grant.
AHB raw write and a handler write   The later grant wins; the raw write bypasses the code.
to one entry
Core reset during an AHB transfer   The transfer ends with ERROR, unless the clk side
                                    answered it before the reset reached the configuration
                                    port; it then ends with that answer. The clk side takes no
                                    request until it has seen the request low since its reset.
AHB reset during a transfer         The old access finishes on the clk side, and is flushed
                                    before the first transfer after the reset starts, so its
                                    acknowledge never ends the new one.
Core reset during mesh traffic      Every queue, context and buffer empties; credits restart
                                    from zero on both sides; the walk rewrites the directory.
                                    Messages in flight are lost, as the whole channel domain
                                    resets together. The jump table and the microcode store
                                    keep their contents.
Memory read and write to one line   Ordered by the memory controller in command order.
==================================  ==========================================================
