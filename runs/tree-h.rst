.. -------------------------------------------------------------------------
.. tree-h.rst   Run record: the plan's H-tree against the stock tree
.. -------------------------------------------------------------------------

Run tree-h
==========

This run built the plan's clock tree once and compared it with the
committed tree at the tree stage of release 2.0. Both started from the
same copy of ``build/v2/place/placed.odb`` and ran the whole stage of
``flow/v2/cts.tcl`` with the release settings. With ``V2_TREE=htree``
the stage calls ``build_htree`` from ``flow/v2/htree.tcl`` in place of
``clock_tree_synthesis``. The macro clock pins were detached and tapped
early as before, with the first form of the FF-timed taps (before the
tap search widened its reach), so the macro figures of the stock tree
here differ from the final run v2.

The H-tree has 55 buffers, all BUFx24 in LVT. A root buffer at the clk
port drives a 130 um trunk down the stripe to the hub buffer at
(108.0, 124.2) um, midway between the two bank columns. Five arms leave
the hub. The two bank arms reach their column, then each column pair,
then each bank channel. The stripe arm reaches two columns of four tiles,
and each band arm reaches three pairs of columns 35.3 um wide. All 28
taps lie six buffers below the port. The 2,986 clock gates and 2,630
flops on clk were moved to their nearest tap (29 to 398 sinks a tap),
and the tree builder then grew the leaf trees with ``-clk_nets`` on the
28 tap nets and every gated net, with hclk and its gated nets listed as
well.

The figures below are placement estimates from the stage's own reports
and logs. The spreads by leaf group come from a report of every flop's
clock arrival at the end of each stage. For the committed tree, that
report was run on its ``cts.odb`` in a fresh session, whose insertion and
timing summaries equalled the stage's own exactly.

=========================================  ==============  ==============
Figure (tree stage)                        stock tree      H-tree
=========================================  ==============  ==============
flops, clock arrival at SS                 231.6-301.0 ps  264.7-492.0 ps
flops, clock arrival at FF                 144.5-199.6 ps  174.0-318.8 ps
flops later than 380 ps at SS              0               20,683
macro clock pins, arrival at SS            209.3-349.6 ps  276.1-359.2 ps
macro clock pins, arrival at FF            130.2-227.1 ps  174.3-236.5 ps
hold buffers (setup pass + hold pass)      57 + 2,689      48 + 3,443
setup WNS after the stage                  +5.2 ps         -35.0 ps
setup TNS after the stage                  0               -2,024.0 ps
hold WNS after the stage                   +9.8 ps         +10.0 ps
clock buffers (without macro taps)         463             55 + 3,752
design area                                34,882 um2      36,386 um2
tree builder, wall time and peak memory    7 s, 1.1 GB     43 s, 10.8 GB
=========================================  ==============  ==============

The table below gives the spread of the latest clk arrivals at the flops
of each leaf group. A flop's group is the floorplan region that holds it,
so bank logic placed in the stripe counts with the stripe.

===========  ======  ==========  ==========  ===========  ===========
Leaf group   flops   stock (SS)  stock (FF)  H-tree (SS)  H-tree (FF)
===========  ======  ==========  ==========  ===========  ===========
bank 0       608     18.5 ps     11.2 ps     114.1 ps     69.1 ps
bank 1       870     14.1 ps     12.3 ps     137.7 ps     77.8 ps
bank 2       784     13.1 ps     12.2 ps     129.4 ps     73.3 ps
bank 3       546     17.5 ps     14.7 ps     136.3 ps     83.6 ps
bank 4       406     17.5 ps     15.0 ps     102.5 ps     61.9 ps
bank 5       705     17.5 ps     20.8 ps     116.0 ps     70.6 ps
bank 6       542     18.1 ps     16.1 ps     145.4 ps     86.7 ps
bank 7       1,164   11.9 ps     11.2 ps     123.1 ps     73.1 ps
stripe       9,015   24.6 ps     28.7 ps     179.5 ps     116.2 ps
north        8,610   20.5 ps     14.7 ps     155.1 ps     93.9 ps
south        2,302   16.8 ps     14.8 ps     183.8 ps     116.9 ps
whole clock  25,552  24.6 ps     28.7 ps     185.7 ps     118.4 ps
===========  ======  ==========  ==========  ===========  ===========

The stock tree wins on every figure but hold WNS, which the repair
brings to the margin in both. The H-tree breaks the 380 ps limit at
four flops in five, misses setup by 35 ps, and costs 745 more hold
buffers (27%).

Diagnosis
---------

The H-tree is too deep. Its six stages cost 25 to 59 ps each at SS, and
the taps are reached at about 200 to 250 ps, when the stock tree's leaf
buffers already drive the clock gates. The clock path at SS of a bank 0
flop placed in the south band shows it::

    36.9  htree_root/Y          95.7  htree_hub/Y (after the trunk)
   176.4  htree_south_band/Y   251.6  htree_south_0_0/Y (tap)
   313.6  leaf buffer/Y        351.1  clockgate$_4/GCLK (ICGx1)
   389.4  clkbuf_0_..._004_/Y  389.7  q[24]/CLK

The stock tree clocks the same flop at 298.8 ps, through five buffers
and a gate sized up to ICGx3.

Listing the gated nets put a buffer at the root of each of the 3,000,
since the builder grows a tree on every net named, and 3,226 of the
3,752 leaf buffers sit behind the gates or on hclk. In the paths read,
that added 27 to 38 ps behind a gate. With
``-clk_nets`` the builder also no longer balanced gated against ungated
sinks or sized the gates, and all 3,064 stayed ICGx1, where the stock
tree sized 2,944 of them up and buffered behind only a few wide gates.
The widest gated nets fared worst. The gate
``u_mesh_rx.g_pq[0].u_flit.clockgate$_33`` drives flops 170 um apart,
got a tree of three levels, and clocks the latest flops at 492.0 ps. The
leaf trees were not balanced against one another either. Their own
latencies ran from 54.5 ps (30 sinks) to 110.0 ps (391 sinks).

What was not done
-----------------

This was one attempt. No variant with fewer H levels, larger taps or
unlisted gated nets was tried. Neither layout was routed, extracted or
signed off, so all figures are placement estimates. The H-tree's hclk
tree was not examined beyond its insertion delay (65.2 to 151.3 ps at
SS, against 109.1 to 132.2).
