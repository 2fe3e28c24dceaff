.. -------------------------------------------------------------------------
.. eco1.rst   Run record: functional ECO 1 on the release 1.0 layout
.. -------------------------------------------------------------------------

Run eco1
========

ECO 1 makes release 1.1 from the frozen layout of release 1.0. It carries
two changes:

* ``ERR_LOG`` (Gaida-DNC Interface, table 4.2) keeps the first
  uncorrectable error, later ones set ``more``, and a write clears the
  log;
* the AHB slave's transfer state also resets from the reset tree's pin
  stage, so that ``ahb_hreadyout`` is high from the third ``hclk`` cycle
  of ``hresetn`` low from any start state (Gaida-DNC Specification,
  section 9.2). Gate-level simulation of the first build, which carried
  only the first change, found the miss of release 1.0 that this change
  removes (section 5 and ``runs/eco1-hreset.rst``).

The released layout is frozen, so the changes reach it as a functional
ECO on the routed database of run release-2, whose DEF (SHA-256
64978a52...689ad51b7) ``make final`` still rebuilds byte for byte.
Release 1.0 holds no spare cells, so the ECO adds placed cells and routes
them, rather than making a metal-only change.

The figures below come from clean clones, with an empty home folder and
an empty build folder, of two commits whose layout and sign-off inputs are
the same. On commit 1c3e517, ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` built both layouts, ran the whole sign-off of
both configurations and the project's own checks, all passing, and
``make release`` on the same build gave SIGNOFF PASS, 29 checks, with the
views, E2, E3 and the drawing under ``runs/``. On commit cdec1d5, the same command gave the same sign-off figures, while
the project's equivalence check of the ECO's netlist, then a direct proof,
gave no answer (section 5); ``make release`` on that build gave SIGNOFF
PASS, 29 checks, with the same figures, and its reports titled run
release (the release target now names them run eco1). In both
builds the 1.0 DEF is byte-identical to run release-2's, and the ECO's DEF is the
same (SHA-256 cdc29913...b28fdd2) as the working tree's.

1. Changed cones
----------------

The patched RTL is synthesized with the 1.0 synthesis script and
settings. Synthesis optimizes the whole block at once, so the netlist
differs from 1.0's nearly everywhere in structure (92,805 cells against
93,492), and cones are compared by function. ``flow/eco_cones.py``
compares the next state of every register of the two netlists, over every
value of its leaves where it has at most 18 (14,163 registers) and over
2,048 random vectors with a drawn density for each leaf elsewhere. A first
version drew every leaf bit with even odds and missed ``err_valid_q``,
whose change needs a clearing write with all eight bank reports low; the
exhaustive pass and the drawn densities were added for that. The
selection is then proved by the equivalence checks of the final netlist
(section 4).

==========================================  ===================================
Result                                      Registers
==========================================  ===================================
registers compared                          25,582
changed next state                          23: the error log's 15
                                            (``u_cfg.err_valid_q``,
                                            ``err_q``, ``err_bank_q[2:0]``,
                                            ``err_where_q[8:0]``,
                                            ``u_bridge.u_rdata.q[30]``) and
                                            the AHB slave's 8
                                            (``ahb_hreadyout``, ``ahb_hresp``,
                                            ``cx_req``, ``cx_flush``,
                                            ``fresh_q``, ``state_q[2:0]``)
new                                         1: ``u_cfg.err_more_q``
changed only in their clock gate            12: ``err_bank_q``, ``err_where_q``
clock gates with a new enable               3: ``u_cfg.clockgate$_5``,
                                            ``$_6``, ``u_ahb.clockgate$_1``
moved to the ungated clock                  1: ``u_cfg.err_valid_q``
==========================================  ===================================

The data input of ``err_bank_q`` and ``err_where_q`` keeps its function.
Only the enable of their two clock gates changes (now the first error),
so their D cones stay. ``err_valid_q`` now also changes on a clear with
no error, so it leaves the gated leaf for the ungated leaf of ``err_q``,
on the same clock. The ECO copies 168 gates and one scan flop: the
enables, the D cones of ``err_q`` (the write to ``ERR_LOG`` is no longer
refused), ``err_valid_q``, ``err_more_q`` and bit 30 of the bridge's read
data register, whose multiplexer reaches the microcode and jump-table
macros, and the AHB slave's transfer state with its reset from the pin
stage. These cones touch 244 nets, and the released cones that they
replace hold 148 gates.

2. Layout edits
---------------

``flow/eco_apply.tcl`` copies the cones into the routed database, sweeps
the gates that drive nothing afterwards (67), and starts each new cell at
the mean place of the cells on its nets. A new gate that reads an input
port is connected behind the port's buffer and hold buffer, which stay.
The new flop is the scan twin of the synthesized one, on the clock leaf
and ``scan_en`` branch of ``err_q``, and is stitched into chain 4 between
``err_q`` and ``pick_q[0]``, so chain 4 holds 1,699 flops and now inverts.
``flow/eco_round.tcl`` then holds every cell of the released layout
(sizing and moving both barred), repairs slew, setup and hold, places the
new cells and routes the touched nets; a second round repairs again on
the extracted wires of the first. The first round added 10 slew buffers
and 3 hold buffers; the second found nothing to repair. Both report the
flow-only ``scan_en`` path into the AHB slave's address clock gates
(-5.8 ps, as in release 1.0, section 6) as unrepaired.

Trials that were caught before a sign-off run:

* A first trial held the released cells from sizing only. Setup repair
  then sized four buffers of the ``scan_en`` tree on the flow-only path
  into the AHB slave's clock gates, and the legalization of the buffers
  that repair added moved a neighbouring inverter, so the frozen check
  failed on five cells. The rounds now lock the released cells in place
  as well.
* With both changes, the new cones read ``ahb_hsize`` at its port, and the
  sweep removed the port buffer and hold buffer of each of its three bits.
  The port rule above keeps them.
* ``flow/eco_cones.py`` gave ``err_valid_q`` the clock leaf of the first
  ungated changed register by name, which with both changes was
  ``u_ahb.ahb_hreadyout`` on ``hclk``; sign-off's crossings check failed.
  The leaf is now taken from a changed register on the same clock, of the
  same unit where there is one (``runs/eco1-hreset.rst``, section 5).

The frozen check of the sign-off (start: the release-2 DEF) gives the
figures below, against the ECO's goals in ``signoff/gaida_dnc_eco1.toml``.

=================  ========  ============================================
Figure             Measured  Goal and its basis
=================  ========  ============================================
cells_added        182       <= 254: the 169 cells of the cones and half
                             again for repair buffers
cells_removed      67        <= 148: the gates of the replaced cones
cells_resized      0         0: every released cell is held
cells_moved        0         0
nets_rerouted      429       <= 488: twice the 244 nets of the cones,
                             since the router also moves neighbours' wires
=================  ========  ============================================

The 182 added cells are the 168 cone gates, the new flop, and the 10 slew
buffers and 3 hold buffers of the first round; the 429 nets routed again
are 1.76 times the 244 nets of the cones. The 67 removed gates are listed
under ``[frozen] except`` by name, with the new flop and ``err_valid_q``
(its clock sink moves).

.. image:: eco1-cells.png
   :width: 480

The whole layout after the ECO is drawn in ``runs/layout-eco1.png``. The
close-up above shows the 168 new gates highlighted in the area that they
span, x -2.2 to 140.8 um and y 66.8 to 221.3 um of the die (with 8 um of
margin), drawn by ``flow/eco_picture.tcl`` in run eco1. The AHB slave's
cells form the cluster at the top left, beside the slave's registers; the
error log's lie beside the cells that they connect, which are spread from
the bank error flops to the bridge and the microcode macros, so they form
no single cluster.

3. Paths through the new cells
------------------------------

``make eco1-paths`` times the routed netlist with its parasitics and the
functional constraints at SS and FF, in the project's timer with
propagated clocks and the port budgets at the ideal clock edge, and
reports the worst paths through an output of a new cell. The table below
gives the three worst setup and hold paths at each corner, from run eco1.
The new cells meet setup by 59.5 ps at SS and hold by 4.8 ps at FF (with
the 8 ps uncertainty), on the path from ``ahb_hsize[0]`` through its port
and hold buffers into the slave's state (section 6 compares it with the
sign-off's hold figure).

======  ======  ========  ====================================  ================================
Corner  Check   Slack ps  From                                  To
======  ======  ========  ====================================  ================================
SS      setup       59.5  u_bridge.u_access.q[46]/QN            u_cfg.err_q/D
SS      setup      138.2  u_bridge.u_access.q[36]/QN            u_bridge.u_rdata.q[30]/D
SS      setup      140.2  g_bank[6].u_bank.unc_event/QN         u_cfg.err_more_q/D
SS      hold        46.1  ahb_hsize[0]                          u_ahb.state_q[0]/D
SS      hold        62.5  ahb_htrans[1]                         u_ahb.fresh_q/D
SS      hold        81.9  ahb_hsize[0]                          u_ahb.state_q[2]/D
FF      setup      422.8  u_issue.u_store0.u_ram/rd_out[30]     u_bridge.u_rdata.q[30]/D
FF      setup      450.9  u_bridge.u_access.q[46]/QN            u_cfg.err_q/D
FF      setup      484.2  g_bank[6].u_bank.unc_event/QN         u_cfg.err_more_q/D
FF      hold         4.8  ahb_hsize[0]                          u_ahb.state_q[0]/D
FF      hold        12.8  ahb_htrans[1]                         u_ahb.fresh_q/D
FF      hold        19.8  ahb_hsize[1]                          u_ahb.state_q[2]/D
======  ======  ========  ====================================  ================================

4. Before and after
-------------------

The whole sign-off of the 1.0 layout (gaida_dnc) in the same ``make
signoff`` gave the figures of run release-2 again. The table below sets
them beside those of gaida_dnc_eco1 from the same run.

============================  ================  ================
Figure                        1.0 (release-2)   1.1 (eco1)
============================  ================  ================
setup, func, SS / TT / FF     +29.0 / +177.0 /  +29.3 / +176.6 /
                              +221.6 ps         +223.5 ps
hold, func, SS / TT / FF      +23.3 / +15.6 /   +24.8 / +15.7 /
                              +7.6 ps           +7.7 ps
setup, shift, SS / TT / FF    +6.60 / +6.72 /   +6.52 / +6.67 /
                              +6.78 ns          +6.76 ns
hold, shift                   as func           as func
static drop VDD / VSS         2.61 / 1.79%      2.61 / 1.79%
synthesized cells             93,492            92,805 (patched
                                                RTL)
placed cells                  109,095           109,210
hold delay cells              4,188             4,197
cell area                     18,472.3 um2      18,482.3 um2
utilization after routing     65.28%            65.30%
SLVT share                    10.9% (11,844)    10.9% (11,862)
wire length                   1,083,070 um      1,087,912 um
power (SS, workload)          182.21 mW         182.22 mW
request_interval 60 / 80      1.894 / 1.970     1.894 / 1.970
mutants, all / control        28/30, 18/20      28/30, 18/20
coverage, lines / branches    99.25 / 98.62%    99.25 / 98.63%
drc, judged / stock markers   0 / 81,807        0 / 82,010
insertion SS, clk flops       244.2 to 324.4    244.2 to 324.8
insertion SS, macros          222.8 to 351.5    222.9 to 351.6
insertion SS, hclk flops      81.1 to 102.0     81.4 to 102.3
insertion FF, clk flops       150.7 to 210.8    150.7 to 210.8
insertion FF, macros          136.8 to 222.2    136.8 to 222.2
insertion FF, hclk flops      47.6 to 59.7      47.8 to 59.8
E2, farthest bank             bank 3, +23.6 ps  bank 3, +23.6 ps
============================  ================  ================

The synthesized count of 1.1 is that of the patched RTL's own synthesis,
which the sign-off proves the final netlist against; the layout keeps the
1.0 netlist with the cones. The two mutant survivors of the whole draw and the two of the control draw
are those of 1.0 (mc_if 303, dir_bank 539, line_buffer 273 and mc_if 204,
argued in section 17.4 of the specification). Mutants fell in both
changed units and were caught: ``cfg_regs`` (the ``ERR_LOG`` decode
inverted), ``ahb_slave`` (a state bit after ``accept`` stuck at 0) and
``rst_tree`` (the bank reset inverted). Coverage misses 12 lines and the
same 10 branches in both releases, among them two branches of the
slave's reset edge (a transfer accepted with a refused size, and a fresh
transfer in the error state), which the bench does not reach.

5. Earlier builds and runs
--------------------------

The first build (commit e663b2d, row eco1-first of ``runs/runs.csv``)
carried the ``ERR_LOG`` change only: 15 changed registers and the new flop, 92 gates, 147 nets, 105 cells added
and 14 removed, 257 nets routed again. Its sign-off passed every check but
gatesim, in ``make signoff`` and in the release run: the synthesized
netlist of the patched RTL failed all six bench runs from seed 1 at the
bench's power-on check::

    ERROR cycle 8 (power-on): ahb_hreadyout low during hresetn

The ECO's final netlist passed from the same seed. The record of that run
first read the cause as the fresh-transfer branch of the slave's first
reset edge, without tracing it; that reading was wrong. A unit bench of
the reset tree and the slave from 1,000 random starts found the cause:
the slave's first reset edge is the third ``hclk`` edge, so
``ahb_hreadyout`` in the third cycle of ``hresetn`` low is unreset state,
low at any time when ``hresetn`` falls over a held transfer and in 4.2%
of random power-on starts. Release 1.0 has the same path, and its bench
did not reach it. ``runs/eco1-hreset.rst`` gives the cause, the second
change, the new cases and their misses on release 1.0's behaviour.

In the first build's ``make signoff``, the two configurations ran side by
side and a release run went beside them; the machine ran out of memory and
the kernel ended the gaida_dnc_eco1 run. In the first try of this build,
the two sign-off runs side by side (without a release run) again ran out
of memory, and the kernel ended the gaida_dnc run. ``make signoff`` now
runs the two configurations one after the other.

On a clean clone of commit cdec1d5, ``make signoff`` then gave SIGNOFF
PASS for both configurations, and every own check passed but one: the
project's equivalence check of the ECO's netlist against the patched RTL
gave no answer within its 3,600 s (``EQUIVALENCE FAIL: no answer within
3600 s``; 5,003 of the reference's registers found no partner), so the
command ended with an error. The ECO's netlist is the 1.0 netlist with the
patched cones, and the search, guided by the patched synthesis's stages,
paired too few of its registers. The check now proves it in two steps: the
patched synthesized netlist against the patched RTL, and the ECO's netlist
against the patched synthesized netlist, guided by the stages of both
syntheses. Both steps hold ``scan_en`` at 0 and start from the same reset,
so together they make the claim of the direct check. On the same build
each step passed in under two minutes, and the second failed, as it
should, on a netlist with ``ahb_hreadyout``'s D pin tied
(``refuse-equiv-golden``). The clean clone of 1c3e517 then passed both.

6. Not run or open
------------------

* The drc check of gaida_dnc_eco1 sampled 115 of the 572 windows, and no
  further draws were run on the ECO layout; 0 judged markers in them.
* The sign-off's rtl check, which proves the ECO's netlist against the
  patched RTL, notes that its proof is not full: 54 of its 81,505 compare
  points rest on 20,000 random cycles (46 of 81,502 for release 1.0). Its
  equiv check proves the ECO's netlist against the patched synthesized
  netlist; both hold ``scan_en`` at 0 and leave ``scan_out`` out, which
  the project's scan shift check runs through all 16 chains.
* The cone selection rests on random vectors for the 11,419 registers
  with more than 18 leaves. The equivalence of the final netlist to the
  patched netlist (sign-off's equiv and the project's second step) shows
  that the copied cones are enough.
* The flow-only ``scan_en`` path into the AHB slave's address clock gates
  stays at -5.8 ps (-12.8 ps in total, against -12.6 ps in release 1.0),
  which both ECO rounds report as unrepaired; the sign-off does not time
  it (Gaida-DNC Integration Notes, section 7).
* The worst hold path through the new cells is 4.8 ps at FF in the
  project's timer, from ``ahb_hsize[0]``, whose port budget that timer
  takes at the ideal clock edge. There the capturing flop's clock
  arrives 58.7 ps after the port's edge, which is pessimistic for hold:
  the port budgets count from the block's mean clock arrival (Gaida-DNC
  Integration Notes, section 5), as the sign-off times them. The sign-off
  gives +7.7 ps as the block's worst hold at FF, on another path, so in
  its timing this path holds by at least that.
* The ECO rounds hold every released cell, so a path of the patch that
  needed a released driver sized would stay unrepaired. None did.
* The AHB reset bench drives the core side of the crossing as a stub
  (``runs/eco1-hreset.rst``, section 6).
