.. ===========================================================================
.. larawago_sf_t48.rst : run t48, placer divergence and M6 and M7 capacity
.. ===========================================================================

=====================================================
Run t48: placer divergence and M6 and M7 capacity
=====================================================

1. Cause
========

The bank was rebuilt from an empty build folder at 8ef3c13 (bank-19, the
figures of bank-18), and the top of 911e50b's RTL was placed again on
bank-19's clock-stage abstract with the flow as it stood (8 threads). Its
global placement log shows why so many cells ended over the banks. The
placer's second timing-driven repair came at an overflow of 0.19, and with
the 1,754 buffers that it inserted there the placement diverged. The placer
then went back to a snapshot at 0.22, not the 0.10 that it aims for.

.. code-block:: text

   [INFO GPL-0101]    Iter: 363, overflow: 0.194, keep resizer changes at: 1, HPWL: 1145626306
   [INFO RSZ-0038] Inserted 1754 buffers in 1017 nets.
   [INFO GPL-0110] Timing-driven: new target density: 0.6623131
         390 |   0.3302 |  1.337645e+06 |  +12.06% |  2.68e-05 |
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.150823, HPWL increase: 29.8459%.
   [WARNING GPL-0999] Revert to iter:  365 overflow: 0.217 HPWL: 1137514819

At that snapshot 2,668 cells stood over the banks, 2,132 of them placer
buffers. Legalization put them in the nearest free rows, which beside a
bank row are the spine's, so the placed top held 205, 675, 502 and 334
placer buffers in the spine beside rows 0 to 3. The channels themselves
were 45% to 53% full (cell area over row area) and the spine beside the
rows 19% to 23%.

2. Probes
=========

Each probe placed the same scan database and was judged by a global route
of 3 rip-up iterations on its placed database. The route of the flow as it
stood read 572 here, against t47's 864 on bank-18's abstract with another
probe script, so only figures within this table compare.

=====  ==========================================  =========  =========  ========  ========
Probe  Change                                      gplace     placed     over      overflow
                                                   WNS        WNS        banks
=====  ==========================================  =========  =========  ========  ========
base   none (flow of 8ef3c13)                      +0.044     +0.021     2,668     572
G1     second repair at an overflow of 0.40        -0.401     -0.058     458       382
G3     one repair only, at 0.64                    -0.462     -0.033     403       742
G1a    G1, with M6 and M7 adjusted to 0.10         -0.401     -0.058     458       181
=====  ==========================================  =========  =========  ========  ========

WNS is in ns, and "over banks" counts the cells over the banks at the end of
global placement. G1 and G3 both reached an overflow of 0.10 without
divergence. G3 left the placement to the place stage's repair, which
inserted 1,861 buffers against G1's 665, and its route was the worst. G1's
overflow sat around bank row 2 next to the spine, on M6 over the east strip
of bank 4 and vertically in the spine beside it, on the spine registers'
snoop nets of banks 4 to 7, the router's outputs and buffer nets.

M6 and M7 run over the banks, where the top has no cells, and the route of
G1 used 15% of M6 and 31% of M7. With both adjusted from 0.25 to 0.10
(G1a) the overflow fell to 181, none of it on M7.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              665799        262753           39.46%             2 /  2 / 23
   M3              906606        310251           34.22%             0 /  2 / 30
   M4              697056        291146           41.77%             1 /  0 / 65
   M5              675468        151932           22.49%             0 /  1 /  9
   M6             1717277        250104           14.56%             2 /  0 / 54
   M7             3973494        986512           24.83%             0 /  0 /  0
   Total          8635700       2252698           26.09%             5 /  5 / 181

Both changes were kept (eac03b4 and df58273).

3. Run
======

Run t48 is ``make TOP_CORES=8 top-views top-final`` at df58273 in a build
folder of its own, with the views of bank-20, which ``make NUM_CORES=4
bank-gds bank-views`` rebuilt at df58273 from its floorplan stage with
views identical to bank-19's.

==========================  ==============
Stage                       t48
==========================  ==============
synthesized cells           50,441
global placement WNS        -0.458 ns
global placement overflow   0.0996
placed WNS                  -0.099 ns
place stage buffers         1,845
clock stage WNS (SS)        -0.010 ns
clock stage hold (FF)       +0.003 ns
cells after clock stage     63,834
==========================  ==============

On the routed bank's views the place stage's repair inserted 1,845
buffers, and legalization put 432, 363, 289 and 246 of them in the spine
beside rows 0 to 3. The 3-iteration route of t48's placed database read
331 (M6 152), most of it horizontal in the west halves of channels 2 and
3, where the router and part of the response merge stand with 857 placer
buffers.

The clock stage ended at SS -10 ps and FF hold +3 ps with 63,834 cells
(utilization 92.5% of the core, banks included). A 3-iteration route of its
database read 438 (M6 211, M2 76, M4 70, M3 66), again mostly in the west
halves of channels 2 and 3 (95 and 64) and at the bank pin edges of rows 1
and 2. The global route stage then ran its 50 rip-up iterations at about
four minutes each. It had reached iteration 43 when the session, and with
it the run, stopped. Its outcome was not seen, and the machine was replaced
before the next session, so no database of t48 is kept.

4. Not run
==========

The global route of t48 did not finish, and no detailed route, eco or final
stage of the top was run on it. No GDS was written and the top was not
signed off. The cause of the overflow columns was found in the next run
(runs/larawago_sf_t49.rst).
