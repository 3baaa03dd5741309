.. ===========================================================================
.. lsf_bank_route.rst : bank from placement to GDS and sign-off
.. ===========================================================================

================================
lsf_bank clock tree and routing
================================

1. Run
======

The bank was taken from its placed database through scan stitching, the
clock tree with setup and hold repair at SS and FF, global routing, detailed
routing, fill, GDS, the hand-off views and a full sign-off run. Every
OpenROAD stage ran on 6 threads. Runs bank-04 and bank-05 stopped in
detailed routing, and run bank-06 is the one recorded below. Its stages up
to global routing ran under make. Detailed routing, fill, GDS, views and the
scan shift ran by the same commands outside make, because the router had to
be cut short (section 3) and the filler list changed (section 6), so make
will run the flow again from synthesis on its next call. The stage targets
are listed in the table below with the run times of bank-06.

==========================  ===================================  ==========
Target                      Work                                 Run time
==========================  ===================================  ==========
``make bank-place``         macros to detailed placement         3.8 min
``make bank-stitch``        four chains, port buffers            33 s
``make bank-clock``         gate split, tree, repair at SS, FF   90 s
``make bank-groute``        global route, repair                 93 s
``make bank-route``         detailed route                       23.4 min
``make bank-final``         fill, DEF, netlist, extraction       80 s
``make bank-gds``           GDS with the kit's cell layouts      4 s
``make bank-views``         LEF, Liberty and SPEF per corner     25 s a corner
``make bank-scan-sim``      shift through the final netlist      53 s
``make bank-signoff``       ``signoff run``                      12.5 min
==========================  ===================================  ==========

2. Clock tree
=============

The settings that were tried on the placed bank gave 288 to 418 ps of
insertion and 129 ps of skew, and setup missed by 200 ps. Synthesis had
given each enable a single clock gate of up to 289 registers, and 4,195 of
the 4,851 flops sit behind one of the 58 register gates. The tree builder
puts clock gates on a tree apart from the registers and balanced them 60 to
150 ps early with chains of delay buffers, then built a tree of two levels
behind each gate. The gated flops therefore came last, and the paths into
the gate enables lost the difference. The SRAM gates (ICGx1) drove the
25 fF macro clock pins with 290 ps of slew, over the macros' 227 ps limit.

The register gates are now split, by place, into copies of at most 20
registers (``clock_split_gates``), so that each copy ends its branch at the
depth of a leaf buffer, and the tree is built on the clock net alone
(``-clk_nets clk``), so that no buffer is put behind a gate. Copies are
ICGx5 and the SRAM gates ICGx8DC. The same tree in LVT reached 275 ps and in
SLVT 237 ps at SS before repair, so the clock buffers and gates are SLVT.
The trials gave:

.. code-block:: text

   before  network latency 288.13 .. 417.54  skew 129.41  worst slack max -199.69
   split   LAT flop  n= 4851 min 237.0 max 271.6   (LVT)   worst slack max -14.29
   split   LAT flop  n= 4851 min 194.0 max 232.7   (SLVT)  worst slack max  -3.11

The tree reports of run bank-06 follow. Their skew is the late arrival less
the early one, so it holds the 5% derates on both sides.

.. code-block:: text

   clock: 58 register clock gates split into 239 of at most 20 registers
   clock: clk at SS, insertion 162.5 to 226.7 ps, skew 64.2 ps      (clock stage)
   clock: clk at FF, insertion 97.6 to 139.6 ps, skew 42.0 ps
   clock: clk at SS, insertion 151.1 to 220.6 ps, skew 69.5 ps      (final, extracted)
   clock: clk at FF, insertion 89.8 to 131.7 ps, skew 41.8 ps

Sign-off, which takes each register's arrival midway between early and
late, gives a mean arrival of 185 ps at SS, 140 ps at TT and 116 ps at FF,
42 ps of skew and 50 ps of clock-pin slew at TT. The bank tree therefore
meets its budget of 280 ps and 80 ps at SS.

3. Detailed routing
===================

Runs bank-04 and bank-05 stopped in the first pass of the detailed router:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net g_way\[5\].way_ram.read_data\[3\]
       in worker of routeBox ( 23940 0 ) ( 27930 3990 ).

