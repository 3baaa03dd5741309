.. ===========================================================================
.. larawago_sf_congestion.rst : top spine congestion and first trunk
.. ===========================================================================

======================================
larawago_sf spine congestion and trunk
======================================

1. Runs
=======

Seven runs on the top are recorded in this table, and later runs in the
sections that follow. All used the bank views of the
routed bank of run bank-06 and 4 OpenROAD threads, except the global routes
of section 2, which used 8.

=======  ============================================  ===========================
Run      Work                                          Database
=======  ============================================  ===========================
top-08   global route of the placed top, 2 rip-up      placed top of commit 655db67
         iterations, congestion report per gcell
top-09   spine fences for the spine registers,         from the scan stage of the
         global and detailed placement                 same commit, flow changed
top-10   planned trunk and a tree for the top's own    stitched top of run top-08
         registers, balanced to the banks
top-11   fences with the rest placed around them       from the scan stage of top-09
top-12   trunk with a stronger mux, 149 um steps and   stitched top of run top-08
         a tree root that CTS accepts
top-13   placement with the wire estimate on M7        from the scan stage of top-09
top-14   fences of top-11 with the M7 estimate         from the scan stage of top-09
=======  ============================================  ===========================

2. Where the route overflows
============================

The global route of the placed top of run top-08 overflows by 152,418 after
two rip-up iterations.

.. code-block:: text

   Layer    Resource   Demand   Usage    Max H / Max V / Total Overflow
   M2       1050638    219922   20.93%   4 / 1 / 6792
   M3       1317543    444106   33.71%   1 / 9 / 27446
   M4       1071820    194479   18.14%   5 / 1 / 6411
   M5        985229    232713   23.62%   1 / 5 / 26494
   M6        730126    147953   20.26%   6 / 1 / 48405
   M7       1793564    556108   31.01%   1 / 6 / 36870
   Total    6948920   1795281   25.84%   18 / 23 / 152418

The gcell report puts nearly all of it in the spine and over the banks
within 30 um of the spine. Half of the overflow lies on horizontal edges
over a bank, where no layer has capacity, and most of the rest on M7 beside
the spine. The nets that leave the spine to use M7 over the banks have no
horizontal layer to reach it outside the channels.

The nets that cross the middle of each bank row were counted from the pin
positions. A net whose pins all lie within 15 um of the spine can only
cross in the spine, whose three vertical layers give about 577 tracks after
the 0.25 adjustment, before the cells' own pin access.

=====================  ======  ======  ======  ======
Row middle (y, um)     80      228     377     526
=====================  ======  ======  ======  ======
Nets crossing          723     1,229   1,149   821
Of them in the spine   427     540     638     353
=====================  ======  ======  ======  ======

At row 2, 498 of the 638 spine nets are driven by buffers that repair put on
the long request and response nets (median span 111 um). The top holds
5,780 such buffers, and 2,428 of them stand in the spine beside the bank
rows, which hold 3,833 to 4,107 cells each (38% to 41% of their area). The
response and snoop queues of each bank fill the rest. A global route with
40 rip-up iterations ran single-threaded at 30 s to several minutes an
iteration and was stopped after 15, without an overflow figure.

3. Spine fences and wire estimate (top-09, top-11, top-13, top-14)
==================================================================

Each spine segment beside a bank row was made an exclusive fence holding
only the spine registers of its two banks (520 cells and 189.5 um2 a row,
11.5% of the segment), so that queues and repair buffers would move into
the channels and each long net would run from channel to channel over the
banks. The run failed in detailed placement.

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1124 instances:
   [ERROR DPL-0036] Detailed placement failed.

Global placement places a fence's group inside it, but it does not keep
other cells out: 4,732 cells of other modules stayed inside the fences, and
the detailed placer's search window (500 sites, 100 rows) cannot reach the
channels from the middle of a 137 um fence. Moving the repair cells to the
fence edges first left 769 failures. A window of 89 um did not finish in 20
minutes and was stopped. Timing before legalization was also much worse
than without fences, with the worst path inside the request link's own pop
logic.

.. code-block:: text

   tns max -233199.28
   wns max -252.98          (top-05 after placement: -38 ps)

