.. -------------------------------------------------------------------------
.. eco2.rst   Run record: metal-only ECO 2 on the release 2.0 layout
.. -------------------------------------------------------------------------

Run eco2
========

ECO 2 makes release 2.1 from the routed database of run v2 (release 2.0)
in metal alone. It gives ``ERR_LOG.more`` (Gaida-DNC Interface, table
4.2) the rule of release 2.1: every uncorrectable error that is not the
one logged sets ``more``, those of the logged one's cycle included (a
lower bank, or the other way of a bank whose two ways both fail). Each
bank's ``unc_both`` flag, which fed only its counter, now joins
``unc_event`` and ``unc_where`` on the way to the log. The RTL, model,
bench and unit-bench patches stand in ``eco/eco2`` and apply after ECO
1's to a copy in ``build/eco2/src``; the bench side is recorded in
``runs/eco2-bench-cases.rst``.

No cell is added, removed, moved or resized. The new logic is made of
spare cells of run v2, connected in metal, and only the nets whose pins
change are routed again, on M2 to M5.

The figures below come from a clean clone of commit 8a428e6, with an
empty home folder and an empty build folder: ``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` built the 1.0, 1.1, 2.0 and 2.1
layouts, compared the three release DEFs with their hashes and ran the
whole sign-off of gaida_dnc_eco2 and the project's own checks, all
passing (4,913 s), and ``make release`` on the same build gave SIGNOFF
PASS (30 checks), VIEW PINS PASS and the LEF equal to 2.0's pin by pin
(1,513 pins), in 3,435 s (``runs/eco2-signoff.txt``). The ECO's DEF has SHA-256
baed7425...7f49e604 in both the clean build and the working tree's, whose
earlier sign-off gave the same figures and failed only its record check,
for want of a row in ``runs/signoff.csv``.

1. Changed cones
----------------

The patched RTL is synthesized with the 1.0 script and settings, and
``flow/eco_cones.py`` (ECO 1's comparison, run unchanged) compares every
register's next state with the release 1.1 synthesis, the netlist of run
v2. Of 25,583 registers, 14,163 are compared over every value of at most
18 leaves and the rest over 2,048 random vectors. One register changed,
``u_cfg.err_more_q``; no register is new and no clock gate changed. The
synthesized D cone has 40 gates of 18 masters, and eight of its types are
not in the spare mix (AND5, AOI21, OA211, OA332, OR2, BUFx24, BUFx8 and
INVx8).

The cone is therefore written again in the mix's types
(``flow/eco2/patch.txt``) as the 1.1 next state ORed with the new term:

  D(err_more_q) = D(1.1) | run & (two or more errors in the cycle)

Each bank counts 0, 1 or 2 errors, and a tree of bank pairs carries "any
error" and "two or more" up to the register. The first level takes both
in complement, because each bank already has ``~unc_event`` (the flop's
``QN``) and ``~(unc_event & unc_both)`` on local nets. Banks 6 and 7 have
the second only deep in their counter logic, so it is made again from the
two flops with a spare OR3. ``flow/eco2/spare_map.py`` finds each leaf on
the layout by its function of the registers named in the patch, within
four gates of them, and proves the mapped D input equal to the patched
synthesis's over every value of its 23 leaves::

  u_cfg.err_more_q/D against the patched synthesis over every value of its 23 leaves: EQUAL

2. Spare mapping
----------------

A leaf whose every net has less than 100 ps of setup slack at SS on the
v2 layout (``flow/eco2/net_slack.tcl``) is taken through a spare buffer
placed at the free spare nearest to the net, so that the critical net
sees one pin and a short stub. The other cells go to the clusters that
minimize the patch's wire length plus the runs from every tap to the
register. Table 1 gives the mapping (``build/eco2/map/mapping.txt``),
with the Manhattan distance from each cell to its farthest load.

==========  ================  =======  =======  ======  ======  =============
Patch cell  Spare             Type     Cluster  x (um)  y (um)  To loads (um)
==========  ================  =======  =======  ======  ======  =============
iso_nbb6    spare_main_68_20  BUFx4f   main_68  122.85   95.98          30.46
iso_nb0     spare_main_15_20  BUFx4f   main_15   86.18   86.54           1.13
iso_ne6     spare_main_16_20  BUFx4f   main_16  142.13   86.27           8.91
iso_ne5     spare_main_68_19  BUFx2    main_68  122.61   96.26           2.24
iso_ne4     spare_main_78_20  BUFx4f   main_78  100.22   72.23          45.79
iso_ne3     spare_main_15_19  BUFx2    main_15   85.62   86.54          29.62
bank6_nb    spare_main_16_14  OR3x1    main_16  143.32   86.00           7.83
bank7_nb    spare_main_17_14  OR3x1    main_17  150.93   86.00           0.86
pair01_any  spare_main_15_16  NAND2x1  main_15   83.70   86.27           4.64
pair01_nb   spare_main_15_5   AND2x2   main_15   86.78   86.00           2.27
pair01_two  spare_main_15_18  OAI21x1  main_15   85.05   86.54           3.56
pair23_any  spare_main_73_16  NAND2x1  main_73   94.93  105.70          27.16
pair23_nb   spare_main_73_4   AND2x2   main_73   97.25  105.17           1.73
pair23_two  spare_main_73_18  OAI21x1  main_73   96.07  105.70          27.70
pair45_any  spare_main_68_16  NAND2x1  main_68  120.64   96.53           4.97
pair45_nb   spare_main_68_4   AND2x2   main_68  123.07   95.72           1.62
pair45_two  spare_main_68_18  OAI21x1  main_68  121.99   96.26           3.35
pair67_any  spare_main_17_16  NAND2x1  main_17  148.82   86.81          33.86
pair67_nb   spare_main_17_6   AND2x2   main_17  150.61   85.45           2.00
pair67_two  spare_main_17_18  OAI21x1  main_17  150.23   87.08          34.07
half0_any   spare_main_15_14  OR3x1    main_15   87.48   86.00          30.94
half0_two   spare_main_15_15  AO221x1  main_15   88.07   86.00          30.35
half1_any   spare_main_68_14  OR3x1    main_68  124.15   95.98          34.07
half1_two   spare_main_68_15  AO221x1  main_68  125.06   95.98          34.99
all_two     spare_main_73_15  AO221x1  main_73   99.25  105.17           3.13
more_next   spare_main_73_11  AO21x1   main_73   96.39  105.44          18.17
==========  ================  =======  =======  ======  ======  =============

Spares used by type: 4 AND2x2, 1 AO21x1, 3 AO221x1, 2 BUFx2, 4 BUFx4f,
4 NAND2x1, 4 OAI21x1 and 4 OR3x1, 26 cells in six main clusters; 1,710
gates and the 296 ties stay spare (Gaida-DNC Integration Notes, section
11.3). No cell is freed: the register's old D net stays driven by its old
gate and now feeds the last spare gate, the AO21.

3. Nets routed again and their layers
-------------------------------------

The pins of 60 nets change (``make meco-pins``): the 26 new nets of the
mapped cells, the 16 tie nets of the clusters used, which lose the spare
inputs taken, and 18 existing nets that gain a load. Before routing, each
changed existing net is listed with the layers of its wires, as table 2
gives them. Every one but net10585 runs on M5 or below.

=======================  ===========================  ====================
Existing net             Why                          Layers before
=======================  ===========================  ====================
_01093_                  tap of a leaf                M1 M2 M3 M4
_01094_                  tap of a leaf                M1 M2 M3 M4
_01095_                  tap of a leaf                M1 M2 M3 M4 M5
_01096_                  tap of a leaf                M1 M2 M3 M4
g_bank[0].u_bank._0941_  tap of a leaf                M1 M2 M3
g_bank[1].u_bank._0978_  tap of a leaf                M1 M2 M3
g_bank[2].u_bank._1001_  tap of a leaf                M1 M2 M3 M4 M5
g_bank[3].u_bank._1142_  tap of a leaf                M1 M2 M3 M4
g_bank[4].u_bank._1142_  tap of a leaf                M1 M2 M3
g_bank[5].u_bank._0980_  tap of a leaf                M1 M2 M3 M4
g_bank[6].u_bank._0023_  tap of a leaf                M1 M2 M3 M4 M5
g_bank[7].u_bank._0015_  tap of a leaf                M1 M2 M3 M4 M5
net10584                 tap of a leaf                M1 M2 M3
net10585                 tap of a leaf                M1 M2 M3 M4 M5 M6 M7
net22386                 tap of a leaf                M1 M2 M3 M4
net25816                 tap of a leaf                M1 M2 M3
net28264                 tap of a leaf                M1 M2 M3
spare_main_15_24_lo      tie net, loses spare inputs  M1 M2 M3
spare_main_15_26_lo      tie net, loses spare inputs  M1 M2 M3
spare_main_15_27_lo      tie net, loses spare inputs  M1 M2 M3
spare_main_16_26_lo      tie net, loses spare inputs  M1 M2 M3
spare_main_16_27_lo      tie net, loses spare inputs  M1 M2 M3 M4
spare_main_17_24_lo      tie net, loses spare inputs  M1 M2 M3
spare_main_17_26_lo      tie net, loses spare inputs  M1 M2 M3
spare_main_17_27_lo      tie net, loses spare inputs  M1 M2 M3 M4
spare_main_68_24_lo      tie net, loses spare inputs  M1 M2 M3
spare_main_68_26_lo      tie net, loses spare inputs  M1 M2 M3
spare_main_68_27_lo      tie net, loses spare inputs  M1 M2 M3 M4
spare_main_73_24_lo      tie net, loses spare inputs  M1 M2 M3
spare_main_73_25_lo      tie net, loses spare inputs  M1 M2 M3
spare_main_73_26_lo      tie net, loses spare inputs  M1 M2 M3 M4
spare_main_73_27_lo      tie net, loses spare inputs  M1 M2 M3 M4
spare_main_78_27_lo      tie net, loses spare inputs  M1 M2 M3 M4
u_cfg._170_              old D net, feeds the AO21    M1 M2 M3
=======================  ===========================  ====================

Bank 6's ``unc_event`` reaches only two nets, the flop's own ``QN``, which
had 20.3 ps of setup slack at SS into the bank's error counter, and
net10585, its buffered copy on the way to the log, which runs on M6 and
M7. Trial t3 took the flop's ``QN`` through a spare buffer 13.5 um away,
and the counter path fell to -14.3 ps (the tap's wire raised the flop's
output load from 0.6 to 3.9 fF, which cost 35 ps). No spare lies closer.
M6, M7, V5 and V6 are therefore released for net10585 by name: its wires
on those layers are removed, and it is routed again on M2 to M5, which
left that counter path at +5.8 ps in the flow. No wire is added on M6 or
M7, and M8, M9 and V7 to V9 keep their masks.

Routing follows the tool notes. ``flow/eco2/hold_nets.py`` writes a
scratch DEF in which each of the 110,517 other nets is a special net
with its wires as special wiring, so that the router only avoids them,
and the 60 changed nets stay regular nets without wires. The router took
them on M2 to M5 in 10 s with no violation left (776 um of wire), and
``flow/eco2/splice.py`` puts their wiring into the edited DEF, whose
other nets keep their wires byte for byte.

4. Timing through the patch
---------------------------

The mapped netlist was timed at SS and FF on placement estimates before
routing (``build/eco2/edit/edit.paths.txt``): the worst path through the
patch read +88.4 ps of setup at SS (the reset term into the AO21) and
+91.4 ps of hold at FF. On the extracted wires of the final layout
(``make meco-paths``):

=====  ====================================================  ==========
Check  Worst path through the 26 spare cells                 Slack
=====  ====================================================  ==========
SS     setup: ``u_rst.run_bank_q`` to ``err_more_q/D``       +45.9 ps
SS     hold: ``u_cfg.pick_q[3]`` to ``err_more_q/D``          +222.5 ps
FF     setup: ``u_rst.run_bank_q`` to ``err_more_q/D``       +420.4 ps
FF     hold: ``u_cfg.pick_q[3]`` to ``err_more_q/D``          +103.4 ps
=====  ====================================================  ==========

Every path through the patch ends at ``err_more_q``. The worst setup
path is the 1.1 reset term, which now runs from the old D gate to the
AO21 in cluster main_73, 18 um away, and back. The paths from the banks
through the tree had at least +143.4 ps at SS on estimates (bank 7). The
sign-off's slack check reads the same worst paths of the block as run v2
(section 6), none through the patch. The taps cost the critical counter
path of bank 6 from +20.3 to +5.8 ps in the flow's extracted timing, at
SS; sign-off's worst setup path at SS stays the memory request path of
run v2.

5. Frozen against release 2.0
-----------------------------

The sign-off's frozen check compared the final DEF with the v2 DEF:

::

  PASS  frozen       11 of 11 items passed
    base_layers, clock_tree, ports, pins, pin_order, outline: 0 changes
    layer/M8, layer/M9, layer/V7, layer/V8, layer/V9: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 60

The layers changed are M1 to M5 and V1 to V4, where the 60 nets are
routed again, and M6, M7, V5 and V6, where net10585 loses its wires.
``make meco-pins`` counts 60 nets whose pins differ and checks that the
sign-off's bound equals it; it failed once on a DEF with one more load on
an untouched net (``meco-refusals``).

6. Before and after
-------------------

Table 3 compares run eco2 with run v2. The clock nets keep their wires, so the insertion delays are those of v2 (``make meco-checks``, insertion check).

=================================  ======================  ======================
Figure                             v2 (release 2.0)        eco2 (release 2.1)
=================================  ======================  ======================
Setup WNS func SS, TT, FF          +21.1, +136.5, +195.6   +21.1, +137.6, +194.9
                                   ps                      ps
Hold WNS SS, TT, FF (both modes)   +25.8, +16.8, +6.8 ps   +25.8, +16.8, +6.8 ps
Setup WNS shift SS, TT, FF         +6.521, +6.673,         +6.521, +6.673,
                                   +6.752 ns               +6.752 ns
Flow's final report, setup at SS   +14.7 ps (``scan_en``)  +5.8 ps (bank 6
                                                           counter)
Placed cells                       109,046                 109,046
Spare gates used                   0 of 1,736              26 of 1,736
Wire length                        1,089,920 um            1,090,671 um
Leakage at SS (sign-off)           4.646 mW                4.646 mW
Static drop VDD, VSS               2.61%, 1.78%            2.61%, 1.78%
Insertion at SS, flops             229.8 to 311.4 ps       229.8 to 311.4 ps
request_interval at 60, 80         1.894, 1.970            1.894, 1.970
Mutants, coverage                  28/30, 18/20; 99.25%,   28/30, 18/20; 99.25%,
                                   98.63%                  98.63%
Sign-off (whole run)               PASS, 28 checks         PASS, 29 checks
=================================  ======================  ======================


7. Checks
---------

The sign-off of gaida_dnc_eco2 ran the bench with both ECOs' bench
patches (10 of 10 items), gatesim on the final netlist (12 of 12), equiv
against the patched synthesized netlist (6 of 6), rtl against the
patched RTL (7 of 7), mutants and coverage on the patched RTL, and the
faults check, which planted the four fault copies of
``runs/eco2-bench-cases.rst`` and saw each fail the bench (4 of 4).
``make meco-checks`` ran the project's own checks in ECO 2's copy:

::

  BANK TIMING PASS: 8 banks, 4 requesters, read-to-use 6 cycles, farthest bank 0 meets every stage
  INSERTION PASS: every clk hclk clock pin at or below 380 ps at SS
  OUTLINE PASS
  SCAN SHIFT PASS: 16 chains, 96 bits each
  RESET X PASS: every control output known from reset to 32 cycles after the walk
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
  SPARES PASS
  PIN CHANGES PASS: 60 nets, the bound of signoff/gaida_dnc_eco2.toml

The equivalence is proved in one step, the ECO's netlist against the
patched RTL. The spare check takes the used spares from the mapping: 68
pins of 26 cells connected as mapped, and the 4,298 other spare inputs
on their clusters' ties. The new logic joins no scan chain, so the chains
and the scan shift check are those of run v2.

8. Trials
---------

Three mappings were routed before the kept one, each in about four
minutes from mapping to extracted timing, from the working tree on top of
commit 43800ff with the same scripts run by hand rather than by make.
The kept mapping was then built again by ``make meco`` into the same DEF.
Table 4 gives them.

=====  ==============================================================  =====================
Trial  Change                                                          Flow setup at SS
=====  ==============================================================  =====================
t1     taps on the nearest net of each leaf, no isolation              -47.6 ps (bank 6
                                                                       counter), -47.9 ps
                                                                       (reset tap)
t2     taps under 100 ps of slack through spare buffers; banks 6 and   -17.7 ps (bank 6
       7 made from the flops                                           counter)
t3     buffers placed at the spare nearest the tapped net              -34.4 ps (reset term
                                                                       through the AO21),
                                                                       -14.3 ps (bank 6)
eco2   net10585 released on M6 and M7; the placement cost counts the   +5.8 ps (bank 6
       runs from every tap and the old D net's driver                  counter), TNS 0
=====  ==============================================================  =====================

9. Open items
-------------

- M6, M7, V5 and V6 change, for one net (net10585), so a mask set of
  2.1 over 2.0 needs those four masks as well as M1 to M5 and V1 to V4.
  Section 3 gives the reason; no spare lies within 13 um of bank 6's
  ``unc_event`` flop.
- The flow reads bank 6's error counter path at +5.8 ps at SS after the
  ECO. Sign-off's worst setup path at SS is +21.1 ps, so it reads that
  path at +21.1 ps or more; the margin left there is thin either way.
- The mapping is written by hand in the spare mix's types
  (``flow/eco2/patch.txt``) and placed by a cost of wire length and runs,
  not timed by the placer; the proof over every leaf value, the sign-off's
  equiv and rtl checks and the project's equivalence check (one step,
  against the patched RTL: EQUIVALENT) show that it is right, and the
  timing above that it is fast enough.
- The special-net scratch DEF gives held wires the layers' default widths
  and drops the clock roots' double-spacing rule, so the router kept
  only the kit's spacing to them; the final drc check (0 markers in the
  windows it drew) and the router's own check (0 violations) passed.
- The sign-off's bench binds no probe (``runs/eco2-bench-cases.rst``).
- The rtl check is not a full proof; its notes give the points that rest
  on random runs. drc samples a share of the windows.
- The leakage stage of release 2.0 (``flow/v2/leakage.tcl``) calls two
  timing-engine functions that are not documented commands (design power,
  instance lookup). It is an input of the 2.0 layout and stays as
  released; the README's open list names it for the next base-layer spin.

``runs/layout-eco2.png`` shows the whole layout, and
``runs/eco2-spares.png`` shows the used spares and the patch's nets
(highlighted) over the cells between the banks and the log, from the
final DEF of run eco2.

.. image:: eco2-spares.png
