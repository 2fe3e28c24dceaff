.. -------------------------------------------------------------------------
.. hold-cells.rst   Run record: scan chains by clock leaf, hold on extraction
.. -------------------------------------------------------------------------

Run hold-cells
==============

The layout that the committed flow builds from the frozen RTL (run
hold-base, the same layout as the CI dry run) holds 5,024 hold cells. Each
was traced back over other hold cells and buffers to the cell or port that
drives its path, and forward to the pins that it feeds. The classes are
below.

=====================================  ==========  ==========
Path served                            hold cells  endpoints
=====================================  ==========  ==========
scan shift, one flop's QN to next SI   2,971       2,944
macro inputs                           1,035       1,014
input ports at zero minimum delay      855         416
scan_in ports to the first SI          31          16
other register to register paths       132         129
clk and hclk crossing                  0           0
=====================================  ==========  ==========

Every one of the 2,971 scan cells sits between two flops on different
leaves of the clock tree. The chains were ordered along the placement
before the tree was built, so neighbours often landed on different leaves.
A shift path has no logic, and at FF the skew and the derates on the
branches that the two clocks do not share exceed what the flop's
clock-to-output time leaves over the hold time, the uncertainty and the
margin. The crossing needs no cells, as its hold checks are false paths.
Most cells of the input ports serve ``mc_rd_data`` (577) and
``mesh_rx_hdr`` (200).

Scan chains by leaf
-------------------

The clock tree stage now stitches the chains again once the tree stands.
Each chain keeps its flops, so the bands, the domains and the rule on
synchronizer stages stay as placement chose them. The flops of one leaf
follow each other, and a leaf is walked by nearest neighbour. Leaves come
in the order in which the chain first met them, but of the next six the
first one clocked no later than the current leaf at FF (2 ps allowed) goes
ahead. The stage then buffers the new shift nets where they run long. In
run hold-order::

    neighbours on different clock leaves: 4072, clocked later by over 2 ps: 156
    scan_stitch: 25548 flops in 16 chains
    [INFO RSZ-0046] Found 2798 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3045 hold buffers.

The scan wire stays at 53.8 mm over all chains (53.9 mm before). Run
hold-leaf took the leaves in the order first met alone (49.1 mm) and kept
1,786 scan cells, and hold-order kept 1,634. The remaining scan cells all
sit on steps between leaves (4,072 in hold-order). Only 156 of those go to
a later leaf, so the derates on the branches that two leaves do not share
are the likely cost; this was not traced.

Hold on the extracted wires
---------------------------

The hold miss of the committed flow (open item flow-hold, -3.8 ps and
-7.1 ps in all after extraction) is real. The sign-off of that layout
found -3.4 ps at FF on 7 endpoints (-7.7 ps in all), at the data inputs
of the microcode store, so the flow's final report was within 0.4 ps. The
cause is that hold was last repaired on parasitics estimated from the
global routes, and the ECO round estimated them again. The ECO round now
extracts the routed wires and reads the result for each corner on its
own, and repairs slew and hold with them. In run hold-cells::

    hold   worst slack      2.0 ps   total negative        0.0 ps   (routed, extracted)
    [INFO RSZ-0046] Found 140 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 146 hold buffers.

The hold margin rises from 5 to 10 ps. Hold at the top reads 4 to 6 ps
worse than in the block alone, and 4 ps cover the nets that the ECO round
routes again and the distance between the flow's timing and the
sign-off's.

Port buffers and slew
---------------------

Placement now buffers every input port but the clocks (696 BUFx4f in
hold-cells) ahead of the first repair. The ECO round mends slew on the
extracted wires with 10% of each limit in hand, and once more after its
hold repair, since a delay cell that it puts in may drive more than its
limit allows. In hold-leaf and hold-order, with 3% and one pass, sign-off
found delay cells over the 0.32 ns limit at SS (``hold28984/Y`` at
0.354 ns, and one net at 0.324 ns).

scan_en in one cycle
--------------------

The layout constraints no longer carry the multicycle path on
``scan_en``. Its buffer tree from the placement stage meets one clk cycle
at SS with room. On the final hold-cells layout, timed at SS alone with
the flow's extraction and ``scan_en`` free, the worst paths were::

    u_dispatch.u_fill.clockgate$_8/SE    setup   83.6 ps (MET)
    u_bridge.u_access.q[40]$_DFFE_PP_/SE hold    40.4 ps (MET)
    u_ahb.state_q[0]$_DFFE_PP_/SE        107.0 ps (MET), hclk side, 833.3 ps bound

Results
-------

