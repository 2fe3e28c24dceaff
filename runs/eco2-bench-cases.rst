.. -------------------------------------------------------------------------
.. eco2-bench-cases.rst   Run record: bench cases of the more bit change
.. -------------------------------------------------------------------------

Run eco2-bench-cases
====================

ECO 2 gives bit 30 of ERR_LOG (``more``) the behaviour of release 2.1
(Gaida-DNC Interface, section 4 and table 4.2). From 2.1 every
uncorrectable error that is not the one logged sets ``more``: a lower bank
that reports in the same cycle as the logged one, and the other way of a
bank whose two ways are both uncorrectable in one access. This holds in
the cycle of a clearing write too. A single error with the log clear
still leaves ``more`` at 0, and bank, set and way are logged as in 1.1.
The change stands as patches that ``make meco-src`` applies, after ECO
1's, to a copy of the project in ``build/eco2/src``: the RTL
(``eco/eco2/01-rtl.patch``), the reference model with the case
generators (``02-model.patch``) and the testbench (``03-bench.patch``).
The runs below were made at 8 banks on commit 43800ff with the patches
of this record.

1. Cases
--------

The model patch gives ``Directory.log_cycle`` the 2.1 rule and holds the
reports of the DRDs of one handler bundle, so that reads of two banks in
one bundle are logged as one cycle. Its self-test grows from 49 to 53
checks, and five of them fail on the 1.1 rule. The case generators add
two script cases, and the test handlers of ``tests/cases/pipe.uc`` gain
the dual read handler (opcode 0x28, base 0x0f0). It reads the set of the
header's line and, in the same bundle, the set of the line with slice bits
1:0 flipped, so that two banks are granted in one cycle.

The bench cases run in ``directed`` after the model script. Their
expected values come from table 4.2, not from the reference model. Table
1 lists the new and changed cases. Every poisoned way holds a shared entry
with two data bits flipped, and its other way is invalid unless both are
poisoned.

===========================  ==========================================================
Case                         Sequence and checks
===========================  ==========================================================
case 44 double both ways     Script case. Both ways of a set of bank 5 poisoned, then
                             a GETS: ERROR, counter 2, ERR_LOG valid and more, way 1.
case 14 err_log_dual         Model script case. The dual read of banks 5 and 6, one
                             poisoned way each, with the log clear: valid, more,
                             bank 6.
err_log one error (guard)    A GETS error alone, then the dual read with only bank
                             5's set poisoned. Both give valid 1 and more 0, with the
                             exact place.
err_log two banks (changed)  One way of bank 5 read by the timed handler and a GETS
                             of bank 2, gaps 1 to 9. Every gap must give valid and
                             more. The log must turn once from bank 2 to bank 5, and
                             the first gap on bank 5 is taken as the cycle where both
                             reports met. The case fails if the log never turns.
err_log two banks at once    The dual read of banks 5 and 6 with the log clear:
                             valid, more, bank 6 way 0.
err_log both ways            Both ways of a set of bank 4 read by a GETS with the log
                             clear: valid, more, way 1.
err_log three banks          The dual read (banks 5 and 6) and a GETS of bank 2, gaps
                             3 to 11. As in the two-bank sweep, the log must turn from
                             bank 2 to bank 6, and more must be set at the turn.
err_log clear two banks      Nine steps. Each logs an error at bank 2, then releases
                             the dual read one cycle later than the step before
                             against a clearing write. The log must be clear while
                             the reports come ahead of the write, and from the write's
                             cycle on must hold bank 6 with more set.
===========================  ==========================================================

Release 1.1's ``err_log two banks`` poisoned both ways of bank 5 and took
``more`` 0 as its proof that the two banks' reports came in one cycle.
From 2.1 those two ways set ``more`` by themselves, so the case was
rewritten with one poisoned way, and the meeting gap is now found from the
turn of the logged bank.

