.. ===========================================================================
.. larawago_sf_placement.rst : top level placed at full size
.. ===========================================================================

==================================
larawago_sf placement, full size
==================================

1. Run
======

The top was synthesized from the full RTL with the bank as a black box, and
taken through floorplan, bank and pin placement, power grid, scan swap,
global and detailed placement, then timed at SS with ideal clocks, scan
flops, clock gates, 5% OCV and 28 ps of setup uncertainty. The bank views
(LEF abstract, SS, TT and FF Liberty) were written by ``make top-abstract``
from a copy of the placed bank of run bank-02, one session a corner.

The committed flow stops at the floorplan stage, as it must (section 6), so
the runs used a copy of the stage runner in the build folder that prints
``check_setup`` without stopping. Runs top-00 and top-01 also ran global
placement without ``-timing_driven``, which had aborted in top-00 (section
6). Everything else is the committed flow. Run top-00 used the flow mode of
the first SDC, in which ``scan_en`` was free. Run top-01 used the func-mode
SDC and a netlist in which the reset distribution registers stay apart. Run
top-02 is top-01 with timing-driven global placement.

2. Floorplan
============

The die follows from the bank's real side of 137.16 um. Bank origins sit on
the site grid in x and on the 2.16 um grid in y, which is both the row grid
and the M4 track grid, so that every bank's M4 pins land on the top's
tracks. Each channel is then the widest that stays under 12 um, which gives
the sizes below.

===================  =========  ===========================================
Item                 Size (um)  Derivation
===================  =========  ===========================================
Die width            310.284    2 x 137.16 + 3 x 11.988
Die height           606.960    4 x 137.16 + 10.80 + 3 x 11.88 + 11.88
West, spine, east    11.988     222 sites
South channel        10.800     5 x 2.16
Between rows         11.880     bank pitch 149.04 = 69 x 2.16
North channel        11.880     44 rows
===================  =========  ===========================================

Bank ``b`` stands in row ``b / 2`` from the south and column ``b % 2``, the
west column R0 and the east column MY, so that every port edge faces the
spine. Link ``L`` has a quarter of the north edge, its request pins west of
its response pins. Snoop link ``L`` leaves the east edge within horizontal
channel ``L`` (snoops on M4, snoop responses on M6). The clocks, reset and
test controls sit on the south edge inside the west channel, and the scan
ports spread along the south edge.

3. Results
==========

The placed figures of the three runs are listed below. Hold is read with
ideal clocks and has not been repaired.

==================  ===========  ===========  ===========
Figure              top-00       top-01       top-02
==================  ===========  ===========  ===========
Setup WNS (ns)      -4.681       -1.229       -0.472
Setup TNS (ns)      -30769.468   -1386.819    -562.453
Hold WNS (ns)       -0.010       -0.010       -0.010
Placed cells        52,274       51,375       52,157
Scan flops          12,521       12,525       12,525
Clock gates         218          218          218
Banks               8            8            8
Cell area (um2)     9208.8       8930.5       8572.1
Channel use         not read     24.7%        23.7%
SLVT share          12.0%        14.3%        10.8%
Route overflow      not run      511,453      445,810
==================  ===========  ===========  ===========

Synthesis gives 44,493 standard cells for the top, against the locked
ceiling of 36,000 (twice the top estimate of 18,000). The response merge
queues (3,072 flops), spine registers (2,352), link buffers (2,416) and
snoop queues (1,880) hold most of the 12,525 flops.

4. North channel
================

The north channel has 247 M4 and 185 M6 tracks across each cut, budgeted
before the pins were placed. The global route of top-02 gives the
crossings below, at cuts every eighth of the die width.

========  ====  ====  ====  ============
Cut (um)  M2    M4    M6    M4 and M6
========  ====  ====  ====  ============
38.8      51    73    11    19.4%
77.6      90    128   46    40.3%
116.4     102   116   56    39.8%
155.1     68    106   56    37.5%
193.9     95    134   63    45.6%
232.7     64    75    16    21.1%
271.5     74    64    15    18.3%
========  ====  ====  ====  ============

