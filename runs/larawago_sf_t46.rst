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

The 3-iteration probe of runs t43 and t45 read 685 overflow on t46's
clock database, 359 of it on M6, in the same place as t45's: over the
east strip of the west banks in rows 1 to 3, beside the spine.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              617538        274406           44.44%             3 /  1 / 122
   M4              656904        309164           47.06%             4 /  0 / 106
   M6             1557729        261806           16.81%             2 /  0 / 359
   Total          7355635       2222449           30.21%             9 /  7 / 685
