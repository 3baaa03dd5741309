.. ===========================================================================
.. larawago_sf_t37.rst : run t37 from eco stage to sign-off
.. ===========================================================================

====================================
Run t37: eco, final stage, sign-off
====================================

1. Run
======

Run t37 is the first top of the new power grid and clock trunk taken to GDS
and a full sign-off run. Its global route and detailed route are described
in runs/larawago_sf_groute.rst, section 4.1. The eco stage was started
again from its filled database with the flow of 266682a, then the final
stage and the GDS followed, all by hand with the stage commands on 8
OpenROAD threads. ``signoff run signoff/larawago_sf.toml`` then ran on the
result with the bank-13 views and layout. The table below gives the
stages.

==========  =================================================  ==========
Stage       Work                                               Run time
==========  =================================================  ==========
eco         slew and hold repair on the extraction, reroute    61 min
final       threshold swaps, netlist, DEF, reports             2 min
GDS         the kit's cell layouts and the bank-13 GDS         1 min
sign-off    every check, DRC on 354 of 1,769 windows           52 min
==========  =================================================  ==========

2. Eco stage
============

The extraction gave SS -221 ps (TNS -103.9 ns) and FF hold -8.3 ps, with
409 slew and capacitance misses, 152 of them left after repair. The reroute
met DRT-1231 on the same pin as before, took up the wires of 431 nets
within 2 um of it and routed again. That second route stopped improving
after its sixth pass::

    Number of violations = 4629.
    Number of violations = 469.
    Number of violations = 329.
    Number of violations = 181.
    Number of violations = 168.
    ... 168 in every pass up to the 64th
    markers: Lef58CutSpacingTable V6    (90 in all of that kind)
    markers: Short M2 15, M3 14

The stage did not fail on the 168 markers, since no stage of the flow fails
on markers and sign-off judges the routing. The stage now takes up the
wires of every net that a marker names and routes again, at most twice. A
probe of that round on t37's eco database (66 nets, 4 threads) cleared
them::

    Number of violations = 2275.
    Number of violations = 166.
    Number of violations = 78.
    Number of violations = 22.
    Number of violations = 2.
    Number of violations = 0.

3. Final stage
==============

The threshold swaps brought setup from -213.6 ps to -133.1 ps in three
passes and then stopped improving (1,586 swaps, SLVT 16.5% of 53,990
cells). The figures of the final stage are listed below.

=================  ===========  ===========
Figure             SS           FF
=================  ===========  ===========
setup WNS          -133.1 ps    +62 ps
setup TNS          -7.11 ns     0
hold WNS           +13 ps       +2 ps
=================  ===========  ===========

The worst path is bank 6's ``scan_out[1]`` to the south pin ``scan_out[25]``
(412 ps from the bank's clock pin to its port, then 450 ps of wire and
buffers over about 500 um).

4. Input paths
==============

At the extraction, 1,139 of the 1,192 failing endpoints were link buffer
registers behind ``reqL_data``. Their paths carried five to nine hold
buffers each, for example::

    req3_data[3] (in)
    hold17104/Y  hold17105/Y  hold17126/Y  hold22216/Y  hold22379/Y
    hold22449/Y  hold17137/Y  hold17110/Y     (BUFx2, 30 to 50 ps each)
    g_link[3].u_link_in.head_request[5]/D     slack -143.3 ps

On the final layout the same cones hold far more hold slack than they need.
``g_link[0].u_link_in.u_buffer.entry[2][61]`` reads -115 ps of setup and
+146 ps of hold. The input budgets count from the register nearest the mean
clock arrival, which the SDC picks as it is read, and every stage read it
before any parasitics were set. A probe on the final layout picked a
register 17 ps earlier once the SPEF was read first (SS -152.8 ps, TNS
-4.33 ns, against -133.1 ps and -7.11 ns). How far the global route's
choice sat from the mean was not measured. Since 4868878 the top reads its
SDC on the stage's SPEF or placement estimate once the tree stands.

