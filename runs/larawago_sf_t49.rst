.. ===========================================================================
.. larawago_sf_t49.rst : run t49, rail ties under the M7 strap pairs
.. ===========================================================================

=====================================================
Run t49: rail ties under the M7 strap pairs
=====================================================

1. Cause
========

The machine was replaced before this run, so the bank was built again from
an empty build folder at 8a6ab8b (bank-21, ``make NUM_CORES=4 bank-gds
bank-views``, 40 min), and t48's placement was rebuilt on bank-21's
clock-stage abstract with the flow of 8a6ab8b (8 threads). It came out as
t48's probe G1 had, with global placement at -0.401 ns and the placed
database at -0.058 ns. A global route of 3 rip-up iterations on it read 175
overflowing edges, and the router's congestion report placed them in
columns, not spread over the channels.

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:18 usage:20 overflow:2
       bbox = (105.4500, 306.6600) - (106.0200, 307.2300) on Layer -
   violation type: Horizontal congestion
       comment: capacity:17 usage:18 overflow:1
       bbox = (92.9100, 299.8200) - (93.4800, 300.3900) on Layer -

Every overflowing cell in the channels stood at x = 93, 105, 118, 180, 193
or 242 um, which are the columns of the top's M7 strap pairs (every
12.429 um from 6.435 um). In the rows, pdngen ties every M2 rail to each
strap of its net with a stack of vias from V2 to V6, whose pads block a
track of each layer from M3 to M6. The two straps of a pair stood 0.072 um
apart, so the VDD and VSS stacks of a pair fell in one global route cell
of 0.57 um, one every 0.27 um, and that cell lost about a third of its
horizontal capacity. Every net that leaves a channel's west half for the
spine crosses such columns.

2. Probes
=========

Each probe changed only the grid of the same placed database and was
judged by the same 3-iteration global route. The drop is a solve outside
sign-off with ``flow/check/ir_scaled.tcl`` at 1.25 times the virus power,
with each bank at bank-17's 27.15 mW and the top's 24.35 mW spread by cell
area (placed), or with the banks alone (grid). It compares probes and is
not a sign-off figure.

=====================================  ========  =========  ==========================
Grid in the rows                       Overflow  M4 / M6    Drop VDD / VSS (mV)
=====================================  ========  =========  ==========================
as built (pairs 0.072 um apart)        175       34 / 88    placed 10.30 / 8.08,
                                                            grid 10.00 / 7.75
no stack in the rows (capacity only)   90        31 / 56    not solved
rails tied at alternate straps         70        12 / 34    placed 18.30 / 16.60
same, first and last stack kept        not run   not run    placed 13.40 / 9.98
every pair 0.6 um apart                63        17 / 43    placed 11.60,
                                                            grid 11.30 / 9.11
pairs on the bank centre lines         90        50 / 37    grid 10.00 / 7.74
0.072 um, the rest 0.6 um apart
=====================================  ========  =========  ==========================

Tying each rail at alternate straps halved the stacks and the overflow,
but a rail then hangs up to 12.4 um from a tie, and the solve put the worst
drop on rail ends at the east die edge (18.3 mV), or with the end stacks
kept at mid-span (13.4 mV). Moving the two straps of a pair 0.6 um apart
puts each net's stacks in a cell of its own and leaves every rail tie in
place. It cost 1.3 mV at the banks' centre lines, where sign-off draws each
bank's current from the middle of its M6 straps, since a strap 0.26 um
further from that point carries the whole strap's current over it. The two
pairs on the centre lines therefore keep 0.072 um, which gives back the
drop of the grid as built, and the other 21 pairs stand 0.6 um apart. The
spread between 63 and 90 lies within what 3 iterations resolve, and both
leave only single overflows at the bank pin edges, where a pin's cell lies
in the bank's obstruction.

The grid change is in 8a2a0bb and 4c24244.

3. Run
======

