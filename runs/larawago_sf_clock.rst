.. ===========================================================================
.. larawago_sf_clock.rst : top clock trunk and register groups
.. ===========================================================================

===============================================
Larawago-SF top clock trunk and register groups
===============================================

1. Starting point
=================

In the recorded sign-off of run top-28 the bank registers came 632 to
695 ps after the top pin at SS and the top's own registers up to 713.5 ps,
against the cap of 595 ps. The block's skew was 137 to 144 ps against
100 ps, and port skew 77.8 ps against sign-off's bar of 47.15 ps. The
trunk's pin arrivals at SS on top-28's extracted layout are listed in the
table below (one corner loaded).

==================================  ==========  ========  ==============
Pin                                 Arrival     Slew      Wire before it
==================================  ==========  ========  ==============
clock mux output                    57.2 ps     125 ps
``clk_spine0`` input                84.3 ps     145 ps    27 ps
``clk_spine1`` input                151.8 ps    104 ps    33 ps
``clk_middle`` input                235.2 ps    162 ps    53 ps
``clk_h_low`` input                 340.4 ps    189 ps    60 ps
``clk_h_high`` input                324.6 ps    151 ps    44 ps
``clk_tap0`` input                  457.4 ps    225 ps    69 ps
``clk_tap1`` input                  416.8 ps    123 ps    29 ps
``clk_tap2`` input                  400.0 ps    122 ps    29 ps
``clk_tap3`` input                  432.8 ps    205 ps    62 ps
bank clock pins                     439-501 ps  30-35 ps  3 ps
==================================  ==========  ========  ==============

The trunk ran on default-width wire, and the H buffers drove the register
groups' roots across the channels as well as the taps. The arms that
carried group roots took 53 to 69 ps of wire delay with up to 225 ps of
slew, against 29 ps on an arm without them. The row nearest the clock
entry came latest (501 ps at the pins), because its arm carried the
south channel's groups. The worst setup path of top-28 ran between two
registers of one snoop response buffer in the groups of channel 1 east and
channel 2 east, whose clocks came 106 ps apart after extraction though the
clock stage had balanced both within 12 ps of the banks on the placement
estimate.

2. Changes
==========

The changes are listed in the table below. The specification's clock
section gives the trunk's stage delays at SS, 299 ps from the top pin to
the bank pins with the wide rule.

=====================================  ====================================================
Change                                 Reason
=====================================  ====================================================
taps drive only the bank pins          the group roots slowed the H arms and unbalanced them
group buffers beside the taps          the groups branch where the banks do, so estimates
                                       before extraction treat both alike
second group buffer in row 3           one buffer for five roots left channels 3 and 4 late
                                       by 19 to 27 ps (run t30)
entry buffer beside the mux            the mux would drive 143 um of wide wire itself
trunk rule ``clk_trunk``, 0.16 um      a fifth of the default width's resistance a micron
on M6 and M7, 0.096 um spacing
balance window 16 ps, late groups      one delay buffer spans 27 to 31 ps; a late group had
fail or delay the banks                no remedy and passed unnoticed
groups balanced again on the global    placement estimates left two groups 106 ps apart
route's parasitics                     after extraction (top-28)
global route lists nets whose rule     the router drops a wide rule under congestion and
it dropped                             the detailed router then meets a narrow guide
=====================================  ====================================================

A review of the reworked trunk against the requirements, before its first
run, found the missing entry buffer, the unbalanced late groups, the FF
drift of channel groups, the dropped rules and the spacing; they are R28 to
R32 of the design review.

3. Runs
=======

Each run was made by ``make top-groute`` in its own folder. The clock
stage's figures on the placement estimate (M5 wire for every clock net, so
the trunk reads slower than it will route) are listed in the table below.

