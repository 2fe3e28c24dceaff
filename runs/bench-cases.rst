.. -------------------------------------------------------------------------
.. bench-cases.rst   Run record: response hold cases and the read timing
.. -------------------------------------------------------------------------

Run bench-cases
===============

The ``directed`` run gains two cases of the response hold, ``victim acks
full`` and ``victim inv stall``, and a ``read_timing`` case whose probes
follow a directory read at bank 6 and at bank 3 cycle by cycle.
``model_forward_hold`` now has twelve forwards ahead of GETS B instead of
eight. Section 17.3 of the specification describes the cases. The runs
below were made on commit 4d9266a, the head of ``main``, whose RTL is that
of commit e2fe726, with the bench and cases of this record's commit. The
read timing probes are part of the project's bench only. Sign-off's bench
does not bind them, so there ``read_timing`` checks only the results that
its replies carry.

Seen to fail
------------

Each new or changed case was run once on a copy of the RTL on which it
must fail. The copy before the fix of DR-27 is commit 4d9266a with the RTL
changes of commit e2fe726 reverted, which gives the RTL of commit f2ead97.
Dispatch has no ``ctx_written`` input there, so the copy's probe file ties
that input of the dispatch probe to zero. In the timing copy, one line of
the issue unit (``rtl/issue.sv`` line 336, the loop bound ``k < 2`` of the
late read mask made ``k < 3``) holds a bundle that reads a directory
result at the read stage for one more cycle. A held bundle is picked
again, which costs its context three cycles.

Table 1 gives the first failing line of each case in the simulator's log
of the ``directed`` run.

==================  =============  ===================================================
Case                Copy           First failing line
==================  =============  ===================================================
victim acks full    before DR-27   ERROR cycle 81267 (case 59 victim acks full):
                                   class-1 queue head
                                   0x10cd0830001c06640000000000000000 not taken in
                                   500 cycles
victim inv stall    before DR-27   ERROR cycle 87031 (case 60 victim inv stall): case
                                   60 victim inv stall: AHB read 0x00035160 =
                                   0xffffff00, expected 0xfffff000 under mask
                                   0xffffffff
model_forward_hold  before DR-27   ERROR cycle 141615 (case 10 model_forward_hold):
                                   case 10 model_forward_hold: AHB read 0x00030010 =
                                   0x00000003, expected 0x00000001 under mask
                                   0xffffffff
read_timing         timing copy    ERROR cycle 142778 (case 13 read_timing): read
                                   timing bank 6: dependent bundle issued 9 cycles
                                   after the DRD, not 6
==================  =============  ===================================================

The first line of ``victim acks full`` comes from the class-1 queue probe.
At the ports the case fails 2,520 cycles later, when the INV_ACKs have not
drained (``responses not drained in 3000 cycles (15 waiting, 0 class-1
credits)``), and the victim's entry is still busy when it is read.
``victim inv stall`` fails at the set check during the stall, where the
victim still has all 24 sharers and the other way is still busy, because
their acknowledgements wait behind the loop's context. The later checks
of the case pass there, since the acknowledgements run once the credits
return. On the same copy ``model_response_hold`` fails with 0x3 against
0x1, as before, and every other case passes. On the timing copy only
``read_timing`` fails, at bank 6 and at bank 3 alike.

As committed before, ``model_forward_hold`` passed on the copy before the
fix. The mesh stop's four credits, the transmit queue and send's staging
took its eight forwards and the forward of B as well, so the context of B
ended before INV_ACK A arrived, and nothing held INV_ACK A. The case did
not show the hold. With ten to sixteen forwards ahead it fails on that
copy and passes on the unchanged RTL. Twelve leave a margin on both
sides. Far more forwards would leave every request context waiting, and
GETS B would then wait in its slot without starting.

Pass on the unchanged RTL
-------------------------

All six runs pass on commit 4d9266a in the simulator and in Verilator, and
the two logs of the ``directed`` run agree line for line, the tools' own
messages aside. The lines of the new cases are below.

::

  cycle 80762: case 59 victim acks full: 13 requests wait for class-0 receive credits
  cycle 81130: case 59 victim acks full: responses waited at the stop for a class-1 receive credit in 215 cycles, and all were taken
  cycle 81445: case 59 victim acks full: 13 requests wait for class-0 receive credits
  case 59 victim acks full: pass
  cycle 82751: case 59 victim acks full: 24 responses taken while seven request slots and seven request contexts were held
  cycle 84013: case 60 victim inv stall: exactly 4 class-0 headers, 11 class-1 headers and 18 flits sent with credits held
  cycle 84530: case 60 victim inv stall: exactly 4 class-0 headers, 11 class-1 headers and 18 flits sent with credits held
  cycle 86030: case 60 victim inv stall: exactly 4 class-0 headers, 11 class-1 headers and 18 flits sent with credits held
  case 60 victim inv stall: pass
  case 10 model_forward_hold: pass
  read timing bank 6: cycle 142730 +0 DRD of line 0x002c5ae (slice 14) issues from slot 0
  read timing bank 6: cycle 142731 +1 gaida_dnc_tb.dut.g_bank[6].u_bank takes the request into its input register
  read timing bank 6: cycle 142734 +4 the bank's result register loads the entry
  read timing bank 6: cycle 142735 +5 the return register of slot 0 loads the entry
  read timing bank 6: cycle 142736 +6 the dependent bundle issues
  read timing bank 3: cycle 143162 +0 DRD of line 0x002c5ab (slice 11) issues from slot 0
  read timing bank 3: cycle 143163 +1 gaida_dnc_tb.dut.g_bank[3].u_bank takes the request into its input register
  read timing bank 3: cycle 143166 +4 the bank's result register loads the entry
  read timing bank 3: cycle 143167 +5 the return register of slot 0 loads the entry
  read timing bank 3: cycle 143168 +6 the dependent bundle issues
  case 13 read_timing: pass
  6062 checks, 3080 AHB transfers, 843 memory reads, 140 memory writes, 143346 cycles
  BENCH PASS

The victim INV loop of ``victim inv stall`` sent its fourth INV in cycle
83,347 and its fifth in cycle 86,038, so it waited 2,691 cycles.

Run time
--------

Table 2 compares the ``directed`` run before and after, on a machine
shared with other work. The Verilator times are the range and median of
six runs of each bench, taken in turn, and the simulator's times include
its build.

==========================  ====================  ====================
Figure                      Before (4d9266a)      After
==========================  ====================  ====================
cycles                      133,044               143,346
checks                      5,610                 6,062
Verilator, six runs         3.50 to 4.90 s        3.31 to 4.88 s
Verilator, median           4.26 s                3.97 s
simulator with its build    4.81 to 4.98 s        4.83 to 5.08 s
==========================  ====================  ====================

The run is 7.7% longer in cycles, which the machine's load hides. The
other five runs keep their cycle counts.

Not checked
-----------

Sign-off was not run, so its mutant and gate-level runs have not seen the
new cases. The 16-bank scripts are generated but were not run, because the
bench builds the node at its default size. The copies of the RTL were run
in the simulator only.
