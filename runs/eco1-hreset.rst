.. -------------------------------------------------------------------------
.. eco1-hreset.rst   Run record: the AHB side's entry into reset in ECO 1
.. -------------------------------------------------------------------------

Run eco1-hreset
===============

The first build of ECO 1 (commit e663b2d, run eco1 as first recorded)
passed every sign-off check but gatesim: the synthesized netlist of the
patched RTL failed all six bench runs from seed 1 at the bench's power-on
check::

    ERROR cycle 8 (power-on): ahb_hreadyout low during hresetn

This record gives the cause, the second change that ECO 1 now carries for
it (Gaida-DNC Specification, section 9.2), and the runs that show the
miss on release 1.0's behaviour and its absence after the change. The
runs were made at 8 banks on commit 5ecf9d0.

1. Cause
--------

A unit bench of the reset tree and the AHB slave alone
(``tb/unit/periph_hreset_tb.sv``, added by ``eco/eco1/05-hreset-bench.patch``)
was run in Verilator with unique random start values for every register,
one seed a run. The ``hresetn`` reset reaches the slave through two
registers, the pin stage and the fabric region's stage. Every register
of the tree starts at a random value, so the slave's reset input is known
only from the third ``hclk`` edge of ``hresetn`` low, and through the
first two edges the slave runs on from its random state. Its first reset
edge is the third, so ``ahb_hreadyout`` in the third cycle of ``hresetn``
low is whatever the slave held before:

* with a transfer held when ``hresetn`` falls, it is low in the third
  cycle in every run, at any time, not only at power-on;
* at power-on it was low in the third cycle in 84 of 2,000 random starts
  (4.2%), from a transfer state that the random start gave.

From the fourth cycle it is high in every run. The reading of the RTL that
the first record gave (the fresh-transfer branch of the first reset edge)
was wrong: that branch cannot keep ``ahb_hreadyout`` low at the third edge,
because ``fresh_q`` is 0 after the second edge from any start.

Release 1.0 has the same reset path. Its bench did not see the miss: its
``hresetn`` pulses over a transfer last two or three cycles and end before
the check of the third cycle, its one longer pulse (400 cycles) is
started between transfers, and at power-on the check fails only for some
draws. Sign-off's gate-level
runs of release 1.0 drew passing starts.

2. The change
-------------

``eco/eco1/04-hreset-rtl.patch`` brings the tree's pin stage out as
``rst_fabric_pin`` and resets the slave's transfer state (state,
``fresh_q``, ``ahb_hreadyout``, ``ahb_hresp``, ``cx_req``, ``cx_flush``)
on ``rst | rst_pin``. The pin stage is known after the first edge, so the
slave's first reset edge is the second and ``ahb_hreadyout`` is high from
the third cycle. While ``hresetn`` rises the pin stage ends a cycle before
the region stage, so the release, and with it the fresh transfer taken in
the first cycle after it, stay as in release 1.0. The synchronizers,
``settle_q`` and the data registers keep the region stage alone.

``eco/eco1/05-hreset-bench.patch`` adds to the ``fabric`` run four
``hresetn`` pulses of six cycles, each timed into a held transfer's data
phase (0 to 3 cycles in), and the unit bench above. The unit bench checks,
from a random start: ``ahb_hreadyout`` high in cycles 3 to 8 of power-on
reset and in cycles 3 to 6 of a pulse over a held transfer, that the
transfer was held when the pulse fell, and that a transfer presented in
the first cycle after each release gets its wait state. ``make
eco1-hreset`` runs it from seeds 1 to 1,000 and fails on any failing
seed. The patch also connects the new port in the two periphery unit
benches.

3. Seen to fail on release 1.0's behaviour
------------------------------------------

The unit bench needs the new port, so release 1.0's behaviour was made in
a copy of the patched sources with the slave's reset term set back to the
region stage alone (``assign rst_xfer = rst;``), which is release 1.0's
logic with an unread port. Commands, from the project's root, with
``$SCRATCH`` a folder outside the checkout::

  make eco1-src
  cp -r build/eco1/src $SCRATCH/src
  sed -i 's/assign rst_xfer  = rst | rst_pin;/assign rst_xfer  = rst;/' $SCRATCH/src/rtl/ahb_slave.sv
  make -f $SCRATCH/hreset.mk eco1-hreset ECO1_SRC=$SCRATCH/src ECO1_HRESET=$SCRATCH/hreset