The log probe (``gaida_dnc_log_probe``, bound to ``cfg_regs``) is left as
ECO 1 made it. Where it is bound, the two sweeps on the dual read also
require three banks in the error cycle at the turn, and a step whose two
reports came in the clearing write's own cycle. The two-bank sweep
requires two banks at its turn and one elsewhere, and the dual read cases
require the bank count that they expect.

Sign-off's bench compiles only ``gaida_dnc_tb_pkg.sv`` and
``gaida_dnc_tb.sv`` (``eco/eco2/design.json``), so no probe is bound
there. It then checks the outcome of every gap and step, the order of the
outcomes and the turn, but it cannot see that the turn or the kept steps
come from reports that met in one cycle. A change of latency that made a
sweep step over the meeting cycle would pass there, and the same holds
for the dual read, whose two reads are assumed to be granted together.
Section 3 shows such a sweep.

2. Seen to fail on release 2.0
------------------------------

``make meco-bench-old`` builds the patched bench, model and cases against
the ECO 1 RTL (``build/eco1/src/rtl``, the RTL of release 2.0), runs
``directed`` and requires every new case except the guard to fail and the
guard to pass. The target passed. The run ended with 8 errors, and the
first two came from the generated cases::

  ERROR cycle 27638 (case 44 double both ways): case 44 double both ways: AHB read 0x0004000c = 0x80000a13, expected 0xc0000a13 under mask 0xffffffff
  ERROR cycle 145827 (case 14 err_log_dual): case 14 err_log_dual: AHB read 0x0004000c = 0x80000cb6, expected 0xc0000cb6 under mask 0xffffffff

Table 2 gives the first failing line of each bench case, the cycle
prefix left out.

===========================  ===========================================================
Case                         First failing line on release 2.0
===========================  ===========================================================
err_log one error            passes, as it must
err_log two banks            gap 5: ERR_LOG 0x80000be4, the log turned with more clear,
                             so one cycle's second report was lost
err_log two banks at once    AHB read 0x0004000c: 0x80000de6, expected 0xc0000de6 under
                             mask 0xffffffff
err_log both ways            AHB read 0x0004000c: 0x800009e9, expected 0xc00009e9 under
                             mask 0xffffffff
err_log three banks          gap 7: ERR_LOG 0x80000de6, the log turned with more clear,
                             so one cycle's other reports were lost
err_log clear two banks      step 7: ERR_LOG 0x80000de6, the dual read's two errors left
                             more clear (5 of 9 steps failed)
===========================  ===========================================================

The check of the target was seen to fail once on the patched RTL
(``MECO_OLD_RTL=build/eco2/src/rtl``), where it printed ``does not fail``
for each of the five cases.

3. Fault copies
---------------

Four copies of the patched ``rtl/cfg_regs.sv`` stand as fault patches
in ``tests/faults``. Each, applied with ``patch -p1`` in the project,
adds ``eco/eco2/90-NAME.patch``, which ``make meco-src`` applies last.
Each was run in a clone of the repository with its own build folder, by
``make meco-bench-noprobe`` (the bench as sign-off builds it, without
``gaida_dnc_probes.sv``) and by ``make meco-bench``. Both caught every
fault with the same first line, shown in table 3. The fourth copy, which
keeps only the both-ways term, was run by ``make meco-bench-noprobe``
only.

===============================  =============  ================================================
Fault patch                      Runs failed    First failing line
===============================  =============  ================================================
eco2_more_clear_cycle.patch:     directed       ERROR cycle 152947 (err_log clear two banks):
more kept 0 in the clearing                     step 7: ERR_LOG 0x80000de6, the dual read's two
write's cycle                                   errors left more clear
eco2_more_two_only.patch: more   directed       ERROR cycle 151693 (err_log three banks): gap 7:
set only when exactly two                       ERR_LOG 0x80000de6, the log turned with more
errors come in one cycle                        clear, so one cycle's other reports were lost
eco2_more_first.patch: more set  directed,      ERROR cycle 25156 (case 40 double no hit   ):
by every error, the first one    reset_core     case 40 double no hit   : AHB read 0x0004000c =
included                                        0xc0000414, expected 0x80000414 under mask
                                                0xffffffff
