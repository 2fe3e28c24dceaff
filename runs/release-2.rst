.. -------------------------------------------------------------------------
.. release-2.rst   Run record: the release on the kit's SRAM abstracts
.. -------------------------------------------------------------------------

Run release-2
=============

Run release-2 is the layout of the release on the kit's SRAM abstracts as
they are. The flow no longer reads copies of the abstracts with cut-back
M4 supply bars (drc-m4), and the GDS holds the 27 macro instances as empty
cells by the kit's names, for the top level to merge the SRAM supplier's
layout. The layout was built by ``make signoff THREADS=4 SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--record`` in a clean clone of commit de9b3b2 with an empty
home folder, and ``make release THREADS=4 SIGNOFF_JOBS=4`` then ran on the
same build, side by side with the whole run. The routed DEF has the
SHA-256 sum 64978a52...689ad51b7. The CI dry run of commit a685fad built
the same DEF byte for byte, and a GDS that KLayout's layout comparison
finds equal to this run's; the two GDS files differ in the header's date.

The RTL differs from that of run release only in the place of one
declaration in dispatch. The synthesized netlist is byte-identical to
that of run release, and the project's equivalence check proved it equal
to the new RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

Two earlier builds on the kit's abstracts
-----------------------------------------

Run abstracts-1 was the flow of run release with only the abstracts
changed. The grid, placement and routing were unchanged in kind, the router
reported no violation, and the sign-off's lvs passed with the macros as
black boxes. Sign-off timing met every check, but hold at FF was only
+1.0 ps, on the input port ``mesh_rx_hdr_valid``::

    0.0000    0.1636 v input external delay
    ...
    0.0010   slack (MET)

The ECO round had left the flow at +10.1 ps of hold, its margin, and the
extracted layout read +3.9 ps. Run abstracts-2 added a second ECO round on
the extracted wires of the first. The flow then read +10.1 ps after
extraction too, but sign-off still read +1.0 ps on the same port.

The cause lay in the port budgets. Each counts from a register that is
near the mean clock arrival when the constraints are read. The flow read
them before the extracted wires, so it took another register than sign-off
does, 4.6 ps later at FF, and timed the port path at +11.0 ps. Read again
after the extraction, the flow took the sign-off's register and read
+2.9 ps, and its five worst hold endpoints at FF were those of the
sign-off. From run release-2 on, the ECO round and the final report read
the constraints again once the extracted wires are in.

======================  ===========  ============  ===========
Hold at FF (ps)         abstracts-1  abstracts-2   release-2
======================  ===========  ============  ===========
flow, after extraction  +3.9         +10.1         +10.1
sign-off                +1.0         +1.0          +7.6
======================  ===========  ============  ===========

The flow's own report ends at -5.8 ps of setup (12.6 ps in total) on
``scan_en`` into registers and clock gates of the AHB slave on ``hclk``. The flow alone times
``scan_en`` from ``clk`` in one cycle, so that the shift paths get hold
repair. Sign-off holds ``scan_en`` at 0 in the functional mode and gives
it 3 ns of the 10 ns shift clock in the shift mode, where its worst setup
slack is +6.60 ns.

Figures
-------

The table gives the layout's figures. Those marked sign-off come from the
whole run, the others from the flow and the project's checks on the same
build.

=====================================  ======================  =========
Figure                                 Value                   Source
=====================================  ======================  =========
standard cells after routing           109,095 (no fill, tap)  DEF
hold delay cells                       4,188                   DEF
SLVT share by count                    10.9% (11,844)          DEF
utilization at floorplan, after route  62.3%, 65.3%            checks
setup WNS, func, SS                    +29.0 ps                sign-off
setup WNS, func, TT and FF             +177.0, +221.6 ps       sign-off
setup WNS, shift, SS                   +6.60 ns                sign-off
hold WNS, SS, TT, FF (both modes)      +23.3, +15.6, +7.6 ps   sign-off
static drop VDD, VSS                   2.61%, 1.79%            sign-off
flops, clock arrival at SS and FF      244.2 to 324.4 ps,      E3
                                       150.7 to 210.8 ps
macros, clock arrival at SS and FF     222.8 to 351.5 ps,      E3
                                       136.8 to 222.2 ps
hclk flops, clock arrival at SS, FF    81.1 to 102.0 ps,       E3
                                       47.6 to 59.7 ps
farthest bank (E2)                     bank 3, worst +23.6 ps  E2
                                       (cycle 6)
