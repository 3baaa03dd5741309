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

The top synthesizes to 50,441 cells with the snoop window of the
interface, section 6.3 (RTL of 911e50b), against the plan's first estimate
of 18,000 (ceiling 36,000). That estimate did not allow for the link
buffers, the spine registers, the queues and their head registers, nor for
the inverter that each of the kit's inverted-output flops brings. At RTL
freeze the estimate was corrected to 41,000 and the ceiling to 82,000, and
the snoop trackers and candidate stamps of the window added about 10,000
cells after the freeze. The top held 63,834 cells after the clock stage of
run t48, inside the corrected ceiling.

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
once they stop. Three directed cases check it in bank 0, with the mesh
keeping every snoop reply back and sending those of one entry at a time.
They are listed in the table below. Each retirement must admit exactly one
waiting lookup and open exactly one entry, and the response must leave the
stated number of cycles after the last reply.

===============================  ==============================================  ======
Case                             Traffic                                         Delay
===============================  ==============================================  ======
``directed_progress_bcast``      seven broadcast misses behind four open         18
                                 broadcasts, all 32 replies ``MISS``
``directed_progress_recall``     seven victim recalls behind twelve open         15
                                 recall entries, ``ACK`` 50 cycles apart
``directed_progress_overtake``   as the first, with one new broadcast miss       18
                                 after each of ten retirements
===============================  ==============================================  ======

In every case each lookup still waiting when the last new lookup is sent
must be answered by the seventh retirement after it (``n`` = 6). Parked
broadcast misses leave the reference model's victim order (section 2.1), so
the cases run without the model once the sets are prepared. The requester
of each broadcast answers ``MISS`` to its own snoop (``ownmiss``), so the
delay after a last reply that is a ``FIND`` is not checked. Only one bank and
one arbitration order are exercised.

2.3 Snoop-heavy traffic
-----------------------

The acceptance of traffic in which every lookup sends a snoop, 16 / 7
lookups a cycle, and its cause are given in the Larawago-SF specification,
section 5.4. The case ``directed_snoop_bound``, in ``+test=directed``, runs
the four streams of the sustained workload over 512 lines each, with
``RD_UNIQUE`` from cores ``8k`` and ``8k + 1`` in alternate rounds. After two
warm-up rounds it measures 4,000 cycles and requires 2.27 to 2.29 lookups a
cycle and at most 2 / 7 of the cycles plus 2 snoops from any bank. The run
prints ``FIGURE snoop_bound_lookups_per_cycle`` (2.284) and the busiest
bank's snoops a cycle (0.2858). The cases ``directed_snoop_bound_lag3`` and
``directed_snoop_bound_lag8`` run the same streams with each snoop credit
returned three and eight cycles after delivery and require the same rate.
The reference model checks every outcome. A rate with more than two snoop
credits a bank is not run.

2.4 Moment of a BIST start
--------------------------

The moment at which a BIST start is judged, and what counts as an empty
bank, are stated in the Larawago-SF interface, section 5.3. The cases
``directed_bist_start_*`` send the start on link 0 right behind lookups to
bank 1 and check each row of its table at both ends of every range, with
``CFG_ACK`` up to the stated count and ``CFG_BUSY`` from one past it. They
are listed in the table below. After every ``CFG_BUSY`` the bank's
``BIST_STATUS`` must read 0.

=======================================  =======================================  ==============  ==============
Case                                     Lookups ahead                            ``CFG_ACK``     ``CFG_BUSY``
=======================================  =======================================  ==============  ==============
``directed_bist_start_evict``            ``EVICT_CLEAN`` of unrecorded lines      0, 8            9, 12
``directed_bist_start_fill``             ``RD_SHARED`` misses                     4, 12
``directed_bist_start_forward``          ``RD_UNIQUE`` hits forwarding to link 1  1, 2            3, 4
``directed_bist_start_no_rsp_credit``    as the first, no ``rsp0`` credit         3, 4            5, 6
``directed_bist_start_no_snp_credit``    as the third, no ``snp1`` credit         1, 2            3, 4
=======================================  =======================================  ==============  ==============

On the idle bank the start must be answered 12 cycles after it was sent.
``directed_bist_start_open_bcast`` requires ``CFG_BUSY`` while a broadcast
waits for its replies. In ``directed_bist_start_other_links`` lookups sent
on links 1 to 3 in the cycle after the start must leave the start accepted,
stay unanswered for 2,800 cycles and then find an erased filter. Counts
between the ends of a range are not run.

2.5 Initial snoop credits
-------------------------