Run t49 is ``make TOP_CORES=8 BANK_VIEWS_DIR=... top-views top-final`` at
4c24244 in a build folder of its own, with bank-21's views. Synthesis and
the stages up to the clock tree came out as in t48, since the grid changes
nothing that the placer sees. The 3-iteration route of each database
compares as follows (same probe script, bank-21's views).

==========================  ==============  ==============
Stage                       t48             t49
==========================  ==============  ==============
commit                      df58273         4c24244
synthesized cells           50,441          50,441
global placement WNS        -0.458 ns       -0.458 ns
placed WNS                  -0.099 ns       -0.099 ns
clock stage WNS (SS)        -0.010 ns       -0.010 ns
clock stage hold (FF)       +0.003 ns       +0.003 ns
cells after clock stage     63,834          63,834
3 iterations, placed        331 (M6 152)    146 (M6 107)
3 iterations, clock stage   438 (M6 211)    189 (M6 139)
==========================  ==============  ==============

The drop of t49's placed database, solved as in section 2, is 10.40 mV
(VDD) and 8.08 mV (VSS), against 10.30 and 8.08 mV with the grid as built.
What overflow is left lies on M6 over the west banks of rows 1 and 2 within
30 um of the spine, and in the west half of channel 2, on nets between the
router's and the response merge's cells in that channel and the spine
registers beside rows 1 and 2.

The global route stage reached zero overflow in its 21st rip-up iteration
(43 min, 1,545,413 um of wire), the first convergent global route of the
top with the snoop window mend.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              617693        281871           45.63%             0 /  0 /  0
   M3              852052        340320           39.94%             0 /  0 /  0
   M4              656973        297554           45.29%             0 /  0 /  0
   M5              634053        169399           26.72%             0 /  0 /  0
   M6             1696459        285401           16.82%             0 /  0 /  0
   M7             3964990       1073595           27.08%             0 /  0 /  0
   Total          8422220       2448140           29.07%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:43:10
   groute: overflow 0 (at most 200 accepted)

Before repair its parasitics read SS -94 ps (TNS -16.9 ns) and FF hold
-7 ps. The balance found the group channel1_east 16 ps after the banks
with no delay buffer left and delayed the banks by one buffer.

The balance then read the banks' mean register arrival at 622.0 ps after
its three steps, against the 595 ps cap from the top pin. The same group,
channel1_east, had already taken every tap one buffer later at the clock
stage (banks 526.5 to 550.4 ps on the placement estimate), and 0.4 ps
outside its window it did so again here.

.. code-block:: text

   clock: step 0, group channel1_east mean arrival 593.1 ps, banks 576.7 ps
   clock: group channel1_east is late and has no delay buffer left
   clock: banks delayed by one buffer for the late groups channel1_east
   clock: step 2, group spine1 mean arrival 618.5 ps, banks 622.0 ps

The balance now delays the banks only while their mean, the buffer and the
bank's own skew stay under the cap (b5fe33f). Run t50 takes t49's stitched
database through the clock stage and on with that change. t49 was left to
run on, to show its detailed route and eco stage, and its clock figures
will read over the cap.

The stage's repair then inserted 289 buffers in 194 nets for slew and took
setup from -126 ps to -31 ps (TNS -0.05 ns) on 1,075 endpoints, and left
FF hold at -8.1 ps to the eco stage. It saved its database after about
1 h 50 min with 64,165 cells at 92.5% utilization.

.. code-block:: text

   [INFO RSZ-0038] Inserted 289 buffers in 194 nets.
   [INFO RSZ-0094] Found 1075 endpoints with setup violations.
   groute: worst hold -8.1 ps, left to the eco stage (floor -30 ps)
   SS_setup_wns           -0.031 ns
   FF_hold_wns            -0.008 ns

4. Detailed route, fill and eco stage
=====================================

The detailed route on 8 threads left 30,858 markers after its first pass,
82 after its 11th and none after its 13th, in 58 min, with 1,413,173 um of
wire. The fill stage placed 375,661 filler cells and extracted the layout.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30858.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1413173 um.
   [INFO DRT-0267] cpu time = 06:16:09, elapsed time = 00:58:16, memory = 28250.25 (MB), peak = 29181.84 (MB)
   markers: 0 in all

On the extraction the eco stage read SS setup -176 ps and FF hold -8.7 ps,
against -31 ps and -8 ps on the global route's parasitics, and 908 slew and
capacitance misses. Its slew repair inserted 601 buffers in 661 nets.

.. code-block:: text

   SS_setup_wns           -0.176 ns
   FF_hold_wns            -0.009 ns
   eco: 908 slew and capacitance misses
   [INFO RSZ-0038] Inserted 601 buffers in 661 nets.

The stage reads its setup figure for the repair decision after it has
lifted the case analysis of the slew control ports, so it printed -1,359 ps
for paths that func mode holds constant. The repair itself runs with the
case analysis set again, so only the printed figure is wrong.

The setup repair ended at -50.1 ps (RSZ-0062, not every path repaired) and
the hold repair added 42 buffers. In all 938 cells were new or resized and
1,964 nets lost their wires. The incremental global route of those nets
took about 30 minutes and ended with congestion (GRT-0115). The detailed
route that followed left 32,031 markers after its first pass, about as many
as the route stage's first pass over every net (30,858).

.. code-block:: text

   eco: worst setup -50.1 ps after repair
   [INFO RSZ-0032] Inserted 42 hold buffers.
   eco: 938 new or resized cells, 1964 nets routed again
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO DRT-0199]   Number of violations = 32031.

