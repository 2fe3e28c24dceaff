.. -------------------------------------------------------------------------
.. icg-base.rst   Run record: the committed flow on inferred clock gates
.. -------------------------------------------------------------------------

Run icg-base
============

The RTL now writes plain enable registers, and synthesis infers the clock
gates (ICGx1_ASAP7_75t_L, at most eight flops each). Synthesis gave 91,748
cells with 25,548 flops and 2,999 gates over 23,028 register bits. The
committed flow then ran unchanged to a routed GDS at 8 banks.

The layout met timing in the flow's own report, but broke the insertion
delay limit and paid for hold with many buffers. The figures below come
from the flow's reports after extraction.

===================================  =====================
Figure                               icg-base
===================================  =====================
setup WNS after extraction           +20.4 ps
hold WNS after extraction            +2.7 ps
flops, latest clock arrival (SS)     415.2 ps
macros, latest clock arrival (SS)    397.3 ps (tree stage)
hold buffers                         13,824
standard cells after routing         115,817
utilization after routing            66.2%
===================================  =====================

Diagnosis
---------

The latest flops sat behind one leaf of the register tree that also
carried macro clock pins::

    8  161.5  280.8  123.6  325.9 ^ clkbuf_leaf_83_clk/Y (BUFx8_ASAP7_75t_L)
    1    2.4   37.9   56.8  382.6 ^ u_mc.u_wr_out.clockgate$_13/GCLK (ICGx1_ASAP7_75t_L)

A macro clock pin loads 25 fF, and the taps joined up to six of them
(three line-buffer macros) to one leaf net, with their wire. Those leaves
ran at slews near 200 ps, and every register behind them came late.

Hold was sorted by the kind of start and end on the tree before repair.
Macro inputs led (1,563 ends at FF, worst -64.6 ps), then scan paths
(922, worst -43.0 ps) and input ports (419, worst -93.2 ps). Input ports
need padding in every case, because the budgets count from the mean
arrival with no early margin and the 5% derates open about 30 ps between
the reference register and the port register. The rest followed from
skew: port registers of the memory controller were clocked 130 ps after
the reference register, behind two stacked leaf buffers.

What failed
-----------

A whole sign-off of this layout was stopped after 60 minutes, once its
layout had been replaced. Before that it failed three checks. The
structure check wanted the reserved header bits and the zero command bits
listed as constant outputs and unread inputs. The crossings check wanted
the configuration bridge's handshake described. LVS failed on the GDS
itself::

    fail gds/cells: 261 cells differ between the GDS and the database

The GDS merge drew every standard cell from its LEF abstract, because it
read the DEF with the LEF forced for all cells. The merge now takes the
cells' own layouts and keeps the LEF only for the SRAM macros, which have
none. The timing, DRC and gate-level checks of this run did not finish.
