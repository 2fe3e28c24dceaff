.. -------------------------------------------------------------------------
.. hold-missed.rst   Run record: hold padding only where the margin is missed
.. -------------------------------------------------------------------------

Run hold-missed
===============

In tap-buffers the hold repair at global routing found 137 ends under the
5 ps margin, the worst at -0.09 ps, and still put in 2,408 cells::

    [INFO RSZ-0046] Found 137 endpoints with hold violations.
        final |       4 |    2408 |            0 |    +0.4% |   6.438 |   0.000 | ...
    [INFO RSZ-0032] Inserted 2408 hold buffers.

The repair also pads ends that meet the margin narrowly, to keep slack in
hand against coupling. No limit asks for that, since the margin itself is
the allowance. Hold repair after the tree and at global routing now pads
only the ends that miss the margin. The margin stays at 5 ps.

The change was judged at global routing first (tree from tap-buffers,
repair at global routing only, then both stages), and then run to the
GDS. The figures below compare the routed results.

===================================  ============  ============
Figure                               tap-buffers   hold-missed
===================================  ============  ============
hold cells after the tree            5,333         4,188
hold cells at global routing         2,463         461
setup WNS at global routing          +17.2 ps      +13.5 ps
hold WNS at global routing           +6.4 ps       +5.0 ps
setup WNS after extraction           +30.4 ps      +27.1 ps
hold WNS after extraction            +4.0 ps       +2.3 ps
flops, latest clock arrival (SS)     317.2 ps      315.0 ps
macros, latest clock arrival (SS)    343.0 ps      341.2 ps
standard cells after routing         109,959       106,846
SLVT share after routing             7.5%          7.9%
utilization after routing            65.2%         64.8%
router DRC count                     0             0
===================================  ============  ============

Hold cells fell from 7,796 to 4,649, and from 13,824 in icg-base. The
flow's hold slack after extraction is thinner, at +2.3 ps over both
corners, so the sign-off's hold figures at FF decide whether the margin
holds.

ECO round
---------

The whole sign-off of tap-buffers failed two electrical items (two delay
cells over the 0.32 ns slew limit at SS, and 12 input ports that reach
logic with no buffer). The ECO stage on the routed database now buffers
every input port that reaches logic (687 ports), mends slew and load
limits, and then repairs only failing paths. On this layout it found 3
slew misses, put in the port buffers and 15 hold cells, routed 2,345 nets
again with no router DRC left, and the final stage now starts from its
database. After extraction setup WNS is +27.1 ps and hold WNS +2.6 ps.
The layout with the ECO round (hold-missed-eco) has not been signed off,
so neither the port rule nor the thin hold slack is confirmed there.
