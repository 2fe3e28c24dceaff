.. -------------------------------------------------------------------------
.. tree-x16.rst   Run record: LVT tree of large buffers, delay cells for hold
.. -------------------------------------------------------------------------

Run tree-x16
============

This run rebuilt the clock tree of icg-base from its cause. The tree
builder's estimate of 280 to 309 ps at SS was far from the timed arrivals,
because its leaves sat on long wires at slews up to 280 ps and BUFx8 cells
drove trunk wires of 100 um and more. Six tree settings were compared on
the placed database right after the tree, before any repair, with the
macros tapped as before.

==============================================  ========  ========  ==============
Tree (LVT cells, root BUFx24)                   p50 (SS)  max (SS)  hold sum at FF
==============================================  ========  ========  ==============
BUFx8/12f/16f, 24 sinks, clock M4-M7 (before)   305 ps    417 ps    -59,970 ps
BUFx12f, 30 um clusters, M5-M7                  316 ps    380 ps    -50,130 ps
BUFx12f/16f/24, 30 um clusters, M5-M7           296 ps    367 ps    -51,490 ps
BUFx12f, 30 um clusters, M6-M7                  296 ps    373 ps    -51,220 ps
BUFx12f/16f/24, 32 sinks, 30 um, M5-M7          292 ps    386 ps    -66,820 ps
BUFx16f/24, 30 um clusters, M5-M7 (chosen)      297 ps    360 ps    -51,200 ps
==============================================  ========  ========  ==============

The chosen tree uses BUFx16f and BUFx24 only, clusters of at most 24
sinks within 30 um, and clock routing on M5 to M7. Hold repair may now
also use the HB delay cells in RVT, which synthesis never uses. A delay
cell gives several times the hold delay of a BUFx2 in the same sites.

The routed result is below, with icg-base for comparison.

===================================  ==========  ==========
Figure                               icg-base    tree-x16
===================================  ==========  ==========
setup WNS after extraction           +20.4 ps    -23.4 ps
setup TNS after extraction           0           -115.6 ps
hold WNS after extraction            +2.7 ps     +3.2 ps
flops, latest clock arrival (SS)     415.2 ps    359.8 ps
macros, latest clock arrival (SS)    397.3 ps    347.8 ps
hold cells                           13,824      9,042
standard cells after routing         115,817     111,097
utilization after routing            66.2%       65.4%
===================================  ==========  ==========

The insertion delay came under the limit, and hold cells fell by a third.
Setup broke at global routing on paths into the microcode store
(``u_issue.u_store0.u_ram/addr_in[7]``, -54.9 ps at global routing), and
the macro taps still loaded leaf nets: the latest flops at the tree stage
were again behind a leaf that carried macro pins
(``clkbuf_leaf_83_clk``, 30 loads, 200 fF, 190 ps slew). That led to the
macro tap buffers of run tap-buffers. This run was not signed off.
