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

``rst_n`` is active low and asynchronous at the pin. The chip must hold it
low for at least 16 cycles of ``clk``. The mesh at the other end of each link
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

6. Core rules
=============

The cores' caches must keep the core rules of the Larawago-SF interface,
section 6.4, which the block cannot check. Without them the protocol can
deadlock or leave stale copies. The rules cover the following behaviour.

- Snoops are answered from the current state without waiting for the core's
  own request, with the one exception that the interface gives for
  forwarding snoops.
- An owner acknowledges ``SNP_FWD_SHARED`` to the block after its writeback.
- Every core acknowledges ``SNP_BCAST_INV`` to the requester, and the
  requester waits for those acknowledgements before it writes.
- An invalidation that overtakes the data of a granted read invalidates that
  data.
- A core's reply to its own broadcast is sent from its current state.

7. Credits
==========

Each channel is credit based, with one credit returned per freed buffer
entry and at most one a cycle. The block's request and snoop-response
buffers hold 8 entries on each link. The mesh's response and snoop buffers
may hold 1 to 15 entries, and the mesh returns that many initial credits.
The full rules are in the Larawago-SF interface, section 6.1.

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

Supply enters on M9. The top's M8 and M9 meshes are fed from bumps, one
bump every 50 um on each rail with the two rails' bumps interleaved, and the
chip's bump map over the block must match that pitch.

12. Hand-off views
==================

The hand-off views are built by ``make handoff`` into ``build/handoff/``.
The target is added in a later milestone and is not yet available. The views
that it will write are listed in the table below.

=========================  ==============================  ================================
View                       File                            Contents
=========================  ==============================  ================================
layout                     ``larawago_sf.gds``             the block with its eight banks
abstract                   ``larawago_sf.lef``             outline, pins and obstructions
timing, SS                 ``larawago_sf_ss.lib``          0.63 V, 100 C
timing, TT                 ``larawago_sf_tt.lib``          0.70 V, 25 C
timing, FF                 ``larawago_sf_ff.lib``          0.77 V, 0 C
netlist                    ``larawago_sf.v``               final netlist of both levels
parasitics                 ``larawago_sf.spef``            extracted from the final layout
constraints, ``func``      ``larawago_sf_func.sdc``        ``clk`` at 0.943 ns
constraints, ``shift``     ``larawago_sf_shift.sdc``       ``scan_clk`` at 10.0 ns
=========================  ==============================  ================================