request_interval at 60 and 80 cycles   1.894, 1.970            sign-off
router DRC                             0                       flow
=====================================  ======================  =========

Against run release, the cells after routing fell by 234 and the hold
cells rose by 87. The latest macro clock pin moved from line buffer 7 at
345.7 ps to line buffer 0 at 351.5 ps, and the farthest bank's worst stage
from +31.7 to +23.6 ps. The SLVT share of the routed cells is 10.9%
against 7.6% in run release, within the 32% limit. Both placements held
about 11.2% SLVT, and in run release the clock tree and routing stages
brought it down to 7.6%, in release-2 only to 10.9%. That difference was
not traced.

Sign-off
--------

The whole run of ``make signoff`` (``signoff run`` with ``--record`` on
five cores) ended with SIGNOFF PASS, 27 checks passed, none pending,
after 1 h 48 min; ``make signoff`` took 2 h 3 min with the flow and the
project's own checks. The record it wrote equals signoff.csv. Its drc
check's lines::

    PASS  drc          3 of 3 items passed, 6290 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeram_256x64, fakeregfile_64x64
            note: the deck ran on 115 of the die's 572 windows; --seed draws others
            note: 81807 markers lie in 15 rules that stock blocks break too, and are not judged

The project's own checks (``make checks``, the second step of ``make
signoff``) passed on the same build::

    BANK TIMING PASS: 8 banks, 4 requesters, read-to-use 6 cycles, farthest bank 3 meets every stage
    INSERTION PASS: every figure at SS at or below 380 ps
    OUTLINE PASS
    SCAN SHIFT PASS: 16 chains, 96 bits each
    RESET X PASS: every control output known from reset to 32 cycles after the walk
    EQUIVALENCE PASS

The release run (``make release``, ``signoff run --release`` on four
cores) started once the flow had ended and ran beside the whole run. It
took 2 h 33 min with the views and ended::

    PASS  drc          3 of 3 items passed, 7864 s
    PASS  mutants      2 of 2 items passed, 7960 s
    PASS  rtl          7 of 7 items passed, 8805 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gaida_dnc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every verdict line of the release run is in signoff_summary.txt. The
record check compared 17 figures with signoff.csv and found each within
its bound. The lock check is N/A in the clean clone, which has no locked
limits beside it; ``signoff lock`` in the repository passes.
signoff/pending is empty. Both mutant draws kept the four survivors
argued equivalent in section 17.4 of the specification (28 of 30 and 18
of 20 caught).

After the release run, ``make release`` wrote the views, each corner in a
session of its own, and the pin check passed on them::

    VIEW PINS PASS: the LEF and 3 Liberty models carry exactly the RTL's 1511 port bits, every signal pin of the LEF is on the boundary, and VDD and VSS are on M9

The port list for that check was elaborated from the RTL without the
elaborator's permissive option. ``make release`` titled its E2, E3 and
drawing outputs with the default run name, and ``make e2 e3 drawing
RUN_NAME=release-2`` wrote them again on the same build; the committed
tables and drawing are those, equal to the first apart from the title.

Four further drc draws (``signoff run --only drc --seed N`` for seeds 1
to 4, each with its own output folder) ran on the same build, beside the
two runs, and each passed with no judged marker. With the whole run's
draw they covered 302 of the 572 windows (drc-draws.txt, written by
``make drc-windows``). The first starts of seeds 1, 3 and 4 were killed
when the machine ran out of memory with both runs at their peak; they
were started again later on four cores each.

The synthesized netlist is byte-identical to that of a scratch synthesis
of commit 8bc2030 (run release) made on the same day.

CI
--

A dry run of ``.ci/run`` on a clean clone of commit de9b3b2 with an empty
home folder passed 12 of 13 steps. The floorplan check failed at once::

    rm: cannot remove 'build/flow/synth/inputs.sha.new': No such file or directory

It ran beside the early sign-off and the project's checks, whose makes
rewrote the same temporary stamp file. Commit a685fad gives each make a
file of its own. A dry run of ``.ci/run`` on a clean clone of a685fad then
passed 13 of 13 steps in 1,689 s, beside the two sign-off runs.

Not run or not checked
----------------------

- The flow's scan_en timing into ``hclk`` misses by up to 5.8 ps, as
  above, and is not a sign-off path.
- The rise of the SLVT share between placement and routing against run
  release was not traced.
- The synthesis tool's own equivalence job, with ``scan_en`` free, gave
  no answer within its 3,600 s (``tools/README.rst``). The project's
  check, with ``scan_en`` at 0, proved the netlist.
