.. ===========================================================================
.. larawago_sf_t44.rst : run t44, the one-stamp snoop window laid out
.. ===========================================================================

=================================================
Run t44: the one-stamp snoop window laid out
=================================================

1. Run
======

Run t44 lays out commit dc6bb1c, the one-stamp snoop window of run t43's
record, with bank-17's views. It is ``make TOP_CORES=4 top-views
top-final`` in its own build folder, on 4 threads from synthesis on, so
that ``make TOP_CORES=4`` repeats it. Synthesis to the clock stage ran as
probe run tA, and the same command went on from its clock database.

==========================  ==============  ==============  ==============
Stage                       t41r            t43             t44
==========================  ==============  ==============  ==============
commit                      d744b23         9c02657         dc6bb1c
threads                     6               8               4
synthesized cells           40,540          51,912          47,602
global placement WNS        -0.099 ns       -0.029 ns       -0.193 ns
placed WNS                  +0.004 ns       -0.054 ns       +0.009 ns
stitched WNS                -0.025 ns       -0.073 ns       -0.038 ns
clock stage WNS             -0.009 ns       -0.007 ns       +0.001 ns
clock stage FF hold         +0.008 ns       +0.008 ns       +0.007 ns
hold buffers                2,155           3,122           2,745
cells after clock stage     51,810          63,606          59,831
utilization                 91.5%           92.4%           92.2%
==========================  ==============  ==============  ==============

2. Global route
===============

The global route started at 02:02 and reached zero overflow in its 25th
rip-up iteration, about an hour later, with 1,444,250 um of wire. The
router's report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              619474        271610           43.85%             0 /  0 /  0
   M3              852735        345868           40.56%             0 /  0 /  0
   M4              656904        284220           43.27%             0 /  0 /  0
   M5              634801        172086           27.11%             0 /  0 /  0
   M6             1557729        239061           15.35%             0 /  0 /  0
   M7             3035928        964895           31.78%             0 /  0 /  0
   Total          7357571       2277740           30.96%             0 /  0 /  0
   groute: overflow 0 (at most 200 accepted)

Before repair the global route's parasitics read SS -84 ps and FF hold
-7 ps. The balance found ten channel groups 20 to 34 ps after the banks
with no delay buffer left, and delayed the banks by one buffer.

The slew repair took about 70 minutes and inserted 297 buffers in 193
nets. The legalization after it moved cells up to 65.6 um, and the setup
repair then began at SS -180 ps (TNS -139.6 ns) on 622 endpoints, the worst
at a snoop output. Why the legalization moved cells so far was not studied.

.. code-block:: text

   [INFO RSZ-0034] Found 193 slew violations.
   [INFO RSZ-0038] Inserted 297 buffers in 193 nets.
   max displacement           65.6 u
   [INFO RSZ-0094] Found 622 endpoints with setup violations.

The setup repair took SS from -180 ps to +5.3 ps (308 gates resized, 38
buffers, 13 pin swaps). Hold at FF was -5.7 ps, above the stage's floor of
-30 ps, so it is left to the eco stage's repair on the extraction. The
stage saved its database at 04:50 with SS +4 ps and FF hold -6 ps on the
global route's parasitics, 60,169 cells and 92.2% utilization.

3. Not run
==========

Detailed routing started from the saved global route database at 04:50
and was stopped about 20 minutes later, before its first pass ended, with
no database saved. Extraction, the eco and final stages, the GDS and
sign-off have not run on t44.
