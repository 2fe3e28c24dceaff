.. -------------------------------------------------------------------------
.. ir-grid.rst   Run record: grid fed at the top level's straps
.. -------------------------------------------------------------------------

Run ir-grid
===========

The whole sign-off of the hold-missed layout read a static drop of 4.83%
on VDD and 4.78% on VSS, against the specification's 3%, both at a line
buffer in the south macro row::

    drop/VDD  4.83 % (at most 3), 30.4 mV at u_lbuf.g_ram[4].u_ram.u_ram (153.112, 16.08)
    drop/VSS  4.7778 % (at most 3), 30.1 mV at u_lbuf.g_ram[3].u_ram.u_ram (143.23, 16.08)
    static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 19 pin shapes on M9

Cause
-----

The pin shapes were the M9 straps over their whole length, so the
analysis took every M9 strap as an ideal supply, and the 30 mV lay below
M9. A line buffer draws 12.4 mA (7.84 mW with its assumed power) through
its 18 supply bars on M4. At the 10.8 um pitch each line buffer holds one
M9 strap of each net, so each bar reached M9 through a single stack of one
or two cuts a level (29 ohm from V4 to V8) and up to 3 um of its own
0.096 um bar (15 ohm), about 0.7 mA a bar. The figure was also optimistic, because the top
level does not feed every M9 strap over its whole length. Fed at the
crossings of top-level straps instead (43.2 um for each net), the same
grid read 37.1 mV in the flow's own analysis, and fed at bumps 43.2 um
apart it read 0.38 V (0.18 V with an M8 line on every rail), because M8
carried one 0.2 um strap a pitch and nothing crossed the macros.

Fix
---

The feed is now specified in section 11.1 of the specification. Top-level
straps 2 um wide cross the block every 43.2 um for each net and join every
M9 strap of their net that they cross. The sign-off is given those
crossings as its sources, 468 points on each net, which flow/feed_points.py
derives from the straps of the final DEF. The phase of the straps was
changed twice in this run (see below), and is now 10.8 um for the lowest
VDD strap and 16.2 um for the lowest VSS strap.

The grid changes in four ways:

- The M9 straps are 1.7 um wide on a pitch of 5.4 um for each net instead
  of 1.6 on 10.8, so a line buffer holds three straps and the rail stacks
  stand twice as close.
- M8 carries a 0.2 um line on every rail and on every macro supply bar
  that has a stack, where it had one strap every 10.8 um, so current
  crosses from one M9 strap to the next over the macros too. A line
  reaches over the landings and fill of the stacks under its ends, which
  the router otherwise finds as a minimum step on M8 (36 in the first
  build of this run).
- Each supply bar of a line buffer gets a copy of one of its stacks from
  M4 to M8 in its middle, or beside a stack that stands there, because the
  analysis draws the macro's current from the middle of the bar. With such
  stacks on every macro, the router was left with 15 to 34 shorts and
  spacing faults on M5 and M6 over the bank array after 20 passes, so the
  other macros, which draw a fifth of the current a bar, have none.
- Line buffers that stand back to back keep 2.16 um apart (two halos),
  because the grid generator joined no bar of one to a strap that lay in
  the other's halo, and each such line buffer lost a stack on every bar.

More cuts in the macro stacks were tried first: with three or four
columns the grid generator removed the stacks (PDN-0195) and left line
buffers unconnected. M8 straps in a macro grid, with a stack to each
bar's middle, read 22.7 mV against 17.8 mV without them, as the generator
then dropped the M4 to M9 stacks. A macro halo of 0.1 um in place of the
back-to-back spacing removed 275 other stacks.

The variants were compared in the flow's own drop analysis with the
sign-off's instance power, VDD only, on the hold-missed placement for the
first six rows and on the placement of this run's first build for the
rest:

==================================================  ========
Grid (feed at the top-level straps unless named)    VDD drop
==================================================  ========
hold-missed grid, every M9 strap fed in full        30.4 mV
hold-missed grid                                    37.1 mV
M8 line on every rail and macro bar, 10.8 um        36.7 mV
as above, M9 at 1.7 um on 5.4 um                    17.8 mV
as above, every M9 strap fed in full                14.8 mV
as above, M8 macro grid with mid-bar stacks         22.7 mV
5.4 um grid, line buffers at their new places       32.8 mV
as above, with mid-bar stacks                       18.5 mV
as above, back-to-back line buffers 2.16 um apart   12.0 mV
==================================================  ========

The last three rows put the lowest VDD strap of the top level at 9.9 um,
the field centred on the die. There VSS read 33.1 mV, because the nearest
VSS strap ran above the line-buffer row, so the field of the first
round's final build starts with a VDD strap at 5.4 um and puts a VSS strap
at 27.0 um, both across the row.

Line buffers and feed phase
---------------------------

The final build of the first round read 3.69% on VSS in the flow's own
analysis, at line buffers 1, 2 and 4. Each of them held a single VSS strap
and two VDD straps, and that one strap carried the whole macro's VSS
current to the top level's VSS strap at 27.0 um, 11 um above the middle of
the row. Two changes mend it:

- The floorplan places every line buffer where it holds two whole VSS
  straps and one VDD strap, so that all eight are fed alike.
- The top level's lowest straps lie at 10.8 um (VDD) and 16.2 um (VSS),
  both across the line-buffer row (2.16 to 30.16 um) near its middle, on
  the same 43.2 um pitch for each net. Section 11.1 of the specification
  gives that phase, and flow/feed_points.py writes the feed points from it.