eco2_more_both_only.patch: more  directed       ERROR cycle 145827 (case 14 err_log_dual): case 14
set by a bank's two ways only,                  err_log_dual: AHB read 0x0004000c = 0x80000cb6,
not by a second bank                            expected 0xc0000cb6 under mask 0xffffffff; the
                                                rewritten two-bank case fails too: gap 5:
                                                ERR_LOG 0x80000be4, the log turned with more
                                                clear, so one cycle's second report was lost
===============================  =============  ================================================

The third fault stops ``directed`` at 12 errors in case 49, before the
bench cases. With the error limit raised in a copy, built without the
probe, the guard failed with::

  ERROR cycle 147489 (err_log one error): AHB read 0x0004000c: 0xc00005e0, expected 0x800005e0 under mask 0xffffffff

and its ``reset_core`` run failed in ``err_log core reset`` with ``AHB
read 0x0004000c: 0xc000067c, expected 0x8000067c under mask 0xffffffff``.

A fourth copy changed the bench instead of the RTL: the three-bank sweep
and the clearing sweep stepped the dual read by two cycles, so that
neither met its partner. Without the probe both cases passed. With it,
the run failed with::

  ERROR cycle 151341 (err_log three banks): gap 4: ERR_LOG 0xc0000de6, 1 banks reported in the last error cycle
  ERROR cycle 153658 (err_log clear two banks): no two reports met a clearing write; the sweep proves nothing

4. Pass on the patched RTL
--------------------------

``make meco-lint`` (8, 12 and 16 banks, no warning), ``make
meco-bench-model`` (53 of 53 checks), ``make meco-bench`` and ``make
meco-bench-noprobe`` passed. The new cases printed::

  cycle 150765: err_log two banks: the log turned from bank 2 to bank 5 at gap 5 of 1 to 9
  cycle 152182: err_log three banks: the log turned from bank 2 to bank 6 at gap 7 of 3 to 11
  cycle 153559: err_log clear two banks: the log kept the dual read's errors from step 7 of 3 to 11
  cycle 153559: err_log clear two banks: both reports came in the clearing write's cycle at step 7

Table 4 compares the cycle counts with the ECO 1 bench on the ECO 1 RTL
(``make eco1-bench``). The ``workload`` runs give ``request_interval``
1.894 at a memory latency of 60 and 1.970 at 80, before and after.

==============================  ===============  ===============
Run                             ECO 1            ECO 2
==============================  ===============  ===============
``workload`` cycles             12,856           12,856
``workload`` at 80 cycles       13,186           13,186
``directed`` cycles             148,311          153,967
``stress`` cycles               60,177           60,177
``reset_core`` cycles           23,599           23,599
``fabric`` cycles               30,569           30,569
==============================  ===============  ===============

``make meco-unit`` runs the directory and periphery unit benches in the
copy. Before ``eco/eco2/04-unit.patch``, ``periph_cfg_tb`` failed::

  ERROR 379000: ERR_LOG: read X0000f5b from 0004000c, expected 80000f5b

The bench left the new input ``unc_both`` of ``cfg_regs`` unconnected, so
``more`` became unknown. The unit-bench patch ties it low in the copy (the
bench plants single errors only), and the locked bench in ``tb/unit``
stays as it is. With it, the seven directory benches, the periphery lint
and the five periphery benches pass. ``dir_bank_tb`` leaves the new
output open and does not check it.

5. Not checked
--------------

The sweeps rest on the node's present latencies: the dual read meets the
GETS at gap 7 of 3 to 11 and the clearing write at step 7 of 3 to 11, and
the timed read meets the GETS at gap 5 of 1 to 9. A change that moves
either by more than four cycles fails the case as proving nothing. The
12- and 16-bank scripts are generated but were not run. Nothing was run
in the simulator, and sign-off was not run on the new bench.
