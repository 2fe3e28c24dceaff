.. -------------------------------------------------------------------------
.. v2.rst   Run record: release 2.0, all-layer layout with spare cells
.. -------------------------------------------------------------------------

Run v2
======

Release 2.0 is a new place and route of the release 1.1 sources, the RTL
with the patches of ECO 1 as ``make eco1`` applies them, synthesized with
the 1.0 script and settings. No RTL changed. The layout keeps the pins,
pin order and outline of release 1.1, so that it drops into the top
level in place of 1.1, and it carries spare cells, so that later fixes
can be made in metal. The 1.0 and 1.1 layouts stay as released, and
``make signoff`` rebuilds both and compares their DEFs with the SHA-256
sums of runs release-2 and eco1.

The flow is that of release 1.0 with the stages that changed standing
in ``flow/v2`` and building under ``build/v2``: pins taken from the 1.1
routed DEF, spare clusters after global placement, macro clock taps
timed at FF, scan chains ordered by clock family, delay cells taken as
the ports' buffers, and a leakage recovery stage after the two routed
ECO rounds. The 1.0 and 1.1 stage inputs were not edited.

The figures below come from a clean clone of commit 46e864d, with an
empty home folder and an empty build folder: ``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` (SIGNOFF PASS for gaida_dnc_v2, 28 checks, the project's own checks passing and both release DEFs equal to their hashes, 3,657 s), then
``make release`` on the same build (SIGNOFF PASS, 29 checks, with the views, E2, E3 and the bank drawing, 2,791 s). The trials of
sections 3 and 4 ran in the working tree on the same flow with one
setting changed, each in a build folder of its own.

.. image:: layout-v2.png
   :width: 320

1. Spare cells
--------------

The spares are placed after global placement and before the clock tree
by ``flow/v2/spare_plan.py`` and ``flow/v2/spares.tcl``. Main clusters
stand on a diamond lattice of 28 um Manhattan radius, moved to the
nearest free row site where a lattice point falls in a macro, and more
are added at the farthest site until no row site outside the bank
channels is beyond 28 um. The hub, the crossbar's cells from the 5th to
the 95th percentile of their places with 2 um around them, takes none.
Each bank channel gets two small clusters at each tile boundary, a
quarter of the channel's width in from its sides, so that they stay away
from the read-path registers along the macros' pin edges.

Every spare input is tied low through the cluster's tie cells (at most
16 pins a tie), and every output is open. Gates, ties and tie nets are
held (dont_touch). Spare scan flops hang on ``clk`` from the start and
are not held, so the tree builder takes each as a sink of its nearest
leaf, and insertion and skew include them.

The mix follows what ECO 1 used. Its 168 cone gates were, by function,
48 inverters, 34 AND2, 21 AND3, 11 AND4, 9 NOR2, 8 AO21, 7 AO32, 6 AO332,
5 buffers, 4 OR3, 3 OR2, 3 AO221, 2 AO222, 2 AND5, 2 NAND2, 1 XOR2, 1
OAI21 and 1 OR4, and it added 10 slew and 3 hold repair buffers and one
register. A main cluster takes about one eighth of that patch, rounded
up for the rarer functions, plus a scan flop and a clock gate for a new
register. A channel cluster holds the parity and error gates of the
banks' SEC-DED and error logic. The table below gives the kits.

========================  ============  ===============
Cell                      main cluster  channel cluster
========================  ============  ===============
INVx1 (RVT)               4             2
AND2x2                    3             1
AND3x1                    2
AND4x1                    1
NOR2x1                    1             1
NAND2x1                   1             1
AO21x1                    1             1
AO32x1, AO332x1, AO221x1  1 each
OR3x1, OAI21x1            1 each
XOR2x2                    1             2
BUFx2                     1             1
BUFx4f (slew repair)      1
HB1xp67 (hold repair)     1
SDFHx1 (LVT scan flop)    1             1
ICGx1 (LVT clock gate)    1
TIELOx1                   4             2
========================  ============  ===============

The spare check (``make check-spares``, ``scripts/spare_check.py``) reads
the final DEF against the plan. Its figures for run v2 are below.

=====================================  =========================================
Figure                                 Run v2
=====================================  =========================================
clusters                               84 (64 main, 16 of them added at the
                                       farthest sites, and 20 in the channels)
spare cells                            2,032: 296 INVx1, 212 AND2x2, 128
                                       AND3x1, 104 XOR2x2, 84 each of NOR2x1,
                                       NAND2x1, AO21x1, BUFx2 and SDFHx1, 64
                                       each of AND4x1, AO32x1, AO332x1,
                                       AO221x1, OR3x1, OAI21x1, BUFx4f,
                                       HB1xp67 and ICGx1, 296 TIELOx1
spare area                             205.75 um2, 1.12% of the standard-cell
                                       area
inputs tied, outputs open              4,348 inputs on 296 ties, 1,736 outputs
                                       on no net
spare flops                            84, each on a leaf net of the tree
farthest row site, bank channels       26.8 to 27.7 um (limit 30)
farthest row site, stripe, north,      28.0, 28.0 and 27.8 um
south
=====================================  =========================================

The check was seen to fail once: ``make refuse-spare-floating`` takes
one spare inverter's input off its tie in a copy of the DEF, and the
check fails naming that pin. ``runs/v2-spares.png`` shows the layout with
the spares highlighted, and the Gaida-DNC Integration Notes, section 10.5,
list the clusters and the way a later ECO uses them.

.. image:: v2-spares.png
   :width: 320

2. Pins and frozen items
------------------------

``flow/v2/frozen_pins.py`` writes the 1,511 signal pins of the 1.1 routed
DEF to ``flow/v2/pins.tsv``, which is committed, and global placement
starts from those shapes. The sign-off's frozen check compares ports,
pins, pin order and outline with the eco1 DEF: 0 changes in each of the four (the frozen check passes).

3. Hold cells
-------------

Run eco1 holds 4,197 hold delay cells. ``scripts/hold_classes.py`` follows
each from its driving cell or port to the pins that it serves and gives
the classes below for run eco1, for the first 2.0 layout with the scan
chains ordered by leaf as in 1.0 (trial v2-leaf), and for run v2. Its
classes differ a little from those of ``runs/hold-cells.rst``, which were
traced by hand, and in run v2 the ports drive their delay cells directly
(section 6), so some cells moved from the register class to the port
class.

==================================  =======  ========  ========
Class                               eco1     v2-leaf   v2
==================================  =======  ========  ========
scan shift, QN to the next SI       1,516    1,499     1,009
scan_in ports to the first SI       24       20        31
macro inputs                        878      576       546
input ports at zero minimum delay   803      563       845
other register to register paths    976      1,189     625
delay cells                         4,197    3,847     3,056
lock-up latches                     0        0         0
delay cells and latches             4,197    3,847     3,056
==================================  =======  ========  ========

The goal of at most 3,500 delay cells and latches is met. Three changes
did it, and two trials were not kept.

* Macro inputs. The 1.0 taps lead the registers by 60 ps at SS, which
  shrinks to about 30 ps at FF, where the macros' 50 ps of hold bind.
  The 2.0 taps aim at a 55 ps lead at FF, with FF arrivals. The tree's
  levels leave few nets with an arrival near the target, so the search
  now widens its reach, doubling up to 320 um, until a net within 10 ps
  of the target is in it. Macro inputs fell from 878 to 713 with the
  first form and to 576 with the wider search, and the latest macro clock
  pin at SS from 351.6 to 281.7 ps (section 4).
* Chain order by clock family. Steps between leaves that share all of
  their clock path but the last stage pay little of the derates. The
  leaves of one family (the clock gates on one tree leaf, with that
  leaf's own flops) now follow each other in each chain. At the tree
  stage this cut the hold repair from 34 + 2,467 to 27 + 1,999 buffers;
  the chains still change leaf 4,037 times, but only 675 steps go
  between families (``flow/v2/scan_chains.py``).
* The other register class was traced by start and end unit. The largest
  groups are memory controller to line buffer (89 cells), paths inside
  banks 7, 6 and 3 (74, 64 and 49), inside the line buffer (34) and the
  mesh receiver (30). They are short paths between flops on different
  leaves, and they come with the 10 ps margin (132 cells at 5 ps in
  ``runs/hold-cells.rst``).
* Trial v2-lead75, a 75 ps lead at FF, raised the delay cells to 5,869,
  since the macros' read data then reaches its registers too early at FF.
* Lock-up latches (``flow/v2/lockup.tcl``, ``LOCKUP_MARGIN``) replace
  delay cells about one for one. At the tree stage with leaf order, 1,133
  latches on the steps below 10 ps took the scan steps' delay cells from
  1,122 to 184, so delay cells and latches together rose from 3,434 to
  3,605. With family order and latches only below 0 ps, 29 latches saved
  37 buffers. The flow leaves them out, and none is in the layout.
* Trial margin 11.5 ps, to lift the sign-off's hold at FF (section 8),
  took 4,110 delay cells, 1,881 of them on scan steps, and was not kept.

4. Clock tree
-------------

The tree is the tree builder's, in LVT, with the macros tapped early
(section 3). Insertion at SS is now 229.8 to 311.4 ps at the flops and 207.3 to 281.7 ps at the macro clock pins, within the 340 ps
design target at every flop and macro clock pin (1.1: line buffer 0 at
351.6 ps). At FF it is 143.6 to 199.9 ps and 128.2 to 182.7 ps, with hclk at 106.5 to 129.8 ps (SS) and 63.8 to 78.2 ps (FF).

The planned H-tree at the hub was built once at the tree stage and
compared with the stock tree on the same placement (run tree-h,
``runs/tree-h.rst``). Its six buffer stages reach the taps at 200 to
250 ps, the leaf trees behind them are not balanced against each other,
and the clock gates are left unsized, so its flops reach 492 ps at SS,
its spread within a leaf group is 103 to 184 ps against 12 to 25 ps,
and it takes 745 more hold buffers. The H-tree lost and stays an open
item; ``V2_TREE=htree`` builds it again.

5. Setup from scan_en
---------------------

In 1.0 and 1.1 the flow's final report ended at -5.8 ps on ``scan_en``
into the AHB slave's address clock gates, a path that only the flow
times. In run v2 the flow's final report has no negative slack: the
worst path still starts at ``scan_en``, at +14.7 ps, with TNS 0.
Nothing was changed for the path itself. It closed with the new
placement, and what in the placement closed it was not traced.

6. Port buffers
---------------

The ECO rounds put a buffer ahead of every input port whose first loads
are not buffers or scan flops, which took a delay cell for logic: 279
such buffers in the first 2.0 layout (about 430 in 1.1). Candidate
v2_ports took delay cells as the port's buffer, and ``signoff run
--only electrical`` on it passed 13 of 13 items, so the rule was
changed (``V2_PORT_LOADS``). Run v2 has 2 ECO port buffers.

7. Leakage
----------

``flow/v2/leakage.tcl`` swaps data-path cells to the next higher
threshold of the same footprint where setup at SS keeps 40 ps, and puts
swaps back until setup stays above 15 ps (or its value before), hold at
FF is no worse, and until no output slew passes 288 ps at SS (the 320 ps limit
less the ECO rounds' 10%). Registers, clock gates, the tree, delay,
tie and spare cells are left alone, no cell moves and no wire changes.
The first clean sign-off of 2.0 failed the electrical check on 8
rebuffer outputs at up to 0.346 ns, all swapped from SLVT to RVT, which
is why the slew rule was added. Four LVT to RVT swaps (XOR2 and XNOR2)
are refused because the RVT views lack an arc at FF.

=====================================  ===========  ===========
Figure (stage report, SS)              before       after
=====================================  ===========  ===========
leakage, all                           4.996 mW     4.642 mW
leakage, combinational                 0.671 mW     0.316 mW
SLVT share                             8.1%         2.0%
setup WNS at SS                        +15.4 ps     +15.1 ps
hold WNS at FF                         +10.0 ps     +10.0 ps
=====================================  ===========  ===========

Of 8,387 SLVT to LVT trials 6,675 were kept, and of 17,461 LVT to RVT
trials 9,763; 44 swaps went back for slew. Leakage is the stage's own
report at SS, and macros take 3.48 mW of it. The sign-off's power check
reads 4.646 mW of leakage in 181.0 mW on its workload at SS.

8. Results against release 1.1
------------------------------

The table below compares run v2 with run eco1. Both come from clean
clones; the v2 figures are those of its sign-off and release runs.

=============================  ==========================  ==========================
Figure                         eco1 (1.1)                  v2 (2.0)
=============================  ==========================  ==========================
setup WNS, func, SS/TT/FF      +29.3 / +176.6 / +223.5 ps  +21.1 / +136.5 / +195.6 ps
setup WNS, shift, SS/TT/FF     +6.52 / +6.67 / +6.76 ns    +6.52 / +6.67 / +6.75 ns
hold WNS, SS/TT/FF, 2 modes    +24.8 / +15.7 / +7.7 ps     +25.8 / +16.8 / +6.8 ps
hold delay cells and latches   4,197                       3,056 and 0
insertion at SS, flops         244.2 to 324.8 ps           229.8 to 311.4 ps
insertion at SS, macros        222.9 to 351.6 ps           207.3 to 281.7 ps
insertion at FF, flops/macros  150.7-210.8 / 136.8-222.2   143.6-199.9 / 128.2-182.7
hclk at SS / FF                81.4-102.3 / 47.8-59.8 ps   106.5-129.8 / 63.8-78.2 ps
clock skew, port skew          not recorded here           37.6 ps, 16.1 ps
static drop VDD / VSS          2.61% / 1.79%               2.61% / 1.78%
SLVT share                     10.9%                       2.0%
ECO port buffers               about 430                   2
flow's final setup             -5.8 ps (scan_en)           +14.7 ps, TNS 0
E2 farthest bank               bank 3, +23.6 ps, 6 cycles  bank 0, +15.6 ps (cycle 6),
                                                           6 cycles at every bank
request_interval at 60 / 80    1.894 / 1.970               1.894 / 1.970
cell area                      18,482 um2                  18,417 um2
spare cells                    none                        2,032 in 84 clusters
mutants, all / control         28/30, 18/20                28/30, 18/20
coverage, lines / branches     99.25% / 98.63%             99.25% / 98.63%
=============================  ==========================  ==========================

The worst sign-off paths of run v2 are below, from its slack check.

=========  ======  =========  ==========================================================
Check      Corner  Slack      Path
=========  ======  =========  ==========================================================
setup      SS      +21.1 ps   ``u_send.mem_rd`` to ``u_mc.room``
setup      TT      +136.5 ps  ``mc_wr_ready`` to ``u_mc.u_wr_out`` clock gate ENA
hold       SS      +25.8 ps   ``u_bridge.u_access.q[34]`` to bank 7 ``ret_valid`` SI
hold       TT      +16.8 ps   bank 6 write buffer 1 to write buffer 0, a scan step
hold       FF      +6.8 ps    bank 7 write buffer 0 ``q[25]`` to way 0 ``wd_in[25]``
=========  ======  =========  ==========================================================

Hold at FF is the one figure worse than in 1.1, by 0.9 ps, on a macro
input. There the macro is clocked 7 ps after the launching register, the
tap buffer taking 27 ps at FF against the 12 ps that the tap search
assumed, and the flow read that path at its 10 ps margin.

9. Tests and checks
-------------------

On the final netlist of run v2, the sign-off's bench (six runs), gatesim,
equiv with the 1.1 synthesized netlist (25,583 registers) and rtl with the
patched RTL pass. The rtl check is not a full proof: 47 of 26,676
register compare points rest on 64 random runs of 20,000 cycles. The
drc check ran its deck on 115 of the 572 windows. The project's own
checks (``make v2-checks``) pass: the equivalence of the final netlist
with the patched RTL (direct proof, spare cells in it), scan shift
through all 16 chains, the four-state reset run on the RTL and the
synthesized netlist, bank timing (farthest bank 0), insertion, outline
and the spare check. ``make release`` added the view pin check (VIEW PINS
PASS). The hash check passed for both release DEFs, and
``refuse-release-hash`` and ``refuse-spare-floating`` each failed their
check on a bad input. The sign-off's frozen check keeps ports, pins, pin
order and outline against the eco1 DEF, so the LEF's pins are those of
1.1; the LEFs of the two releases were not compared file to file.

10. Run times and open items
----------------------------

The clean ``make signoff`` took 3,657 s (layouts of 1.0, 1.1 and 2.0,
the whole sign-off of 2.0 and its own checks), and ``make release``
2,791 s. A first clean run at commit 0da2151 failed only the electrical
check (the slew of section 7). A CI dry run (``.ci/run`` on a clean clone
of commit 28f7267, empty home folder) passed 23 of 23 steps in 1,155 s,
beside the release run.

Open items:

* Hold at FF reads +6.8 ps, against +7.7 ps in 1.1 (section 8). A 11.5 ps
  margin was tried and not kept (section 3).
* The H-tree lost (run tree-h) and is not used.
* Lock-up latches are not used, since they replace delay cells one for
  one (section 3).
* The SLVT trace by unit was left out of this release.
* The macro tap search assumes 12 ps for the tap buffer at FF; it takes
  about 27 ps, so the macros lead their registers by less than the
  55 ps aimed at.
* The trials of sections 3, 4 and 6 ran in the working tree; only run v2
  was built from a clean clone.
* The figures rest on the macros' typical-only timing views and on the
  assumed SRAM power, so they are estimates.
