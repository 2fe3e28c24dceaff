.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings against the plan and their cover
.. ---------------------------------------------------------------------------

================================
Gaida-DNC Design Review
================================

1. Findings
===========

The plan was read against the requirements by reviewers who had no part
in it, each working concrete cases through it. Every finding below gives
the failing case, its severity, the fix now in the specification and the
test or run that covers it. Findings DR-18 to DR-22 came from a second
reading of the plan, and DR-23 to DR-26 and DR-41 from the
implementation's own runs. The protocol models' findings are in section 2, and the review of
the change that fixed DR-27 in section 3.

The table lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A read hit needed four dependent bundles to build the sharer bit
       from the separate x and y fields, so the node managed one request
       every 3 to 4 cycles instead of 2.
     - serious
     - Dispatch writes the core number and one-hot stop mask into the
       context, and the handler starts at the offset of the prefetched
       state. Bundle counts are listed (Specification, table 4.2), mean
       1.25.
     - bench run ``workload`` (``request_interval``), handler listing
   * - DR-2
     - A reply that waited for memory data held a context or the send unit
       for the whole memory latency, and a read request had no buffer.
     - serious
     - Dispatch allocates a buffer for GETS and GETM; the reply is parked
       in the read-return FIFO and released after the second beat.
     - bench runs ``workload`` and ``workload`` at 80 cycles
   * - DR-3
     - A writeback ended while its data flits were in flight, so a later
       read reached memory first and returned stale data.
     - serious
     - A message with a line starts its handler only when both flits are
       written; the memory controller orders a read after a write.
     - bench collisions run (delayed writeback flits, then a read);
       message model
   * - DR-4
     - Two misses to different lines of one set both saw the same free
       way, and the second overwrote the first.
     - serious
     - Dispatch holds a message whose bank and set match a running
       context until that context ends.
     - bench collisions run (two misses to one set, then both entries
       read over AHB)
   * - DR-5
     - Waiting requests let several returns reach one requester in one
       cycle, so a return could be lost.
     - serious
     - Central arbitration in the hub; a request that is not granted holds
       its register, so each requester gets at most one return a cycle,
       four cycles after its grant.
     - crossbar unit test; bench collisions run; pipeline model
   * - DR-6
     - A write-back that drained while a same-set read was in cycles 3 and
       4 was missed by that read, and a scrub could write the stale word
       back.
     - serious
     - A request looks up the write buffer in cycle 3, where a word that
       drains in its cycles 3 and 4 is still held, and merges it in
       cycle 4; a scrub writes the corrected value as the request saw it.
     - pipeline model; bank unit test (gaps 0 to 6); bench collisions
       run (gaps 1 to 4)
   * - DR-7
     - With every line in one bank at the full rate, no cycle was idle, so
       the write buffer overflowed.
     - serious
     - The bank raises a nearly-full flag and the hub grants it nothing for
       a cycle.
     - pipeline model with the buffer full; bank unit test; bench
       collisions run (one bank)
   * - DR-8
     - A released prefetch could be granted ahead of the previous
       handler's waiting write to the same line.
     - serious
     - Oldest-first arbitration; dispatch releases a held set only when the
       holding context has ended.
     - pipeline model; bench collisions run
   * - DR-9
     - A masked write to an uncorrectable entry re-encoded the damaged word
       as good.
     - serious
     - An uncorrectable way is never written by a masked update, stays
       poisoned, is counted and logged; only a full write clears it. From
       release 1.1 the log keeps the first such error and flags later ones
       in ERR_LOG.more.
     - bench ECC run; release 1.1 bench, err_log cases
   * - DR-10
     - A core reset while an AHB transfer was held left the request high,
       so the transfer was done again after reset, or the slave hung.
     - serious
     - A core-not-ready level ends a held transfer with ERROR; the clk side
       takes a request only after seeing it low since its reset.
     - bench core reset run
   * - DR-11
     - Two-flop synchronizers on the resets kept ports blind for two
       cycles after release, so a first-cycle transfer or credit was lost.
     - serious
     - Both resets are synchronous at the pins and spread by a register
       tree; credits count from the first cycle.
     - bench core reset and fabric reset runs (first-cycle accesses)
   * - DR-12
     - A request that waited for a context blocked responses behind it in
       a shared receive queue.
     - moderate
     - Class queues, responses first, one context kept for responses.
     - message model; bench back-pressure run
   * - DR-13
     - An AHB write could rewrite a handler while a context ran it.
     - moderate
     - Whole bundles are staged; a jump-table entry changes in one write;
       reachable microcode is written only with dispatch stopped and every
       context idle.
     - bench AHB run (handler swap in traffic)
   * - DR-14
     - The bank channels and the centre stripe were far over a workable
       density while the bands were nearly empty, and the context file was
       under-counted.
     - serious
     - Every region is sized from its synthesized area at no more than 65%
       local density.
     - floorplan report of per-region density (runs/)
   * - DR-15
     - The return stage had to find two of sixteen returns and cross
       200 um in one cycle.
     - moderate
     - The return select is the delayed grant, a 16:1 AND-OR; the hub's
       return logic may use LVT or SLVT.
     - per-bank return slack in flat routed timing
   * - DR-16
     - Prefetch and configuration requests started up to 340 um from the
       farthest bank.
     - moderate
     - Their request registers sit in the hub.
     - per-bank request slack in flat routed timing, all four requesters
   * - DR-17
     - An RVT clock tree over 380 um with ICGs driving 16 flops missed the
       380 ps insertion limit, and the early macro tap left no hold margin
       at FF.
     - moderate
     - LVT tree and gates, ICG fanout limited, target 340 ps; macro pins
       tapped about 60 ps early, with hold buffers for the rest.
     - insertion-delay report per macro and for the flops; FF hold at
       macro inputs
   * - DR-18
     - A miss in a full set had no start offset, so its handler replaced a
       live entry and forgot an owner or its sharers.
     - serious
     - Start offsets for a full set (victim recalled or invalidated, the
       request retried) and for a set with both ways busy (retry).
     - bench victim case; message model
   * - DR-19
     - A request that had to become a retry needed a transmit credit that
       the cores could only return after the node took their
       acknowledgements, which waited behind that request.
     - serious
     - Two classes with their own credits on both header channels, and one
       context kept for responses; a queue of a class never overflows, so
       no retry on a full queue is needed.
     - message model deadlock check; bench back-pressure run
   * - DR-20
     - An uncorrectable entry had no start offset, so the miss handler
       served an owned line from memory.
     - serious
     - A start offset for an uncorrectable way when the good way does not
       hit; its handler answers ERROR and changes nothing.
     - bench ECC run
   * - DR-21
     - Credits returned in the first cycles after reset were lost while the
       reset tree still held the counters.
     - moderate
     - Both transmit credit inputs pass through two flops without reset,
       as many as the reset tree has stages.
     - bench core reset run (credits from the first cycle)
   * - DR-22
     - After an hclk reset alone, the acknowledge of an access still
       running on the clk side completed the first new access.
     - serious
     - A flush handshake after hresetn: new transfers wait until the clk
       side has finished and acknowledged the flush.
     - bench fabric reset run

   * - DR-23
     - With the kit's clock-gate cell in the RTL, the cycle-based
       simulator that runs the bench ordered gated flops against ungated
       logic at one edge as optimisation allowed: dispatch read a stale
       fill register, let a second GETS to one line start, and a sharer
       was lost. Without optimisation every run passed.
     - serious (verification)
     - The RTL writes plain enable registers and synthesis maps every
       shared enable to the kit's LVT clock gate, whose test enable the
       scan stage joins to scan_en. The architecture's clock-gate wrapper
       is dropped.
     - every bench run at 8 banks in sign-off's simulator
   * - DR-24
     - A message held for a same-set match waited at the head of its class
       queue, so every message behind it waited too. At 8 banks, where a
       core's GETM and PUTM often share a set, that held the head in 712
       of 6,000 workload cycles, and the rate was one request every 2.17
       cycles.
     - moderate
     - A held message is taken into a dispatch slot and waits there. A
       response waits only for older responses, so a request that waits
       for a context never blocks the response that frees it.
     - bench workload and back-pressure runs; dispatch unit bench
   * - DR-25
     - Four receive credits of a class did not cover the credit loop
       through the mesh stop (about eight cycles), so requests waited for
       credits while the node's queue stood empty.
     - moderate
     - Eight headers of each class in the receive queues.
     - bench workload runs (``request_interval`` 1.916 at 60 cycles,
       1.956 at 80)
   * - DR-26
     - The branch condition (operand select, a 64-bit rotate and a
       compare) was the longest path of the issue stage, about 90 ps over
       the cycle in the synthesis estimate.
     - moderate
     - Branch fields are compared in place at pa; the assembler refuses a
       branch whose positions differ or whose immediate does not fit.
     - synthesis estimate; issue unit bench; assembler refusal test
   * - DR-41
     - The AHB slave's first reset edge was the third hclk edge of
       ``hresetn`` low, so ``ahb_hreadyout`` stayed low in the third cycle
       whenever a transfer was held when ``hresetn`` fell, and at power-on
       from some random start states, against the third-cycle rule of
       specification table 9.2. Seen in sign-off's gate-level run of the
       release 1.1 synthesized netlist from seed 1; the release 1.0
       bench's pulses ended before the third cycle.
     - moderate
     - Release 1.1: the transfer state also resets from the reset tree's
       pin stage (specification, section 9.2). Release 1.0 keeps the
       fourth cycle, as its text now says.
     - release 1.1 bench, fabric run (six-cycle pulses over a held
       transfer); AHB reset unit bench from 1,000 random starts; sign-off
       gate-level runs

