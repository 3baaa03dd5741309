.. ===========================================================================
.. larawago_sf_t45.rst : run t45, the candidate snoop stamps laid out
.. ===========================================================================

=================================================
Run t45: the candidate snoop stamps laid out
=================================================

1. Run
======

Run t45 lays out the snoop tracking of commit c85404d, in which each bank
and link keeps a candidate stamp beside the tracked one (Larawago-SF
interface, section 6.3; review row R35). It is ``make TOP_CORES=8
top-views top-final`` in its own build folder with bank-17's views, on 8
threads from synthesis on.

Two earlier starts were stopped. The first, at ed535b6, synthesized to
50,073 cells and was stopped in global placement when a smaller form of
the candidate was written (f0c9671, 49,261 cells). The second start, at
f0c9671, reached its clock stage with the figures in the table below. Its
placement had lost 697 ps in legalization. Global placement read +58 ps,
so the placed stage's repair found no violation, and the legalized
database read -639 ps. The stitched database's worst paths all ran from
the snoop output register of link 3 at the east edge into that link's
tracker at the north edge, as in the report below.

.. code-block:: text

   Startpoint: u_snoop_fanout.snp_valid[3]$_SDFF_PN0_
   Endpoint: u_rsp_merge.g_track[3].u_track.g_bank[0].candidate_count[0]$_SDFF_PP0_
     place14507/Y (BUFx6f_ASAP7_75t_L)             293.905
     u_rsp_merge._28525_/Y (AO221x1_ASAP7_75t_SL)  778.353
     u_rsp_merge._28528_/Y (OR3x1_ASAP7_75t_SL)   1020.557
     data arrival time                            1255.483
     slack (VIOLATED)                             -369.423

About 200 ps were buffered wire from the east edge, and the rest the sum of the
outstanding count with the new snoop, its compare and the candidate's
selection. Commit c85404d forms the compares from the registered count
alone and lets the late snoop and credit flags only select. A random
co-simulation of the two forms of the module over two million cycles found
no difference in the tracked stamps. The clock stage of the second start
had repaired the paths anyway (SS -2 ps), but its RTL was no longer that of
the head, so it was stopped in its global route and the third start began
from synthesis.

==========================  ==============  ==============  ==============
Stage                       t44             t45 at f0c9671  t45 at c85404d
==========================  ==============  ==============  ==============
threads                     4               8               8
synthesized cells           47,602          49,261          49,519
global placement WNS        -0.193 ns       +0.058 ns       -0.013 ns
placed WNS                  +0.009 ns       -0.639 ns       -0.014 ns
stitched WNS                -0.038 ns       -0.408 ns       -0.036 ns
clock stage WNS             +0.001 ns       -0.002 ns       -0.005 ns
clock stage FF hold         +0.007 ns       +0.008 ns       +0.008 ns
hold buffers                2,745           3,018           2,231
cells after clock stage     59,831          60,721          60,906
utilization                 92.2%           92.1%           92.1%
==========================  ==============  ==============  ==============

3. Global route
===============

The global route of the third start began at 08:15 on 8 threads and had
not reached zero overflow after 34 rip-up iterations, 2 h 15 min later, so
it was stopped with no database saved. A 3-iteration probe on its clock
database, on 4 threads, read 697 overflow on 628 edges and 1,417,376 um of
wire.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          7356081       2241414           30.47%            10 /  5 / 697
   [INFO GRT-0018] Total wirelength: 1417376 um

The same probe gave the figures in the table below on earlier clock
databases. The two whose global route converged read under 430, and the
two that did not, over 690.

=========  =======  =================  ==============  ==========================
Run        Threads  Synthesized cells  Probe overflow  Global route
=========  =======  =================  ==============  ==========================
t41r       6        40,540             425             converged (as t41)
tA (t44)   4        47,602             326             converged, 25 iterations
t43        8        51,912             771             not after 38 iterations
t45        8        49,519             697             not after 34 iterations
=========  =======  =================  ==============  ==========================

Of the probe's overflow on t45, 377 lay within 40 um of the spine between
y = 150 and 300 um, around the pin edge of bank 2 and the spine beside rows
1 and 2, where the router's output register stands. The nets through those
edges were mostly repair and hold buffer chains along the spine and the
spine registers' nets (502 of 718 nets are named by the buffers that drive
them). The RTL that follows changes the tracker again (commit 911e50b), so
the route was not pursued on this placement.