The busiest cut uses 46% of the M4 and M6 tracks, against about 75% had
every link's logic sat at the spine. The whole route is congested, mostly
on M3 in the vertical channels:

.. code-block:: text

   M2    1070378   336535   31.44%    5 /  1 / 34029
   M3    1340211   876697   65.41%    1 / 10 / 380510
   M4    1088550   254548   23.38%    5 /  1 / 4451
   M5    1002249   249031   24.85%    0 /  9 / 22190
   M7     669984   117418   17.53%    0 /  5 / 4181
   Total 5911058  1897734   32.10%   16 / 27 / 445810

The unbuffered ``scan_en`` net (12,535 pins, constant in func mode, so
repair skips it) crosses every channel and is part of this. M7 over the
banks is only 18% used.

5. Cause and fix
================

In top-00 every worst path started at ``scan_en``, which the flow mode left
free, through a long chain of repair buffers to the clock gate enables:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: _60370_ (rising clock gating-check end-point clocked by clk)
   -4680.541   slack (VIOLATED)

``scan_en`` is held by case analysis in both sign-off modes, so the flow now
runs in func. The netlist of top-00 also had a single reset register for
the whole block, because synthesis merged the four row registers into
``u_reset.rst_n``. Synthesis now splits and keeps them.

Timing-driven global placement then pulled each loop together and took
WNS from -1.229 to -0.472 ns. The remaining misses of top-02 are in the
RTL. Each is a single-cycle loop through an arbiter, listed below with its
logic depth (cells other than buffers) and its number of stages.

================================================  ==============================================  ========  =====  ======
Startpoint                                        Endpoint                                        Slack ns  Logic  Stages
================================================  ==============================================  ========  =====  ======
response queue state (``_60363_``)                ``u_rsp_merge.g_bank[0].u_queue.read_ptr[2]``   -0.472    11     23
response arbiter state (``_60366_``)              ``u_rsp_merge.rsp_data[37]``                    -0.395    6      20
``u_snoop_fanout.g_bank[6].u_queue.count[1]``     ``u_snoop_fanout.snp_data[280]``                -0.373    5      16
``g_link[3].u_link_in/u_buffer.count[0]``         ``g_link[1].u_link_in/_2749_``                  -0.316    13     23
``g_link[3].u_link_in/_2747_``                    ``u_router.out_data[96]``                       -0.287    5      16
================================================  ==============================================  ========  =====  ======

The response queues bypass their storage, so a queue's head feeds the link
arbiters, and the grant pops the queue and counts the credit in the same
cycle. The router does the same between the four link buffers, where link
3's buffer count decides the pop of link 1's buffer. In top-01 the same
loops missed by up to 1.229 ns with 17 wire buffers on the worst one, and
the top's single reset register missed by 0.732 ns. These need the RTL to
register the queue heads and grants (or to arbitrate over two cycles) and to
distribute the top reset by region.

6. Failed or not checked
========================

- The committed flow stops at the floorplan stage on 48 unconstrained
  endpoints (64 after the scan swap): the bank's ``scan_out`` pins, which
  have no arc in the bank views, and the spine registers of bit 3 of the
  response and snoop data, which the bank drives with a constant.
- In top-00, global placement with ``-timing_driven`` aborted with
  ``RSZ-2008`` (``buffering pin wire5401/Y: wire step options empty``). In
  func mode it ran through (top-02).
- In shift mode ``check_setup`` reports 17,678 unconstrained endpoints,
  because OpenSTA passes no edge through a clock gate whose SE is held at 1.
- The FF corner reads both SIMPLE RVT FF releases of the kit.
- No timing repair, hold repair, clock tree or DRC was run. The full global
  route was stopped after 22 minutes, and the overflow above is from two
  rip-up iterations.
- ``signoff run --early`` was not run, because the top has no sign-off
  configuration yet.
- ``runs/larawago_sf_placed.png`` was written by OpenROAD ``save_image`` at
  0.27 um a pixel from the placed database of top-02 and scaled to half by
  ImageMagick.
