.. -------------------------------------------------------------------------
.. eco1-bench-cases.rst   Run record: bench cases of the ERR_LOG change
.. -------------------------------------------------------------------------

Run eco1-bench-cases
====================

ECO 1 gives ERR_LOG the behaviour of release 1.1 (Gaida-DNC Interface,
section 4 and table 4.2). The log keeps the first uncorrectable error,
later errors set ``more``, and a write answers OKAY and clears it. The
change stands as three patches that ``make eco1-src`` applies to a copy of
the project in ``build/eco1/src``: the RTL (``eco/eco1/01-rtl.patch``),
the reference model with the case generators (``02-model.patch``) and the
testbench (``03-bench.patch``). The runs below were made at 8 banks on
commit 3522fdb with the patches of this record's commit, on a machine
shared with other work (load average 12 to 16 on 15 cores).

1. Cases
--------

Six cases are added, five to the ``directed`` run after the model script
and one to ``reset_core``. Their expected values come from table 4.2 of
the Gaida-DNC Interface, not from the reference model. Table 1 lists
them. Every poisoned way holds a shared entry with two data bits flipped,
and a GETS of its line finds no hit, so its prefetch reports one error and
the requester gets ERROR.

=====================  ==========  ==================================================
Case                   Run         Sequence and checks
=====================  ==========  ==================================================
err_log first kept     directed    After a clear, an error at bank 2, then one at
                                   bank 5: the log keeps bank 2 with valid set.
err_log more           directed    After a clear, errors at banks 5, 2 and 5: more
                                   is 0 after the first and 1 after each later one,
                                   and the first stays.
err_log clear          directed    Writes of 0xFFFF_FFFF, 0 and 0xC000_0000 answer
                                   OKAY and leave valid, more and bits 29:13 zero.
                                   An error between them is a new first error.
err_log clear cycle    directed    Thirteen steps. Each logs an error at bank 2,
                                   then releases a GETS of bank 5 one cycle later
                                   than the step before, against a clearing write.
                                   Its report ahead of the write leaves the log
                                   clear, and in the write's cycle or after it is
                                   the new first error with more 0. Both outcomes
                                   must show, in that order.
err_log two banks      directed    Nine gaps between a read of a set whose two ways
                                   are poisoned (bank 5) and a GETS of bank 2. Some
                                   gap must bring both reports into one cycle, which
                                   leaves more 0, and there the log must hold bank 5
                                   way 1.
err_log core reset     reset_core  Two errors in mid-traffic before ``rst_n``: valid,
                                   more and the first error. From the reset on,
                                   ERR_LOG is read with two reads queued. The first
                                   read allowed must return 0, and a clearing write
                                   right after it must answer OKAY. A new error after
                                   the reset is logged with more 0.
=====================  ==========  ==================================================

The read of ``err_log two banks`` is the timed test handler's code
(``tests/cases/pipe.uc``), whose jump-table entry is copied to opcode
0x27 for the case, so that the read timing probe does not follow it.

Which step of ``err_log clear cycle`` meets the write's cycle is not
visible at the ports, because the write crosses from ``hclk``. A new probe
bound to ``cfg_regs`` records the cycles of the clearing writes that the
register port takes and of the banks' reports. With it, each step is
checked against the distance between its report and its write, a step
with distance 0 must occur, and ``err_log two banks`` checks more against
the number of banks that reported in the last error cycle. Sign-off's
bench has no probes, so there the two sweeps check the order of the
outcomes and the logged place only.

2. Seen to fail on release 1.0
------------------------------

The patched bench was built on a copy of ``build/eco1/src`` whose
``rtl/cfg_regs.sv`` is that of release 1.0, with the cases that the
patched model generates. Its error limit was raised in the copy, because
the changed checks of table 3 fail 23 times on release 1.0 before
the new cases start, and the bench stops at 12 errors. With the limit as
committed, the ``directed`` run stopped in case 47 (``ecc bank 3``). The
commands, from the project's root, with ``$SCRATCH`` a folder outside the
checkout::

  make eco1-src
  cp -a build/eco1/src $SCRATCH/rtl10
  cp rtl/cfg_regs.sv $SCRATCH/rtl10/rtl/cfg_regs.sv
  sed -i 's/\(MAX_ERRORS  =\) 12;/\1 100000;/' $SCRATCH/rtl10/tb/gaida_dnc_tb.sv
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
    +define+CASE_DIR='"build/eco1/src/tests/cases"' \
    --top-module gaida_dnc_tb -Mdir $SCRATCH/rtl10/obj -o gaida_dnc_tb -j 4 \
    $(sed "s|^|$SCRATCH/rtl10/|" $SCRATCH/rtl10/rtl/files.f $SCRATCH/rtl10/tb/models.f) \
    $SCRATCH/rtl10/tb/gaida_dnc_tb_pkg.sv $SCRATCH/rtl10/tb/gaida_dnc_tb.sv \
    $SCRATCH/rtl10/tb/gaida_dnc_probes.sv
  $SCRATCH/rtl10/obj/gaida_dnc_tb +test=directed +period_ns=0.8333
  $SCRATCH/rtl10/obj/gaida_dnc_tb +test=reset_core +period_ns=0.8333

Every new case failed. Table 2 gives each case's failing lines, the cycle
prefix left out.

=====================  ======  ====================================================
Case                   Errors  Failing lines
=====================  ======  ====================================================
err_log first kept     3       AHB write 0x0004000c = 0x00000000 ended with ERROR;
                               AHB read 0x0004000c: 0x80000002, expected
                               0x00000000 under mask 0xffffe000; AHB read
                               0x0004000c: 0x80000be2, expected 0x800005e0 under
                               mask 0x80001fff
