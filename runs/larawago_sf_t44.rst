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

3. Detailed route and fill
==========================

Detailed routing was started again from the saved global route database
and ran on 4 threads for 2 h 07 min (peak 25.2 GB). Its first pass left
27,263 markers and its 32nd none. The routed database has 1,309,127 um of
wire. The fill stage then placed 391,392 filler cells and extracted the
layout.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27263.
   [INFO DRT-0195] Start 32nd stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1309127 um.
   [INFO DRT-0267] cpu time = 07:41:42, elapsed time = 02:06:51, memory = 24645.83 (MB), peak = 25163.23 (MB)

4. Eco stage
============

On the extraction the eco stage read SS setup -124 ps, FF hold -13.6 ps
and 340 slew and capacitance misses. The slew repair inserted 261 buffers
in 276 nets and left 16 misses, and three passes of stronger drivers took
them to 9. The setup repair (85 endpoints, -99.6 ps on the worst) ended at
+10.5 ps, and the hold repair added 304 buffers. In all 665 cells were new
or resized and 1,364 nets lost their wires.

The first route of those nets stopped 14 minutes into its first pass with
DRT-1231 on the scan enable pin of a snoop-response queue register, and
162 nets near it lost their wires too. The second route began at 15,935
markers and stalled from its fourth pass on, at 4,329 to 4,374 markers for
more than 60 passes, most of them shorts on M7 (1,748) and M6 (782). A
round of rerouting the 1,776 nets that the markers named went up to
10,317 markers in its first pass, and the run was stopped at the landing
with no eco database saved.

.. code-block:: text

   [ERROR DRT-1231] Pin u_srp_route.g_bank\[3\].u_queue.entry\[1\]\[5\]$_DFFE_PP_/SE does not have access point
   markers: Short M7                                 1748
   markers: Short M6                                 782
   markers: Lef58EolKeepOut M6                       404
   markers: 4329 in all
   eco: round 1, 1776 nets named by markers routed again

The eco stage of t39 (55 minutes, 253 markers left) and of t37 (168 left)
changed fewer cells. Why t44's reroute stalled at thousands of markers was
not studied further. The repair of 665 cells at 92% utilization in the
channels moves new cells into crowded rows, and every rerouted net then
runs among fixed wires.

A probe on the filled database with a fallback of commit d138609 repeated
the same repairs, ran one incremental pass (5,424 markers left), removed
the wires of every signal and clock net (62,587) and routed them all again
on the eco stage's guides with 10 threads. That route went from 33,597
markers after its first pass to 5,869 after its fourth and stayed between
5,424 and 5,635 to its 64th, with markers over the whole top and over the
banks (809 of them V6 cut spacing). The route stage had cleared 27,263 on
the same placement from the global route's guides, so the stall comes from
the eco stage's guides or its new cells rather than from routing among
fixed wires. The incremental global route printed no report and wrote no
congestion file. The fallback was reverted (ec19f55).

.. code-block:: text

   eco: 5424 markers after 1 passes, 62587 nets routed again in full
   [INFO DRT-0199]   Number of violations = 33597.
   [INFO DRT-0199]   Number of violations = 5869.
   [INFO DRT-0199]   Number of violations = 5424.
   markers: Lef58CutSpacingTable V6                  809
   markers: 5424 in all

5. Not run
==========

The final stage, the GDS and sign-off have not run on t44. Its routed and
filled databases stay in its build folder, and its RTL (dc6bb1c) is no
longer that of the head.
