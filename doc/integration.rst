.. ===========================================================================
.. integration.rst : chip integration notes for Larawago-SF
.. ===========================================================================

==================================
Larawago-SF integration notes
==================================

1. Block
========

Larawago-SF is delivered as one hardened block, ``larawago_sf``, 286.308 um
wide and 606.960 um tall, which holds eight copies of the bank partition
``lsf_bank``. The chip places four copies, one for each address quarter, and
each copy has four mesh links. The ports, messages and registers are specified
in the Larawago-SF interface.

Without contention a lookup's response, or its first snoop, leaves the block
12 cycles after the request enters it.

2. Clocks
=========

The ``clk`` pin sits at the block's southwest corner, and the chip's clock
spine must arrive there. ``scan_clk`` is placed beside it. The insertion
delay from the ``clk`` pin to the registers is at most 595 ps, and the
chip's spine is balanced against that figure.

``scan_clk`` runs at 100 MHz and is asynchronous to ``clk``. The clock mux at
the clock entry selects it while ``test_mode`` is high. In functional use
``test_mode`` and ``scan_en`` are held low.

3. Reset
========

``rst_n`` is active low and asynchronous at the pin, where it enters a
synchronizer on ``clk``. The chip must hold it low for at least 16 cycles of
a running ``clk``. The mesh at the other end of each link
is reset at the same time, with a reset that overlaps ``rst_n``, and the two
ends leave reset at most 8 cycles apart.

After ``rst_n`` rises the block initializes its memories and returns its
initial request and snoop-response credits about 260 cycles later. It
accepts response and snoop credits from the 16th cycle after ``rst_n``
rises. A mesh end that counts from its release therefore waits at least
24 cycles before it returns its first credit, which covers the largest
release skew.

A reset empties the filter. The cores must hold no line of this quarter when
``rst_n`` rises, so their caches are reset or flushed with the block. A reset
of the block in mid-traffic without a reset of the mesh is not supported.

4. Link attachment
==================

Each mesh link serves eight cores, as listed in the table below. The
horizontal channels of the block are numbered from 0 at the south edge.

=========  ================  ==============================
Link       Cores             Snoop channels at the east edge
=========  ================  ==============================
0          0 to 7            end of horizontal channel 0
1          8 to 15           end of horizontal channel 1
2          16 to 23          end of horizontal channel 2
3          24 to 31          end of horizontal channel 3
=========  ================  ==============================

The snoop pins of a link are placed on M4 and its snoop response pins on M6.

A core sends its requests on its own link and receives its responses and
snoops there. It sends its replies to recalls and broadcasts on the snoop
response channel of the same link. The request and response channels of all
four links enter at the north edge. A directed snoop is one message for each
link, with the link's target cores in its mask, and the mesh delivers it to
each core in the mask.

5. Snoop ordering
=================

A snoop must not reach a core before a response that its bank formed on the
same link before the snoop. The block stamps each snoop with the sequence
number of the last such response, and the mesh end of each link keeps, for
each bank, the sequence number of the last response that it delivered. It
delivers the snoop only when the comparison of the Larawago-SF interface,
section 6.3, allows it. Responses may overtake snoops.

The mesh end may keep a snoop for any time and may deliver the banks'
snoops in any order, its arrival order included. It must deliver the snoops
of one bank in the order in which they arrive, return a credit for each
snoop that it delivers, and go on delivering responses while it keeps
snoops. The block then holds back any response that would leave a kept
snoop 32 responses behind.

6. Core rules
=============

The cores' caches must keep the core rules of the Larawago-SF interface,
section 6.4, which the block cannot check. Without them the protocol can
deadlock or leave stale copies. The rules cover the following behaviour.

- A snoop formed before the core's grant of its line is answered at once
  from the current state, without waiting for the core's own request.
- A later snoop, other than ``SNP_INV`` and the core's own broadcast, waits
  until the core's read of the line is complete. The core tells the two
  apart by the snoop's stamp.
- The snoops of one line are taken in the order in which they arrive.
- An owner acknowledges ``SNP_FWD_SHARED`` to the block after its writeback.
- Every core acknowledges ``SNP_BCAST_INV`` to the requester, and the
  requester waits for those acknowledgements before it writes.
- An ``SNP_INV`` formed after the core's grant makes the core use the
  grant's data once and not keep it.