=====  ===========  =================  ===================  ======================
Run    Bank views   Banks' mean        Groups               Top registers at SS
                    register arrival                        (flow's report)
=====  ===========  =================  ===================  ======================
t30    bank-10      525.2 ps           3 late by 19-27 ps,  stopped
                                       stage failed
t31    bank-10      526.1 ps           all within 16 ps     429.7 to 579.8 ps
t32    bank-13      526.1 ps           all within 16 ps     429.8 to 575.6 ps
=====  ===========  =================  ===================  ======================

On the global route's parasitics of run t35 the spine groups stayed within
the window (542.0 to 549.5 ps against the banks' 548.7 ps), while the eight
channel groups came 24 to 33 ps late (572.4 to 581.6 ps). Their group
buffers drive roots up to 140 um away on default-width wire, which the
placement estimate's M5 figures had put at about the banks' arrival. With
no delay buffer to take out, the balance delayed the banks at the taps.
The first of those insertions stopped the stage with signal 8, and after a
legalization had been put ahead of it, it hung there. With the buffers
placed by script, the fourth attempt delayed the banks once and gave the
spine groups one more delay buffer each, and every group came within
16 ps of the banks' mean register arrival of 591.9 ps (the channel groups
at up to +12.7 ps). The repair that follows then stopped (see the record
of the global route), so the global route stage has not yet passed. The trunk itself is estimated at the default
width before extraction, so these arrivals are pessimistic by the same
amount for the banks and the groups.

3.1 Registers inside a group (run t36)
--------------------------------------

The flow's report of t36's first clock stage still spread the top's own
registers over 429.5 to 580.7 ps at SS, though every group's mean was
within the window. A probe of that clock database listed each group's
registers by their driver, with the mean late arrival over 1.05 as the
balance reads it. Registers behind the clock gates' copies came 45 to 55 ps
after those on plain tree buffers in every group but the two of the south
channel, as the lines below show. The tree builder treats the gates as
macros, so its own balance does not see the gate's delay.

::

    group channel1_east  free 51: mean 491.4  gated 1052: mean 538.7 min 518.6 max 548.3
    group spine1         free 23: mean 465.7  gated 532:  mean 521.6 min 503.2 max 530.5
    group channel4_west  free 51: mean 482.3  gated 1075: mean 533.8 min 509.2 max 542.0
    top registers 464.4 to 557.2

The balance now takes each driver of register clock pins (a tree buffer or
a gate copy) whose registers come more than 16 ps before the group's mean,
and puts a delay buffer in front of its clock input, in up to four steps,
before the groups are balanced to the banks. On t36's clock database with
the placement estimate, 111 delay buffers in four steps (63 s) left no
early driver, and the top's registers came 505 to 552 ps by driver (the
banks' mean 526.1 ps). Each step at the global route stage costs an
incremental route of 10 to 20 minutes, so the leaves are balanced at the
clock stage only.

The first clock stage with the leaf balance then stopped, because the
south channel's east group was 57.5 ps early, took one delay buffer of
73 ps at its root and came 16.0 ps late, just over the window.
Such a group now passes when it lies within twice the window, since the
global route stage balances it again.

The global route of that clock database then went wrong. The router ended
its 25 iterations with 4 overflowing edges (t35 had none after 23), 9.5%
more wire (1,458,391 um against 1,332,238 um) and 40,000 more pin vias, and
on its parasitics the banks' mean register arrival was 646.2 ps against
t35's 548.7 ps, the groups 607 to 905 ps and setup at SS -847 ps (TNS
-470 ns). The clock stage itself had inserted fewer hold buffers than t33's
(3,642 against 4,206), so those do not explain it, and the cause is not
found. The stage was stopped in its balance, the leaf balance was taken out
again (05eaf32), and the top was started once more from the clock stage
(t36b). That clock stage did not match t33's after all, and its global route
went wrong in the same way without the leaf balance (see the record of the
global route), so the leaf balance was not the cause. A probe later traced the
failure to the router's stop after 25 iterations (see the record of the
global route). The leaf balance is in fa9392b and has not yet been routed
with the new stop of 50.

4. Failed or not checked
========================

- No run of the reworked trunk has been routed or extracted, so the
  specification's 299 ps to the bank pins, the block skew and the port
  skew are not measured.
- The channel groups' FF drift (review R30) is not measured.
- The flow's clock report counts the spread of the top's own registers
  (428 to 573 ps at SS on the placement estimate, 145 ps) as skew. The
  spread inside each group's tree and across groups is not yet broken
  down, and the block's 100 ps limit counts every register of the block.
- The bank's own insertion (184.2 ps mean at SS, bank-13) was left as it
  is.