2. Protocol model findings
==========================

The two protocol models found six failing cases, given in full in the
Gaida-DNC Protocol Models document, section 5. The table gives each case,
its fix and its state.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - An INV_ACK held by the same-set hold behind a request context that
       waits for class-0 transmit room deadlocks the victim case.
     - serious
     - A response waits for a running context of its set only until that
       context has closed its directory access and its writes are granted
       (Specification, sections 4.4 and 5.4). The change had its own
       review, section 3.
     - bench cases model_response_hold, model_forward_hold, victim acks
       full and victim inv stall; dispatch and issue unit benches;
       assertions in issue and dispatch; assembler refusal tests
   * - DR-28
     - An INV that reaches a stop before the DATA_S of an open GETS left
       the reader with a copy while another core owned the line.
     - serious
     - The reader uses that DATA_S once and keeps no copy (a core rule).
     - message model; bench case model_late_inv
   * - DR-29
     - An agent that treated an INV at a stop holding a writeback buffer
       as an error failed a correct sequence.
     - moderate
     - The agent leaves a writeback buffer alone (a core rule).
     - message model; bench case model_writeback_forward
   * - DR-30
     - OWN_DATA_M at offset 6 is dropped, and its requester waits for
       ever.
     - serious
     - OWN_DATA_S and OWN_DATA_M at offset 6 answer the requester with
       ERROR and drop the data. Drops at offset 6 do not count in BAD_MSG.
     - bench cases model_poison_response and model_poison_writeback;
       handler check; reference model self-test
   * - DR-31
     - A forward reached a core whose PUTM had got ERROR and had freed
       its writeback buffer.
     - moderate
     - The core answers with a line of zeros and the node answers ERROR.
     - message model (poison size)
   * - DR-32
     - The bank pipeline without the shadow register, without the result
       merge, with an early pop, a shallower buffer, an ignored flag,
       round robin alone or a raw scrub word each loses a write or
       overflows.
     - serious
     - The plan's pipeline passed as first specified; the model now holds
       the bank as built (buffer searched in cycle 3), which passes too.
     - pipeline model; bank unit bench; bench collision cases