Run top-11 therefore placed every cell with the fence areas as hard
placement blockages, then removed them, made the fences, and moved each
spine register into its fence beside the bank pin that it meets. Global
placement then kept every other cell out of the spine (setup -0.375 ns
after the move, against -0.521 ns in top-09). Repair again put buffers on
the long nets' straight lines through the fences, and 403 of them were moved
to the nearer fence edge before detailed placement, which still failed.

.. code-block:: text

   place: 403 cells moved out of exclusive fences
   [INFO DPL-0034] Detailed placement failed on the following 938 instances:
   [ERROR DPL-0036] Detailed placement failed.

Of the 938 cells, 423 were wire-length buffers and 225 other repair
buffers, which crowd the channel mouths beside the spine. Repair reached
-183.8 ps before legalization. Both fence scripts were taken out of the
flow again, which is back to the placement of run top-08. The next step is
to keep the long nets' repair buffers out of the spine by placing them in
the channels at the rows' edges as the nets are buffered, rather than
legalizing them afterwards, and to route the long nets over the banks from
channel to channel.

Run top-13 went back to the placement of run top-08 and changed only the
wire estimate. The top's long nets run on M7 over the banks and on M4 and
M6 in the channels, while the platform's average signal wire has about 2.6
times M7's resistance. With the estimate on M7, repair buffered one net
instead of 502, and placement met timing more closely with fewer cells.

==========================  ===========  ===========
Figure                      top-08       top-13
==========================  ===========  ===========
Setup WNS after placement   -0.038 ns*   -0.014 ns
Setup TNS                   -0.295 ns*   -0.114 ns
Placed cells                48,568*      46,045
Cell area (um2)             7,947.4*     7,641.7
SLVT share                  13.1%*       13.8%
Cells in the spine, row 2   4,107        3,804
Overflow, 2 iterations      152,418      132,445
==========================  ===========  ===========

The figures marked * are those of run top-05, whose flow top-08 repeated.
The overflow fell by 13% only. The spine beside the rows still holds 3,621
to 3,804 cells a row, most of them the banks' response and snoop queues, so
the queues, not the buffers, fill its tracks. The M7 estimate is kept.

Run top-14 joined the two: the fences of top-11 with the M7 estimate. Global
placement gave -0.055 ns once the spine registers stood at their bank pins
(top-11: -0.375 ns), and repair reached -9.4 ps before legalization with 223
buffers. Detailed placement still failed, first on 506 cells (304 had been
moved out of the fences) and then, with a 60 um window, on 107, mostly
repair buffers and request-link cells.

.. code-block:: text

   place: 304 cells moved out of exclusive fences
   [INFO DPL-0034] Detailed placement failed on the following 506 instances:
   place: detailed placement failed in the default window, again with 60 um
   [INFO DPL-0034] Detailed placement failed on the following 107 instances:

Where the 107 stand was not read before the session ended. The fence
scripts are kept out of the flow until detailed placement passes.

4. Planned trunk (top-10)
=========================

The clock stage now builds the trunk of the plan from the leaves back to the
clock mux: row taps beside the two facing bank clock pins, a balanced H from
the spine's middle (each tap one bank pitch and a half-row from it), the run
up the spine and along the south channel, with BUFx16f buffers about 75 um
apart. The top's own registers hang on one tree that CTS builds from the
spine's middle, and delay buffers then balance the top's mean register
arrival to the banks' (the arrival at a bank pin plus the bank's own
185 ps). Before repair the run gave:

.. code-block:: text

   clock: core_clk drives 8 bank clock pins and 1794 top sinks
   clock: mean register arrival at SS, top 904.0 ps, banks 717.9 ps
   clock: mean register arrival at SS, top 893.5 ps, banks 892.4 ps
   clock: clk at SS, insertion 381.0 to 1457.0 ps, skew 1076.0 ps

Three faults show in the paths. The clock mux is mapped to an AO21x1,
which drives the first 75 um of trunk with 235 ps of slew and 107 ps of
delay. Each trunk stage costs 40 to 60 ps, so a bank pin is reached at
about 533 ps, against 300 ps planned for the trunk. The tree of the top's
own registers is built as chains of up to 13 buffers with fanouts of 26 to
85, many of them added by the clock-net repair, and reaches the north-east
links about 1,000 ps after its root. The stock tree of run top-08 gave 508 to
798 ps and 290 ps of skew, so neither meets the 595 ps cap. Timing repair
on this tree stopped after 12,847 hold buffers.

