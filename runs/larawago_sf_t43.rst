.. ===========================================================================
.. larawago_sf_t43.rst : run t43, the cost of the snoop window logic
.. ===========================================================================

=================================================
Run t43: the cost of the snoop window logic
=================================================

1. Run
======

Run t42's global route ended with 349 overflowing edges. Its snoop tracker
sat at the east edge and the response merge at the north edge, with 424
signals between them. Commit 9c02657 moved the tracker's stamps beside the
merge and let the fan-out read the last sent sequence numbers from the
response output registers, so 96 signals cross. Run t43 is ``make
top-views top-final`` at 9c02657 with bank-17's views, on 8 threads.

==========================  ==============  ==============
Stage                       t42             t43
==========================  ==============  ==============
synthesized cells           51,085          51,912
global placement WNS        -0.056 ns       -0.029 ns
placed WNS                  -0.226 ns       -0.054 ns
clock stage WNS, FF hold    -0.004, +0.009  -0.007, +0.008
hold buffers                3,665           3,122
cells after clock stage     64,523          63,606
==========================  ==============  ==============

The global route started at 23:58 and had not converged after 38 rip-up
iterations. Iterations took 1 minute at first and 5 to 8 minutes from the
25th, as in t42. The run was stopped at 02:02, and no database was saved.

2. Cause
========

A global route of 3 iterations on each clock database gives the overflow
before the rip-up passes. Run t41r rebuilt commit d744b23, the last top
whose global route converged (t41), through its clock stage on 6 threads.
Run tA is the same for the form in section 3, on 4 threads.

==========  ========  =================  ==============  ==============
Run         Commit    Synthesized cells  Overflow        Wire (um)
==========  ========  =================  ==============  ==============
t41r        d744b23   40,540             425             1,257,458
t43         9c02657   51,912             771             1,420,899
tA          dc6bb1c   47,602             326             1,409,194
==========  ========  =================  ==============  ==============

The snoop window logic of 9c02657 added 11,400 synthesized cells (merge
9,149 to 15,433, fan-out 9,473 to 12,793), 1,448 of them flops, in channels
already at 91% utilization. Its overflow sits at the bank pin edges beside
the spine in rows 1 and 2 and in channel 3 west, on nets of the merge's and
fan-out's bank queues. The stamp registers themselves were placed in the
east channels of rows 2 and 3.

3. Fix
======

Commit dc6bb1c keeps one stamp for each bank and link, that of the first
snoop sent since every snoop of the link was last credited, in place of
four stamps and a count. Every snoop in doubt has that stamp or a later
one, so a hold at 32 responses after it still keeps the window. The stamp
clears only when the link drains, so while a response of a link is held,
no snoop leaves on the link. The fan-out's room check and its copy of the
count go. Three forms were compared with ``make bench`` (all 18 runs pass
in each).

=============================================  ============  =============
Form                                           Virus rate    Other figures
=============================================  ============  =============
four stamps and a count (9c02657)              3.983         unchanged
one stamp, drain while a response is held      3.843         unchanged
one stamp, drain from 12 responses on          3.657         unchanged
one stamp, drain and bank stop from 12 on      3.657         unchanged
=============================================  ============  =============

The second form went in. Its stamp ages until the link drains, so the
stamp wait of section 6.3 of the interface applies more often in the
virus, whose snoops keep the links busy. The workload, latency, broadcast,
random and snoop-bound figures are unchanged. The virus rate is a power
vector and not a target.

4. Not checked
==============

The overflow figures of t41r, t43 and tA come from placements on 6, 8 and
4 threads, which place differently. Run tA's databases continue as run t44
on 4 threads.
