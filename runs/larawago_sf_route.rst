.. ===========================================================================
.. larawago_sf_route.rst : top from global route to GDS and sign-off
.. ===========================================================================

===================================
larawago_sf detailed route and GDS
===================================

1. Run
======

Run top-28 is the first top taken through detailed routing, fill,
extraction, hold repair, GDS and a full sign-off run. It started from the
global-route database of top-28 (runs/larawago_sf_congestion.rst, section
12), whose clock database came from ``make top-route`` at 0654a26 with the
bank-10 views. Every stage after it ran by hand with the stage commands of
the flow at c937b03, on 8 OpenROAD threads. The table below gives the
stages and their run times.

==========  ==============================================  ==========
Stage       Work                                            Run time
==========  ==============================================  ==========
route       detailed route, 44 passes                       85 min
filled      434,542 fill cells, extraction                  3 min
eco         hold repair on the extraction, reroute          70 min, failed
final       threshold swaps, netlist, DEF, reports          4 min
GDS         the kit's cell layouts and the bank-10 GDS      17 s
==========  ==============================================  ==========

2. Detailed route
=================

The router ended with no marker. Most of its work went into the first four
passes, and the last hundred markers took forty more short passes.

.. code-block:: text

   Number of violations = 24863.
   Number of violations = 3691.
   Number of violations = 2571.
   Number of violations = 246.
   ...
   Number of violations = 0.
   elapsed time = 01:25:24, memory = 23612.71 (MB), peak = 27732.49 (MB)

The wire by layer shows the resistance weighting of the global route, with
most long wire on M7 and M6.

=====  ===========
Layer  Wire (um)
=====  ===========
M2     85,080
M3     118,700
M4     130,502
M5     76,207
M6     215,933
M7     571,231
=====  ===========

3. Timing after extraction
==========================

Extraction of the filled top read much worse setup than the global route
had estimated. The table below compares the two on the same netlist.

===========  =====================  =====================
Figure       Global route (top-28)  Extracted (filled)
===========  =====================  =====================
SS setup     -17 ps                 -204 ps
SS TNS       -0.098 ns              -22.6 ns
SS hold      +17 ps                 -5 ps
FF setup     +169 ps                +49 ps
FF hold      -1 ps                  -27 ps (TNS -1.3 ns)
===========  =====================  =====================

The worst path runs from a snoop target register in channel 1 west to the
snoop data registers at the east edge (``u_snoop_fanout.snp_data[220]``).
Two effects add up on it.

- The long nets on the path carry about 1.7 times the capacitance that the
  estimate gave them. The register output net (140 um of M7) read 23.5 fF
  on the global route and 40.0 fF extracted, and the last inverter's net
  22.3 fF against 38.7 fF.
- The launch clock arrives 45 ps later than estimated (646.8 against
  601.9 ps) and the capture clock 13 ps later, because the trunk's nets
  (``clk_middle``, ``clk_h_low``) read 20 to 30% more capacitance.

To find the cause, the routed DEF and the extraction were compared net by
net by a probe script that was run by hand and not kept. Over nets that run
at least 50 um and mostly on one layer, the medians were as follows.

=====  ====================  ====================  =====================
Layer  Resistance (ohm/um)   Capacitance (fF/um)   Kit figure (R, C)
=====  ====================  ====================  =====================
M4     24.8                  0.199 (fit)           20.3, 0.189
M5     22.3                  0.193 (fit)           19.3, 0.172
M6     17.5                  0.235                 11.9, 0.176
M7     14.6                  0.180 (p90 0.251)     12.5, 0.147
=====  ====================  ====================  =====================

M4 and M5 capacitance are a least-squares fit over 7,766 nets, and the rest
are medians. The kit's figures come from the platform's correlation on small
blocks, whose nets are short. On the top the link nets run in dense bundles
on M6 and M7, so coupling raises their capacitance. With these figures set
on the global-route database of top-28, its estimate read SS -216 ps (TNS
-39.2 ns) and FF hold -27.6 ps, against -204 ps (TNS -22.6 ns) and -26.9 ps
extracted. With the capacitances alone it read -74 ps (TNS -17.5 ns). The
top's flow now takes these figures (section 7).