.. code-block:: text

   [INFO RSZ-0032] Inserted 12847 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree of the top's registers had not been built at all. CTS skips a net
that one of its own buffers drives, and the root was a BUFx16f from its
buffer list:

.. code-block:: text

   [WARNING CTS-0105] Net "top_clock17103" already has clock buffer clk_top_root17104. Skipping...

Run top-12 took the root from outside the list (BUFx24), drove the trunk
from a two-fold SLVT mux, and set the spine's buffers one bank pitch apart.
The mux now takes 50 ps, but each 149 um step costs 89 to 99 ps with the
platform's M5 wire estimate, so the bank pins are reached at 565 ps (SS,
late) and the banks' mean register arrival is 750 ps.

.. code-block:: text

   ARR _5355_ 50.0   clk_spine0 149.4   clk_spine1 242.3   clk_middle 331.5
   ARR clk_h_low 509.7   clk_tap0 561.8   u_bank0/clk 565.0
   clock: clk at SS, insertion 586.6 to 941.3 ps, skew 354.8 ps

The plan's trunk figure of 34 ps per 100 um assumes double-width M7, which
has about a third of M5's resistance. The next run routes the trunk on M7
under a double-width rule and estimates it so, and gives the top's
registers one tree per row from the nearest tap instead of one from the
spine's middle.

5. Not run
==========

No top run reached global routing after placement this time, so no
overflow figure exists for the fenced or trunk databases. Runs top-09 and
top-11 ran the flow's stage script by hand on the scan database, with the
fence scripts that were then taken out of the flow. Timing repair
after the trunk was not run to its end.

6. Spine registers fixed at their pins (top-15 to top-17)
=========================================================

Run top-15 ran the committed flow of commit e50b4c7 by hand on 4 threads
from the scan database of run top-09, with the bank views of run bank-06.
Before global placement, ``flow/larawago_sf/spine.tcl`` places each spine
register beside the bank pin on its net, on the spine's free rows from the
bank edge inwards, fixes it, and puts hard placement blockages over the
spine beside the four bank rows. After global placement the blockages are
removed and the registers released, because repair resizes some of them
and a blockage takes its rows out of the placement checks. A first attempt
kept both to the end and failed ``check_placement`` on 21 overlaps of
resized registers and on every row under the blockages.

.. code-block:: text

   spine: 2080 spine registers fixed at their bank pins
   spine: the spine beside each bank row is blocked for global placement
   spine: blockages removed and 2080 spine registers released

==============================  ===========  ===========  ===========
Figure                          top-13       top-15       top-16
==============================  ===========  ===========  ===========
Placement density               0.55         0.55         0.40
Global placement WNS            not kept     -0.036 ns    -0.330 ns
Setup WNS after placement       -0.014 ns    -0.021 ns    -0.030 ns
Setup TNS after placement       -0.114 ns    -0.091 ns    -0.200 ns
Placed cells                    46,045       46,822
Cell area (um2)                 7,641.7      7,686.2
Cells in the spine, per row     3,621-3,804  909-980      743-965
Overflow, 2 iterations          132,445      48,055       54,258
==============================  ===========  ===========  ===========

The spine now holds the spine registers and the cells that repair and the
detailed placer put there. The overflow fell by 64%. Run top-16 spread the
cells with a lower density, which raised the demand by a third and the
overflow with it, and is not kept.

Twenty rip-up iterations on the top-15 placement did not lower the
overflow (55 minutes, single-threaded for most of it), and neither did a
lower M7 adjustment over the whole die. The CUGR router did worse.

.. code-block:: text

   20 iterations, adjustment 0.25:       Total ... 49679
   20 iterations, M7 adjustment 0.10:    Total ... 45861
   global_route -use_cugr:               Total wire overflow:   132883

After twenty iterations 31,021 of the overflow is on M6, and 18,764 of the
gcell overflow lies on horizontal edges over the banks, where no layer is
free. The placer had moved the cells that left the spine partly into the
columns between the banks and the die's west and east edges: 6,028 cells of
the snoop-response router beside rows 1 and 2 at the east edge, and 2,624
link cells and 1,376 response-merge cells beside rows 2 and 3 at the west
edge. Their nets reach the spine and the north channel only across a bank.