Every failing net ended on a pin of ways 1 and 5, and, once those pins were
cut from their nets in a trial, on ways 2 and 6. The way pins are 24 nm
squares on M4 inside the macro's own M4 obstruction. The pins of those four
ways were crossed by an M5 track, and those of ways 0, 3, 4 and 7 by an M3
track and no M5 track. Run bank-05 moved ways 1, 2, 5 and 6 by one site
onto M3 tracks, which left an M5 track over them, and failed the same way.
``macros.tcl`` now moves each way towards its channel until only an M3
track crosses its pins, which took five sites for ways 1, 2, 5 and 6. The
channels are 9.2 um wide.

The detailed router of run bank-06 then passed every worker, but its
markers fell to about 90 after 17 passes and stayed there, and a pass took
14 minutes by the 32nd. The run was stopped, and the routed database was
made again with the router cut at 10 passes by a wrapper outside the flow.
The flow's setting stays at 64 passes.

.. code-block:: text

   full run   markers by pass: 7594 1426 853 197 157 132 131 122 173 109 97 102
                               92 91 89 88 86 201 128 112 107 98 98 97 96 198 ...
   cut run    markers: Short M4 66, Metal Spacing M4 21, Short M5 6,
              Lef58EolKeepOut M4 3, Short M6 1, 97 in all

All remaining markers lie within 0.05 um of a way's pin edge. Most are
router wires that reach 3 to 11 nm into the macro's M4 obstruction, or come
too near the macro's own M4 supply pins, which stop 48 nm short of its
edge. The access to these pins is not yet solved, and section 6 lists what
follows from it.

4. Results
==========

The figures of run bank-06 by stage are listed in the table below. Setup is
read at SS and hold at FF, both corners loaded, with estimated parasitics up
to the clock tree, global-route parasitics at global route, and extracted
parasitics for the final database.

=====================  =========  =========  =========  =========  =========
Figure                 placed     stitched   clock      groute     final
=====================  =========  =========  =========  =========  =========
Setup WNS SS (ns)      +0.035     +0.008     +0.006     -0.001     +0.021
Setup TNS SS (ns)      0.000      0.000      0.000      -0.001     0.000
Hold WNS FF (ns)       ideal      ideal      +0.008     +0.008     -0.003
Overflow                                                0          0
Router markers                                                     97
Cells                  21,973     22,267     24,283     24,382     24,382
Cell area (um2)        3493.4     3514.8     3732.3     3739.6     3739.6
Clock gates            67         67         248        248        248
SLVT share             8.1%       8.0%       9.1%       8.9%       8.9%
=====================  =========  =========  =========  =========  =========

The stitched chains hold 1212, 1213, 1213 and 1213 flops, and every one of
the 4,851 scan flops is on exactly one chain, from the stitched database to
the final one. Port buffers (109 inputs, 185 outputs) were added at
stitching, and clock repair added 1,673 hold buffers. The shift through the
final netlist passed on all four chains (``make bank-scan-sim``), and the
netlist of ``tests/cases/lsf_bank_scan_broken_link.py``, with the SI pin of
flop 606 of chain 1 tied low, failed on chain 1 alone (113 of 257 bits), as
``make bank-scan-sim-bad`` requires.

5. Sign-off
===========

``signoff run signoff/lsf_bank.toml`` on the final database and GDS of run
bank-06 ended in ``SIGNOFF FAIL``. The checks that failed are listed in the
table below with their figures.

================  ==============================================================
Check             Figure
================  ==============================================================
routing           109 of 25,027 signal nets open at way pins, 153 router markers
                  (Short M4 80, Metal_Spacing M4 29, Rect_Only M4 12, Short M5
                  10, Lef58EolKeepOut M4 8 and M5 6, and others)
lvs               12 shorts, 109 open nets (the same nets)
parasitics        109 of 25,015 loaded nets without full parasitics
slack             hold at FF -0.8 ps in func and shift, one of 10,584
                  endpoints (``update.update_entry[63]`` to way 6 ``wd_in[27]``)
electrical        clock gate SE pins at up to 0.598 ns of slew against 0.32 ns,
                  232 pins at SS
gatesim           ``test=latency`` on the final netlist: a response with no
                  open request at cycle 1752; ``test=config`` with SRAM faults
                  fails on both netlists
structure         6 constant outputs and 8 unread inputs not listed
mutants           23 of 30 caught (76.7%, bar 85%)
record            no row for lsf_bank in ``runs/signoff.csv``
================  ==============================================================

