.. -------------------------------------------------------------------------
.. tap-buffers.rst   Run record: a clock buffer for each macro tap
.. -------------------------------------------------------------------------

Run tap-buffers
===============

In tree-x16 each macro clock pin still joined a tree net directly, and
up to six pins of 25 fF each, with their wires, could land on one leaf.
Every register on that leaf then came late. In this run each macro gets
its own BUFx6f in LVT, a third of the way from the tap net's driver to the
macro's clock pin. The tap net sees one buffer input, and the buffer
drives the macro's wire and pins. Both clock pins of a two-port macro
share its buffer. The tap is chosen 25 ps ahead of the macro's target to
allow for the buffer.

The results after extraction are below, beside tree-x16.

===================================  ==========  ============
Figure                               tree-x16    tap-buffers
===================================  ==========  ============
setup WNS after extraction           -23.4 ps    +30.4 ps
setup TNS after extraction           -115.6 ps   0
hold WNS after extraction            +3.2 ps     +4.0 ps
flops, latest clock arrival (SS)     359.8 ps    317.2 ps
flops, earliest clock arrival (SS)   235.5 ps    235.2 ps
macros, latest clock arrival (SS)    347.8 ps    343.0 ps
hold cells                           9,042       7,971
standard cells after routing         111,097     109,959
SLVT share after routing             6.3%        7.5%
utilization after routing            65.4%       65.2%
router DRC count                     0           0
===================================  ==========  ============

The flops' latest arrival fell by 42 ps and now meets the design target
of 340 ps, with 63 ps left to the limit. Setup at global routing went
from -54.9 ps to +17.2 ps, because the registers on the loaded leaves
were no longer late.

What remains
------------

After extraction the bank macros are clocked 45 to 55 ps before their
registers at SS, close to the plan's 60 ps. The line-buffer macros on the
south edge and the microcode store are not, because every tree net near
them is already late: line buffer 7 is clocked at 343.0 ps, about 40 ps
after its registers. Hold repair still
put in 7,796 cells (5,333 after the tree and 2,463 at global routing). A
second pass that moves each buffer's input by what its pin missed was
tried on the tree alone. The tree's levels lie about 50 ps apart, so most
taps could not move, and one jumped to a net near the root, so it was left
out. A delay matched by the size of each macro's buffer is the next step.

Sign-off
--------

This layout was signed off whole (about 2 h 15 min at -j 4 on a shared
machine). The verdict was SIGNOFF FAIL, with 24 checks passed. Timing
passed in both modes at every corner, as did clocks, LVS, equivalence,
crossings, gate-level simulation and routing. The figures below are the
sign-off's.

=================  ===============  ==============
Mode and corner    setup WNS        hold WNS
=================  ===============  ==============
func SS            +39.3 ps         +15.0 ps
func TT            +170.8 ps        +9.5 ps
func FF            +219.6 ps        +3.6 ps
shift SS           +6.64 ns         +15.0 ps
shift TT           +6.74 ns         +9.5 ps
shift FF           +6.79 ns         +3.6 ps
=================  ===============  ==============

Four checks failed. Electrical found two delay cells over the 0.32 ns
slew limit and 12 input ports that reach logic without a buffer. IR drop
reached 4.83% against 3%, at the line-buffer macros on the south edge,
with the supplies fed only at the M9 pins. DRC found 306 M4 spacing
markers that stock blocks do not have. The RTL comparison found 8 bank
request registers that differ through bit 7 of dispatch's drop masks,
which synthesis removed once ``set_keep_registers`` was dropped. Each
stands in the pending list with its cause.