Run top-17 blocked those columns as well during global placement. The
placer did not converge (overflow 0.95 after 5,000 iterations, setup
-22.3 ns), and the change was taken out again. Partial blockages of 10%
over the same columns diverged the same way (HPWL 2e7 um at iteration 1,000)
and were stopped.

.. code-block:: text

   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000.

Run top-18 packed the cells closer with a density of 0.70. Placement met
timing (WNS -0.000 ns), but the overflow after two iterations rose to
56,659, and the east column beside row 1 still held 3,864 cells. The
channels cannot hold the top's 46,800 cells near the spine, which is about
2.6 times the specification's estimate for the top. The next step is to
take cells out of the top's queues in the RTL (the response queues of 5
entries a bank, the snoop-response buffers of 8 entries a link), which the
top's locked cell ceiling of 36,000 calls for in any case.

Run top-19 is ``make top-place`` at commit 7c83c54, from synthesis, with
the four response credits a bank and the views of run bank-09. The top has
7.8% fewer cells, and the overflow stays where it was, because the edge
columns still hold about as many cells.

==============================  ===========  ===========
Figure                          top-15       top-19
==============================  ===========  ===========
Synthesized cells               44,291       40,567
Placed cells                    46,822       43,021
Cell area (um2)                 7,686.2      7,095.9
Setup WNS after placement       -0.021 ns    -0.021 ns
Setup TNS after placement       -0.091 ns    -0.057 ns
East column beside row 1        3,921        4,170
West column beside row 3        2,926        2,241
Overflow, 2 iterations          48,055       48,466
==============================  ===========  ===========

In the congestion report of run top-19, 11,863 of the 21,932 gcell overflow
lies on horizontal edges over the banks, where no layer is free, and most
of it within 10 um of the spine (1,661 within 5 um, 980 at 5 to 10 um,
617 at 10 to 15 um). The vertical overflow lies on M7 over the banks beside
the spine. Both come from nets that run up or down the spine and step
sideways onto M7 over a bank. Each bank's 290 signal pins are spread over
131 um of its spine edge, so every bank signal runs along the spine to the
nearest channel, through its spine register, before it can turn. At a
channel mouth the signals of two banks meet the traffic of the rows beyond.
Run top-20 tested whether pins gathered near the bank's two east corners
would let the signals turn into the channels at once. A copy of the bank
abstract had its 310 signal pins moved, on M4 tracks three apart, into
2.99 to 25.16 um and 111.80 to 133.98 um of the bank's height, and the top
was placed from the floorplan with it (``make top-place`` at commit
003696c in a scratch checkout, not a layout that the bank can give as
built). The overflow did not fall.

==============================  ===========  ===========
Figure                          top-19       top-20
==============================  ===========  ===========
Setup WNS after placement       -0.021 ns    -0.012 ns
Placed cells                    43,021       42,806
Overflow, 2 iterations          48,466       52,378
Horizontal over the banks       11,863       12,922
==============================  ===========  ===========

The bank's pin placement therefore stays as it is, and the cause is not
settled: the count of nets that leave the spine sideways is the same
whichever way the pins lie, and the channel mouths then carry the bank
signals and the traffic of the rows beyond at once.

7. Row clock trees (top-15)
===========================

The clock stage of run top-15 gives the top's registers and gates one tree
for each bank row and one for the north channel, each rooted beside the
row's trunk tap. With the spine clear, the trunk reaches the bank clock pins
at 332 to 344 ps at SS (565 ps in run top-12), because the trunk buffers now
stand where they were put.

.. code-block:: text

   _5355_ 68.3   clk_spine0 132.7   clk_spine1 185.2   clk_middle 242.4
   clk_h_high 302.1   clk_tap2 343.7   (ps at SS, with the M5 estimate)

The register arrivals still spread widely, because clock gates drove
registers along whole edges (74 gate copies spanned over 50 um, up to
280 um, with 190 ps of slew at the far registers). The gate copies now
also span at most 40 um. With that, before repair:

.. code-block:: text

   clock: clk at SS, insertion 419.5 to 748.1 ps, skew 328.6 ps
   clock: clk at FF, insertion 287.0 to 564.2 ps, skew 277.1 ps

Hold repair then inserted 3,444 buffers and stopped with hold at -143 ps
(FF), and setup fell to -153 ps (SS, TNS -38.5 ns). The balance loop had
compared the bank registers' mean arrival with the mean at the groups'
gate pins, not at their registers, so the groups looked early when their
registers were 50 to 100 ps late. The loop now averages the registers
behind each gate. A variant with the roots at the centres of each row's
west and east halves spread the arrivals further (475 to 800 ps) and is not
kept.

