.. ===========================================================================
.. larawago_sf_t46.rst : run t46, snoop tracking to the link's credits
.. ===========================================================================

=================================================
Run t46: snoop tracking to the link's credits
=================================================

1. Run
======

Run t46 lays out commit 911e50b, in which each candidate stamp's count
runs to the link's 15 snoop credits (Larawago-SF interface, section 6.3;
review row R35). It is ``make TOP_CORES=8 top-views top-final`` in its own
build folder with bank-17's views, on 8 threads from synthesis on. The
figures to the clock stage are listed in the table below beside those of
t45, whose candidate count stopped at three.

==========================  ==============  ==============
Stage                       t45 (c85404d)   t46 (911e50b)
==========================  ==============  ==============
synthesized cells           49,519          50,441
global placement WNS        -0.013 ns       +0.034 ns
placed WNS                  -0.014 ns       +0.022 ns
stitched WNS                -0.036 ns       -0.038 ns
clock stage WNS             -0.005 ns       -0.002 ns
clock stage FF hold         +0.008 ns       -0.001 ns
hold buffers                2,231           179
cells after clock stage     60,906          62,071
utilization                 92.1%           92.2%
==========================  ==============  ==============

The clock stage's hold repair found 5,287 endpoints under its 10 ps margin
at FF, the worst at -79.4 ps, and ended at -1.5 ps against the margin with
179 buffers. Why it needed so few more than t45's 2,231 was not studied.

.. code-block:: text

   [INFO RSZ-0046] Found 5287 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 179 hold buffers.
   clock: clk at SS, insertion 315.2 to 583.0 ps, skew 267.8 ps

2. Global route
===============

The global route stage began at 15:58 and stopped the run after its 50
rip-up iterations (3 h 17 min), with 644 overflow against the 200 that the
stage accepts and 1,569,493 um of wire. No global route database was
saved. Run t42 had ended the same way with 349.

.. code-block:: text

   M2              617538        310527           50.28%             9 /  0 / 133
   M4              656904        326032           49.63%            11 /  0 / 167
   M6             1557729        262989           16.88%             4 /  0 / 275
   Total          7355635       2429735           33.03%            24 /  6 / 644
   FLOW FAIL: global route: overflow 644 over the 200 accepted

The 3-iteration probe of runs t43 and t45 read 685 overflow on t46's
clock database, 359 of it on M6, in the same place as t45's: over the
east strip of the west banks in rows 1 to 3, beside the spine.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              617538        274406           44.44%             3 /  1 / 122
   M4              656904        309164           47.06%             4 /  0 / 106
   M6             1557729        261806           16.81%             2 /  0 / 359
   Total          7355635       2222449           30.21%             9 /  7 / 685

The cells of the horizontal channels beside that strip were counted on the
clock database. Channel 1 holds the snoop fan-out (4,102 cells west of the
spine and 3,533 east), and channels 2 and 3 the response merge (5,108 west
and 8,743 east) and the router (2,127, all west). Their nets to the spine
registers, which stand beside the bank pins along each bank row, run either
up the spine or on M7 over a bank, and the second way turns onto M6 over
the bank's east strip, between the bank's M6 straps.

A 3-iteration probe with the global route's M6 and M7 adjustment lowered
from 0.25 to 0.10 read 530 overflow (M6 311, M7 0), so the M6 overflow is
set mostly by the straps and not by the adjustment.

3. Cause and what follows
=========================

The last tops whose global route converged (t41 and t44) read 425 and 326
on the probe, and t43, t45 and t46 read 685 to 771. The top's own cells
grew with the snoop window (40,540 synthesized for t41, 47,602 for t44 and
50,441 for t46) in channels that stand at 92% utilization, and the spill of
the channel logic's nets over the west banks on M7, with M6 jogs between
the bank's straps, is where the overflow sits. Fifty rip-up iterations did
not clear it, and with the M6 and M7 adjustment at 0.10 a probe's 50
iterations (3 threads, 4 h 6 min) ended at 396 overflow (M6 190, M4 112,
M2 84) and 1,600,970 um, still over the 200 accepted. A
top of this RTL needs the
channel logic placed or structured so that fewer of its nets cross the
bank rows, or more channel area, and neither was started in this run.

4. Not run
==========

Detailed routing, fill, the eco and final stages, the GDS, sign-off, the
IR checks and the other checks of the final layout have not run on t46.
Its clock database stays in its build folder.
