.. -------------------------------------------------------------------------
.. eco1.rst   Run record: functional ECO 1 on the release 1.0 layout
.. -------------------------------------------------------------------------

Run eco1
========

ECO 1 gives ``ERR_LOG`` the behaviour of release 1.1 (Gaida-DNC
Interface, table 4.2): the first uncorrectable error is kept, later ones
set ``more``, and a write clears the log. The released layout is frozen,
so the change reaches it as a functional ECO on the routed database of
run release-2, whose DEF (SHA-256 64978a52...689ad51b7) ``make final``
still rebuilds byte for byte. Release 1.0 holds no spare cells, so the ECO
adds placed cells and routes them, rather than making a metal-only change.
The layout was built on a clean clone of commit e663b2d with an empty
home folder (``make final eco1``, 8 min 46 s at four threads), and gave
the same ECO DEF (SHA-256 703744aa...7ff5abd) as the working tree; the
1.0 DEF of the same build is byte-identical to run release-2's. Later
commits add the sign-off record, the pending row and documents, none of
them an input of a layout stage. The figures below are from the sign-off
runs on that build (section 4).

1. Changed cones
----------------

The patched RTL is synthesized with the 1.0 synthesis script and
settings. Synthesis optimizes the whole block at once, so the netlist
differs from 1.0's nearly everywhere in structure (92,822 cells against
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
changed next state                          15: ``u_cfg.err_valid_q``,
                                            ``u_cfg.err_q``, ``err_bank_q[2:0]``,
                                            ``err_where_q[8:0]``,
                                            ``u_bridge.u_rdata.q[30]``
new                                         1: ``u_cfg.err_more_q``
changed only in their clock gate            12: ``err_bank_q``, ``err_where_q``
clock gates with a new enable               2: ``u_cfg.clockgate$_5``, ``$_6``
moved to the ungated clock                  1: ``u_cfg.err_valid_q``
==========================================  ===================================

The data input of ``err_bank_q`` and ``err_where_q`` keeps its function.
Only the enable of their two clock gates changes (now the first error),
so their D cones stay. ``err_valid_q`` now also changes on a clear with
no error, so it leaves the gated leaf for the ungated leaf of
``err_q``. The ECO copies 92 gates and one scan flop: the enables, the D
cones of ``err_q`` (the write to ``ERR_LOG`` is no longer refused),
``err_valid_q``, ``err_more_q`` and bit 30 of the bridge's read data
register, whose multiplexer reaches the microcode and jump-table macros.
These cones touch 147 nets, and the released cones that they replace hold
79 gates.

2. Layout edits
---------------

``flow/eco_apply.tcl`` copies the cones into the routed database, sweeps
the gates that drive nothing afterwards, and starts each new cell at the
mean place of the cells on its nets. The new flop is the scan twin of the
synthesized one, on the clock leaf and ``scan_en`` branch of ``err_q``,
and is stitched into chain 4 between ``err_q`` and ``pick_q[0]``, so
chain 4 holds 1,699 flops and now inverts. ``flow/eco_round.tcl`` then
holds every cell of the released layout (sizing and moving both barred),
repairs slew, setup and hold, places the new cells and routes the touched
nets; a second round repairs again on the extracted wires of the first.

A first trial held the released cells from sizing only. Setup repair
then sized four buffers of the ``scan_en`` tree on the flow-only path
into the AHB slave's clock gates, and the legalization of the buffers that
repair added moved a neighbouring inverter, so the frozen check failed
on five cells. The rounds now lock the released cells in place as well.

The frozen check of the sign-off (start: the release-2 DEF) gives the
figures below, against the ECO's goals in ``signoff/gaida_dnc_eco1.toml``.

=================  ========  ============================================
Figure             Measured  Goal and its basis
=================  ========  ============================================
cells_added        105       <= 140: the 93 cells of the cones and half
                             again for repair buffers
cells_removed      14        <= 79: the gates of the replaced cones
cells_resized      0         0: every released cell is held
cells_moved        0         0
nets_rerouted      257       <= 294: twice the 147 nets of the cones, since
                             the router also moves neighbours' wires
=================  ========  ============================================

The 14 removed gates are listed under ``[frozen] except`` by name, with
the new flop and ``err_valid_q`` (its clock sink moves).

.. image:: eco1-cells.png
   :width: 480

The whole layout after the ECO is drawn in ``runs/layout-eco1.png``. The
close-up below shows the new cells highlighted in the area that they span,
x 22.7 to 140.8 um and y 69.0 to 216.7 um of the die (with 8 um of
margin), drawn by ``flow/eco_picture.tcl``. They lie beside the cells
that they connect, which are spread from the bank error flops to the
bridge and the microcode macros, so they form no single cluster.

3. Paths through the new cells
------------------------------

``make eco1-paths`` times the routed netlist with its parasitics and the
functional constraints at SS and FF, in the project's timer with ideal
port edges, and reports the worst paths through an output of a new cell.
The table below gives the three worst setup and hold paths at each
corner. The new cells meet setup by 69.3 ps at SS and hold by 53.8 ps at
FF, so none of them is near the block's worst path.