With the registers counted, a run of the clock script alone (no repair)
gave these means at SS against the banks' 517.1 ps, and register arrivals
of 475.7 to 748.1 ps:

.. code-block:: text

   clock: step 0, group row0 mean arrival 516.8 ps, banks 517.1 ps
   clock: step 0, group row1 mean arrival 577.0 ps, banks 517.1 ps
   clock: step 0, group row2 mean arrival 592.2 ps, banks 517.1 ps
   clock: step 0, group row3 mean arrival 578.8 ps, banks 517.1 ps
   clock: step 0, group north mean arrival 515.2 ps, banks 517.1 ps

Of the 4,360 registers later than 650 ps, 1,399 stand in the west edge
column beside rows 2 and 3 (response merge and links 0 and 1) and most of
the rest near the east edge (snoop-response router and snoop fan-out),
about 150 um from their row's root. The cells in those columns are the
same that load the global route over the banks (section 6).

8. Open M6 over the banks (top-21, top-22)
==========================================

The congestion report of run top-19 showed that the horizontal overflow over
the banks came from two-pin nets that crossed a bank in a straight line, from
a repair buffer in an edge channel to a spine register at the same height.
Run top-21 therefore removed the west and east edge channels, so that the
banks reach the die edges (die 286.308 x 606.960 um), and placed the top
from the floorplan with the bank-09 views. Global placement at density 0.55
diverged near overflow 0.14 and went back to its snapshot at 0.199, and at
0.65 it failed outright. With 0.55 the detailed placer left one cell in the
middle of a bank, outside its default window, and a retry with a 70 um window
placed it.

.. code-block:: text

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation (density 0.65)
   place: DPL-0036, again with a 70 um window

The global route still overflowed by 52,352, now on nets that run from a
channel to the spine beside a row. The router could reach M7 over a bank from
a channel, but the only horizontal layer near a spine register was the spine
itself, because the bank abstract obstructs M1 to M6 over the whole bank.
The bank uses M6 for its supply straps and for 3.2% of its signal wiring
(run bank-09). A copy of the abstract without the M6 obstruction, read into
a fresh database with the same placement, gave:

.. code-block:: text

   Layer    Resource   Demand   Usage    Max H / Max V / Total Overflow
   M6       1813350    178268    9.83%   3 / 0 / 205
   M7       2852563    750054   26.29%   0 / 2 / 93
   Total    7420097   1871449   25.22%   8 / 14 / 873

Three earlier probes that deleted the obstruction in a loaded database had
no effect, because ``dbBox_destroy`` leaves a master's obstruction in place.
The bank now routes its signals on M2 to M5, its abstract leaves M6 open but
for the supply straps (``flow(abstract_open)``), and bank-10 was routed so.
Run top-22 is ``make top-place`` at commit 8285b7f with the bank-10 views.

==============================  ===========  ===========  ===========
Figure                          top-19       top-21       top-22
==============================  ===========  ===========  ===========
Die width                       310.284 um   286.308 um   286.308 um
Bank abstract, M6               obstructed   obstructed   open
Placed cells                    43,021       43,694       43,698
Setup WNS after placement       -0.021 ns    +0.004 ns    +0.007 ns
Overflow, 2 iterations          48,466       52,352       768
M6 usage                        19.7%        36.1%        11.4%
==============================  ===========  ===========  ===========

Run top-24 is ``make top-route`` at commit 0654a26, the flow of top-22 with
the clock trees of section 9 and the reset bound of the constraints mended.
Its global route stage, after the clock tree and hold repair (50,149
cells), reached zero overflow after 19 rip-up iterations in 24 minutes.

.. code-block:: text

   Layer    Resource   Demand   Usage    Max H / Max V / Total Overflow
   M2        636862    291093   45.71%   0 / 0 / 0
   M3        826979    362160   43.79%   0 / 0 / 0
   M4        669122    304332   45.48%   0 / 0 / 0
   M5        616972    178520   28.93%   0 / 0 / 0
   M6       1562522    195448   12.51%   0 / 0 / 0
   M7       2852563    837182   29.35%   0 / 0 / 0
   Total    7165020   2168735   30.27%   0 / 0 / 0
   groute: overflow 0