- A core's reply to its own broadcast is sent from its current state.

7. Credits
==========

Each channel is credit based, with one credit returned per freed buffer
entry and at most one a cycle. The block's request and snoop-response
buffers hold 8 entries on each link. The mesh's response and snoop buffers
may hold 1 to 15 entries, and the mesh returns that many initial credits.
It must return all of its initial snoop credits before the block returns its
first request credit, about 260 cycles after reset, because the block takes
a snoop credit that arrives while none of its snoops is outstanding as an
initial one. The full rules are in the Larawago-SF interface, sections 6.1
and 6.2.

8. Configuration packets
========================

Configuration packets are requests with the opcodes ``CFG_READ`` and
``CFG_WRITE``, sent on any link's request channel and answered on the same
link. Target 8 selects the top's registers and targets 0 to 7 the bank
registers. A packet to a bank travels that bank's request channel, so it is
ordered with the lookups of the same link and bank. The ``ID`` register of
the top reads ``0x4C534601`` and the ``BANK_ID`` register of each bank
``0x4C534201``.

9. Memory BIST
==============

Memory BIST erases the filter, so software runs it only before any core
caches lines of this quarter, for example after reset at boot. The steps are
as follows.

1. Write 1 to bit 0 of ``BIST_CTRL`` in each bank. A bank answers
   ``CFG_ACK`` and starts, or ``CFG_BUSY`` if it still holds traffic.
2. Read the top's ``BIST_STATUS`` until bits 7:0 (busy) are all 0.
3. Read bits 15:8 (failed). For a failing bank, bits 12:4 of the bank's
   ``BIST_STATUS`` name the failing macros.

While a bank runs BIST it returns no request credit, so lookups to it wait
in the top.

10. Scan
========

The block has 36 scan chains. Chain ``4b + k`` is chain ``k`` of bank ``b``,
and chains 32 to 35 belong to the top. Shifting runs on ``scan_clk`` at up
to 100 MHz with ``test_mode`` and ``scan_en`` high, and the clock gates pass
the clock while either is high.

11. Power
=========

Supply enters on M9. The top's M8 and M9 meshes are fed from one bump array
of 50 um pitch that carries both rails, with the rail of each site given in
the Larawago-SF specification, section 9.4. The chip's bump map over the
block must match that array, including its offset from the block origin
(first site at 18.154, 28.480 um, VDD), and each bump's pad of about 16 um
must connect every M9 strap of its rail under it.

12. Hand-off views
==================

12.1 Views
----------

``make handoff`` writes the hand-off views into ``build/handoff/``, one
folder for each level. The folder ``larawago_sf/`` holds the block that the
chip places, and ``lsf_bank/`` the bank that the block contains. Each folder
holds the views listed in the table below, where ``<level>`` stands for the
folder's name, and a ``manifest.txt`` that gives the size and SHA-256 of
every view and the commit that they were built from. The folder ``work/``
beside them holds the session logs and the copies of the inputs, and is not
handed over. Times are in ps and capacitances in fF, as in the kit's
Liberty.

===========  ========================  ============================  =============================================
View         File                      Corner or mode                How it was written
===========  ========================  ============================  =============================================
layout       ``<level>.gds``                                         final layout streamed with KLayout
abstract     ``<level>.lef``                                         ``write_abstract_lef`` in the SS session
timing       ``<level>_SS.lib``        SS, 0.63 V, 100 C             ``write_timing_model``, SS loaded alone
timing       ``<level>_TT.lib``        TT, 0.70 V, 25 C              ``write_timing_model``, TT loaded alone
timing       ``<level>_FF.lib``        FF, 0.77 V, 0 C               ``write_timing_model``, FF loaded alone
netlist      ``<level>.v``                                           final stage, ``write_verilog``
parasitics   ``<level>_SS.spef``       SS                            OpenRCX on the routed layout
parasitics   ``<level>_TT.spef``       TT                            OpenRCX on the routed layout
parasitics   ``<level>_FF.spef``       FF                            OpenRCX on the routed layout
constraints  ``<level>_func.sdc``      ``func``, ``clk`` at 943 ps   ``write_sdc`` after a read in ``func``
constraints  ``<level>_shift.sdc``     ``shift``, 10,000 ps          ``write_sdc`` after a read in ``shift``
===========  ========================  ============================  =============================================

