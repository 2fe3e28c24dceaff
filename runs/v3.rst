.. -------------------------------------------------------------------------
.. v3.rst   Run record: release 3.0, all-layer layout of the mended RTL
.. -------------------------------------------------------------------------

Run v3
======

Release 3.0 lays out the release 3.0 sources, the 2.1 sources with the
patches of ``eco/v3``, with the stages and settings of release 2.0, behind
the pins, pin order and outline of release 2.1. Two defects of the 2.1
RTL are mended.

The mesh transmit credit counters (``hdr_credit_q`` of each class and
``dat_credit_q`` in ``mesh_tx``) were 4 bits wide and their increments
wrapped. A mesh stop that gave 16 credits on one wire left the counter at
0, so no header of that class or no data flit left again and the node
hung; the counters' own bound assertions fired at the sixteenth pulse. The
counters are now 8 bits wide, and the interface states that the node
takes up to 255 credits on each wire (Gaida-DNC Interface, section 2.2).
No other count of a neighbour's credits or queue is held in the node: the
receive side counts the node's own queues, and the memory controller port
is a ready and valid handshake.

The configuration bridge cleared ``cx_err`` in its reset branch. A core
reset that reached the bridge while the acknowledge of a refused access
was still crossing to ``hclk`` left the bus side reading the synchronized
acknowledge with the flag at 0, so the access ended OKAY with read data 0.
The flag is now loaded only as an access ends and has no reset, like the
read data register. The sign-off configuration's crossing entry for the
read data and the flag was read again and rewritten: both are loaded as
an access ends, while the acknowledge is low, and no reset clears them.
The other entry whose reason says that a value is held (the AHB address
and write data) was checked against its registers, which have no reset
and load only while the transfer state is idle, so the request is low.

The figures below come from a clean clone of commit e4475eb, with an empty
home folder and an empty build folder: ``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` built the layout and ran the whole
sign-off of gaida_dnc_v3 and the project's own checks, all passing (6,672
s), and ``make release`` on the same build gave SIGNOFF PASS (30 checks),
VIEW PINS PASS, E2, E3 and the bank drawing (5,370 s;
``runs/v3-signoff.txt``). The final DEF has SHA-256 5dd6ee8d...2e92a5c49
in the clean build and in the working tree's, whose earlier sign-off of
the timing, layout and deck groups gave the same figures.

.. image:: layout-v3.png
   :width: 320

1. Bench cases
--------------

Eight cases join the ``directed`` run (Gaida-DNC Specification, section
17.7). On the 2.1 RTL (``make v3-bench-old``) every case but the guard
fails, the guard passes:

::

  ERROR cycle 157420 (core reset during a refused read): start 9: the read ended OKAY with ahb_hrdata 0x00000000
  ERROR cycle 175824 (transmit credits class 0 at 16): 0 class 0 headers left on 16 credits with the returns withheld, not 16
  ERROR cycle 176604 (transmit credits class 1 at 16): 0 class 1 headers left on 16 credits with the returns withheld, not 16
  ERROR cycle 177384 (transmit credits data at 16): 0 data flits left on 16 credits with the returns withheld, not 16
  ERROR cycle 178869 (transmit credits class 0 at 255): 15 class 0 headers left on 255 credits with the returns withheld, not 255
  ERROR cycle 179767 (transmit credits class 1 at 255): 15 class 1 headers left on 255 credits with the returns withheld, not 255
  ERROR cycle 180654 (transmit credits data at 255): 15 data flits left on 255 credits with the returns withheld, not 255
  passes as it must: transmit credits at 15

On 2.1 the refused read ended OKAY at 6 of the 48 starts (9 to 14). On
3.0 every bench run passes with and without the unit probes, and the
sign-off's fault check caught all four faults of ``tests/faults/v3_*``.

2. Layout
---------

The flow is that of release 2.0, run unchanged from ``flow/v3`` on the
3.0 netlist (92,676 synthesized cells against 92,805). Its stages gave
the setup and hold below at SS (flow's own timing, hold at FF).

==============  ==========  ========
Stage           Setup (ps)  Hold (ps)
==============  ==========  ========
placement           +27.8     +17.3
clock tree           -0.1      +9.3
ECO round 1         +19.9     +10.0
ECO round 2         +19.9     +10.0
leakage             +15.1     +10.0
final               +14.6     +10.0
==============  ==========  ========

Routing ended with 0 violations. The worst setup path at sign-off is
inside the issue unit (``u_issue.rc[2]`` to ``u_issue.x_jump``, +15.5 ps
at SS), not on the changed counters.

3. Before and after
-------------------

The table compares run v3 with run v2 (release 2.0, whose layout 2.1
kept).

=================================  ======================  ======================
Figure                             v2 (release 2.0)        v3 (release 3.0)
=================================  ======================  ======================
Setup WNS func SS, TT, FF          +21.1, +136.5, +195.6   +15.5, +125.4, +182.4
                                   ps                      ps
Hold WNS SS, TT, FF (both modes)   +25.8, +16.8, +6.8 ps   +25.3, +16.4, +8.1 ps
Setup WNS shift SS, TT, FF         +6.521, +6.673,         +6.543, +6.683,
                                   +6.752 ns               +6.751 ns
Placed cells                       109,046                 108,908
Spare clusters and cells           84, 2,032               85, 2,060
Hold delay cells                   3,056                   2,985
Insertion at SS, flops             229.8 to 311.4 ps       230.7 to 327.6 ps
Insertion at SS, macros            207.3 to 281.7 ps       213.2 to 288.1 ps
E2 farthest bank, worst stage      bank 0, +15.6 ps        bank 3, +18.6 ps
Static drop VDD, VSS               2.61%, 1.78%            2.61%, 1.78%
request_interval at 60, 80         1.894, 1.970            1.894, 1.970
Mutants, coverage                  28/30, 18/20; 99.25%,   28/30, 18/20; 99.25%,
                                   98.63%                  98.63%
Sign-off (whole run)               PASS, 28 checks         PASS, 29 checks
=================================  ======================  ======================

4. Checks and open items
------------------------

The project's own checks passed on the clean build: bank timing,
insertion, outline, scan shift through 16 chains (0 to 9 and 15 invert),
four-state reset on the RTL and the synthesized netlist, equivalence of
the routed netlist with the 3.0 RTL in one step (EQUIVALENT), the spare
check and the hold classes. A CI dry run (``.ci/run`` on a clean clone of
e4475eb, empty home folder) passed 21 of 21 steps in 2,913 s, beside the
clean sign-off and release runs.

Not done: the 3.0 LEF was not compared with 2.1's file to file (the frozen
check covers the DEF's pins, and the view pin check the LEF against the
RTL); the frozen check reads a committed frame of the 2.1 layout rather
than a 2.1 DEF built in the same run; the drc check sampled 115 of 572
windows and no further draws were made. Insertion at the flops rose to 327.6 ps at SS, against 311.4 ps in 2.0,
within the 380 ps limit and the 340 ps design target.