The stage's timing repair on the global route's parasitics then started
from -984 ps at SS with 3,478 failing endpoints, against -10 ps with the M7
estimate after the clock stage, and the incremental global route that
follows each repair move failed:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -984.111 | -441357.2 | -714427.4 | 3478 | u_router.out_data\[175\]$_DFFE_PP_/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (121, 633) usage=65535 limit=3900

In the route guides of top-22, the nets longer than 150 um ran 55% of their
length on M7, 11% on M6 and 33% on M2 to M5, about 19 ohm/um weighted by the
platform's layer figures, against 12.5 ohm/um for M7. On the top-24 clock
database the M5 estimate gives -176 ps (TNS -16.0 ns) where M7 gives
-9.6 ps, on long nets of the link inputs along the north channel. The top's
estimate is now M5, so that repair at placement buffers these nets before
the global route. Run top-25 is ``make top-groute`` at commit 2949b71 with
that change. Placement ended at -0.062 ns with 44,864 cells (top-22: +0.007
ns, 43,698), and the clock stage was worse than in top-24:

.. code-block:: text

   clock: step 0, group channel0_east mean arrival 617.1 ps, banks 626.5 ps
   clock: clk at SS, insertion 384.9 to 669.1 ps, skew 284.3 ps
   setup SS -0.136 ns (TNS -7.78 ns), hold FF -0.043 ns, 53,659 cells

The banks' mean register arrival rose from 543.5 to 626.5 ps, so the trunk
reached the bank pins about 80 ps later than in top-24. The clock-net repair
after the tree takes its wire length limit from the signal estimate, and
with M5 it buffered two nets that it had left alone with M7:

.. code-block:: text

   top-24:  [INFO RSZ-0058] Using max wire length 270um.
   top-25:  [INFO RSZ-0058] Using max wire length 199um.
            [INFO RSZ-0047] Found 2 long wires.
            [INFO RSZ-0048] Inserted 2 buffers in 2 nets.

Run top-26 repeated the clock stage with the repair limited to wires over
300 um. No wire was buffered, and the banks' mean register arrival was still
635.8 ps, so those two buffers were not the cause, and the limit was taken
out again. The clock databases of top-24 and top-26 were then read the same
way, with the M5 signal estimate and the M5 clock estimate of the clock
script. The trunk's arrivals were the same in both, within 1 ps:

.. code-block:: text

   top-24:  _5355_ 68.8  clk_spine0 145.5  clk_spine1 214.9  clk_middle 296.3  clk_h_low 384.5  clk_tap0 478.6  u_bank0/clk 481.6
   top-26:  _5355_ 68.9  clk_spine0 145.9  clk_spine1 214.8  clk_middle 296.6  clk_h_low 386.3  clk_tap0 479.2  u_bank0/clk 482.2

In the clock stage of top-24 the bank pin had been at about 383 ps, with the
M7 signal estimate. The trunk's nets are therefore estimated with the signal
wire, not with the clock wire that the script sets, and the later trunk of
top-25 and top-26 is the M5 estimate and not a change in the tree. The
trunk's real delay depends on the layers that it is routed on, and review
R26 still asks for it on double-width M7. Run top-25 was stopped during its
global route.

9. Clock trees of the top (top-21 to top-24)
============================================

The clock script was run alone (no repair) on the stitched database of run
top-21 with the bank-10 views, and the arrival at every register clock pin
was read at SS with the M5 estimate. With one tree per bank row, as in
top-15, the registers spread over 406 to 750 ps. Of the spread, the clock
gates' own stage took 19 to 42 ps, and their clock pins arrived at 470 to
710 ps. The tree builder had taken the gates' clock pins for macro pins and
clustered them four at a time over up to 274 um:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_row012558" for macros has 182 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 274.3 um.

Each step below kept the one before. Option ``-balance_levels`` and the
builder's automatic clustering gave no gain and were not kept.

=====================================================  ==================  ================
Tree of the top's registers                            Arrival at SS       Latest group
=====================================================  ==================  ================
one tree per bank row (top-15 flow)                    406 to 750 ps       row 1, 577.8 ps
gate pins clustered eight within 40 um                 463 to 659 ps       row 1, 549.6 ps
row roots on the H level, one buffer earlier           461 to 632 ps       row 1, 524.4 ps
one tree per channel half and per spine segment        509 to 587 ps       all within 12 ps
=====================================================  ==================  ================