Setup passes at every corner and mode, with 21 ps to spare at SS. DRC gives
no marker, and grid, macros, clocks, sdc, constrained, exceptions, equiv,
crossings, placement, corners, bench, coverage and rtl pass. The virus
draws 29.2 mW at SS, of which 21.9 mW is the SRAMs, and the static drop is
2.6 mV (0.41%) against the bank's share of 0.6%. That run added 0.52 mW to
every SRAM, as for an access each cycle. Its instance powers show that a way is
read 0.56 times a cycle and the replacement SRAM once, so ``macro_mw`` is
now 0.18 and 0.51 mW.
``signoff run --only power,ir`` with these values gives 26.5 mW, of which
19.2 mW is the SRAMs, and the same drop of 2.6 mV (0.41%).

6. Failed or not checked
========================

The following is open after run bank-06.

- The router's access to the way pins is not solved. Moving the ways so that
  only M3 tracks cross their pins removed the DRT-0255 stop, but the router
  still leaves wires in the macro's M4 obstruction and 109 nets open. A
  run-time copy of the macro LEF with its M4 obstruction held back from the
  pin edge, named under ``[[macro]]``, is the next thing to try. The routed
  database was made by a wrapper that cut the router at 10 passes, and the
  flow's setting of 64 passes has not been run to its end.
- ``clock_split_gates`` gives each copy the test enable net of its gate,
  whose buffers were sized for 58 gates, so their SE pins break the slew
  limit. The test enable tree has to be built again after the split.
- One hold miss of 0.8 ps at FF remains at an SRAM data input.
- The ``test=latency`` failure on the final netlist was not diagnosed. The
  synthesized netlist passes the same run, and equivalence passes.
- The filler list was changed after routing to hold fillers of every Vt
  (DPL-0050), so the signatures of every stage have changed.
- The kit has no layout of its fakeram macros, so the GDS holds them as
  empty black boxes. The kit has one set of extraction rules, so the three
  SPEF views are equal.
- ``make bank-check`` was not run on the moved ways. Both pin channels are
  9.2 um wide.
- The top's setup accepts the bank's ``scan_out`` ports as tied low, which
  no longer holds for views of the stitched bank.
- The constant outputs and unread inputs of ``structure`` are the RTL's and
  need an ``[[allow]]`` entry each, with its reason, or an RTL change.

7. Runs bank-07 and bank-08
===========================

Run bank-07 took the bank from synthesis to sign-off under make, with the
changes of sections 7.1 to 7.4, on 6 threads and with the detailed router at
the flow's own setting of 64 passes. Its sign-off failed on the slew of one
functional net (section 7.5). Run bank-08 added a fanout limit at the clock
stage and ran again from the clock stage to sign-off. Synthesis, placement
and stitching are the same in both runs. Three earlier starts of bank-07
stopped: at the clock stage with a hold margin of 25 ps (section 7.3), at the
route stage on DRT-0509 (section 7.1), and in the second router pass, where
a signal from outside the flow ended the router.

7.1 Way pins
------------

The router of run bank-06 reported every way pin as off its grid:

.. code-block:: text

   [WARNING DRT-0418] Term g_way\[0\].way_ram.memory/rd_out[0] has no pins on routing grid

The way pins lie at 0.048 um plus multiples of 0.288 um from the macro's
lower edge, and the M4 tracks at 0.012 um plus multiples of 0.048 um. Both
way rows stand on a core edge (y = 1.08 and 93.96 um) that is 24 nm off that
grid, so in MY and R0 every pin centre fell midway between two M4 tracks.
A pin could then be reached only by a via from the M3 track over it, whose
M4 enclosure (0.040 um long) overhangs the 0.024 um pin into the macro's
obstruction and towards its supply stripes. The markers of run bank-06 lay
there.

The ways are now mirrored in y, R180 on the west side of a channel and MX on
the east side, so that their pins sit on M4 tracks while the pin edges still
face the channels and the ways stay on the core edges. ``macros.tcl`` fails
if any way pin is off an M4 track. The flow also writes copies of the two
fakeram LEFs into ``build/lsf_bank/lef`` (``flow/lsf_bank/macro_lef.tcl``),
in which the M1 to M3 obstructions start 0.048 um in from the pin edge,
where the macro's own M4 supply shapes begin, and the M4 obstruction starts
0.096 um in, the pin depth and M4's 0.072 um spacing to wide metal. The
technology LEF sets ``USEMINSPACING OBS OFF``, so an obstruction counts at
its drawn width. The copies are read by every OpenROAD session of the bank,
by the GDS stream and by sign-off (``lef`` under ``[[macro]]``). The pin
channels stay at 9.2 um, and no placement blockage was added, because the
router converged. ``check.tcl`` expects R180, MX, R180, MX in each row.

