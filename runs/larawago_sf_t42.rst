.. ===========================================================================
.. larawago_sf_t42.rst : run t42, the snoop window and the bump array
.. ===========================================================================

=================================================
Run t42: the snoop window and the bump array
=================================================

1. Snoop window
===============

A mesh end may keep a snoop while it delivers later responses of the same
bank on the link. The bank's snoop lag bound followed a snoop only until the
top sent it, so once 32 or more responses of the bank passed a snoop in the
mesh end, the mesh end's window rule of the Larawago-SF interface, section
6.3, no longer let it deliver the snoop, and the lookup that waited for it
hung. The bench's mesh end can now stall snoop delivery on a link
(``snpstall``), and every response that leaves the block is checked against
the snoops that the mesh end still holds. On the RTL before the change:

==================================  ============================================================
Run                                 First failure
==================================  ============================================================
``directed_snoop_window``           cycle 472: link 1, response 33 of bank 3 leaves 32 behind a
                                    held snoop with stamp 1
``+test=stall +seed=1``             cycle 396: link 0, response 37 of bank 0 leaves 32 behind a
                                    held snoop with stamp 5
==================================  ============================================================

The top now follows each bank's snoops on each link until the link's
credits show them delivered (four stamps a bank and link), the response
merge holds the response that would be the 32nd after the oldest of them,
and under that pressure a bank's next snoop waits for the response that its
stamp names. The last rule keeps a mesh end that delivers a link's snoops
in arrival order from waiting on a response that is itself held. A first
form that always waited took the virus from 3.983 to 3.733 lookups a cycle,
since half of its lookups snoop their own link. With the final form all 18
runs of ``make bench`` pass with the figures of the RTL before the change
(workload 4.000, latency 12, broadcast bound 3.955, random 2.524, virus
3.983, snoop bound 2.284 lookups a cycle).

The first two starts of this run were stopped at the clock stage for the
timing of that logic:

=========  ===========================================  ================  ================
Start      Worst path at SS (stitched, placement RC)    Placed WNS        Stitched WNS
=========  ===========================================  ================  ================
74c3008    tracker count, arbiter, grant, outstanding   -0.298 ns         -0.225 ns
           count, stamp shift of another bank: -192 ps
f0bc659    bank's fan-out head, arbiter, grant, stamp   -0.101 ns         -0.134 ns
           write of the tracker: -134.5 ps
6a89acf    (this start)
=========  ===========================================  ================  ================

Commit f0bc659 took the same-cycle grant out of the tracker's delivery
count and registered the response hold and the stamp check against the
next head. Commit 6a89acf counts a snoop from the link's output register a
cycle after its grant and folds the stamp limit and the stamp check into
one registered permission a bank and link.

2. Bump array
=============

The sign-off bump map now holds one array of 50 um pitch for both rails
(6 x 12 sites, checkerboard), fed at one point a bump on the nearest M9
strap of its rail. A solve outside sign-off, with OpenROAD's grid analysis,
the resistances and feed squares of ``flow/check/ir_scaled.tcl``, each bank
at bank-17's sign-off power (27.15 mW) and the top's own 24.35 mW spread by
cell area, ran on copies of the grid and placed databases of the first
start (74c3008). Worst drop at 1.25 times the virus power:

=================================================  ==========  ==========
Case                                               VDD         VSS
=================================================  ==========  ==========
grid only, banks, former map                       10.77 mV    8.60 mV
grid only, banks, checkerboard                     12.32 mV    12.62 mV
placed, former map                                 11.36 mV    8.85 mV
placed, checkerboard                               12.90 mV    13.41 mV
placed, rails in alternate columns                 15.23 mV    16.29 mV
placed, checkerboard, M9 at its densest pitch      11.74 mV    13.27 mV
=================================================  ==========  ==========

Scaled by the placed ratios, t39's sign-off figures of 2.135% and 2.192%
become about 2.42% and 3.32% against the top's 2.25%. The worst node is at
bank 0 in the die corner, whose centre line holds one VSS site. Halving
one layer's resistance moved the worst drop by 2.9 mV (M9), 2.4 mV (M8) and
under 1 mV (M7, M6, V6 to V8). M8 is at the deck's density limit, and M7 at
twice its width on top of the densest M9 still read 12.9 mV, so the grid was
left as it was and the miss is listed in ``signoff/pending``.

A second study with the same solve judged the bump model and a mesh above
M9. With points on every strap of a bump's rail under a 16 um pad, the bump
model that the sign-off command's help gives for ASAP7, the drop read
1.89% and 2.41%, so VSS stays over. A 20 um strap on the kit's Pad layer
along each bump row, with the rails in alternate rows, read 1.60% and 1.82%,
but the locked limits hold the top's supply to M9, and sign-off's routing
check refused that grid (``--only grid,routing`` on a copy of the project
with the grid database: the grid check passed, the routing check named VDD
and VSS on Pad). Neither change is in the flow.