The feed phase alone, on the first round's final layout, took VSS from
3.69% to 2.71%. With VSS moved to the middle and the line buffers holding
two VSS straps but VDD still at 5.4 um, VSS fell to 1.85% and VDD rose to
3.13%, as every line buffer then held one VDD strap fed from below the
row. The lowest VDD strap at 8.1 um gave 2.79% and at 10.8 um 2.64%.

The outline is now fixed in the flow's settings at the size of the RTL
freeze (core 211.626 x 252.990 um, die 215.946 x 257.310 um, 55,565 um2),
where the floorplan sized it before from the synthesized area. The new RTL
fills 62.3% of that core.

Results
-------

The first build of the first round (the 5.4 um grid and the M8 lines, line
buffers back to back, no stacks in the middle of the bars) had a sign-off
of the grid and ir groups with the feed points of a field centred on the
die. The grid group passed, with every shape connected::

    PASS  grid         7 of 7 items passed, 334 s
    fail drop/VDD: 5.1997 % (at most 3), 32.8 mV at u_lbuf.g_ram[3].u_ram.u_ram (147.442, 16.08)
    fail drop/VSS: 8.3286 % (at most 3), 52.5 mV at u_lbuf.g_ram[4].u_ram.u_ram (155.92, 16.08)
    note: static, with ideal supplies: VDD at the 468 points of power.sources; VSS at the 468 points of power.sources

The flow's own analysis gave the same 32.8 mV on VDD for that layout. The
final build of the first round (ir-grid) adds the stacks in the middle of
the line buffers' bars, the spacing of back-to-back line buffers and the
field that starts at 5.4 um. Its sign-off passed the grid group (7 of 7
items, 243 s), and its ir group did not finish, so its drop figures are the
flow's own. The final build of the second round (ir-grid-2) adds the fixed
outline, the line buffers on two VSS straps, the SRAM abstracts of drc-m4
and the RTL of commit 4f4540b, and is analysed with the feed phase of
section 11.1 (10.8 um and 16.2 um).

The table compares the four layouts. A drop marked (flow) is the flow's own
analysis, and one marked (sign-off) is the sign-off's ir group:

================================  ================  ==================  ================  ================
Figure                            hold-missed       ir-grid, first      ir-grid           ir-grid-2
================================  ================  ==================  ================  ================
feed                              M9 pins           top-level straps    top-level straps  top-level straps
VDD drop                          4.83% (sign-off)  5.20% (sign-off)    2.27% (flow)      2.64% (flow)
VSS drop                          4.78% (sign-off)  8.33% (sign-off)    3.69% (flow)      1.86% (flow)
grid group                        pass              pass                pass              not run
router violations                 0                 36 (M8 step)        0                 0
core utilization at start         62.0%             62.0%               62.0%             62.3%
setup WNS after extraction (SS)   +27.1 ps          +16.9 ps            +16.2 ps          +13.4 ps
hold WNS after extraction         +2.3 ps           +10.0 ps            +10.0 ps          +10.0 ps
================================  ================  ==================  ================  ================

The hold-missed drop was read with every M9 strap as a supply and is not
comparable with the later columns. The timing columns of this run come from
working trees that held other uncommitted changes to the flow (among them
a hold margin of 10 ps) and RTL of the same day, so they do not isolate the
grid's effect. In the final ir-grid-2 layout both nets peaked at line
buffer 4::

    VDD  16.6 mV (2.64%) at u_lbuf.g_ram[4].u_ram.u_ram (150.358, 16.08)
    VSS  11.7 mV (1.86%) at u_lbuf.g_ram[4].u_ram.u_ram (150.358, 16.08)

The flow's own analysis is the static solver of the layout tool, run on the
DEF with the feed points as supply pins and the instance power of an
earlier sign-off, matched by instance name. It is not kept in the
repository.

The release layout (run release, commit 8bc2030), which the committed
flow builds with these grid changes, had the whole sign-off. Its ir group
passed, with the feed points of section 11.1::

    VDD  Worstcase IR drop: 1.65e-02 V   Percentage drop : 2.61 %
    VSS  Percentage drop : 1.79 %

ir_drop.png (written by flow/ir_map.py) draws the sign-off's analysis of
the release layout (VDD 16.5 mV, VSS 11.2 mV, both worst in the south
line-buffer row).

Not checked
-----------

The sign-off's ir group has finished on neither final build, so their drop
figures are the flow's own. On ir-grid-2 it was still running when this
record was written. Its solver log for VDD read 16.5 mV (2.61%), close to
the flow's 16.6 mV, and its VSS figure and report were not in. The instance power of that analysis comes from
an earlier layout's sign-off, so in ir-grid-2 the cells whose
names changed with the new RTL carry no power (89,775 instances have it,
against 94,164 in ir-grid). The macros, which draw 87% of the power, keep
their names and their power. The drc group ran on
none of these layouts: the M8 lines, the doubled stacks and the stacks in
the middle of the bars were checked only by the router and, in five 10 um
windows cut from the first build's GDS, by the deck, which found no judged
marker away from the window edges except the M8 step that the final build
mends (and M4.S.2, see drc-m4). The stacks in the middle of the bars are
in none of those windows. The top level has not confirmed the feed phase.
Leakage recovery at SS was not attempted.