The banks' mean register arrival was 543.5 ps in the last case (the bank
pins later by the added load on the H level), and no register of the top
arrived after 595 ps. In run top-24 the clock stage reported, over register
and bank clock pins after repair:

.. code-block:: text

   clock: clk at SS, insertion 447.5 to 584.1 ps, skew 136.6 ps
   clock: clk at FF, insertion 301.8 to 407.1 ps, skew 105.3 ps
   [INFO RSZ-0032] Inserted 4071 hold buffers.

Setup after the clock stage was +2 ps and hold +8 ps (FF). The clock stage
of the first run with these trees (top-23) left one setup path at -161 ps,
from ``rst_n`` to the reset synchronizer's first stage: the bound on that
path ignored the first stage's clock latency while the port budget counted
from the mean register arrival. The constraints now keep the latency.

11. Layer assignment at global route (top-24 database)
=====================================================

The clock database of run top-24 was routed globally again outside the flow,
with the same settings, and timed on the global route's parasitics. The
worst path showed that the router had put the trunk and long link nets on
thin layers. The trunk's hop from ``clk_middle`` to ``clk_h_high`` had 210 ps
of wire delay and a slew of 652 ps, and one link net took 557 ps:

.. code-block:: text

   417.8  139.3  340.4 ^ clk_middle12578/A (BUFx16f_ASAP7_75t_SL)
   652.0  210.2  604.4 ^ clk_h_high12577/A (BUFx16f_ASAP7_75t_SL)
  1669.6  557.1 1856.1 v u_router._5646_/B (OA211x2_ASAP7_75t_SL)

In the route guides the H net ``clk_h_high_out`` ran mostly on M3 to M5 and
only 38 um on M7. The router's layer assignment weighs vias and congestion,
not resistance, and M6 and M7 stayed at 12.5% and 29.4% use. Its option
``-resistance_aware`` moves the nets of the worst paths to the layers of
lowest resistance. Three global routes were compared on the same database:

==============================  ================  ================  ================
Figure                          stock             resistance-aware  resistance-aware,
                                                                    clock on M6, M7
==============================  ================  ================  ================
Overflow                        0                 0                 0
Run time (others side by side)  18 min            28 min            43 min
Wire length                     1.383 m           1.322 m           1.333 m
Setup WNS at SS                 -984.1 ps         -54.1 ps          -53.6 ps
Setup TNS                       -714.4 ns         -3.70 ns          -3.13 ns
Hold WNS                        -381.6 ps         -8.6 ps           -7.8 ps
Bank clock pins at SS           758 to 833 ps     388 to 419 ps     387 to 417 ps
==============================  ================  ================  ================

Holding the clock nets to M6 and M7 gained nothing beyond the option and
took longer, so the flow adds only ``-resistance_aware``
(``flow(groute_options)``). Since the option routes long nets on M6 and M7,
placement again estimates with M7, as in top-24. The global route of the
placed top-26 (M5 estimate, stock assignment) had not reached zero
overflow after 40 iterations in 85 minutes and was stopped.

The stage's repair had failed in top-24 on GRT-0228, an edge usage of 65535
(a negative count), with repair running between the incremental route's
marks. The stage now repairs as the stock flow does, with the resizer
rerouting the nets it changes, and marks the incremental route only around
legalization.

12. Global route stage with resistance weighting (top-27)
=========================================================

Run top-27 ran the global route stage of commit fc68c8b by hand on the
clock database of run top-24. That commit changes nothing that the stages
before it run but for the estimate layer, which is back at M7 as in
top-24. The global route reached zero overflow after 19 rip-up iterations
in 35 minutes, with the figures of section 11. Repair then went as follows:

.. code-block:: text

   repair_design   402 nets with slew misses, 673 buffers inserted
   repair_timing   -54.087 ps, 269 endpoints  ->  -21.106 ps, 2 endpoints (scan_out[28])
   repair_timing   hold -9.602 ps, 1631 endpoints  ->  +10.004 ps, 218 hold buffers

After the last legalization the incremental route rerouted the moved nets,
and the stage ended far worse:

.. code-block:: text

   clock: clk at SS, insertion 484.0 to 800.4 ps, skew 316.3 ps
   SS_setup_wns  -0.534 ns   SS_setup_tns  -111.363 ns
   FF_hold_wns   -0.072 ns   FF_hold_tns    -21.427 ns

The router takes its options afresh at every call, and the incremental
marks ``global_route -start_incremental`` and ``-end_incremental`` were
given none, so those nets were assigned to layers without the weighting.
The marks now repeat the block's options (commit 925a3aa). The route stage
that had started on this database was stopped. Run top-28 reruns the mended
stage on the same clock database.

Run top-27b took the repaired database of top-27, whose netlist and
placement were sound, and routed it globally afresh with the option, by a
script outside the flow. Zero overflow came after 84 minutes, with other
runs beside it, and the repair's figures came back:

.. code-block:: text

   clock: clk at SS, insertion 348.4 to 622.7 ps, skew 274.3 ps
   SS_setup_wns  -0.016 ns   SS_setup_tns  -0.283 ns   SS_hold_wns  0.018 ns
   FF_setup_wns   0.170 ns                             FF_hold_wns  0.007 ns

With no overflow and setup 16 ps short, its database went on to detailed
routing. The top's registers reach 622.7 ps, over the 595 ps cap. The
earliest clock pin is a bank's, at 348.4 ps; the later bank pins were not
read from this report.

The stage no longer parses the router's congestion table. It calls the
router without ``-allow_congestion``, which must stop on any overflow. On
the clock database of top-28 with no rip-up iterations, that call failed as
required:

.. code-block:: text

   Total          7165020       1998489           27.89%            11 / 19 / 3254
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The detailed route of top-27b (route stage of commit 925a3aa, 8 threads)
ran two iterations of 29 minutes each, with router markers falling from
26,281 to 4,900. Wire length stood at 1.228 m, 40% of it on M7. After the
second, most markers were M2 end-of-line keep-outs:

.. code-block:: text

   Viol/Layer      M2     V2    M3     V3    M4     V4    M5    V6
   CutSpcTbl        0      0     0    155     0     83     0   140
   Metal Spacing   87      0   531      0    63      0    43     0
   Short          287     10    60      3    63      2    40     0
   eolKeepOut    1332      0   198      0   463      0    47     0
   [INFO DRT-0199]   Number of violations = 4900.

The run was stopped in its third iteration at the end of the session, and
no routed database was saved.

Run top-28 ran the mended stage of commit 925a3aa on the same clock
database, by hand. With the option on the incremental marks the stage kept
its repair:

.. code-block:: text

   repair_timing   -54.087 ps, 269 endpoints  ->  -18.584 ps, 2 endpoints (scan_out[28])
   repair_timing   hold: 216 buffers, +10.004 ps
   clock: clk at SS, insertion 360.0 to 641.0 ps, skew 281.0 ps
   SS_setup_wns  -0.017 ns   SS_setup_tns  -0.098 ns   SS_hold_wns   0.017 ns
   FF_setup_wns   0.169 ns                             FF_hold_wns  -0.001 ns

The stage took 107 minutes with other runs beside it. Its database was
not routed further in this session.

13. Failed or not checked
=========================

- ``runs/larawago_sf_placed.png`` is the clock-stage database of run top-24,
  written by ``save_image`` at 0.27 um a pixel and scaled to half with
  ImageMagick. The flow's own picture of the top, at 0.56 um a pixel, shows
  the banks but no standard cells. ``runs/lsf_bank_routed.png`` was then the
  final picture of run bank-10; it now shows run bank-13.
- Runs top-21, top-23 and top-27 and the comparisons of sections 9 and 11
  ran stage scripts by hand. Runs top-22 and top-24 to top-26 ran under
  ``make``. No ``make`` run of the flow of commit 925a3aa exists.
- No finished top detailed route, GDS or sign-off run exists. The rerun with the M5
  estimate (top-26, 53,505 cells after the clock stage) was stopped after
  100 minutes in its global route without a result. The comparisons of
  section 11 read the global route's parasitics only, and the option's
  effect on a detailed route is not yet known.
- Global placement on the smaller free area of the 286 um die diverged at
  density 0.65 and went back to a snapshot at 0.55 (section 8). It was not
  looked into further.
- The flat block skew and insertion of the routed top (``make
  check-clock-figures``) and the top's IR drop on the new die have not been
  measured.