3. Review of the response hold change
=====================================

The fix of DR-27 changes the architecture, so its specification text was
read, before the RTL was written, by a reviewer who had no part in it.
The reviewer checked every start of the handler source against the rule
and found no deadlock or write-ordering fault in it, and asked for the
changes in the table. No simulation or model run was part of the review.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - DR-33
     - A taken branch overrides END, so a context that closes at its END
       bundle would signal its writes between INV_ACK's two directory
       writes.
     - moderate
     - A context closes on an END that takes effect.
     - issue unit bench (closing on an overridden END is caught);
       assembler test close_branch_end
   * - DR-34
     - The rule on class-0 sends did not say that the closing bundle holds
       none, cancelled or not.
     - minor
     - The closing bundle and every one before it hold no class-0 send.
     - assembler refusal close_send
   * - DR-35
     - A memory read or write after closing is safe only by an unstated
       rule about busy lines.
     - moderate
     - The assembler refuses MRD and MWR after closing; GETM start 1 is
       rearranged to close with its memory read.
     - assembler refusal close_memory; handler check
   * - DR-36
     - The hold table did not cover a dropped older response, a context
       between its fill decision and its start, or a context that has
       already signalled its writes.
     - minor
     - Specification, section 4.4 defines each.
     - dispatch unit bench (responses at the fill decision, the fill
       cycle and one cycle later)
   * - DR-37
     - A handler with class-0 sends and no directory write could not
       close before its sends.
     - minor
     - A write that sets no field closes; ``last`` is refused outside a
       directory write.
     - assembler refusal last_option
   * - DR-38
     - The guarantee holds only for handler images that the assembler
       accepts, and handlers can be written over the AHB port.
     - moderate
     - Specification, section 5.4 and the interface document say so.
     - none (a written rule)
   * - DR-39
     - Responses may overtake a waiting request without a bound in the
       text.
     - minor
     - At most 64 responses (two ways of 32 stops) overtake; section 4.4.
     - stress run
   * - DR-40
     - The testbench should check the rule itself, not only the model's
       case.
     - moderate
     - Assertions in issue and dispatch; bench checks of the response
       release and of class-1 progress with class-0 credits withheld.
     - issue and dispatch assertions; bench runs directed (cases victim
       acks full and victim inv stall) and stress


