.. ===========================================================================
.. larawago_sf_grid.rst : top power grid and static drop
.. ===========================================================================

======================================
Larawago-SF top power grid and IR drop
======================================

1. Starting point
=================

The recorded sign-off of run top-28 read the static drop at the virus power
over the top's share of 1.8% on both rails, and its DRC stopped drawing
after 354 of 1,769 windows with V6 spacing markers in the grid's vias. The
tool's own lines were::

    Percentage drop  : 3.90 %      (VDD, worst 2.45e-02 V)
    Percentage drop  : 4.55 %      (VSS, worst 2.87e-02 V)
    V6.S.1-2-3        45,963 markers

The project's own check at 1.25 times the virus power read VDD 3.75% and
VSS 2.76%, below sign-off's figures at 1.0 times, although static drop is
linear in the load current.

2. Own check
============

The check and sign-off read the same layout, the same instance powers (to
the instance, with 27.112 mW for each bank) and the same rails. The whole
difference lay in the feed points. The check stretched each bump along its
M9 strap to the nearest M8 strap of its rail, while sign-off feeds a 3.2 um
square on the strap at each point of ``signoff/larawago_sf.bumps.toml``.
The check now reads the feed points from the level's configuration and
applies the same squares, and takes its resistances from the kit's layer
table. Its figures on top-28 are listed in the table below, against
sign-off's times 1.25.

==========  ======================  ===============  ===============
Rail        Sign-off x 1.25         Check before     Check after
==========  ======================  ===============  ===============
top VDD     30.6 mV, 4.86%          3.746%           4.873%
top VSS     35.8 mV, 5.69%          2.762%           5.683%
bank VDD    2.50 mV                 0.397%           0.397%
bank VSS    2.74 mV                 0.435%           0.435%
==========  ======================  ===============  ===============

Node by node the check reads 1.2494 to 1.2506 times sign-off's voltage drop
on all 491,634 nodes of the top. The bad case (the bank's VSS fed from one
pin shape) still fails, and six further bad inputs (missing kit table,
missing power file, an unparsed feed point, a missing include, a broken
layer line, a feed point off its strap) each failed the check.

3. Where the drop builds up
===========================

A study set-up rebuilt the grid of top-28's routed layout with candidate
grid scripts and solved it with the same resistances, powers and feed
points as sign-off. Rebuilt from the grid script of top-28 it read 3.90% and
4.55%, the same as sign-off. Along the path of largest current from the
worst bank to its bump, the drop split as shown in the table below.

=============================  ====================  ====================
Element                        VDD, bank 1           VSS, bank 5
=============================  ====================  ====================
M9 along the strap             3.50 mV (14%)         17.39 mV (61%)
V8                             0.36 mV               0.22 mV
M8 across                      11.34 mV (46%)        6.01 mV (21%)
V7                             0.17 mV               0.41 mV
M7 along the bank              0.26 mV               0.00 mV
V6 into the bank pins          0.34 mV               0.80 mV
M6 pin to its middle           8.58 mV (35%)         3.82 mV (13%)
total                          24.55 mV              28.66 mV
=============================  ====================  ====================

M8 and M9 covered about 6% of layers that carry nothing but power, and
sign-off draws a bank's current from the middle of each of its M6 supply
straps, so the distance from the bank's centre line to the nearest M7 strap
counted as well (4.4 um on VDD, 0.97 um on VSS).

4. Grid
=======

The first candidates widened M9 to 20 um and packed M8 with 0.48 um straps
at 0.04 um spacing, and solved to about 1.1% on both rails. Neither is
legal in the kit's DRC deck, which names a 2 um maximum width on M8 and M9
(M8.W.5, M9.W.5) and wants 1 um between M8 or M9 shapes with an edge of
1 um or more (M8.S.8, M9.S.8). pdngen also left out every second strap of a
bundle of 2 um M9 straps on one rail at a pitch of 3.04 to 4.0 um, so a
bundle under each bump column was dropped as well. The grid taken is listed
in the table below.

=====  ==============================================================  =================
Layer  Straps                                                          Cuts
=====  ==============================================================  =================
M7     VSS and VDD pairs, 0.288 um, 0.072 um apart, every 12.429 um,   V6 0.078 um pitch,
       one pair on each bank's centre line and one in the spine        no bar cuts
M8     VDD and VSS alternating, 2.0 um, 1.04 um apart, every 6.08 um   V7 default
M9     VDD and VSS alternating, 2.0 um, every 50 / 7 um, a VSS strap   V8 0.114 um pitch
       under each VSS bump column and a VDD strap under each VDD one
=====  ==============================================================  =================

The M7 pitch of 12.429 um is a twelfth of the 149.148 um between the bank
columns. The M7 straps take 6.6% of the M7 tracks over the banks, against
13.1% in top-28. Solved on top-28's layout, the candidates read as listed
in the table below.

=============================  ==========  ==========  ======================
Grid                           VDD         VSS         Worst bank, VDD / VSS
=============================  ==========  ==========  ======================
top-28 as routed               3.90%       4.55%       24.55 / 28.66 mV
M9 20 um, M8 0.48 um (c3)      1.13%       1.05%       3.55 / 2.19 mV
taken grid (c5)                1.46%       1.43%       7.3 / 6.7 mV
=============================  ==========  ==========  ======================

With the taken grid the worst nodes lie in the channels, at clock buffers
whose M1 and M2 rails run up to 6 um to the next M2-to-M7 stack, and the
banks are at 1.16% and 1.06%. At 1.25 times the virus power the taken grid
reads about 1.83% and 1.79% against the top's share of 2.25%. A bump pad of
16 um, fed along the strap, lowered the worst node by only 0.3 to 0.4 mV on
a grid of this kind, so the one-point feed of sign-off is kept.

The generated V6 cuts of every candidate with ``-cut_pitch 0.078`` were at
least 46 nm apart, against 34 nm before (52,010 pairs under 45 nm).

5. Deck on the grid stage
=========================

The grid stage of run t36 (pdn.odb, with no cells placed yet) was streamed
to GDS with the banks and SRAMs as empty cells, and the flow's KLayout deck
was run on it with only its rules from V5 and M6 upward (the whole deck had
not passed one M1 enclosure rule after 30 minutes). The deck found no
width or spacing marker on V5 to V8 or on M6 to M9, and in particular no
V6.S.1-2-3, which gave top-28's 45,963 markers. The 127 markers that it
did find are of the via alignment rules, listed below, which top-28's
recorded sign-off did not judge.

=============  =======
Rule           Markers
=============  =======
V7.M8.AUX.2    104
V6.M7.AUX.2    20
V4.M5.AUX.2    2
V5.M6.AUX.2    1
=============  =======

6. Not checked
==============

- The deck's lower rules (up to V4 and M5) and the whole deck on a routed
  top have not run on the new grid.
- The study laid the new grid over top-28's signal routing, so the M7
  straps overlapped signal wires there. Its effect on routing shows only in
  the next top run.
- Sign-off draws each bank's current from the middle of its M6 straps, and
  the M7 pairs stand on the banks' centre lines. A bank that drew its
  current over its whole area would see a longer M6 run. The bank's own
  drop is judged by the bank's sign-off (0.35%, run bank-10).
- Electromigration of the new straps was not looked at.