This OpenROAD refuses the ``-bottom_routing_layer`` and
``-top_routing_layer`` options of ``detailed_route`` (DRT-0509), so the route
stage now sets its layers with ``set_routing_layers`` (M2 to M6 for the
bank). The detailed router gave no DRT-0418 warning, and its markers by pass
are listed below.

.. code-block:: text

   bank-06   7594 1426 853 197 157 132 131 122 173 109 97 ...  (stopped)
   bank-07   6953  761 518   2   0                               22.3 min
   bank-08   6938  834 462  11   0                               about 20 min

7.2 Scan and test enables
-------------------------

The test enable tree was built by name before placement for the 58 register
gates, and ``clock_split_gates`` then gave each copy the SE net of its gate,
so one leaf buffer drove up to 115 pins spread over the bank. At the clock
stage the enable trees are now built again by place (``scan_place_tree``):
the loads are grouped by location as the clock gates are split, each group
gets a BUFx4 at its centre, and the levels repeat up to one buffer. The test
enable has 239 loads through 35 buffers (8 loads a buffer), the scan enable
4,853 loads through 213 buffers (24 a buffer), and the SE net of the nine
SRAM gates, which the RTL drives from one OR gate, 9 loads through 3
buffers. That OR gate had driven the nine gates alone, at up to 384 ps of SE
slew in a check of the clock stage. The same check on the rebuilt trees
found no pin over the limit at SS, and sign-off of both runs found no SE pin
over it at any corner.

7.3 Hold margin
---------------

Hold at FF fell by 9 ps from global route to the extracted database in run
bank-06. Repair at the clock and global-route stages now aims at 18 ps, and
the final stage fails if hold with extracted parasitics is under 6 ps at SS
or FF (``flow(hold_final)``). A margin of 25 ps stopped the clock stage:

.. code-block:: text

   [INFO RSZ-0046] Found 5095 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

With 18 ps the clock stage inserted 4,687 hold buffers (bank-08 4,691) and
global route 105 more. The clock stage of run bank-06 had inserted 1,673. The final
stage read the SPEF once for both corners, which on the bank-06 database
gave -2.7 ps of hold at FF where sign-off gave -0.8 ps. It now reads it once
for each corner, which gave -0.78 ps on the same database.

7.4 Structure
-------------

The six constant outputs and eight unread inputs are listed under
``[[allow]]`` in ``signoff/lsf_bank.toml``, each with its reason from the
interface. The constant outputs are bit 3 of the response and snoop
opcodes, the bank field of the response (bits 19:17) and its ``top`` bit
(26). The unread inputs are address bits ``a[2:0]`` (request bits 19:17),
which follow from the bank number and the tag, and the reserved request
bits 63 and 60:57. One constant output is ``snp_data[3]``, not a response
bit.

7.5 Fanout
----------

Sign-off of run bank-07 failed ``electrical`` on 66 pins, all B pins of AND
gates on the way read data that share one select net of 129 loads, driven
by a BUFx10 that placement repair had added:

.. code-block:: text

   fail slew/func/SS: 66 pins over; worst _31594_/B 0.3875 ns (at most 0.32)

The placement estimate gave 131 ps on that pin, and the extracted database
388 ps. For run bank-08 the bank's clock script sets a fanout limit of 32
for the repair that follows the tree (124 nets were split). The limit is the
flow's own and is not in the SDC.

7.6 Results
-----------

The figures of the final databases are listed in the table below, with
sign-off's own timing (setup at SS, hold at FF, extracted parasitics) and
cells and cell area without fill.

==========================  =========  =========  =========
Figure                      bank-06    bank-07    bank-08
==========================  =========  =========  =========
Setup WNS SS (ns)           +0.021     +0.0004    -0.007
Hold WNS FF (ns)            -0.001     +0.014     +0.013
Hold WNS SS (ns)            +0.017     +0.036     +0.037
Open nets                   109        0          0
Router markers (sign-off)   153        0          0
Pins over the slew limit    232        66         34
Insertion SS (ps)           151 - 221  147 - 218  146 - 222
Skew SS, flow (ps)          69.5       70.7       75.2
Skew, sign-off (ps)         42         44         49
Clock pin slew TT (ps)      50         58.7       56.2
Static drop                 0.41%      0.33%      0.33%
Cells                       24,382     27,367     27,559
Cell area (um2)             3739.6     3960.9     3976.1
==========================  =========  =========  =========