======  ======  ========  ====================================  ================================
Corner  Check   Slack ps  From                                  To
======  ======  ========  ====================================  ================================
SS      setup       69.3  u_bridge.u_access.q[46]/QN            u_cfg.err_q/D
SS      setup       78.1  g_bank[6].u_bank.unc_event/QN         u_cfg.err_more_q/D
SS      setup       85.1  u_bridge.state_q[1]/QN                u_bridge.u_rdata.q[30]/D
SS      hold       113.7  u_bridge.u_access.q[49]/QN            u_cfg.err_q/D
SS      hold       132.3  u_cfg.pick_q[3]/QN                    u_cfg.err_valid_q/D
SS      hold       153.5  u_cfg.pick_q[3]/QN                    u_cfg.err_more_q/D
FF      setup      417.7  u_issue.u_store0.u_ram/rd_out[30]     u_bridge.u_rdata.q[30]/D
FF      setup      449.8  u_bridge.u_access.q[46]/QN            u_cfg.err_q/D
FF      setup      462.0  g_bank[7].u_bank.unc_event/QN         u_cfg.err_more_q/D
FF      hold        53.8  u_cfg.pick_q[3]/QN                    u_cfg.err_valid_q/D
FF      hold        54.0  u_bridge.u_access.q[49]/QN            u_cfg.err_q/D
FF      hold        66.1  u_cfg.pick_q[3]/QN                    u_cfg.err_more_q/D
======  ======  ========  ====================================  ================================

4. Before and after
-------------------

The whole sign-off of the 1.0 layout (``make signoff``, gaida_dnc) on
the clean clone gave the figures of run release-2 again, to the last
digit. The table below sets them beside those of gaida_dnc_eco1 from the
release run on the same build.

============================  ================  ================
Figure                        1.0 (release-2)   1.1 (eco1)
============================  ================  ================
setup, func, SS / TT / FF     +29.0 / +177.0 /  +29.2 / +176.6 /
                              +221.6 ps         +223.5 ps
hold, func, SS / TT / FF      +23.3 / +15.6 /   +25.1 / +15.6 /
                              +7.6 ps           +7.8 ps
setup, shift, SS              +6.60 ns          +6.60 ns
hold, shift                   as func           as func
static drop VDD / VSS         2.61 / 1.79%      2.61 / 1.79%
synthesized cells             93,492            92,795 (patched
                                                RTL)
placed cells                  109,095           109,186
hold delay cells              4,188             4,195
cell area                     18,472.3 um2      18,480.7 um2
utilization after routing     65.28%            65.30%
SLVT share                    10.9%             10.9%
wire length                   1,083,070 um      1,087,275 um
power (SS, workload)          182.21 mW         182.22 mW
request_interval 60 / 80      1.894 / 1.970     1.894 / 1.970
mutants, all / control        28/30, 18/20      28/30, 18/20
coverage, lines / branches    99.25 / 98.62%    99.25 / 98.63%
drc, judged / stock markers   0 / 81,807        0 / 82,046
insertion SS, flops           244.2 to 324.4    244.2 to 324.9
insertion SS, macros          222.8 to 351.5    222.9 to 351.5
E2, farthest bank             bank 3, +23.6 ps  bank 3, +23.6 ps
============================  ================  ================

The synthesized count of 1.1 is that of the patched RTL's own synthesis,
which the sign-off proves the final netlist against; the layout keeps the
1.0 netlist with the cones. The two mutant survivors of 1.1 are those of
1.0 (mc_if 303 and dir_bank 539, argued in section 17.4 of the
specification), and no mutant fell in the register unit.

5. Not run or open
------------------

The release run (``make release`` on the clean clone of commit 4277e83,
``signoff run --release`` on gaida_dnc_eco1) ended with SIGNOFF FAIL: 28
checks passed, among them frozen, goals, equiv, rtl, lvs, drc, ir,
slack, mutants and coverage, and gatesim failed. The synthesized netlist
of the patched RTL fails all six bench runs from seed 1, at the bench's
power-on check::

    ERROR cycle 8 (power-on): ahb_hreadyout low during hresetn

The final netlist of the ECO passes every run from the same seed and from
all ones, and the 1.0 synthesized netlist passed in run release-2 with
its own draw of start values. By the RTL, the AHB slave's reset comes
through two register stages and acts from the third ``hclk`` edge, and
that first reset edge keeps a transfer taken in the two cycles before
(``fresh_q`` set with ``state_q`` at S_DATA), so that the transfer goes on
through the reset. A random start can hold that state with no transfer
on the bus, and ``ahb_hreadyout`` is then low in the third cycle of
``hresetn`` and high from the fourth. From any state that the bus can
reach, the third-cycle rule holds. This reading was not traced in the
failing run. Six runs of the patched bench's ``fabric`` test on the RTL
from random starts (the simulator's two-state option, seeds 1 to 6) did
not show the error; seed 1 stopped earlier on the mesh receive unit's
assertions, which a random start breaks. The 1.0 RTL has the same branch, so this is a power-up
weakness of the released AHB slave that the new synthesis's draw
exposes, not of the patch. It stands as a pending row, and the RTL stays
frozen.

Because its sign-off line failed, ``make release`` stopped before the
views and reports. Its second line (``make views e2 e3 drawing`` with the
ECO's folders) was then run on the same build and passed.

``make signoff`` on the clean clone (commit e663b2d) ran both
configurations side by side while the release run went beside them. The
machine ran out of memory, and the kernel ended the gaida_dnc_eco1 run
after 30 minutes; gaida_dnc passed (27 checks). The gaida_dnc_eco1 half
was then run again alone with the same command, and the project's own
checks of both after it. It ended with SIGNOFF FAIL, 27 checks passing
and gatesim failing as in the release run, and the project's own checks
passed on both layouts (bank timing, insertion, outline, scan shift
through 16 chains with chain 4 at 1,699 flops and inverting, four-state
reset on RTL and netlist, and equivalence, against the patched RTL for
the ECO). ``runs/eco1-signoff.txt`` holds the verdict lines of the three
runs.

The drc check of gaida_dnc_eco1 sampled 115 of the 572 windows; no further
draws were run on the ECO layout. The cone selection rests on random
vectors for the 11,419 registers with more than 18 leaves, until the
equivalence checks prove the final netlist (equiv against the patched
synthesized netlist, rtl and the project's check against the patched
RTL, all passing).
