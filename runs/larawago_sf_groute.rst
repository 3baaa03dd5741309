.. ===========================================================================
.. larawago_sf_groute.rst : top global route convergence, runs t29 to t35
.. ===========================================================================

========================================
Larawago-SF top global route, t29 to t35
========================================

1. Run t29
==========

Run t29 (``make top-groute`` at d88bca5, calibrated layer RC, bank-11
views) had not reached zero overflow after 47 of its 50 rip-up iterations
in 155 minutes, where top-28 needed 19 in 37 minutes. The router prints no
overflow between iterations, so two probes routed t29's clock database
again for 12 iterations each, one with the kit's layer RC and one with the
calibrated figures. Both ran at the same pace, since the router's
resistance weighting reads the technology's resistance, not the layer RC
of the estimates. After 12 iterations 108 edges overflowed by one, as the
router's own table shows::

    M3   0 /  1 / 27     M5   0 /  1 / 11     M6   2 /  0 / 51
    M4   1 /  0 /  2     M7   0 /  1 / 17     Total  3 / 3 / 108

Every one of them lay within 20 um of the spine, 87 over the banks' pin
edges (capacity 3 or 26 to 27, one over) and 16 at zero capacity in the
pin strips, where a pin's global cell lies in the bank's obstruction. The
probe with the kit's RC also showed the router dropping a clock net's
wider rule after 11 of 12 iterations and starting its iterations again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_spine116527

A probe on run t31's clock database did the same after 7 of 8 iterations,
for the trunk's ``clk_middle`` net and then for a group tree's root net.
With 50 iterations this restart would come after 49, once for each net
under a wider rule.

2. Changes and the runs that followed
=====================================