The Larawago-SF interface, section 6.2, asks the mesh to return its initial
``snpL`` credits before the block returns its first ``reqL`` credit. Four
directed cases hold a link's snoop credits through reset and return them
later, one a cycle, while snoops may already be outstanding
(``directed_bist_start_no_snp_credit``, ``directed_every_bank_snoop_hold``,
``directed_snoop_hold_bank3`` and ``directed_snoop_hold_link3``). The block
then takes some of those credits as deliveries. The cases pass, and the
bench's window check on every response would report a response that left
a snoop held by the mesh end 32 behind, but no case runs the two together.

2.6 Cores of the bench
----------------------

The bench's cores hold only forwarding snoops while they collect a unique
grant, and answer recalls and broadcasts at once. The core rules of the
Larawago-SF interface, section 6.4, hold every later snoop of the line
until the read is complete. The message model of the specification,
section 13, checks those rules, and the bench does not.

3. Surviving mutants
====================

The top's mutant draw at commit 911e50b passes both bars (27 of 30 caught
in all logic, 17 of 20 in control), and six mutants survive (6, 28, 31, 93,
96 and 110). They make the same changes as mutants 6, 28, 30, 93, 96 and
110 of the table below, in the same or another copy of the unit. Three
more were proved equivalent by the check (12, 18 and 90), among them
mutant 12, which stops a candidate stamp from taking over in a cycle in
which another bank's snoop is sent. The tracker's mutant of the draw at
c85404d, whose candidate did not take over in a cycle with a credit and no
snoop, is not drawn at 911e50b. Each change of the RTL moves the numbers.
The survivors of these draws are listed in the table below. The text after
it uses the numbers of commit 8340980.

=======  ===================================  ===================================================
Mutant   Change                               Why it survives
=======  ===================================  ===================================================
2 of     a candidate of bank 5 on link 1      the candidate takes over in a later cycle in
c85404d  does not take over in a cycle with   which it still covers the link, and until then
         a credit and no snoop                the kept stamp is older but still safe
6        reset of the snoop-reply events      probes found no legal traffic that changes an output
25       ``scan_clk`` inverted in the mux     the RTL has no stitched chain, so no RTL output
                                              depends on the scan clock's edge; only the netlist
                                              shift simulations see it, and the bench's test-mode
                                              phase sends no lookups with ``test_mode`` high
27, 28   broadcast entry 3 of bank 2          the allocation index changes only while all four
                                              entries are open, when none is allocated
30, 31   a pending-set bit of bank 5          the slot is an update-queue entry, and a new lookup
                                              never issues while an update waits
93, 94,  counter top-byte bits                need 2^24 lookups in one bank
110
96, 97   bank 3's snoop queue read as empty   the changed term needs a third snoop of the bank in
                                              the fan-out, which its two credits exclude
=======  ===================================  ===================================================

The tests below were written for them. The mutant check of CI on commit
b277654, which draws the same mutants, then killed mutant 25, while 6, 27,
30, 93, 96 and 110 still survived.

- Mutant 25: the test-mode phase of ``+test=latency`` now sends 24 top
  register reads with ``test_mode`` high and ``scan_en`` low, so the block
  runs on ``scan_clk`` and the bench's check that no output changes on the
  falling edge of ``scan_clk`` sees the outputs move. A copy of the bench
  that drives the block's ``scan_clk`` pin inverted fails the run. The
  answers to the reads are not judged, since the block keeps no functional
  state in test mode (Larawago-SF interface, section 6.5). The first version
  of the phase expected every read to be answered, which the RTL and the
  synthesized netlist did, while the final netlist of run t37, whose clock
  gates pass every edge in test mode, answered with messages that named no
  open request.
- Mutant 96: ``directed_snoop_hold_bank3`` holds two forwards of bank 3 at
  the top while 40 lookups of link 3 reach the bank. The bench now fails a
  snoop that is passed by more than 15 responses of its bank on its link
  (the Larawago-SF specification, section 4.2), where it failed only from 32.
- Mutant 27: ``directed_bcast_entry3_bank2`` opens broadcast entry 3 of bank
  2 for two lines with complementary set and tag bits. A lookup to the line
  must park, evictions of the 37 lines one bit away must be answered, and
  the two finds may lower the region counter only once.
- Mutant 30: ``directed_set_conflict_bank5_all_sets`` sends two dependent
  ``RD_UNIQUE`` back to back to every set of bank 5.