4. Hold repair on the extraction
================================

The eco stage found 236 hold endpoints under its 5 ps margin at FF. The
resizer inserted 329 hold buffers in 17 minutes and reached +5.05 ps on its
own parasitics, and 628 nets lost their wires. The incremental global route
passed, and the detailed route fell from 3,706 markers to 423 in two passes
(about 20 minutes each at 21 GB). In its third pass it stopped.

.. code-block:: text

   [ERROR DRT-1231] Pin g_link\[0\].u_link_in.u_buffer.entry\[2\]\[53\]$_DFFE_PP_/SI
   does not have access point

The stage saved nothing, as it should on an error. The hold repair was not
run again. The final stage ran instead on the filled database, copied by
hand as the eco stage's output, so the top's hold misses at FF stand in its
results (section 6). Whether the router fails on a pin next to a new buffer
or on one whose wires were kept has not been found.

5. Final stage
==============

The final stage's threshold ECO swapped 1,164 cells one flavor faster on
paths under 5 ps of setup, in 12 passes. The routing stays as it is, since
the flavors share footprint and pins.

=========  ===================  ===================
Figure     Filled (extracted)   Final (extracted)
=========  ===================  ===================
SS setup   -204 ps              -96 ps
SS TNS     -22.6 ns             -1.6 ns
FF setup   +49 ps               +56 ps
SS hold    -5 ps                -5 ps
FF hold    -27 ps               -27 ps
=========  ===================  ===================

After the last pass 54 endpoints stayed under 5 ps, most of them in the
snoop fan-out and the snoop response routing. Why the later passes swapped
only a few cells each was not looked into.

The stage counted the 434,542 fill cells as cells, so the SLVT cap of its
ECO was 25% of 486,000 instances. The summaries now count fill apart
(e199c1b). By the project's own count the top has 15.7% SLVT cells, under
the limit of 25%.

6. Sign-off
===========

``signoff run signoff/larawago_sf.toml`` ran twice on the final database,
with the bank-10 views and layout. The first run (46 minutes, 8 jobs) failed
rtl, structure, ir, drc, lvs, slack, clocks, electrical and record. Its LVS
found the four east banks out of place, since the GDS stream had drawn every
flipped bank over its west neighbour, and its DRC then counted 172,895
markers in the overlap. After the stream fix (9c19225) and the reserved-bit
entries of the structure check (2c46c9b), the second run, with ``--record``,
gave the verdict below and wrote the top's rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL larawago_sf (not signed off): 23 passed; failed: rtl, ir,
   drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   faults, record

The misses are given in the table below.

==========  ========================================================  =====================
Check       Sign-off's line                                           Cause, fix
==========  ========================================================  =====================
slack       setup func SS -95.5 ps, 66 of 24,405 endpoints, TNS       section 3; layer RC
            -1.53 ns; hold func FF -26.9 ps, 129 endpoints; hold      calibration (d88bca5)
            func TT -16.4 ps; output hold FF -6.9 ps (snp2_valid)
clocks      port skew 77.8 ps at SS against 47.15 ps, 18 of 2,948    not yet fixed
            port registers over (``snp_valid[2]`` at 538.9 ps, mean
            616.7 ps)
electrical  slew at 3,249 pins at SS, worst 8.27 ns at an SE pin of    enable trees built by
            a clock gate copy; 1,965 of the pins are SE pins           place (556a5c0)
ir          VDD 3.90% (24.6 mV), VSS 4.55% (28.7 mV) against the      not yet fixed
            top's share of 1.8%
drc         V6.S.1-2-3: 45,963 markers in the grid's M6 to M7 vias   not yet fixed; the
            in the channels (sign-off suggests a wider -cut_pitch)    M2 to M7 connect has
                                                                      no -cut_pitch
rtl         1,408 of 11,312 registers not matched to the RTL           ``synth -nordff``
                                                                      (0c4f68d)
==========  ========================================================  =====================