err_log more           3       the write as above; AHB read 0x0004000c:
                               0x800005e0, expected 0xc0000be2 under mask
                               0xffffffff; the same with 0x80000be2
err_log clear          6       each of the three writes ended with ERROR, and each
                               read after it was still valid (0x80000be2,
                               0x80000be2, 0x800005e0)
err_log clear cycle    4       step 2: ERR_LOG 0x80000be2, the clearing write
                               ended with ERROR; 13 of 13 steps failed; the log
                               kept the GETS's error from the first step; the
                               sweep proves nothing; no error report met a
                               clearing write; the sweep proves nothing
err_log two banks      3       gap 1: ERR_LOG 0x80000be5, the clearing write ended
                               with ERROR; 9 of 9 gaps failed; no gap brought both
                               reports into one cycle; the sweep proves nothing
err_log core reset     2       AHB read 0x0004000c: 0x80000c7a, expected
                               0xc0000678 under mask 0xffffffff; ERR_LOG write
                               right after the reset ended with ERROR
=====================  ======  ====================================================

Release 1.0 logs the later error in ``err_log first kept`` (bank 5 at
0x80000be2) and in the core reset case (bank 6 at 0x80000c7a), and never
sets bit 30. Its first read allowed after the reset returned 0 as release
1.1 does, so the core reset case fails there at its clearing write. The
``workload``, ``stress`` and ``fabric`` runs passed on the copy.

A second copy, of the patched RTL with the clearing write given priority
over an error of its own cycle (``err_valid_q`` cleared, the place not
loaded), was run in the simulator. ``err_log clear cycle`` failed there
with the probe and passed without it::

  ERROR cycle 145932 (err_log clear cycle): step 8: ERR_LOG 0x000005e0, the GETS's error came 0 cycles after the clearing write

3. Existing checks that changed
-------------------------------

The checks of table 3 expected the release 1.0 log and were changed with
the patches. The script cases follow the patched reference model, whose
self-test grows from 41 to 49 checks with the new error log cases.

===========================  ============  ==============================================
Check                        Run           Change
===========================  ============  ==============================================
case 17 register errors      directed      The write to ERR_LOG that expected ERROR is
                                           left out, because it now clears the log.
case 40 double no hit,       directed      ERR_LOG is cleared before the case's first
case 41 double good hit,                   error, and each read expects the first error
case 43 double free way,                   since the clear with its more bit. Bank, set
cases 44 to 51 ecc bank 0                  and way are compared only with valid set.
to 7                                       On release 1.0 these cases fail 21 times.
masked write held            directed      ERR_LOG is cleared before the double errors
                                           are planted, and must then have valid and
                                           more set and name a planted way (before:
                                           valid set).
counters                     fabric        The read after the counter clear compares
                             (phase)       valid, more and bits 29:13 with zero (mask
                                           0xFFFF_E000, before: valid alone).
===========================  ============  ==============================================

On release 1.0 the masked write held check failed with ``ERR_LOG
0x80000f98 after uncorrectable errors, valid and more not both set``, and
the counters check passed.

4. Pass on the patched RTL
--------------------------

``make eco1-lint``, ``make eco1-bench-model``, ``make eco1-bench`` and
``make eco1-bench-sim`` passed, and so did ``signoff run
signoff/gaida_dnc_eco1.toml -j 4 --only design,bench`` (design 14 of 14
items, bench 10 of 10 items in 54 s, 5.75 s of simulation). The new cases
printed the same lines in Verilator and in the simulator::

  err_log first kept: pass
  err_log more: pass
  err_log clear: pass
  cycle 146835: err_log clear cycle: the log kept the GETS's error from step 8 of 2 to 14
  cycle 146835: err_log clear cycle: the GETS's error came in the clearing write's cycle at step 8
  err_log clear cycle: pass
  cycle 148065: err_log two banks: both reports came in one cycle at 1 of 9 gaps
  err_log two banks: pass
  cycle 13987: err_log core reset: the first ERR_LOG read that the node allowed followed 22 refused ones and ended 32 cycles after the walk
  err_log core reset: pass

Table 4 compares the runs with the release 1.0 bench on the release 1.0
RTL. The Verilator times are the totals of two rounds of each bench, taken
in turn, and the simulator's times include each run's build. The
``workload`` runs give ``request_interval`` 1.894 at a memory latency of
60 and 1.970 at 80, before and after, in both tools.

==============================  ===============  ===============
Figure                          Release 1.0      ECO 1
==============================  ===============  ===============
``workload`` cycles             12,856           12,856
``workload`` at 80 cycles       13,186           13,186
``directed`` cycles             143,346          148,311
``stress`` cycles               60,177           60,177
``reset_core`` cycles           21,010           23,599
``fabric`` cycles               29,561           29,561
Verilator, six runs             8.54 to 8.84 s   8.27 to 8.92 s
simulator, six runs with build  not measured     16.4 s
==============================  ===============  ===============

5. Not checked
--------------

The coverage, mutant and gate-level checks of sign-off were not run on
the new bench. Without the probe, a node whose clearing write drops an
error of its own cycle passes every case (section 2), so a mutant of that
kind can survive sign-off's mutant check. The sweeps rest on the node's
present latencies: the report meets the write at step 8 of 2 to 14 and
the read at gap 5 of 1 to 9, and a change that moves either by more than
that fails the case as proving nothing, and the limits must move with it.
The 16-bank scripts are generated but were not run. The copies of section
2 were each run in one tool.