The route then cleared every marker in its passes that followed, in
30 min on 8 threads, where t44's had stalled at 4,329. The stage's check
of the gaps beside the clock trunk's wide wires then found 130 gaps on M6
at 0.032 um and routed the 110 nets at them again.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:43:37, elapsed time = 00:30:03, memory = 15284.43 (MB), peak = 16557.50 (MB)
   markers: 0 in all
   eco: 130 gaps beside the trunk's wide wires after route round 1
   eco: 110 nets at the gaps routed again

An empty incremental global route on t49's routed database, run as a probe
beside the stage, left the guides of all 66,200 signal and clock nets as
they were, so the guides of unchanged nets are not what the eco stage's
route is given anew.

The second round found no gap and the stage saved its database. Its
extraction, and the final stage after it, then read setup far worse than
before the eco route. The final stage's threshold swaps began at
-1,205.9 ps and stopped at -854.0 ps (TNS -372.7 ns at SS, FF setup
-562 ps), with hold met and SLVT at 14.1%.

.. code-block:: text

   eco: 0 gaps beside the trunk's wide wires after route round 2
   eco: pass 0, 200 endpoints under 5 ps, worst -1205.9 ps, 390 cells swapped
   eco: pass 9, 200 endpoints under 5 ps, worst -854.0 ps, 0 cells swapped
   SS_setup_wns           -0.854 ns
   SS_setup_tns           -372.732 ns
   FF_setup_wns           -0.562 ns

The worst path runs from a spine register of bank 6 to its response queue
in the response merge. Its net leaves the spine for a placer buffer in the
north channel (122.9, 595.6 um) and comes back to the queue in the west
half of channel 3 (55 to 58 um, 454 um). The eco stage's slew repair split
it with a buffer, wire25928, in the spine beside row 3 (138.6, 533.8 um),
whose new net to an INVx1 at the queue spans 160 um of half perimeter but
loads the buffer with 160 fF, about 800 um of wire. The INVx1 behind it
then takes 1.41 ns at a 765 ps slew. The eco stage's setup repair had left
-50.1 ps before its route, so the route made the loss, and its incremental
global route, which counts every fixed wire as an obstruction and ended
with congestion, sent new nets such as this one round congested cells.
Other failing paths were not read. The clock at SS read 477.7 to 598.5 ps of insertion
with 120.8 ps of skew, over the 595 ps cap and the 100 ps skew limit.

.. code-block:: text

   wire25928/Y (BUFx2_ASAP7_75t_SL)   159.809 fF   390.971 ps slew   104.275 ps
   _3453_/Y (INVx1_ASAP7_75t_SL)        3.233 fF   764.708 ps slew  1411.915 ps
   clock: clk at SS, insertion 477.7 to 598.5 ps, skew 120.8 ps

5. IR drop
==========

The final layout was streamed to GDS with bank-21's GDS, and sign-off's
power and IR checks ran on it (``signoff run --only power,ir`` at 5c3dd9e,
not recorded), then ``make check-ir-scaled`` on sign-off's power of t49
and of bank-21. This is the first top with the bump array of the
specification, section 9.4, that either check has seen.