The flow's final stage gave setup -7 ps (TNS -29 ps) at SS and hold 13.3 ps
at FF for run bank-08, against +0.4 ps and 13.6 ps for run bank-07. The
worst setup paths of bank-08 run from the way read data into
``update.b3_victim_word``. The shift through the final netlist passed on all
four chains in both runs, and the broken-link case failed on chain 1 alone
(113 of 257 bits), as ``make bank-scan-sim-bad`` requires.

7.7 Sign-off
------------

``signoff run signoff/lsf_bank.toml`` ended in ``SIGNOFF FAIL`` for both
runs. Routing, LVS, parasitics, structure, gate simulation and mutants pass
every item and fail only because their rows in ``signoff/pending`` are no
longer needed. The checks that still fail are listed in the table below.

================  ==============================================================
Check             Figure
================  ==============================================================
slack             bank-08: setup at SS -6.95 ps in func, 10 of 10,584 endpoints,
                  -28.6 ps in all (way 1 ``rd_out[30]`` to
                  ``update.b3_victim_word[5]``). Bank-07 met setup by 0.4 ps.
electrical        bank-07: 66 pins over 0.32 ns at SS, worst 0.3875 ns, on the
                  select net of 129 loads. Bank-08: 34 pins at SS alone, worst
                  0.3352 ns (``_27509_/B1``), on nets of 32 loads that the
                  fanout repair gave to BUFx2 buffers.
record            no row for lsf_bank in ``runs/signoff.csv``
================  ==============================================================

DRC gives no marker, and grid, macros, clocks, sdc, constrained, exceptions,
equiv, rtl, crossings, placement, corners, design, bench, coverage, power
and ir pass in both runs. In run bank-08 hold is 13.3 ps at FF and 36.5 ps
at SS, the mutants caught 27 of 30 (90%) and 17 of 20 control mutants
(85%), the virus draws 26.7 mW at SS, and the static drop is 2.07 mV
(0.33%).

7.8 Failed or not checked
-------------------------

The following is open after run bank-08.

- Setup at SS misses by 7 ps in run bank-08, on the paths from the way read
  data into ``update.b3_victim_word`` that the fanout buffers lengthened.
  Run bank-07, without the fanout limit, met setup by 0.4 ps and missed
  the slew limit instead. Neither run passes both.
- The fanout repair puts BUFx2 buffers on nets of 32 loads, which exceed the
  slew limit once extracted. A lower limit, or a slew margin for a repair
  at global route, has not been tried.
- ``make bank-check`` was not run. Its bad case
  (``tests/cases/lsf_bank_targets_bad.tcl``) plants its orientation fault on
  an MY way, and the ways are now R180 and MX, so ``bank-check-bad`` will
  fail until the case turns an R180 way to MX.
- The hold margin of 18 ps costs about 3,000 more hold buffers than the
  10 ps of run bank-06 (cell area +6%). Hold at FF is 13.3 ps, so a smaller
  margin may serve, which has not been tried.
- Skew at SS in the flow's measure rose from 69.5 ps to 75.2 ps, and
  sign-off's skew from 42 to 49 ps. Clock-pin slew at TT is 56.2 ps
  against the limit of 60 ps.
- The scripts in ``flow/check`` still read the kit's fakeram LEFs.
- The kit has no layout of its fakeram macros, so the GDS holds them as
  empty black boxes, and the three SPEF views are equal.

8. Run bank-09
==============

Run bank-09 started from the stitched database of run bank-08 and ran the
clock, global-route, route, fill and final stages by hand on 4 threads, then
``signoff run --record``. It is the first sign-off pass of the bank.

8.1 Slew repair at global route
-------------------------------

The fanout limit of 32 was taken out of the clock stage. The global-route
stage now repairs slew and capacitance once more on the global route's
parasitics, 20% under the limits (``flow(slew_margin)``), before its setup
and hold repair. The placement estimate had put the 129-load select net at
0.13 ns, and the global route showed what extraction later confirmed.

.. code-block:: text

   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 23 buffers in 13 nets.

The setup margin of repair rose from 5 to 10 ps. The router converged at
pass 5 (markers by pass 6924, 903, 507, 12, 0) in 32 minutes.