The trunk's wide rule is now assigned just before detailed routing, and the
group trees get no wider rule (``-apply_ndr none``), so the global router
sees no rule that it could drop. A region adjustment of a tenth was also
tried in the band of the spine (runs t31 to t34). It was wrong: on the
zero-capacity edges of the pin strips it underflowed the capacity, and the
router then counted a hundred times the resources on M2 to M6::

    [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65523
    M2   Horizontal   869982   125599059   -14336.97%

Runs t31 to t33 crawled through their iterations at up to 5 minutes each
and were stopped. Run t34, which stopped after 25 iterations, ended with
5,669 overflowing edges and failed the stage. The region adjustment was
taken out, and the router now stops after 25 iterations and leaves up to
200 overflowing edges to the detailed router, which must end with no
marker. The runs are listed in the table below.

=====  =================================  ===============================================
Run    Set-up                             Global route
=====  =================================  ===============================================
t29    d88bca5, bank-11 views              47 of 50 iterations in 155 min, stopped
t31    ac54f04, bank-10 views, region      18 iterations in 33 min, stopped
       adjustment, trunk rule in routing
t32    88f8a03, bank-13 views, as t31      20 iterations in 54 min, stopped
t33    2e0f406, bank-13 views, region      31 iterations in 75 min, stopped
       adjustment, no rule in routing
t34    9694c0f on t33's clock database,    25 iterations, 5,669 overflowing edges, failed
       25 iterations, 200 accepted
t35    7e66426 on t33's clock database,    see section 3
       no region adjustment
=====  =================================  ===============================================

3. Run t35
==========

Run t35 took t33's clock database (bank-13 views, flow of 2e0f406) through
the global route stage by hand with the region adjustment taken out
(7e66426). The router counted the usual resources again and reached zero
overflow after 23 of its 25 iterations, in about 38 minutes, without a
dropped rule::

    M2  623162  ...  Total  7361259  2097806  28.50%  0 / 0 / 0
    groute: overflow 0 (at most 200 accepted)
    groute: 0 nets lost their non-default rule

The stage then stopped in the balance's search for each group's
registers, on the unconnected outputs of the tree builder's dummy load
buffers. That was fixed (d84381e), and the stage ran again to the same
route. On the global route's parasitics, before any repair, setup read -124 ps at
SS (TNS -3.76 ns) and hold -49 ps at FF (TNS -67.4 ns). Run t29's global
route estimated -216 ps (TNS -39.2 ns) for top-28's layout with the same
layer figures.

The balance that followed found the eight channel groups 24 to 33 ps late
against the banks' mean of 548.7 ps, with no delay buffer to take out, and
delayed the banks at the taps. Inserting the first of those buffers stopped
the stage with signal 8 in the placer's macro check (``pointOffMacro``),
before any legalization in the stage. The stage now legalizes once before
the balance (e79bde1), and the global route stage was started again on the
same clock database. It reached the same route and the same balance, and
then spent over 20 minutes at full load in that first insertion, after
which it was stopped. A test on the clock database, with placement
estimates, inserted the bank delay buffers without the error, with and
without the legalization, so the cause is not found. The balance now places
its delay buffers by script and legalizes them with the next detailed
placement (39c4e75). On the clock database with placement estimates that
inserted the four bank delays and the groups' steps without error, and the
global route stage of t35 was started a fourth time. It reached the same
route, inserted the bank delays and legalized them (16.4 um of total
displacement), and balanced every group within the window in three steps
(the banks' mean register arrival 591.9 ps, the groups 558.8 to 604.6 ps
before the last step), each incremental global route taking 10 to 20
minutes. After the balance the stage read::

    SS_setup_wns  -0.131 ns   SS_setup_tns  -6.227 ns
    FF_hold_wns   -0.042 ns   FF_hold_tns  -43.243 ns

The legalization put ahead of the balance in e79bde1 was dropped again in
8c52255, since the script's own placement made it moot. The repair that
follows then stopped at once::

    [ERROR EST-0104] inconsistent parasitics state

The cause was then traced. Every edit of the database by script (a new
instance, a connection, the supply connections of ``global_connect``) puts
the edited nets on the estimator's list of invalid parasitics. The
placement estimate clears that list when it is made, but the global
route's estimate does not, and the next resizer command refuses to start
with entries on it. A probe on bank-13's global route database reproduced
it: three delay buffers inserted the same way, then a global route
estimate, and ``repair_design`` stopped with EST-0104; with a placement
estimate made ahead of the global route's one it ran and repaired. The
stage now makes both estimates in that order after the balance (cc97cb6).

4. Run t36
==========

Run t36 was the first top of the current flow built by ``make top-final``
(bank-13's views). Its global route did not repeat t35's, though both
start from the same placement. The clock stage of t36 places the group
delay buffers by script (39c4e75), where t33's used the resizer's
insertion, and from there the repair after the tree took a different
course (2,648 hold buffers against 2,170, and 261 fewer nets in all). The
router then ended its 25 iterations with overflow and far more wire, with
the leaf balance (fa9392b) and without it (05eaf32) alike, as the table
below shows. The trunk's arrivals on the leaf attempt's route (a probe
that saved the database) show where the time went: 66 ps from the entry
buffer to the spine's foot, 100 ps up the spine to its middle and 140 ps
out to the lower H buffer, against 27, 33 and 53 ps of wire on top-28's
extracted trunk.

=================  ==========  ========  =========  ===========  ========
Clock database     Iterations  Overflow  Wire (um)  Banks' mean  SS setup
=================  ==========  ========  =========  ===========  ========
t33's (t35)        23          0         1,332,238  548.7 ps     -124 ps
t36, leaf balance  25          4         1,458,391  646.2 ps     -847 ps
t36, without       25          3         1,452,491  718.8 ps     -743 ps
=================  ==========  ========  =========  ===========  ========

The router's result thus turns on small changes of the netlist, and t35's
convergence in 23 iterations was not a margin. Both t36 attempts were
stopped in the balance. Run t37 takes t33's clock database again, by hand,
through the current flow's stages from global route on, so that the other
fixes get a routed top while the router's sensitivity is open.

4.0 More iterations
-------------------

A probe then routed t36b's clock database (the current flow's own, without
the leaf balance) with the same options but a stop after 50 iterations. It
converged after 28, in 53 minutes, to t35's figures::

    Total          7361277       2103803           28.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1336411 um
    PROBE banks 551.6 (bank clock pins 383.7 to 391.2 ps)

So the stop after 25 iterations, not the clock stage, gave t36's and t36b's
routes: the router left 3 or 4 edges and a far worse route when it was cut
off. The stop is now 50 (setup of the top). Run t38, built by ``make
top-final`` with it, then converged after 22 iterations (1,329,515 um, SS
-125 ps and FF hold -61 ps before repair, banks 551.5 ps), so the same flow
also reaches different routes from run to run. The leaf balance has not been
routed with the new stop.

4.1 Run t37
-----------

Run t37 ran the current flow's global route stage by hand on t33's clock
database. The route repeated t35's exactly (0 overflow after 23 iterations,
SS -124 ps), and the balance repeated t35's fourth attempt (banks delayed
once, every group within 16 ps of 591.9 ps). With the placement estimate
made ahead of the global route's one, the repair then ran::

    [INFO RSZ-0034] Found 293 slew violations.
    [INFO RSZ-0038] Inserted 507 buffers in 293 nets.
        final |  26 | 442 | 48 | 0 | 69 | +0.0% | -130.005 | -127214.3 | -1100.1 | 33 | scan_out[28]
    [INFO RSZ-0046] Found 2434 endpoints with hold violations.