- Mutant 6: no test. A reply that reaches the block in reset cannot outlast
  it, because the mesh end is itself in reset or holds no snoop response
  credit for the last cycles of the block's reset, and
  ``reset_during_replies`` of ``+test=reset`` already sends replies into
  the reset at six offsets.
- Mutants 93 and 110: no test, for the reason in the table.
- Mutant 19 of the draw at commit 1db3913 (a clock gate's test enable held
  high): the project's SRAM models now fail a run in which a macro's clock
  rises without an access while not every macro of its kind rises with it.
  A copy of the bench that forces bank 0 way 0's gate enable high fails
  ``+test=workload``, and the draw at c85404d catches the mutant there. A
  fault that opens every gate at once looks like test mode to this check.
- Mutant 2 of the draw at commit c85404d: no test. The stamp it delays is
  conservative in every cycle, and a delay of the take-over changes an
  output only where it brings a hold or a snoop wait into play. No such
  traffic was looked for.
- Mutant 109 of the draw at commit 6a89acf (a stamp register of the snoop
  tracker of bank 2 on link 1 that shifts in every cycle): the stall test's
  mesh end now delivers some of the held snoops during the stall, so that
  a later stamp becomes the oldest while responses are held. The mutant's
  own run command fails with that bench, and CI's draw at dd69a35 kills it.

The cases for 27, 30 and 96 reach the changed signals, but the change does
not reach an output. This was found with a copy of the bench that sets the
named signal from outside the design and reports each cycle in which the
mutant's logic would differ. The copy ran the 16 runs of ``make bench`` on
the frozen RTL (commit 3f13b64). Its findings are listed in the table below.

=======  ===========================================  ===============================
Mutant   Copy of the bench                            Result
=======  ===========================================  ===============================
96       ``empty`` of bank 3's queue held at 1 in     10 of 16 runs fail, 6 of them
         every use, stronger than the mutant          among the mutant check's 12
96       reports a stored entry, a pop and an         no such cycle in any bank
         arrival in one cycle
27       bank 2's allocation index given as the       all 16 runs pass
         mutant gives it
27       reports an allocation with all four          no such cycle in any bank
         entries open
30       bit 4 of slot 5 held at 0 in all three       all 16 runs pass
         compares, stronger than the mutant
30       reports a new lookup issued while an         none in 3,511 issues of bank 5
         update-queue slot is valid                   in five of the runs
=======  ===========================================  ===============================

In the mutant check's netlist the changed ``empty`` feeds a single gate,
the one that stores an arriving snoop while the queue's entry moves to the
head register. That needs a stored entry, the head register and an arriving
snoop at once, which is three snoops of one bank in the fan-out against its
two credits (the Larawago-SF specification, section 5.4). A credit returns
six cycles after its snoop leaves, and by then the stored entry has moved to
the head register.

Mutant 27 turns bank 2's allocation index from 0 to 3 only while all four
broadcast entries are open. A lookup that needs an entry then parks until
one retires, and the index has its usual value again by the time the entry
is taken. In the copy bank 2 took the same entries with and without the
change, and ``directed_every_bank_bcast4`` alone keeps all four open for
210 cycles.

Mutant 30 changes the compare of slot 5 of bank 5's seven pending writes.
In the copy's traces slots 0 to 2 follow B2 to B4 and slots 3 to 6 are the
four update-queue entries, so slot 5 is an update-queue entry. The issue
order puts an update before a new lookup, so a new lookup never issues
while the slot is valid, whatever its conflict. The mutant changes it in 152 cycles of
``+test=directed``, all of them such cycles.

No legal traffic at the ports was found for any of the three, and the rules
above suggest that none exists. The copy's reports rest on signal names of
the elaborated design, and the force for mutant 30 changes all three
compares where the mutant changes only the one of new lookups.

4. Virus rate
=============

The power virus runs at 3.983 lookups a cycle, not four. It keeps every
bank's SRAM and every link's response channel busy in every cycle and
sends each bank's snoops at 0.25 a cycle, close to the bank's bound of
0.286. The bank's snoop-queue reservation at issue then costs one SRAM
cycle in a bank about every 256 cycles, as the Larawago-SF specification,
section 9.3, describes. The sustained workload of section 5.2, with a
demand of 0.9 SRAM cycles a bank, runs at 4.000. The virus keeps 3.983
where the mesh end returns each snoop credit three or eight cycles after
delivery (``+test=virus`` with ``+snp_credit_lag=3`` and ``=8``), so the
snoop window costs it nothing there. Longer lags were not run. Raising the
rate of the
virus would need a change of the bank's issue rule and a new bank layout.
