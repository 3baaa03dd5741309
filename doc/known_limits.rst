.. ===========================================================================
.. known_limits.rst : known gaps of verification and size
.. ===========================================================================

==============================
Larawago-SF known limits
==============================

The items below fail no check of the sign-off command or of the project's
own scripts, but each is a known gap in the design's size or in what the
bench shows. Misses of a check are listed in ``signoff/pending`` instead.

1. Size
=======

The top synthesizes to 40,567 cells with four response credits a bank. The
plan's first estimate of 18,000 (ceiling 36,000) did not allow for the link
buffers, the spine registers, the queues and their head registers, nor for
the inverter that each of the kit's inverted-output flops brings. At RTL
freeze the estimate was corrected to 41,000 and the ceiling to 82,000. The
top held 43,698 cells placed in run top-22, and 51,448 routed in run top-28
after the clock tree and hold repair, inside the corrected ceiling.

2. Bench and reference model
============================

2.1 Victim order
----------------

The reference model applies a lookup when it leaves its link. Where the bank
may reorder the lookups of one set, the model cannot predict the pseudo-LRU
victim. This happens for a lookup parked for a broadcast entry, for misses
to one set from several links in one cycle, and for a replay after a recall
while the bank lags. The model stops on the first case and misses the other
two, and the bench cases avoid all three.

2.2 Progress of a parked lookup
-------------------------------

A lookup that waits for a free recall or broadcast entry has no bound on its
wait while later lookups to its bank keep needing entries of the same kind.
The Larawago-SF interface, section 6.3, states this and the bound that holds
once they stop. No bench case checks either yet.

2.3 Snoop-heavy traffic
-----------------------

The acceptance of traffic in which every lookup sends a snoop, 16 / 7
lookups a cycle, and its cause are given in the Larawago-SF specification,
section 5.4. No bench run checks it yet.

2.4 Moment of a BIST start
--------------------------

The moment at which a BIST start is judged, and what counts as an empty
bank, are stated in the Larawago-SF interface, section 5.3. The case
``directed_bist_behind_lookup`` agrees with it, and no case yet checks a
start that is refused because a response or snoop still waits in the bank.

3. Surviving mutants
====================

The top's mutant draw at commit 8340980 passes both bars (26 of 30, and 17
of 20 in control logic), but seven mutants survive. They are listed in the
table below.

=======  ===================================  ===================================================
Mutant   Change                               Why it survives
=======  ===================================  ===================================================
6        reset of the snoop-reply events      probes found no legal traffic that changes an output
25       ``scan_clk`` inverted in the mux     the RTL has no stitched chain, so no RTL output
                                              depends on the scan clock's edge; only the netlist
                                              shift simulations see it, and the bench's test-mode
                                              phase sends no lookups with ``test_mode`` high
27       broadcast entry 3 of bank 2          probes found no legal traffic that changes an output
30       a pending-set bit of bank 5          probes found no legal traffic that changes an output
93, 110  counter top-byte bits                need 2^24 lookups in one bank
96       bank 3's snoop queue read as empty   survives although a hand-made copy of it fails six
                                              of the twelve runs
=======  ===================================  ===================================================

No better RTL test has been written for any of them.