8.2 Threshold-voltage ECO
-------------------------

After extraction the flow read setup at SS as -1.0 ps, and a first
sign-off run of the same database read -1.43 ps on 2 endpoints
(``lookup.b2_op[45]`` to ``update.b3_victim_word[1]``). The fill and
extraction step is now a stage of its own (``filled``), and the final stage
reads its SPEF per corner and swaps the cells of every path under 5 ps of
setup one threshold flavor faster (``eco_vt_swap``). The flavors share
footprint and pins, so the routing and the extraction stand.

The first version of the ECO found instances by their timing-graph names,
which missed every instance with a bracket in its name (13 swaps), and
printed the slack in seconds. The committed version takes the instances
from the timing graph itself and holds any swap that would take the SLVT
share over the block's limit, which was seen to hold 10 swaps with a limit
of 1% in a scratch run. The final stage, GDS, views and sign-off were run
again with it on the same filled database:

.. code-block:: text

   eco: pass 0, 2 endpoints under 5 ps, worst -1.4 ps, 16 cells swapped
   eco: 16 threshold swaps, 0 held at the SLVT limit, SLVT 5.8% of 267084 cells

8.3 Sign-off
------------

``signoff run signoff/lsf_bank.toml --record`` gave SIGNOFF PASS with 27
checks passed, and wrote the bank's row of ``runs/signoff.csv``. The
figures below are from the run after the 16-swap ECO.

=======================  ================  ================
Figure                   bank-08           bank-09
=======================  ================  ================
Setup, func, SS          -6.95 ps          +23.9 ps
Setup, func, TT / FF     +145 / +200 ps    +164.2 / +223.9 ps
Setup, shift, SS         +4.56 ns          +4.58 ns
Hold, SS / TT / FF       +36.5 / +23.3 /   +37.7 / +22.8 /
                         +13.3 ps          +10.8 ps
Slew over the limit      34 pins           none
Placed cells             27,559            27,391
Cell area                3,976.1 um2       3,966.5 um2
Utilization              54.9%             55.0%
Mean register arrival    186.7 ps (SS)     186.7 ps (SS)
Clock skew (sign-off)    49 ps             47.0 ps
Static IR drop           2.07 mV (0.33%)   2.01 mV (0.32%)
Power at SS              26.7 mW           26.7 mW
Mutants                  27/30, 17/20      90%, 85% control
=======================  ================  ================

8.4 Failed or not checked
-------------------------

- The run was made by hand from the stitched database of bank-08, with the
  flow as committed next to this record. The stages before the clock tree
  did not change, but ``make`` sees new stage inputs and rebuilds the bank
  from the floorplan, which was not run in this form.
- The ECO's margin of 5 ps is the flow's own. It was not tried on a bank
  with a larger miss, and hold after the swap was read only by the final
  stage's check (SS 36.6 ps, FF 10.8 ps).
- ``make bank-check`` was not run (section 7.8).

9. Run bank-10
==============

Run bank-10 keeps the bank's signals off M6, so that the top can route across
the banks on M6 (larawago_sf congestion record, section 8). The stitched
database of bank-08 went through the clock tree, global and detailed routing,
fill, the final stage, GDS, the views, the scan shift and sign-off by hand,
on 8 threads for OpenROAD, with the flow of the commit that holds this record.

9.1 Signals on M2 to M5
-----------------------

``flow(max_layer)`` is M5 for the bank, and ``flow(abstract_open)`` drops
the abstract's M6 obstruction, which leaves the supply straps as the only M6
shapes, given as the VDD and VSS pins. In bank-09 the bank's own signals used
3.2% of M6. The global route had no overflow without it, and detailed
routing ended with no marker in 15 minutes. The first pass, with the clock
tree of bank-09, failed sign-off on clock slew at TT:

.. code-block:: text

   fail slew/func/TT: 63.128 ps (at most 60), queues.snp_entry[4][20]$_DFFE_PP_/CLK; 4 of 4851 pins over

The four pins hang on one gate copy, and the clock nets had lost M6. Gate
copies spanned up to 65 um (half perimeter), and ``clock_split_gates`` now
keeps each copy within 30 um, as the top does within 40 um. The clock stage
and everything after it were run again.

9.2 Sign-off
------------

``signoff run signoff/lsf_bank.toml --record`` gave SIGNOFF PASS and wrote
the bank's row of ``runs/signoff.csv``. The figures below are from that run.