Passed were lock, size, placement, crossings, equiv, design, grid, coverage,
bench, macros, parasitics, corners, power, gatesim, routing, lvs, structure,
exceptions, constrained, sdc, mutants, levels and goals. Sign-off counts
51,448 placed cells, 91.5% of the core in cells, taps and banks, 1.198 m of
wire, 241.6 mW at SS under the virus (216.9 mW of it the banks' SRAMs), no
router marker and DRC over 354 of the die's 1,769 windows.

6.1 The project's own checks
----------------------------

Each check below ran on the top-28 final netlist, SPEF and database with
the bank-10 netlist and SPEF, and each bad case was reported as expected.

======================  ======  ===================================================
Check                   Result  Figures
======================  ======  ===================================================
check-flat-timing       FAIL    func SS setup -215.1 ps (TNS -2.95 ns) at the SI pin
                                of ``u_bank5/queues.broadcast_line[27]``; func FF hold
                                -26.9 ps; shift FF hold -28.6 ps
check-clock-figures     FAIL    top flops SS insertion 713.5 ps (cap 595), block skew
                                143.9 ps SS, 139.1 TT, 136.6 FF (limit 100); banks
                                from the top pin 632 to 695 ps at SS; bank alone
                                215.4 ps, skew 41.3 ps; top SLVT 15.7%; channels
                                10.8 to 11.988 um
top-scan-sim            PASS    every chain of the top and the eight banks flushes
check-ir-scaled         FAIL    top VDD 3.75%, VSS 2.76% at 1.25 times the virus
                                power (share 2.25%); bank VDD 0.40%, VSS 0.44%
                                (share 0.75%)
======================  ======  ===================================================

The flat setup miss ends at a scan input inside a bank. The top's sign-off
sees the bank as a timing view and reports no such endpoint. The path was
not looked into.

7. Next run
===========

The following flow changes were made from this run. None of them has yet
been through a top run to the end.

- Layer RC of M4 to M7 from this extraction (section 3), so that placement,
  the tree and global-route repair see the real loads (d88bca5).
- Read-address registers kept out of inferred memory read ports, for the
  rtl check (0c4f68d). The top's synthesis then has 11,283 flops and no
  unnamed one.
- Test and scan enable trees built again by place after the gate split, for
  the SE slew (556a5c0). The clock stage with it was tried on the stitched
  top of 0654a26 and ended at -2 ps setup.
- GDS with the flipped banks placed from the DEF (9c19225), and the
  reserved port bits listed for the structure check (2c46c9b).
- Fill counted apart from cells in the stage summaries (e199c1b).

Run t29 started ``make top-groute`` with the calibrated RC and the bank-11
views in a build folder of its own. It placed at -40 ps (top-22: +7 ps with
the kit's figures) and ended its clock stage at -67 ps with insertion 375.1
to 659.2 ps at SS and 51,628 cells. Its global route had not reached zero
overflow after 47 of its 50 rip-up iterations in 2 hours 35 minutes, the
later iterations taking over 15 minutes each, and it was stopped (top-24:
zero overflow after 19 iterations in 24 minutes). The router did not print
the overflow of each iteration, so how far it was from zero is not known.

8. Failed or not checked
========================

- Every stage of this run after the global route was started by hand with
  the flow's stage commands, on a global-route database whose clock stage
  ``make`` had built at 0654a26. No ``make`` run of the top has reached
  detailed routing.
- The eco stage failed with DRT-1231 (section 4), so the hold misses at FF
  stand. The final stage ran on the filled database copied as eco.
- The layer RC figures are medians of a probe script that was not kept; the
  M7 bundles reach 0.251 fF/um at the 90th percentile, so paths on the
  densest bundles stay underestimated.
- The top's clock misses its cap and skew limit, and the trunk has no
  double-width rule. The delay chains that balance the channel groups were
  set on estimated parasitics and moved by 30 ps on the extraction.
- The IR drop of the top is over its share, and the DRC misses in the
  grid's V6 vias have no fix yet.
- Sign-off's DRC ran on 354 of 1,769 windows, and the rest were not drawn.
- The top's sign-off used the bank-10 views and layout. The bank built by
  ``make`` with the synthesis fix (bank-12) fails sign-off on slew, so the
  next top run has no signed-off bank built by the current flow yet
  (runs/lsf_bank_route.rst, section 11).
- Run t29's global route was stopped without a result (section 7). Whether
  the calibrated RC, the bank-11 views or the new placement caused the
  slow convergence has not been found.