The extracted clock arrivals of the registers on port paths showed two
populations inside each group. Free registers (link heads, counts, write
pointers, credits) arrived at 461 to 470 ps and the registers behind clock
gates at 500 to 535 ps, against a mean of 509 ps at sign-off. The leaf
balance of fa9392b, which delays the early drivers of each group, is back
in the clock stage (294e2d6).

5. Sign-off
===========

Sign-off gave SIGNOFF FAIL with 21 checks passed and the results below.
IR drop and DRC pass at the top for the first time, with the new grid, so
their pending rows go. Hold is met at every corner in both modes.

==============  ===========  ========================================================
Check           Result       Cause
==============  ===========  ========================================================
slack           open         setup SS -110.1 ps (126 endpoints, TNS -3.90 ns) on input
                             paths, output setup SS -153.1 ps at ``scan_out[25]``
clocks          open         port skew 54.2 ps against 47.15 ps (64 of 2,948
                             registers), the free registers of section 4
electrical      open         211 slew misses in each mode on the nets of ``scan_en``
                             and ``test_mode``, worst 3.04 ns
routing         fail         19 spacing markers on M6 and M7 beside the trunk nets
                             ``clk_h_low_out`` and ``clk_middle_out``
gatesim         fail         ``+test=latency`` on the final netlist, section 6
rtl             open         56 compare points rest on random simulation and 8
                             outputs differ in cycle 0; t33's synthesis predates
                             0c4f68d
ir              fail         passes (1.75% against 1.8%); top-28's pending row must go
drc             fail         passes (no violation; 327,472 markers in 17 rules that
                             stock blocks break too); top-28's pending row must go
record          fail         the run was not recorded, and its figures differ from
                             top-28's
==============  ===========  ========================================================

The slew misses of the test controls come from nets that the func mode
holds constant, so that no repair of the flow touches them. The clock
stage now repairs them with the case analysis lifted (865177a), which took
the 71 misses of t37's clock database on the placement estimate to none.

6. Test mode on the final netlist
=================================

The test-mode phase of ``+test=latency`` sends 24 top register reads with
``test_mode`` high. On the synthesized netlist and the RTL they are
answered, while the final netlist answered with messages that name no open
request::

    BENCH FAIL cycle 1743: link 3: response 0000000004018567 for core 22
    txn 194, which has no open request

The flow's scan stage puts every clock gate on the test enable, so in test
mode each register behind a gate takes its data input on every edge of
``scan_clk``, and the queues' payloads are overwritten. The synthesized
netlist's gates still have their test input tied low, and the RTL keeps its
enables. The specification did not say what the block does in test mode.
The Larawago-SF interface now states it (section 6.5): the block keeps no
functional state there and its messages have no defined content. The bench
still sends the reads, so that the outputs move for its check on the
falling edge of ``scan_clk``, and no longer judges the answers.

7. Own checks
=============

The project's own checks ran on t37 with bank-13 (``make check-ir-scaled
check-clock-figures check-flat-timing`` in t37's checkout). Their results
are listed below.

=====================  ======  ============================================================
Check                  Result  Figures
=====================  ======  ============================================================
check-ir-scaled        pass    top VDD 2.135%, VSS 2.192% (2.25%); summed with the bank
                               2.616% and 2.602% (3%)
check-clock-figures    pass    570.7 ps at most from the top pin at SS (595 ps); block
                               skew 80.9 ps at SS, 70.4 ps at TT, 66.7 ps at FF (100 ps)
check-flat-timing      fail    func SS setup -134.9 ps at ``scan_out[25]``, TNS -4.60 ns;
                               hold met in both modes (FF +0.1 ps)
=====================  ======  ============================================================

8. Failed or not checked
========================

- t37 ran by hand from t33's clock database, so ``make`` would build it
  again from synthesis, and the fixes of this record are not in it.
- The eco route left 168 router markers. The round that cleared them ran
  as a probe on the eco database, and its layout was not taken further.
- The cause of the spacing markers beside the trunk was not found.
