.. ===========================================================================
.. larawago_sf_t41.rst : run t41, the clock balance read before its edits
.. ===========================================================================

===============================================
Run t41: the clock balance read before its edits
===============================================

1. Cause of the balance's jumps
===============================

Runs t39 and t40 saw register groups of row 3 move by 60 to 110 ps on one
delay buffer, where a buffer takes about 20 ps. The clock stage of t40 was
run again from its stitched database on a copy of the checkout, with one
more line a group that printed the arrival at the group root's input and at
the output of the group buffer that feeds it. In step 1 of that copy,
``channel3_west`` read its root's input at 350.6 ps, the same figure as the
group buffer's output, while ``channel3_east`` on the same net read 397.3 ps
against 354.3 ps at the driver. The group buffer's output pin itself read
354.3, 350.6 and 350.0 ps in three queries of one step.

The balance read each group and edited it before reading the next. An edit
(a delay buffer in front of a root, or one taken out) drops the parasitics
of the net that it touches until the next refresh, so a group read after an
edit on its feed net saw that net without wire. In t40's clock stage,
``channel3_east`` and ``channel4_west`` were edited in step 0, and their
neighbours ``channel3_west`` and ``channel4_east`` on the same two group
buffers then read 66 and 62 ps early, took a delay buffer that they did not
need, and read 81 ps late one step later. Probes on t39's global route
database (loaded with its guides) and on t40's clock database with each
edit followed by a refresh moved a group by 20 to 23 ps a buffer and by
under 2 ps when a neighbour was edited, on both kinds of parasitics.

Commit 0843c60 reads every pending group before any group is edited.

2. Bank input edges
===================

On t39's extraction 62 of the banks' data input pins had an edge over
100 ps (a probe): ``test_mode`` up to 980 ps, ``scan_en`` up to 638 ps and
the scan links between banks up to 594 ps. The bank's timing view holds
scalar setup and hold values taken with an ideal edge, so the flat check's
-25 ps at ``scan_in[15]`` came from an edge that the view did not model.
Commit d744b23 writes ``max_transition`` 100 ps on every data input pin of
a view. A probe on t39's global route database with those views counted
64 bank pins over the limit, and one ``repair_design`` left 14.

3. Run
======

Run t41 is ``make top-views top-gds`` at d744b23, 8 OpenROAD threads, with
the views of run bank-16 (``make bank-gds bank-views`` at d744b23, the
same netlist and layout as bank-15, signed off and recorded).

=====================  ==========================  ==========================
Stage                  t40                         t41
=====================  ==========================  ==========================
clock, balance         4 steps, two groups 66 and  4 steps, every step 19 to
                       62 ps off after step 0      21 ps a buffer
clock, end             SS -12 ps, FF hold +9 ps    SS -9 ps, FF hold +8 ps
global route           0 overflow, 28 iterations,  0 overflow, 63 min
                       48 min
balance on the route   three groups left 20 to 50  1 step, every group within
                       ps after the banks          11 ps of the banks
before repair          SS -118 ps, FF hold -22 ps  SS -77 ps, FF hold -13 ps
slew repair            474 buffers in 271 nets,    514 buffers in 292 nets,
                       25 min                      about 60 min
=====================  ==========================  ==========================

In the global route's balance, step 0 found four groups 18 to 25 ps after
the banks and took one delay buffer from each. Step 1 read them 1.1 to
5.0 ps earlier and the banks' mean 13.0 ps later, with no bank edited, so
the four came within 11 ps of the banks and the balance ended. The shift
of the banks is not explained.

The slew repair on the global route's parasitics reroutes each net that it
buffers, and a stack taken with gdb showed it inside the global router's
usage check under every repeater. The bank pins' new limit added the long
scan links and test nets to its work.

The setup repair that followed took SS from -85.4 ps on 992 endpoints to
-34.9 ps on 16 (35 buffers removed, 62 inserted, 612 cells resized, 377 of
them to a faster threshold; about 20 minutes), where t40's took an hour to
reach -40.6 ps on 50. Its worst endpoints lie in the snoop response
router's link 3 input buffer. The hold repair then found 858 endpoints
under its margin at FF, worst -13.4 ps (TNS -0.81 ns; t40: 2,111 at
-22.1 ps).

4. End of the global route stage
================================

At 06:35 the run was in the global route stage's hold repair, which had
shown no iteration after 15 minutes. A stack taken with gdb showed it, like
the slew repair, inside the global router's incremental route under each
hold delay that it tried (``makeHoldDelay``, ``updateParasitics``,
``updateDirtyRoutes``). It ended about two hours after it began, with 2
hold buffers and 1 resized cell, at FF +6.9 ps against its 18 ps margin
(RSZ-0064). The stage then legalized and saved its database:

==========  =================  =================
Corner      Setup WNS (TNS)    Hold WNS
==========  =================  =================
SS          -41 ps (-0.80 ns)  +25 ps
FF          +103 ps            +2 ps
==========  =================  =================

Utilization was 91.6%. The detailed route began at 08:26 and was in its
third optimization pass when it was stopped at 09:10 for the landing
(23,978 violations after the first pass and 4,394 after the second; t39's
ended with 0 markers in 45 minutes). No routed database was saved, and
the fill, eco and final stages, GDS and sign-off did not run. ``make
top-gds`` continues from the detailed route while the global route
stage's database and inputs stand.

5. Next
=======

- Take t41 through detailed route, the eco stage, the final stage, GDS
  and sign-off, and read the slew, trunk-gap, setup and RTL-match fixes
  and the flat and clock figures on its routed layout.
- The global route stage's repairs reroute every net that they change,
  which cost about an hour for 514 slew buffers and two hours for a hold
  repair that kept 2 buffers. The clock stage's hold margin, or a
  repair between the router's incremental marks, would leave that stage
  less to do. Repairing the bank
  input edges earlier, with the eco stage's M3 wire model, would leave
  that stage less to do.
