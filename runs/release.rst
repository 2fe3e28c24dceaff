.. -------------------------------------------------------------------------
.. release.rst   Run record: the release layout from a clean checkout
.. -------------------------------------------------------------------------

Run release
===========

The release layout was built by ``make signoff THREADS=4
SIGNOFF_FLAGS=--record`` in a clean clone of commit 8bc2030, which holds
the RTL after the DR-27 and DR-30 fixes, the flow with the leaf-ordered
chains and the extracted-wire repair of run hold-cells, and the grid of
run ir-grid-2. The flow ran from synthesis to the GDS in about 10
minutes on four threads, and a second build of the same commit gave a
byte-identical DEF. The whole sign-off of both modes followed on the same
build.

The flow's own report after extraction::

    setup  worst slack     13.4 ps   total negative        0.0 ps
    hold   worst slack     10.0 ps   total negative        0.0 ps

A first build of commit c5c7d2e wrote no GDS: the macro LEFs
of the M4.S.2 fix were named by relative paths, which the GDS merge reads
from the DEF's folder, and the merge script's own SystemExit ended with
status 0. The merge now takes every path in full and ends with status 1
when a macro has no layout or the GDS is missing (seen to fail on the
relative paths).

Figures
-------

The table gives the release layout's figures. Those marked sign-off come
from its whole run, the others from the flow and the project's checks on
the same build.

=====================================  ======================  =========
Figure                                 Value                   Source
=====================================  ======================  =========
standard cells after routing           109,329 (no fill, tap)  DEF
hold delay cells                       4,101                   DEF
SLVT share by count                    7.6%                    DEF
utilization at floorplan, after route  62.3%, 65.2%            flow
setup WNS, func, SS                    +22.1 ps                 sign-off
setup WNS, func, TT and FF             +138.4, +193.8 ps        sign-off
hold WNS, SS, TT, FF (both modes)      +25.4, +14.8, +6.0 ps   sign-off
static drop VDD, VSS                   2.61%, 1.79%            sign-off
flops, clock arrival at SS             230.8 to 323.9 ps       E3
macros, clock arrival at SS            210.8 to 345.7 ps       E3
farthest bank (E2)                     bank 3, worst +31.7 ps  E2
request_interval at 60 and 80 cycles   1.894, 1.970            sign-off
router DRC                             0                       flow
=====================================  ======================  =========

Sign-off
--------

The whole run took 2 h 24 min on four cores and ended::

    PASS  slack        36 of 36 items passed, 3021 s
    PASS  ir           2 of 2 items passed, 4841 s
    PASS  drc          3 of 3 items passed, 7823 s
    PASS  mutants      2 of 2 items passed, 8057 s
    PASS  rtl          7 of 7 items passed, 8650 s
    SIGNOFF PASS gaida_dnc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The recorded figures are in signoff.csv. signoff_summary.txt now holds the
verdict lines of run release-2. The rtl check compared with ``scan_en`` at 0, left the scan
outputs out, and rested 50 of 81,502 compare points on 20,000 random
cycles rather than a proof, as its notes say. The lock check is N/A in
the clean clone, which has no locked limits beside it. The release bars
(``--release``) were not run.

The project's own checks then ran on the same build and passed::

    BANK TIMING PASS: 8 banks, 4 requesters, read-to-use 6 cycles, farthest bank 3 meets every stage
    INSERTION PASS: every figure at SS at or below 380 ps
    OUTLINE PASS
    SCAN SHIFT PASS: 16 chains, 96 bits each
    RESET X PASS: every control output known from reset to 32 cycles after the walk
    EQUIVALENCE PASS

``make signoff`` took 160 minutes in all, the flow included. The view
pin check (``make check-view-pins``) passed on the release views: the LEF
and the SS, TT and FF models carry exactly the RTL's 1,511 port bits. The power check read 181.5 mW, 5.18 mW of it leakage.