where ``$SCRATCH/hreset.mk`` holds ``include Makefile`` and ``eco1-src: ;``,
so that the copy is not rebuilt. The testbench was built from the same
copy as ``eco/eco1/bench.mk`` builds it and run with ``+test=fabric``.

=====================  ==========================================================
Run                    Outcome
=====================  ==========================================================
unit bench, seeds      1,000 of 1,000 seeds failed; every one with
1 to 1,000             ``ahb_hreadyout low in cycle 3 of hresetn`` in the pulse
                       over the held transfer, and 46 of them also in cycle 3
                       of power-on
``fabric`` run         BENCH FAIL, 3 errors: ``ahb_hreadyout low during
                       hresetn`` at cycles 9,944, 10,133 and 10,301, in three
                       of the four pulses (the run does not say which pulse
                       passed)
=====================  ==========================================================

4. Pass on the patched sources
------------------------------

=====================================  ==============================================
Run                                    Outcome
=====================================  ==============================================
``make eco1-hreset``                   0 of 1,000 seeds failed
``make eco1-bench`` (Verilator)        6 of 6 runs pass; ``fabric``: "4 of 4
                                       six-cycle hresetn pulses fell in a held
                                       transfer", 30,569 cycles (29,561 before)
``make eco1-bench-sim`` (simulator)    6 of 6 runs pass, the same lines
``make eco1-unit``                     every periphery unit bench and lint passes
``make eco1-lint``                     passes at 8, 12 and 16 banks
=====================================  ==============================================

``make eco1-unit`` is new with this record. Its register bench
(``periph_cfg_tb``) still expected a write to ``ERR_LOG`` to answer
ERROR, as in release 1.0, and failed on the patched copy; the patch now
expects the release 1.1 log there (a second error sets ``more``, a write
answers OKAY and clears ``valid`` and ``more``). The first version of that
check expected bank, set and way to read as zero after the clear and
failed (``read 00000f5b``); the interface gives those fields their old
values after a clear (table 4.2), so the check was corrected to the
interface's text.

5. The ECO stage with both changes
----------------------------------

With both changes, 23 registers change their next state (the eight of the
AHB slave's transfer state join the 15 of the error log) and
``u_cfg.err_more_q`` is new; the ECO copies 168 gates (92 before). Two
trials of the layout stage were wrong and were caught before the sign-off
run:

* The new cones read ``ahb_hsize`` at its port, and the sweep then removed
  the port buffer and hold buffer of each of its three bits, whose only
  loads had been gates of the old cone. ``flow/eco_apply.tcl`` now
  connects a port behind its chain of port and hold buffers, so those
  stay.
* ``flow/eco_cones.py`` gave ``u_cfg.err_valid_q``, which leaves its clock
  gate, the clock leaf of the first ungated changed register by name,
  which was now ``u_ahb.ahb_hreadyout`` on ``hclk``. Sign-off's crossings
  check failed (17 crossings without an entry, from ``clk`` registers to
  ``u_cfg.err_valid_q``), and its equivalence check reported the register's
  clock as changed. The leaf is now taken from a changed register on the
  same clock, of the same unit where there is one (``u_cfg.err_q``, as in
  the first build).

A partial sign-off run on the corrected stage (lock, design, structure,
crossings, equiv, frozen, gatesim) passed each of those checks, and
gatesim then passed the synthesized and the final netlist from every
start, which left the pending row without a failure; the row was removed.
The rtl check of that partial run was stopped after 20 minutes, since the
whole sign-off runs it. The ECO's figures are in ``runs/eco1.rst``.

6. Not checked
--------------

The unit bench drives the clk side as a stub that acknowledges every flush
and never answers a request; a reset over a transfer that a running core
answers is run only by the ``fabric`` run, with four pulses. Release 1.0 stays as it is and keeps the
fourth cycle, which its specification text now states.