The sign-off figures come from ``--only slack,electrical`` on each
layout. hold-base is the committed flow, and the other three carry this
change: hold-leaf with the leaves in the order first met, hold-order with
the arrival rule, and hold-cells with the arrival rule, ``scan_en`` in one
cycle and the second slew pass in the ECO round. The flow figures are
those of its final report after extraction, and the sign-off's are those
of the functional mode. In shift mode hold came out the same, and setup
had over 6.5 ns, wherever that mode was run.

=====================================  ==========  ==========  ==========  ==========
Figure                                 hold-base   hold-leaf   hold-order  hold-cells
=====================================  ==========  ==========  ==========  ==========
hold cells                             5,024       4,041       3,933       4,054
  scan shift                           2,971       1,786       1,634       1,549
  macro inputs                         1,035       1,152       1,108       1,063
  input and scan_in ports              886         641         623         495
  other register paths                 132         462         568         947
setup WNS after extraction (flow)      +15.7 ps    +10.1 ps    +7.1 ps     +25.0 ps
hold WNS after extraction (flow)       -3.8 ps     +10.0 ps    +9.2 ps     +10.0 ps
flops, latest clock arrival (SS)       299.1 ps    293.4 ps    295.5 ps    298.6 ps
macros, latest clock arrival (SS)      338.0 ps    330.4 ps    328.5 ps    323.9 ps
standard cells after routing           107,279     106,285     106,082     107,484
SLVT share by count                    5.6%        4.1%        5.0%        9.5%
router DRC count                       0           0           0           0
sign-off setup WNS, SS                 +24.9 ps    +18.5 ps    +17.2 ps    +35.7 ps
sign-off setup WNS, TT                 +140.3 ps   +148.0 ps   +149.0 ps   +145.0 ps
sign-off setup WNS, FF                 +194.4 ps   +203.0 ps   +208.5 ps   +202.1 ps
sign-off hold WNS, SS                  +12.5 ps    +26.0 ps    +27.3 ps    +23.8 ps
sign-off hold WNS, TT                  +7.7 ps     +16.7 ps    +16.9 ps    +16.0 ps
sign-off hold WNS, FF                  -3.4 ps     +8.2 ps     +8.7 ps     +6.6 ps
sign-off slew, pins over at SS         0           4           5           0
sign-off port buffers                  pass        not run     pass        4 fail
=====================================  ==========  ==========  ==========  ==========

What remains
------------

Hold at FF in sign-off is 3.4 ps below the flow's 10 ps in hold-cells,
so 6.6 ps are left for the top, against the 4 to 6 ps that it costs.

Run hold-cells placed its cells anew, since its constraints changed, so
its counts differ from hold-order's by the placement as well as by the
change. It holds 121 more hold cells than hold-order. The class of other
register paths grew from 132 to 947, with the 10 ps margin among the
changes, and was not traced further. The macro inputs (1,063 cells) were not worked
on: the macro taps lead their registers by about 60 ps at SS, which
shrinks at FF against the macros' fixed 50 ps hold time, so a lead set
for FF is the next step. The scan steps between leaves still take 1,549
cells.

Sign-off of hold-cells found 4 ports with no buffer (``scan_out[0]``,
``[4]``, ``[12]`` and ``[15]``). Stitched again, each chain's last QN
drives its ``scan_out`` port on a net that can also feed logic. In
hold-order sign-off found none, by the chance of which flops ended the
chains. Stitching now gives each ``scan_out`` a BUFx4f of its own, kept
from repair, and moves it to the new last flop when the chains are
stitched again. This was run through the clock tree stage only. No layout
with it has been routed or signed off.

The chain order of the routed layout now stands in the clock tree
stage's ``chains.tsv``, not in the placement stage's, which the project's
scan shift check still reads. On hold-cells the chain trace passes against
the new order and fails against the old one (16 faults). With the new
order the scan shift simulation of the routed netlist passed
(``SCAN SHIFT PASS: 16 chains, 96 bits each``), at zero delay.

The ECO round's port check takes a delay cell at a port for logic, so it
still buffers about 430 ports whose path starts with a hold cell. Whether
sign-off takes the delay cell as the port's buffer was not tried.

The sign-off of hold-leaf was stopped after the functional mode to stay
within memory, so its shift mode and port check were not run. Only the
slack and electrical groups were run on any layout; clocks, IR drop, DRC,
LVS and the rest were not. The timing of ``scan_en`` was read outside
sign-off, at SS alone, since sign-off holds ``scan_en`` constant in both
modes. The flow's final report still takes the extraction as it is handed
to the timer, without a SPEF read for each corner. On hold-base it came
within 0.4 ps of sign-off.