=================================================  ==========  ==========
Case (placed, 1.25 times virus power)              VDD         VSS
=================================================  ==========  ==========
checkerboard, points under a 16 um pad             10.08 mV    9.72 mV
same, M9 at 6 um pitch                             8.73 mV     9.77 mV
rails in alternate rows, 20 um Pad strap a row     8.49 mV     7.35 mV
=================================================  ==========  ==========

A third study kept the 16 um pad and the array and moved the rails. In the
checkerboard each rail's worst node stood at the middle of a bank whose
centre line held a single site of that rail. With VSS on both end sites of
every bank's centre line and VDD on the middle one, the rails swapped off
the centre lines, and row 2 (y = 128.48 um) all VSS, the solve read
10.36 mV (VDD) and 8.08 mV (VSS), scaled about 1.95% and 2.00%. The worst
nodes are the centre line of bank 3 (VDD) and of bank 1 at y = 77.2 um
(VSS). The assignment, top row first and column 0 at the west edge, is
given in the table below (S for VSS, D for VDD).

=====  ==========  ====  ====  ====  ====  ====  ====
Row    y (um)      c0    c1    c2    c3    c4    c5
=====  ==========  ====  ====  ====  ====  ====  ====
11     578.48      D     S     D     D     S     D
10     528.48      S     D     S     S     D     S
9      478.48      D     S     D     D     S     D
8      428.48      D     S     D     D     S     D
7      378.48      S     D     S     S     D     S
6      328.48      D     S     D     D     S     D
5      278.48      D     S     D     D     S     D
4      228.48      S     D     S     S     D     S
3      178.48      D     S     D     D     S     D
2      128.48      S     S     S     S     S     S
1      78.48       S     D     S     S     D     S
0      28.48       D     S     D     D     S     D
=====  ==========  ====  ====  ====  ====  ====  ====

Once this run's global route had failed, the map went into the flow with the
floorplan check's reach of a feed point raised from 3.6 to 8 um. The check
passes it on this run's placed database and still refuses the former map.

3. Stages
=========

Run from ``make top-views top-final`` at 6a89acf in a checkout of that
commit, with bank-17's views and 8 threads.

The stages to the clock tree gave the figures in the table below (SS,
placement estimate with propagated clocks from the clock stage on).

=================  =================  ==========  ===========  ============
Stage              Setup WNS (TNS)    FF hold     Cells        Utilization
=================  =================  ==========  ===========  ============
synthesis                                         51,085
global placement   -56 ps                         55,894       91.9%
placement          -226 ps                        56,154       91.9%
scan and ports     -158 ps                        57,576       91.9%
clock, end         -4 ps (-0.03 ns)   +9 ps       64,523       92.4%
=================  =================  ==========  ===========  ============

On the stitched database the worst path (-152 ps) ran from the
configuration decoder's response valid through the response merge's
arbiter into a bank queue's write pointer, and the next (-75 ps) from one
bank's send permission through a link arbiter and the fan-out head's refill
into another bank's permission. The clock stage's setup repair took SS
from -226.6 ps on 277 endpoints to +5.8 ps. Its hold repair inserted 3,665
buffers for FF -83.7 ps on 5,523 endpoints, 1,348 of them at the data pins
of the link input buffers and most of the rest at scan inputs (the clock
stages of t33 and t36 inserted 2,170 and 2,648). The balance moved the four spine
groups by 21 to 23 ps a step in three steps, and the other groups stood
within 16 ps of the banks' mean of 525.8 ps.

The global route started at 18:12 and stopped the stage after its 50
rip-up iterations (3 h 53 min) with 349 overflowing edges, over the 200
that the top accepts:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              615403        325710           52.93%             2 /  1 /  6
   M3              852735        447610           52.49%             0 /  3 / 43
   M4              656904        348309           53.02%             2 /  0 / 18
   M5              634801        210754           33.20%             0 /  4 / 36
   M6             1557729        304433           19.54%             2 /  0 / 193
   M7             3035928        988779           32.57%             0 /  3 / 53
   Total          7353500       2625595           35.71%             6 / 11 / 349
   [INFO GRT-0018] Total wirelength: 1698026 um
   FLOW FAIL: global route: overflow 349 over the 200 accepted

Run t39's global route ended with 0 overflow after 28 iterations and
1,318,486 um of wire, so t42 routed 29% more wire for 26% more cells
(64,523 against 51,362 after the clock stage). Most overflowing edges lie
at the banks' pin strips beside the spine (x 132 to 136 um, y 245 to 267 um),
where an edge holds 3 tracks. The snoop window logic added 424 signals
between the snoop fan-out at the east edge and the response merge at the
north edge: 224 stamps and valid bits in doubt one way, and 192 sequence
numbers sent and 8 clear flags the other, on top of 3,665 hold buffers.
Which of the two took the extra wire was not measured. Moving the delivery
tracking beside the response merge would need only the links' snoop sends
and credits (44 signals) one way, but the stamp check of a snoop under
window pressure still compares a number from each edge, so the next form
of that logic has to be worked out before the next run.
