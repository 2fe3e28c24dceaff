.. -------------------------------------------------------------------------
.. drc-m4.rst   Run record: M4 spacing at the SRAM pin edges
.. -------------------------------------------------------------------------

Run drc-m4
==========

The whole sign-off of the hold-missed layout found 306 markers of rule
M4.S.2 (horizontal spacing of M4, 40 nm) in its 115 sampled windows. They
stand in three columns only, each marker an edge of 24 nm::

    M4.S.2 80.284 147.312 80.284 147.336
    M4.S.2 80.308 147.312 80.308 147.336
    M4.S.2 80.308 146.16 80.308 146.184

=========  ======  ===============================================
x (um)     Count   Edge
=========  ======  ===============================================
46.788     98      west edge of bank 0 to 3 way 1 (R0)
80.284     126     east edge of microcode 0 and 1 (MY)
169.006    82      east edge of bank 4 to 7 way 0 (MY)
=========  ======  ===============================================

Each column is the pin edge of a macro, not a seam between two macros.
In the window around the first marker the two edges belong to these M4
shapes::

    (63.660, 147.264) - (80.284, 147.360)   supply bar of microcode 1
    (80.308, 147.312) - (80.332, 147.336)   signal pin of microcode 1
    (80.308, 147.312) - (82.065, 147.336)   router wire onto that pin

Cause
-----

The SRAM abstracts put every signal pin on the pin edge, 0 to 24 nm in,
on a pitch of 288 nm, and the M4 supply bars start 48 nm in, on a pitch of
384 nm. Wherever a pin shares its track with a bar, pin and bar stand
24 nm apart, against the deck's 40 nm. The router's wire onto the pin
covers the pin and has the same edge. The macros carry no layout of their
own, so the GDS takes their pins and obstructions from the LEF, and the
deck sees both shapes. The technology LEF gives the router no such rule,
so the router reports nothing. A stock flow streams these macros empty,
so a stock block has none.

The abstracts alone give the count: 35 such pin and bar pairs in
fakeram_256x64, 67 in fakeram_256x128 and 19 in fakeram7_256x32 (the jump
table, whose edge no sampled window met), none in fakeregfile_64x64. Each
pair gives two markers. Neither the floorplan nor the grid takes part.
Spacing the macros apart or moving the grid's stacks cannot change it,
and the narrow seam between the way-1 macros and the microcode store
holds no marker.

Fix
---

The flow reads run-time copies of the three SRAM abstracts, which
flow/macro_lefs.py writes into the build folder (``macros/`` beside the
stages) from the kit's LEF. In each copy, every M4 supply bar that shares
its track with a signal pin is cut back at the pin's end by 16 nm, so that
it starts 64 nm from the pin edge instead of 48 nm and keeps exactly the
40 nm of the rule from the pin. No other shape changes:

=================  ============  ===========  ==========
Abstract           Supply bars   Cut back     By
=================  ============  ===========  ==========
fakeram_256x64     110           35           16 nm
fakeram_256x128    219           67           16 nm
fakeram7_256x32    110           19           16 nm
=================  ============  ===========  ==========

The line buffers' abstract (fakeregfile_64x64) has no such pair and is
read from the kit. The altered abstracts describe the same macro. A bar
loses 16 nm of its 16.62 um (8.26 um in fakeram7_256x32) and keeps its
net, its port and every other edge, and every signal pin keeps its shape,
layer and place. The macros carry no layout of their own, so the
abstract is all that the layout holds of them, and the grid generator,
which reads the altered copies, lands no stack on the part that is
removed. The macro's function and its connection to the block are
therefore unchanged.

The copies are named by the floorplan, every later stage, the GDS merge
and the checks of the flow. The sign-off's macro entries must name the
same copies (``build/flow/macros/NAME.lef``), which the flow writes before
the sign-off runs.

That fix was first tried on the window around the first marker. With the
bars shortened by 16 nm at both ends in that window's GDS, the deck found
none of its 20 M4.S.2 markers. The only other count that changed was that
of M4.S.3, a rule that stock blocks break too.

=====================  ==============  ===================
Rule (window 43)       hold-missed     bars shortened
=====================  ==============  ===================
M4.S.2                 20              0
M4.S.3 (stock)         40              0
all other rules        unchanged       unchanged
=====================  ==============  ===================

The ir-grid-2 layout (see ir-grid) was built with the copies. The grid
joined every supply bar as before (2528 macro bars with M8 lines, every
shape of both nets connected), the router finished with no violation, and
the merged GDS holds the cut-back bars, for example 19 of the 110 bars of
fakeram7_256x32 starting at 64 nm. The kit's deck, run on two 10 um
windows cut from that GDS, found no M4.S.2 marker and no judged marker
away from the window edges:

==========================================================  ============  ==========
Window (lower left, um), macro edge in it                   hold-missed   ir-grid-2
==========================================================  ============  ==========
(75.284, 142.312), microcode 1 east edge (window 43 above)  20            0
(44.000, 140.000), bank 2 way 1 west edge at x 47.142        not cut       0
==========================================================  ============  ==========

Not checked
-----------

The sign-off's drc group has not run on a layout built from the altered
abstracts, so the removal of the 306 markers rests on the two windows
above and on the pin and bar count of the abstracts. The router reports no M4.S.2
fault either way, as the technology LEF has no such rule.

Fix withdrawn
-------------

The cut-back copies are withdrawn. A hard macro's abstract describes the
SRAM that will be built, whose bars stand where the abstract puts them,
so a block checked against altered copies is checked against macros that
do not exist, and its GDS drew SRAM shapes that the supplier's layout will
not match. The markers came from drawing the abstracts into the block's
GDS. The kit ships no layout for these SRAMs, and sign-off takes a macro
without one as a black box, which it draws as its LEF pins, leaving out
the markers among them.

From run release-2 on, every stage, the project's scripts and the
sign-off's macro entries read the kit's abstracts unchanged, and the GDS
holds the 27 macro instances as empty cells by the kit's names. The merge
still fails on any other cell without a layout, and on a macro that is
named and not placed, as two runs on the abstracts-2 DEF showed (one with
the SLVT cell layouts left out, one naming a macro that is not placed)::

    gds_merge: no layout for AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL ...
    gds_merge: macro fakeram_512x64 is not placed

The drc check of the release run of release-2 (``make release``, clean
clone of commit de9b3b2) took the four macros as black boxes, found no
marker that it judges in its 115 sampled windows, and passed. Its list of
markers, which holds the 81,807 markers of the rules that stock blocks
break too, has no M4.S.2 entry. The check's own lines::

    PASS  drc          3 of 3 items passed, 7864 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeram_256x64, fakeregfile_64x64
            note: the deck ran on 115 of the die's 572 windows; --seed draws others
            note: 81807 markers lie in 15 rules that stock blocks break too, and are not judged

Further draws on the same build are counted in drc-draws.txt. No marker
of the kit's abstracts was reported, so no pending row was needed, and
neither the abstracts nor the design were changed to reach this result.