=======================  ================  ================
Figure                   bank-09           bank-10
=======================  ================  ================
Setup, func, SS          +23.9 ps          +18.0 ps
Setup, func, TT / FF     +164.2 / +223.9   +156.2 / +218.6
                         ps                ps
Setup, shift, SS         +4.58 ns          +4.57 ns
Hold, SS / TT / FF       +37.7 / +22.8 /   +34.4 / +20.3 /
                         +10.8 ps          +11.0 ps
Clock-pin slew (TT)      56.3 ps           50.5 ps
Mean register arrival    186.7 ps (SS)     183.0 ps (SS)
Clock skew (sign-off)    47.0 ps           41.3 ps
Placed cells             27,391            27,490
Utilization              55.0%             55.2%
Wire on M5 / M6          not read / used   12,366 um / 0 um
Static IR drop           2.01 mV (0.32%)   2.19 mV (0.35%)
Power at SS              26.7 mW           27.1 mW
=======================  ================  ================

9.3 Failed or not checked
-------------------------

- The run was made by hand from the stitched database of bank-08, as bank-09
  was. ``make`` sees new stage inputs and rebuilds the bank from synthesis,
  which has not been run with this flow.
- The final stage's threshold ECO made no swap, since setup was above its
  5 ps margin.
- The top's clock stage still takes the bank's mean register arrival as
  185 ps, against the 183.0 ps measured here.

10. Run bank-11
===============

Bank-11 is the first bank built by ``make`` alone, from synthesis, at
ce1b5b4 (``make bank-gds bank-views NUM_CORES=4`` into a build folder of its
own). Every stage ran in one call of 45 minutes, and detailed routing ended
clean in seven passes (6,858, 1,014, 609, 19, 2, 2 and 0 markers). The final
stage swapped 9 cells one threshold flavor faster. ``signoff run
signoff/lsf_bank.toml`` on a checkout at c937b03 whose build folder held
bank-11 gave SIGNOFF PASS. That run was not recorded in ``runs/signoff.csv``,
because the top of this session (run top-28) still uses the bank-10 views and
layout.

The table below compares the two sign-off runs.

=======================  ================  ================
Figure                   bank-10           bank-11
=======================  ================  ================
Setup, func, SS          +18.0 ps          +21.4 ps
Setup, func, TT / FF     +156.2 / +218.6   +182.4 / +219.3
                         ps                ps
Setup, shift, SS         +4.57 ns          +4.60 ns
Hold, SS / TT / FF       +34.4 / +20.3 /   +32.5 / +23.5 /
                         +11.0 ps          +12.4 ps
Mean register arrival    183.0 ps (SS)     185.6 ps (SS)
Clock skew (sign-off)    41.3 ps           50.3 ps
Placed cells             27,490            27,555
Utilization              55.2%             55.3%
Static IR drop           2.19 mV (0.35%)   3.23 mV (0.51%)
Power at SS              27.1 mW           27.3 mW
Mutants killed           not read          90% (control 85%)
=======================  ================  ================

10.1 Hold repair on the extracted layout
----------------------------------------

The flow gained a stage ``eco`` between fill and final. It reads the filled
database with its extraction at each corner and, where hold is under the
block's margin (8 ps in the bank), inserts hold buffers with every other cell
locked, strips the wires of the nets whose pins changed, routes them again,
and fills and extracts anew. With the bank's FF hold at 12.4 ps the stage
changes nothing. It was tried on a copy of bank-11 with the margin raised to
14 ps.

================================  ==============  ==============
Figure                            Before          After
================================  ==============  ==============
Hold, FF (flow, extracted)        +12.4 ps        +14.3 ps
Hold buffers                      none            5
Nets routed again                 none            10
Router markers                    0               0 (3 passes)
Stage time (4 threads)            none            about 20 min
================================  ==============  ==============

The same trial at 20 ps inserted 672 buffers, and the incremental global
route stopped with overflow (GRT-0116), so the stage fails rather than route
on a crowded guide. Detailed routing reran its passes over the whole bank
(about 6 minutes a pass at 12 GB), so an ECO costs about as much as the first
route's later passes.

10.2 Failed or not checked
--------------------------

- Bank-11 was built before the eco stage existed. The next ``make`` runs eco
  and final on it again, which should change nothing at an FF hold of
  12.4 ps, but that has not been run.
- The static IR drop rose from 0.35% to 0.51% of the supply, still under the
  bank's share of 0.6%. The cause was not looked into.