4. Review of the release 2.0 plan
=================================

Release 2.0 lays out the release 1.1 sources again with spare cells
designed in. The findings below were raised on its plan, before the
layout was built, and each names the run or check that covers it
(``runs/v2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - R2-1
     - The 1.0 and 1.1 stage stamps read the shared flow scripts,
       ``flow/flow.mk``, ``eco/eco.mk`` and every ``constraints/*.sdc``,
       so a 2.0 edit to one of them would change both release DEFs, whose
       SHA-256 sums stood only shortened in the records.
     - major
     - The full sums of a clean build of 1c3e517 stand in
       ``runs/release-2.def.sha256`` and ``runs/eco1.def.sha256``, and
       ``make signoff`` compares the rebuilt DEFs with them. The 2.0
       stages, settings and scripts stand in ``flow/v2`` with their own
       build folder; no 1.0 or 1.1 stage input was edited.
     - ``check-release-hashes`` in ``make signoff`` (both match);
       ``refuse-release-hash`` fails it on a DEF with one cell flipped
   * - R2-2
     - Spares kept out of the bank channels leave the middle of the west
       channel more than 30 um from any cluster, and that is the SEC-DED
       and error logic that ECO 1 reached.
     - moderate
     - Two small clusters at each tile boundary of each channel, a
       quarter of the channel's width in from its sides, away from the
       read-path registers along the macros' pin edges; only the hub is
       kept clear.
     - ``check-spares`` on the final DEF: farthest row site by region,
       26.8 to 27.7 um in the eight bank channels
   * - R2-3
     - An own H-tree balances only the gated nets that it is given, and
       earlier tree trials showed skew at FF paid in hold cells.
     - moderate
     - The H-tree was built once at the tree stage and compared with the
       stock tree; it lost on insertion, skew and hold cells, so the hold
       work was done on the stock tree and the H-tree stays open.
     - run tree-h (``runs/tree-h.rst``)
   * - R2-4
     - A lock-up latch replaces a scan-step delay cell about one for one,
       and the port class is delay cells on zero-minimum-delay inputs, so
       a goal on delay cells alone could be met only by not counting
       latches.
     - moderate
     - The goal counts delay cells and latches together, by class before
       and after. The port buffers ahead of delay cells go only after the
       sign-off's electrical check accepts a delay cell as a port's
       buffer.
     - ``scripts/hold_classes.py`` on the final netlist; latch trials at
       the tree stage; ``signoff run --only electrical`` on candidate
       v2_ports (13 of 13 items pass)
   * - R2-5
     - Two whole sign-offs take about two hours in series and exceed the
       machine's memory side by side, and spares, tree, three hold
       classes, ``scan_en``, leakage and an SLVT trace with three
       attempts each do not fit one plan.
     - moderate
     - The SLVT trace is left out and stays open; the H-tree is one
       comparison; candidates are judged with ``--only slack,electrical``;
       ``make signoff`` signs off 2.0 and hash-checks 1.0 and 1.1, and
       ``make signoff-all`` runs all three sign-offs.
     - release run times in ``runs/v2.rst``, section 7

5. Review of the release 2.1 plan
=================================

Release 2.1 makes ECO 2 in metal only on the release 2.0 layout, so that
``ERR_LOG.more`` records an error lost in the cycle of the logged one. The
findings below were raised on its plan, and each names the run or check
that covers it (``runs/eco2.rst``, ``runs/eco2-bench-cases.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - R21-1
     - ECO 1's case ``err_log two banks`` poisons both ways of bank 5 and
       takes ``more`` 0 as proof that the two reports met in one cycle.
       From 2.1 bank 5's two ways set ``more`` alone, so the case fails,
       and a design with only the both-ways term would pass it.
     - major
     - The case is rewritten in ECO 2's bench patch: one way of bank 5,
       the meeting gap found where the logged bank turns, ``more`` 1
       required there, and a failure if the log never turns.
     - the rewritten case fails on the 2.0 RTL (gap 5, the log turned
       with more clear) and on the fault copy that keeps only the
       both-ways term
   * - R21-2
     - The guard case (one error alone leaves ``more`` 0) gives the same
       result on 2.0 and 2.1, so it cannot be seen to fail on 2.0.
     - minor
     - Named a guard, and seen to fail on a copy that sets ``more`` on
       every first error.
     - fault ``eco2_more_first.patch`` (``[[fault]]`` of
       gaida_dnc_eco2)
   * - R21-3
     - The clearing-write and three-bank cases fail on 2.0 for any two
       reports in one cycle, whether or not a step met the write's cycle
       or three banks met; only the project's bench binds the probe that
       shows it.
     - major
     - Where the probe is bound, the cases also fail unless it saw three
       banks in one cycle and two banks in the clearing cycle; the record
       says what sign-off's bench cannot see.
     - faults ``eco2_more_clear_cycle.patch`` and
       ``eco2_more_two_only.patch``; a scratch bench that steps past the
       meeting cycle passes without the probe and fails with it
   * - R21-4
     - Tying the inputs of cells that the patch frees needs tie pins that
       the clusters lack, and the spare check faults a tie that reaches a
       non-spare cell.
     - moderate
     - A freed cell keeps its inputs on their nets and only its output is
       cut. ECO 2 frees no cell: the register's old D net stays and feeds
       the last spare gate.
     - the spare check with ECO 2's list of used spares; it still fails
       on an unused spare's floating input
   * - R21-5
     - A ``nets_rerouted`` goal equal to the cone's own nets fails the
       frozen check, since every spare input taken leaves its cluster's
       tie net.
     - moderate
     - The goal is the count of nets whose pin lists differ between the
       v2 DEF and the ECO 2 DEF, from ``flow/eco2/pin_changes.py``, with
       the derivation in the goal's reason.
     - the frozen check's ``nets_rerouted`` against 60 (26 new, 16 tie
       nets, 18 nets that gain a load)
   * - R21-6
     - The 1.0 flow already defines ``make eco2``, ``ECO2_DIR`` and
       ``ECO2_DB``, and flow/v2 has ``v2-eco2``, so an include on ECO 1's
       pattern would redirect the 1.0 recipes.
     - major
     - ECO 2's targets and variables take the prefix ``meco``, which
       neither file uses; those of 1.0 and 2.0 stay untouched.
     - the three release hashes in ``make signoff``
   * - R21-7
     - An existing net that the patch changes is routed again, so one with
       M6 or M7 wires changes those masks.
     - major
     - Each changed net is listed with its layers before routing, and the
       mapping takes leaves from local nets. Bank 6's ``unc_event``
       reaches only the flop's output, whose tap cost the bank's error
       counter 35 ps and left it at -14.3 ps, and net10585, which runs on
       M6 and M7; M6, M7, V5 and V6 are released for net10585 by name.
     - the frozen check with layers M8, M9 and V7 to V9; the list of
       changed nets with their layers in ``runs/eco2.rst``
   * - R21-8
     - The sign-off's mutants are drawn over the whole RTL and seldom land
       in the changed lines, and its bench binds no probe.
     - moderate
     - The scratch copies of R21-1 to R21-3 stand as ``[[fault]]``
       entries of gaida_dnc_eco2, which the faults check plants and runs.
     - the faults check of gaida_dnc_eco2