The worst setup endpoint left is the output scan_out[28], which bank 7's
scan chain reaches over about 600 um to the south edge (top-28's sign-off
read -76.6 ps there). The hold repair at FF (-42 ps, TNS -43.9 ns, against
-9.6 ps on 1,629 endpoints in top-28) took about an hour and inserted 290
buffers, and the stage closed at 2 h 48 min with::

    SS_setup_wns  -0.130 ns   SS_setup_tns  -31.956 ns
    FF_hold_wns   -0.008 ns   FF_hold_tns    -0.122 ns

The setup TNS rose from -1.1 ns after the repair to -32.0 ns after the
legalization and incremental route that close the stage, which was not
looked into.

The detailed router then finished in 46 minutes (peak 26 GB) with no
marker, the first routed top of the new grid and trunk. On the extracted
layout at the start of the eco stage the top read::

    SS_setup_wns  -0.221 ns   SS_setup_tns  -103.868 ns
    FF_hold_wns   -0.008 ns   FF_hold_tns     -0.030 ns
    eco: 409 slew and capacitance misses
    eco: 152 slew and capacitance misses after repair

The eco stage repaired slew and 19 hold endpoints (23 buffers) and its
reroute then stopped with DRT-1231 on the SE pin of a link buffer flop. The
retry took up no wire, because it looked for the instance under its name
without the escapes of its brackets, and the database holds the escaped
name; a test on t37's filled database found the escaped name and not the
other. The retry now tries the escaped name first and fails the stage if it
finds neither (266682a), and t37's eco stage was started again with it.
It met the same DRT-1231 on the same pin, and the retry then took up the
wires of 431 nets within 2 um of it and routed again; that second attempt
was stopped when the session ended, so t37 has no final stage yet.

4.2 Run t39
-----------

Run t39 is the flow's own top, built by ``make top-views top-gds`` at
865177a with the bank-14 views. It carries the fixes that run t37's
sign-off called for (runs/larawago_sf_t37.rst): the scan pins of the banks
in rows 1 to 3 on the west edge, the leaf balance in the clock stage, the
test control nets repaired with their case analysis lifted, and the SDC
read on the stage's parasitics once the tree stands. The global route
converged after 28 iterations in 52 minutes (0 overflow, 1,318,486 um). The
table below compares the stage with run t37's, which read its SDC before
any parasitics.

=============================  ===================  ===================
Global route stage             t37                  t39
=============================  ===================  ===================
before repair, SS setup        -124 ps              -94 ps
before repair, FF hold         -42 ps               -6 ps
hold endpoints found           2,434                388
hold buffers                   290                  2
end of stage, SS setup         -130 ps (-32.0 ns)   -70 ps (-0.49 ns)
end of stage, FF hold          -8 ps                +9 ps
stage time                     2 h 48 min           2 h 0 min
=============================  ===================  ===================

The worst setup path left is inside the snoop response router
(``u_srp_route`` read pointer), which placement already showed at -21 ps
with ideal clocks.

5. Failed or not checked
========================

- No run of the current flow has passed its global route stage, so neither
  repair at global route nor detailed routing has been seen with the new
  grid and trunk. The cause of the router's sensitivity (t36) is not found:
  no congestion map of the t36 routes has been read, and routing the trunk
  first or on reserved tracks has not been tried.
- The bounded overflow of 200 edges has not been needed by t35.
- Runs t34 and t35 ran stages by hand from t33's clock database, so their
  stage signatures do not match the current flow, and ``make`` would build
  them again from synthesis.