Each timing view is written in an OpenROAD session that loads its corner
alone, because with several corners loaded the FF view took the SS
clock-to-output and hid hold misses. The views model the ``func`` mode. Their
arcs count from the ``clk`` pin with zero source latency, so they include
the block's own clock insertion delay, and the chip adds its arrival at the
pin. The port driver of the constraints is left out while a view is
written, because ``write_timing_model`` would fold the driver of the clock
port into every arc. The supply pins appear in the timing views as pins
without arcs.

The views' setup and hold checks are scalar values taken with an ideal
edge at the port, so every data input pin carries ``max_transition`` of
100 ps, which the parent's repair and slew check must meet. A 270 ps edge at
a bank's scan input gave 25 ps less setup in flat timing than the view did
(run t39). The clock pins carry no limit of their own.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same values. The bank's are extracted in each of its view
sessions, and the top's three are copies of the SPEF that its final stage
keeps.

Each constraints file is the level's own constraints, read with the mode
fixed and written out, so it needs neither ``SIGNOFF_MODE`` nor the
procedures that the level's constraints source. The port budgets count from
the mean clock arrival at the registers, and the written file names a
register clock pin as the reference of each budget, chosen in a session
with SS, TT and FF loaded together. In ``shift`` the bank's clock is called
``scan_clk`` and enters at its ``clk`` pin, while the top's enters at
``scan_clk``.

The two levels differ in the following points.

- The bank's abstract leaves M6 open, because M6 holds only the bank's
  supply straps, which are its supply pins, so the top can route across
  the bank on M6 and M7. The top's abstract obstructs every layer that it
  occupies, and the chip reaches its supply pins on M9 (section 11).
- The top's layout holds the eight bank cells from the bank's own layout.
  The kit has no SRAM layout, so at both levels the SRAMs are empty cells.
- The top's views are written with the bank as a hard macro, described by
  the bank views that the top's own flow read. ``make handoff-check``
  fails when those are not the views of the bank's folder.

``make handoff-check`` also fails on a view that is missing or empty, on a
LEF or Liberty pin list that differs from the netlist's ports, on a timing
view whose nominal voltage and temperature are not those of its corner, on a
constraints file that does not define its mode's clock or set
``test_mode`` and ``scan_en`` for its mode, and on a manifest that does not
match the views.

12.2 Estimates from the SRAM models
-----------------------------------

The SRAM macros' Liberty views have a single characterization point
(0.70 V, 25 C), and the flow reads the same view at SS, TT and FF with a
derate of 10% early and late on their arcs. Every bank port other than
``rst_n`` is registered, and ``rst_n`` drives only synchronous resets, so no arc of the timing views passes through an SRAM, and the SRAMs enter
the views only through the typical load of their clock pins on the bank's
clock tree. The figures in the table below rest on the SRAM models and are
estimates.

==========================================  ===================================  ===============================
Figure                                      Estimate                             Run
==========================================  ===================================  ===============================
SRAM read data after the clock edge         0.218 ns                             kit's SRAM view
Slack of bank paths into and out of SRAMs   within the bank's slack, whose       bank-13 sign-off and final
                                            worst setup path at SS (+12.3 ps)    stage's path report
                                            runs between registers
Bank power at SS, virus                     27.15 mW                             bank-13 sign-off
Block power at SS, virus                    242.4 mW, of which the eight         t37 sign-off
                                            banks 217.2 mW
Bank IR drop at virus power                 0.385% (2.43 mV)                     bank-13 sign-off
Top IR drop at 1.25 times virus power       VDD 2.135%, VSS 2.192%               t37, former bump map
==========================================  ===================================  ===============================

The top's IR figure above rests on the former bump map, with each rail on
its own 50 um array. With the array of section 11 a solve outside sign-off
estimates about 1.95% (VDD) and 2.00% (VSS) at 1.25 times the virus power,
against the top's 2.25%. Sign-off has not yet judged it on a routed top.

12.3 Views built so far
-----------------------

The views were built by ``make handoff`` from run t37, which was routed
with the views of bank-13, the signed-off bank, and from bank-13 itself, in
t37's checkout at 266682a. ``make handoff-check`` passed on them (11 of 11
views at each level, 311 bank ports and 1,229 top ports). Run t37 is not
signed off, so these views show the form of the hand-off and not its final
timing.
