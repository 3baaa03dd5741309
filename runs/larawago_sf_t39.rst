.. ===========================================================================
.. larawago_sf_t39.rst : run t39, the make-built top after run t37's fixes
.. ===========================================================================

=====================================
Run t39: the make-built top after t37
=====================================

1. Run
======

Run t39 is ``make top-views top-gds`` at 865177a with the bank-14 views,
on 8 OpenROAD threads. It is the first top that ``make`` took from
synthesis through detailed routing with the current grid and trunk. It
carries the fixes that run t37's sign-off called for
(runs/larawago_sf_t37.rst), listed in the table below.

=======  =================================================================
Commit   Change
=======  =================================================================
294e2d6  scan pins of the banks in rows 1 to 3 on the west edge; leaf
         balance back in the clock stage
4868878  the SDC read on the stage's SPEF or placement estimate once the
         tree stands, so that the port budgets' reference register sits at
         the mean under the timing that repairs against it
865177a  the nets of ``scan_en`` and ``test_mode`` repaired with their case
         analysis lifted
=======  =================================================================

The eco stage's reroute of the nets named by markers (5d7e796) came after
865177a and is not in this run.

2. Stages
=========

The clock stage placed 113 leaf delay buffers, repaired the test control
nets with 259 buffers in 115 nets on the placement estimate, and ended at
SS +1 ps and FF hold +8 ps. The global route is described in
runs/larawago_sf_groute.rst, section 4.2. The table below compares the
stages after it with run t37's.

===============================  =====================  =====================
Figure                           t37                    t39
===============================  =====================  =====================
global route stage, SS setup     -130 ps (-32.0 ns)     -70 ps (-0.49 ns)
global route stage, FF hold      -8 ps                  +9 ps
detailed route                   46 min, 0 markers      45 min, 0 markers
extracted, SS setup              -221 ps (-103.9 ns)    -34 ps (-0.20 ns)
extracted, FF hold               -8.3 ps                -6.2 ps
slew and capacitance misses      409, 152 after repair  239, 59 after repair
===============================  =====================  =====================

The input paths, which made up 1,139 of t37's 1,192 failing endpoints at
the extraction, no longer lead. With the SDC's reference register chosen on
the parasitics, the global route's hold repair found 388 endpoints under
its margin instead of 2,434 and inserted 2 buffers instead of 290.

The eco stage repaired slew and hold (164 new or resized cells, 325 nets
routed again), and its reroute met DRT-1231 at the SE pin of a response
queue register::

    [ERROR DRT-1231] Pin u_rsp_merge.g_bank\[3\].u_queue.entry\[2\]\[38\]$_DFFE_PP_/SE
    does not have access point
    eco: route attempt 1 stopped at ..., 164 nets near it routed again

The second attempt stopped improving after its ninth pass, as t37's had::

    Number of violations = 3831.
    Number of violations = 546.
    Number of violations = 382.
    Number of violations = 270.
    Number of violations = 254.
    ... 253 from the 22nd pass to the 64th
    markers: Lef58CutSpacingTable V6    148
    markers: Short M2 18, M3 12, M6 8

The marker reroute of 5d7e796, which cleared t37's 168 markers, came after
865177a. It was started by hand on a copy of t39's eco database.

3. Final stage
==============

The threshold swaps took setup from -36.0 ps to +0.1 ps in three passes
(111 swaps, SLVT 15.5% of 52,318 cells). The final stage's figures are
listed below.

=================  ===========  ===========
Figure             SS           FF
=================  ===========  ===========
setup WNS          0.0 ps       +128 ps
setup TNS          0            0
hold WNS           +9 ps        +4 ps
=================  ===========  ===========

``make top-gds`` then began to rebuild the bank, because 4868878 had
changed a flow file that the bank's stages read, although the bank's own
order of reading is the same. It was stopped in the bank's placement, after
it had rewritten the floorplan, macro, grid and scan databases of the
bank-14 folder. The bank's final databases, GDS and views were not touched,
and the top's GDS was streamed by hand with the same command and the
bank-14 GDS. Sign-off then started on t39 with the configuration and bench
of fd88ba0.

4. Sign-off
===========

``signoff run signoff/larawago_sf.toml`` ran on t39 with the configuration
and bench of fd88ba0 (52 min) and gave SIGNOFF FAIL with 23 checks passed.
Slack, clocks, gatesim, IR drop and DRC improved on t37 as listed below.

==============  ====================================  ====================================
Check           t37                                   t39
==============  ====================================  ====================================
setup, func SS  -153.0 ps (scan_out[25]); inputs      -0.8 ps at one input endpoint
                -110.1 ps on 126 endpoints
setup, func TT  -11.5 ps                              +83.5 ps
hold            +12.9 / +7.7 / +2.5 ps (SS/TT/FF)     +9.3 / +9.6 / +4.3 ps
port skew       54.2 ps (limit 47.15 ps)              25.9 ps
clock skew      80.9 ps                               51.9 ps
slew misses     211 at SS, worst 3.04 ns              105 at SS, worst 1.19 ns
routing         19 spacing markers beside the trunk   26 spacing markers beside the trunk
gatesim         +test=latency failed                  24 of 24
rtl             56 points on random simulation        the same 56 points
DRC, LVS        pass                                  pass
==============  ====================================  ====================================

The check ``levels`` failed, because the bank's GDS in t39's folder came from
bank-14, whose GDS differs from the bank-13 GDS that the bank's sign-off
judged (the databases and netlists are the same). The banks' power was then
left out of the top's power and IR drop (25.0 mW and 1.17% in all). The top
was streamed again with the bank-13 GDS, and ``--only levels,power,ir,lvs``
passed on it: block power 242.2 mW at SS under the virus, of which 217.2 mW
the SRAMs, and static drop 1.753% (11.04 mV) against the top's share of 1.8%.

The routing check was also run alone on the layout of the by-hand marker
reroute (section 6). It still found 26 spacing markers beside the trunk (7
on M6, 17 on M7, one corner and one end-of-line marker on M7), some of them
with nets that the eco stage did not touch. The router counts none of
them. The deck wants 0.072 um beside a wire 0.16 um wide, and the trunk's
rule asks 0.096 um, so the neighbours that come closer break a rule that
the router holds only for the trunk's own wires; this was not confirmed.

5. Own checks
=============

``make check-clock-figures check-flat-timing`` ran in t39's checkout with
bank-14. The clock figures fail by 2.7 ps: the registers of banks 6 and 7
reach 597.7 ps and 596.9 ps from the top pin at SS (cap 595 ps), after the
global route's balance delayed the banks by one buffer, and the block skew
is 56.4 ps. Flat timing reads func SS -28.5 ps at the SI pin of a register
in bank 3, and func FF hold -2.6 ps and shift FF hold -5.9 ps at the snoop
response router's input entries.

6. Failed or not checked
========================

- The eco stage left 253 router markers, which sign-off's routing check
  does not count. The marker reroute ran by hand on a copy of the eco
  database (396 nets, 0 markers after it), and the final stage ran on it,
  but that layout was judged only by the routing check.
- The 59 slew and capacitance misses left after the eco stage's repair were
  not looked at.
- The bank-14 folder's early-stage databases no longer belong to its final
  databases, so ``make`` will rebuild the bank.