.. code-block:: text

   PASS  power        4 of 4 items passed, 205 s
   OPEN  ir           1 of 2 items passed, 435 s
           fail drop/VDD: 1.94 % (at most 1.8), 12.2 mV at clkbuf_0_clk_channel2_west20927 (72.954, 302.94)
   figures: power_mw=248.49
   IR-SCALED FAIL top: top VDD worst drop 15.300 mV, 2.429 % of 0.63 V at 1.25 times virus power, limit 2.25 %
   ir-scaled: sum VDD bank 0.481 % + top 2.425 % = 2.906 %, limit 3.00 %
   ir-scaled: sum VSS bank 0.410 % + top 2.079 % = 2.489 %, limit 3.00 %

VSS passes both checks. VDD misses the top's share by 0.14% at the virus
power, at a clock buffer in the west half of channel 2, and the map puts
the top's worst nodes along the channels between the strap pairs, not
over the banks. The solve of section 2 spread the top's power by cell area
over a placement without a clock tree, so it did not see the current of
the channels' clock buffers.

``make check-clock-figures`` on the same layout reads the block's
registers up to 611.2 ps from the top pin at SS, against the 595 ps cap,
with 59.2 ps of skew against 100 ps. Every bank and the top's own flops
pass the cap (596.2 to 611.2 ps, and 598.5 ps). The banks' mean register
arrival is 541.8 ps on the extraction, 80 ps under the global route's
figure of 622 ps, after the two bank delays.

.. code-block:: text

   level          corner registers    mean ps  insert ps    limit    skew ps  limit
   larawago_sf    SS         51087      541.8      611.2    595.0       59.2  100.0
     top flops    SS         12319      540.3      598.5    595.0       48.2  100.0
     u_bank3      SS          4846      548.1      611.2    595.0       45.2   80.0

6. Sign-off checks
==================

Sign-off ran its slack, electrical, routing, DRC and LVS checks on the
final layout (``--only slack,electrical,routing,drc,lvs`` at 4f4da0a, not
recorded), and ``make check-flat-timing`` ran with bank-21.

.. code-block:: text

   OPEN  electrical   1 of 13 items passed, 289 s
           fail slew/func/SS: 699 pins over; worst _3453_/A 3.227 ns (at most 0.32)
           fail capacitance/func/SS: 23 pins over; worst wire25928/Y 159.8 fF (at most 92.16)
   OPEN  slack        23 of 30 items passed, 291 s
           fail setup/func/SS: -0.85403 ns (at least 0) ... 1152 of 26314 endpoints miss, by 372.3 ns in all
           fail output_setup/func/SS: -0.14941 ns (at least 0), u_snoop_fanout.snp_data[261]$_DFFE_PP_/QN to snp3_data[21]
           fail hold/shift/FF: -0.002 ns (at least 0), req2_valid to g_link[2].u_link_in.u_buffer.write_ptr[1]$_SDFFE_PN0P_/D
   PASS  lvs          7 of 7 items passed, 477 s
   FAIL  routing      6 of 7 items passed, 607 s
   PASS  drc          3 of 3 items passed, 2542 s
           note: the deck ran on 354 of the die's 1769 windows; --seed draws others
           fail pending/*: nothing fails under the pending row larawago_sf:routing: remove the row
   FLAT-TIMING FAIL: FF func hold WNS -0.1 ps at g_spine[7].u_spine.snp_data_out[2]$_DFFE_PP_/D
   FLAT-TIMING FAIL: FF shift hold WNS -1.9 ps at g_link[2].u_link_in.u_buffer.write_ptr[1]$_SDFFE_PN0P_/D

The routing check found nothing under t39's pending row of spacing markers
beside the trunk, so the row was removed. The slew and capacitance misses
sit behind the eco stage's new buffers, as the worst setup path does.

7. Not run
==========

Sign-off of the top as a whole was not run on t49 (only the checks named
above), and t50 was stopped after its global route stage. The
solved drops in section 2 are estimates from a solve outside sign-off.