- The sign-off skew rose from 41.3 to 50.3 ps (limit 80 ps). The flow's own
  clock report of bank-11 read 78.9 ps at SS over its own set of clock pins.
  The two measures have not been reconciled.

11. Run bank-12
===============

Bank-12 is the bank built by ``make bank-gds bank-views NUM_CORES=4`` at
0c4f68d, with read-address registers kept out of the inferred memories'
read ports (``synth -nordff``), the eco stage and fill counted apart. It
has 22,059 synthesized cells and 4,846 registers (bank-11: 22,379 and
4,851). Detailed routing ended clean in five passes (7,290, 985, 515, 1 and
0 markers). The eco stage found FF hold at 11.7 ps and changed nothing, and
the final stage swapped 25 cells on 13 endpoints under 5 ps. ``signoff run
signoff/lsf_bank.toml`` on a checkout at 2c46c9b gave SIGNOFF FAIL on one
check, electrical.

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst _31610_/A2 0.3226 ns (at most 0.32)
   fail slew/func/FF: 40 pins over; worst _31610_/A2 0.3648 ns (at most 0.32)

Every other check passed: setup SS +14.3 ps, TT +160.5 ps, FF +220.5 ps,
shift SS +4.58 ns, hold SS +33.8, TT +20.3, FF +11.7 ps, mean arrival
185.3 ps at SS, skew 42.4 ps, IR drop 0.39% (2.46 mV), 27.2 mW, 27,219
placed cells at 55.1%, no DRC marker. The slew misses are a few picoseconds
over the limit at SS and 45 ps at FF. The net behind ``_31610_/A2`` was not
looked into, and neither was why the FF slew is the larger. Bank-10 stays
the signed-off bank, and its views are the ones the top used.

12. Run bank-13
===============

Bank-13 is the bank built by ``make bank-gds bank-views NUM_CORES=4`` from
synthesis (flow of 61e172c for every bank stage, the eco stage's comment
of ddb4480 aside). It fixes the slew misses of bank-12 at their cause.

12.1 Cause
----------

The pin ``_31610_/A2`` of bank-12 sits on ``net1731``, a way select driven
by one ``BUFx24_ASAP7_75t_L`` (``place1731``) into 98 ``AO211x2`` inputs.
The loads lie within 6 by 20 um, but on the global route's estimate the
net held 20 fF of wire and 75 to 84 fF of pins, and its slew stayed under
the repair's target of 20% below the limit. Extraction read 26% more at
SS, 0.3226 ns against 0.32. The repair on the global route's parasitics
therefore kept too little margin for this kind of net.

12.2 Fix
--------

The bank's slew margin at global route is now 35%, and the eco stage also
counts slew and capacitance misses on the extracted parasitics and repairs
them with ``repair_design`` before any hold repair. Tried on bank-12's
filled layout, the eco stage read the 40 misses, resized one cell, rerouted
two nets with no router marker, and left no miss. In bank-13 the global
route's repair found 54 slew misses, resized 13 cells and inserted 98
buffers in 45 nets, and the eco stage then found none and changed nothing.

12.3 Result
-----------

``signoff run signoff/lsf_bank.toml`` on bank-13 first failed only on the
pending row of the slew miss, which no longer failed and was removed, and
on the die aspect figure, which was not yet recorded. Run again with
``--record`` on a checkout at ddb4480, with the reset cases of the bench,
it gave SIGNOFF PASS (27 passed), and its figures are in
``runs/signoff.csv``. The figures are listed in the table below.

=======================  ================  ================
Figure                   bank-12           bank-13
=======================  ================  ================
slew misses, SS / FF     7 / 40            0 / 0
setup, SS                +14.3 ps          +12.3 ps
hold, FF                 +11.7 ps          +10.8 ps
placed cells             27,219            27,266
SLVT share               8.4%              8.4%
power                    27.2 mW           27.15 mW
=======================  ================  ================

The flow's own clock report read 151.4 to 223.2 ps of insertion and 71.8 ps
of skew at SS. Bank-13's views feed runs t32 to t35 of the top, and
``runs/lsf_bank_routed.png`` is its final stage's picture.

12.4 Failed or not checked
--------------------------

- The sign-off DRC ran on 40 of the die's 196 windows, as every bank run
  so far.
- Hold inside the bank is 10.8 ps at FF, so a flat read at the top has
  about 5 ps left of the 4 to 6 ps that it lost in earlier runs.
