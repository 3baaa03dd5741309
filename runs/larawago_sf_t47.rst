.. ===========================================================================
.. larawago_sf_t47.rst : run t47, placement probes on the top's overflow
.. ===========================================================================

=====================================================
Run t47: placement probes on the top's overflow
=====================================================

1. Runs
=======

Run t47 starts from an empty build folder at commit 18e9eca, whose RTL is
that of 911e50b. The bank was rebuilt first (bank-18, ``make NUM_CORES=4
bank-gds bank-views``, 40 minutes), with the figures of bank-17: 27,266
cells, SS setup +12 ps and no marker after detailed routing. The top was
then placed four times in a build folder of its own on 8 threads, from
views that ``make top-abstract`` wrote from bank-18's clock-stage database.
Each placement was judged by a global route of 3 rip-up iterations on its
own database (4 to 8 threads). Runs t43 to t46 read 685 to 771 on the same
route of their clock-stage databases, and the converged t41 read 425.

====  ===========================================  ==========  ==========
Run   Change                                       gplace      placed
====  ===========================================  ==========  ==========
P     none (flow of 18e9eca)                       1,076       864
Q     bank pins at the ends of the bank's edge     979         1,004
P2    placer's own buffers not kept                844         5,953
P3    spine blocked through the place stage        not run     not legal
====  ===========================================  ==========  ==========

The figures are overflow after the 3-iteration route. P3's global placement
was the same as P's, and its route was not run. The synthesized top has
50,441 cells in every run.

2. Where the overflow sits (P)
==============================

The route of P's placed database overflowed by 864, 409 of it on M6 and 197
on M4.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              665854        279039           41.91%             2 /  1 / 48
   M3              906606        344401           37.99%             0 /  4 / 92
   M4              697056        311508           44.69%             3 /  0 / 197
   M5              675468        178926           26.49%             0 /  2 / 64
   M6             1570635        222121           14.14%             3 /  0 / 409
   M7             3035928        789173           25.99%             0 /  2 / 54
   Total          7551547       2125168           28.14%             8 /  9 / 864
 Its congestion report puts the overflow over the east strip of
bank 2 (x 120 to 140 um, y 216 to 300 um), at the spine's mouths of
channels 2 and 3 (x 90 to 130 um), and little elsewhere. The nets in the
overflowing cells were traced through buffers to the units that they join.

=====================================================  ======
Nets of the overflowing cells, by the units they join  Count
=====================================================  ======
response merge only                                    760
router only                                            371
spine registers of banks 2 to 5 and buffers            668
router and spine registers                             330
snoop fan-out only                                     66
=====================================================  ======

The timing-driven global placement keeps the buffers of its own repair.
In P it inserted 5,497 of them (757.5 um2, 7.9% of the cell area) at
overflows of 0.63 and 0.19, while most cells still lay over the banks, and
legalization put those that stood over a bank into the nearest free rows.
Beside the rows, those rows are the spine's. The spine beside row 1 then
held 660 of these buffers next to its 524 spine registers, and the spine
beside rows 0, 2 and 3 held 197, 483 and 324.

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 268, overflow: 0.631, keep resizer changes at: 1, HPWL: 1116672660
   [INFO RSZ-0038] Inserted 3743 buffers in 1847 nets.
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO RSZ-0038] Inserted 1754 buffers in 1017 nets.
   [INFO GPL-1013] Total timing-driven delta area: 757.50 (+7.94%)

3. Bank pins at the ends of the edge (Q)
========================================

Run Q moved the bank's request and response pins to the north end of its
east edge (33.7 um, four M4 tracks apart) and its snoop pins to the south
end (27.0 um), so that the spine registers would stand at the channels'
mouths. The bank was laid out with these pins in a folder of its own up to
its eco stage (global route SS +6 ps), and the top was placed on its views.
The placed top overflowed by 1,004 against P's 864, with the same hot spots
over the east strip of bank 2. The pins were put back.

4. Placer's buffers not kept (P2)
=================================

Run P2 gave the placer ``-keep_resize_below_overflow 0``, so that its
repair only weighted nets. Global placement ended at -3.37 ns, and the place
stage's repair then found 2,765 slew misses and inserted 5,656 buffers in
2,766 nets, mostly BUFx12f and BUFx16f. The spine beside row 1 held 695 of
them, and the placed top overflowed by 5,953 (M6 4,579). The option was
dropped.

5. Spine blocked through the place stage (P3)
=============================================

Run P3 kept the spine beside the rows blocked, and the spine registers
fixed, through the place stage's repair and legalization, so that the
placer's buffers would be legalized into the channels. Global placement
repeated P's exactly (the same 5,497 buffers and +44 ps). The detailed
placer failed on 1,993 cells with its default window, and with the 70 um
window it moved cells up to 73.9 um and raised the wirelength by 8%, and
then left 264 cells overlapping the spine registers, so the stage failed
its placement check and no route was probed.

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1993 instances:
   max displacement           73.9 u
   delta HPWL                    8 %
   [WARNING DPL-0005] Overlap check failed (264).
   [ERROR DPL-0033] detailed placement checks failed.

6. What follows
===============

In every run the overflow sits where buffers of the long vertical nets are
legalized into the spine beside a bank row, and the units whose own nets
overflow most, the response merge (cells in channels 2, 3 and 4) and the
router (channels 2, 3 and 4), are split over several channels, so that their
internal nets cross whole bank rows. The next layout needs the repeaters of
the long nets put in the channels as they are inserted, since legalizing
them there afterwards failed in P3, and the response merge and the router
each kept to fewer channels.

7. Not run
==========

The clock stage, global route, detailed route and every later stage of the
top were not run in t47, and no database of it is kept. Bank-18 was signed
off as given in the run table.
