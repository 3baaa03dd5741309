.. ===========================================================================
.. lsf_bank_sizing.rst : recall buffer size against the bank estimate
.. ===========================================================================

==============================
lsf_bank recall buffer sizing
==============================

1. Runs
=======

The bank was taken through synthesis, floorplan, power grid, scan swap and
detailed placement four times from the RTL of commit aefb00f, with only
``RECALL_ENTRIES`` overridden in synthesis (``FLOW_PARAMETERS``, 4 threads,
the committed bank flow). Timing is at SS with ideal clocks, scan flops,
clock gates, 5% OCV and 28 ps of setup uncertainty.

2. Results
==========

The placed figures are listed below. Cell counts leave out the 2,825 taps.

==============  ============  ==============  ==========
Recall entries  Placed cells  Cell area um2   Setup WNS
==============  ============  ==============  ==========
12              21,799        3,476.1         +0.041 ns
16              22,530        3,574.8         +0.046 ns
20              22,572        3,654.1         +0.033 ns
24              23,696        3,844.1         +0.002 ns
==============  ============  ==============  ==========

The specification plans about 22,000 placed cells per bank, so 12 entries
(201 cells under) was chosen over 16 (530 over). Between 16 and 20 entries
the count barely moves, because synthesis maps the two netlists
differently, and the spread of about 500 cells between such runs is of the
same order as the choice. The 24-entry bank loses 44 ps of slack on the
wider ordering match in B4.

3. Not checked
==============

The runs were not routed, and only setup at SS was read. The bench ran at
12 entries afterwards (commit 9da850b), including a directed case that
fills all twelve recall entries of one bank.
