.. ===========================================================================
.. design_review.rst : review findings of Larawago-SF and their fixes
.. ===========================================================================

==========================
Larawago-SF design review
==========================

1. Findings
===========

Before design work the plan was reviewed by readers who had no part in it,
who worked concrete cases through it and reported only the faults that they
could show (R1 to R12), and the revised protocol was reviewed again in the
same way (R13 to R18). R19 to R22 are counterexamples that the message model
of the Larawago-SF specification, section 13, found in the protocol after
those reviews. R23 to R27 were found later by the placement and routing
runs, and changed the units and the flow. R28 to R32 come from a review of
the top's reworked clock trunk against the requirements, before its first
run. R33 is a mesh behaviour that the interface allows and the block did not
survive, and R34 was found by the global routes of runs t42 and t43. The
form of R34's fix was worked through cycle by cycle against the
Larawago-SF interface, section 6.3, and run against a mesh end that skips
most deliveries and keeps credits back, with probes for the window and for
a cycle of held responses across links. That study found the hold flag of
R35. The aging stamps of R35 were found in the virus traffic, first with
snoop credits returned at once and then with credits returned a few cycles
after delivery. Each finding and its fix are listed in the table below.

The last column names the checks that exercise each case. A model switch is
cleared by ``make model-variants``, and the bench case files in
``tests/cases`` run in ``+test=directed``. A named check records coverage,
not a result, and the results of the bench runs are kept in the results
table of the README. Checks that belong to later milestones are marked
planned.

===  ==============================================  ========  ============================================  ========================================
ID   Failing case                                    Severity  Fix, or reason for none                       Covered by
===  ==============================================  ========  ============================================  ========================================
R1   A recall of a clean line with two sharers       high      Each recall entry counts the replies that it  message model (FIX_RECALL_COUNT),
     retires on the first acknowledgement. Its tag             expects and retires on the last.              +test=directed with
     is reused for a recall of a dirty line, and                                                             directed_r1_two_sharer_recall.txt and
     the second sharer's late reply retires that                                                             model_recall_reply_count.txt
     entry before the owner has written the line
     back.

R2   A broadcast that finds no copy leaves the       high      A broadcast miss installs the requester as a  message model, +test=directed with
     requester unrecorded. A later miss on the line            precise miss does, and finds add sharers.     directed_r2_bcast_no_find.txt
     with a zero counter sends no snoop, and the
     requester keeps a stale copy.

R3   A find that writes back the set as its          high      Each find is a separate read-modify-write     pipeline model, +test=directed with
     broadcast read it loses an install and a                  through the issue arbiter, under the          directed_r3_find_after_set_changes.txt
     counter increment made in the set in between.             set-conflict check.

R4   Two lookups to one line issued in consecutive   high      Each operation in B2 to B5 and in the update  pipeline model (FIX_SET_CONFLICT),
     cycles both read the old entry, and the second            queue blocks issue to its set.                +test=directed with
     write erases the sharer that the first added.                                                           directed_r4_back_to_back.txt and
                                                                                                             model_pipe_set_conflict.txt

R5   A lookup that is in B3 when its line's recall   medium    A held lookup is matched by address until     pipeline model (FIX_HELD_MATCH),
     entry retires passes B4 unmatched and                     its replay has passed B4.                     +test=directed with
     overtakes the lookup parked on that entry.                                                              directed_r5_held_overtake.txt and
                                                                                                             model_pipe_held_match.txt

R6   With all recall entries waiting for             high      Snoop responses are always accepted and       pipeline model (the bank drains),
     acknowledgements, a find that needs a dirty               recorded at once, and B4 never stalls. Under  +test=directed with
     victim blocks the in-order snoop-response                 R14 a find needs no victim, which replaced    directed_r6_recall_full_find.txt
     port, and the acknowledgements queued behind              the recall entry reserved for each
     it never arrive.                                          broadcast.

R7   With many cores on one line under recall the    high      A new lookup issues only while the free held  pipeline model (FIX_ISSUE_THROTTLE),
     held list fills, and the next matching lookup             slots cover the operations in B2 to B4, and   +test=directed with
     in B4 can neither park nor stall.                         replays go first.                             directed_r7_hammer_recalled_line.txt and
                                                                                                             model_pipe_issue_throttle.txt

R8   A BIST start with traffic in flight lets a      medium    BIST starts only on an empty bank, which      +test=config with a start while a recall
     find write a way during March C-, and after               then returns no request credit and otherwise  waits and on an idle bank,
     the sweep a core holds a dirty line that the              answers CFG_BUSY. The specification states    +test=directed with
     filter has lost.                                          that BIST erases the filter.                  directed_r8_bist_busy.txt, a run on the
                                                                                                             final netlist (planned)

R9   The trunk to row 3 is at least 610 um and       high      The bank tree is budgeted at 280 ps and the   insertion-delay check on the routed bank
     about 675 um with the bank clock pin at                   trunk at 300 ps, 580 ps against the cap of    at each corner and on the flat top
     mid-height. At about 34 ps per 100 um plus 45             595 ps.                                       (planned)
     ps for the clock mux it takes 252 to 275 ps,
     more than the 245 ps first allotted.

R10  At four lookups a cycle a bank whose lookups    medium    A lookup that changes nothing writes          +test=workload, +test=virus,
     all write is fully busy, so broadcasts and                nothing. The specification derives the        +test=random and +test=bcast
     replays push it over one SRAM cycle a cycle.              SRAM-cycle bound, and the sustained workload
     Streams that share a set index serialize on               keeps demand under 0.9 with streams that
     the set-conflict check.                                   differ in set index.

R11  A broadcast returns 32 replies to one bank      medium    lsf_srp_route counts the replies and passes   +test=bcast with its acceptance and
     port at one a cycle. With many clean drops                the bank only finds, recall replies and one   reply stalls, +test=backpressure
     most misses become broadcasts, and acceptance             completion per broadcast. The specification
     falls far below four a cycle.                             states the bound of one broadcast every
                                                               eight cycles.

R12  The 656 request and response pins do not fit    medium    The pins are spread along the whole north     make top-check for the pins by link and
     the 385 pin sites of the 12 um span above the             edge with each link's logic under its pins,   edge, make top-channels for the track
     spine, and spreading them puts about 328 wires            and the north channel's tracks are budgeted   use, recorded in
     across each cut of the north channel, about               before the pins are placed.                   runs/larawago_sf_placement.rst
     75% of its M4 and M6 tracks.

R13  A broadcast entry that retires before its       high      The entry retires only when all 32 replies    message and pipeline models
     finds are written releases a parked write                 have arrived and every recorded find has      (FIX_RETIRE_AFTER_FINDS), +test=directed
     lookup, which then misses a sharer that the               been written.                                 with directed_bcast_finds_last.txt,
     find was about to add.                                                                                  model_bcast_retire_after_finds.txt and
                                                                                                             model_pipe_retire_after_finds.txt

R14  A line evicted while its own broadcast is open  high      A line with an open broadcast is never a      pipeline model (FIX_NO_BCAST_VICTIM),
     is reinstalled by a later find without the                victim. At most four of eight ways are        +test=directed with
     sharers that it had before the eviction.                  excluded, so a victim always exists.          directed_bcast_evict_pressure.txt and
                                                                                                             model_pipe_bcast_victim.txt

R15  A find after an ownership miss adds a second    high      An RD_UNIQUE broadcast invalidates. Its       message model, +test=directed with
     core to an Owned record, and a later recall of            finds do not change the record, and only the  directed_bcast_inv_find.txt
     the line expects one reply where two arrive.              first decrements the counter.

R16  The requester's own reply to its broadcast      high      The requester's reply counts towards the 32   message model (FIX_OWN_FIND),
     counts as the first find and decrements the               replies but never as a find.                  +test=directed with
     counter, which then no longer covers another                                                            directed_requester_find.txt and
     line that cores hold after a silent drop.                                                               model_bcast_own_find.txt

R17  A recall can overtake the response that         high      Each snoop carries the stamp of the last      message model (FIX_SNOOP_STAMP),
     granted the line. The core answers the recall             response formed by its bank on the link, and  +test=directed with
     before it holds the line and then keeps a line            the mesh end delivers it only after that      directed_recall_grant_stamp.txt and
     that the filter has released.                             response.                                     model_snoop_stamp.txt

R18  Initial credits are lost or duplicated unless   high      Both ends are reset together and leave reset  +test=reset at the minimum length of 16
     both ends of a link leave reset together.                 at most 8 cycles apart. The block returns     cycles, three times in mid-traffic. The
                                                               its first credit after its initialization     largest release skew is not exercised.
                                                               sweep, long after any skew.

R19  An RD_SHARED to a line with a dirty owner       high      SNP_FWD_SHARED opens a recall entry that      message model (FIX_FORWARD_ENTRY),
     forwards the line and records it Shared at                expects the owner's ACK after its writeback,  +test=directed with
     once. A third core's lookup then treats the               and lookups to the line park on the entry.    model_fwd_shared_entry.txt
     line as clean and takes its data from memory
     before the owner's writeback has reached it.

R20  After an ownership broadcast the requester is   high      Every core acknowledges SNP_BCAST_INV to the  message model (FIX_BCAST_INV_ACK),
     granted the line while other cores may not yet            requester as it does SNP_INV, and the         +test=directed with
     have seen their SNP_BCAST_INV. The requester              requester of a GRANT_UNIQUE with bcast set    model_bcast_inv_ack.txt, which shows the
     writes the line while another core still holds            waits for 31 acknowledgements before it       block's side
     its old copy.                                             writes.

R21  A forward for a core's write is held back       high      A snoop formed before the core's grant of     message model (FIX_EARLY_SNOOP),
     while the owner evicts and reads the line                 its line is answered at once from the         +test=directed with
     again. The writer, still waiting for its data             current state, and only a later one waits     model_early_snoop.txt
     from the owner, then receives the forward for             for the read to complete (Larawago-SF
     the owner's new read. If each core holds its              interface, section 6.4).
     snoop until its own request completes, neither
     completes.

R22  An SNP_INV overtakes the data of a granted      high      An SNP_INV formed after the core's grant of   message model (FIX_FILL_INVALIDATE),
     read on its way to the core. The core has                 its line makes the core use the grant's data  +test=directed with
     nothing to invalidate yet, installs the data              once and not keep it. An older SNP_INV        model_fill_invalidate.txt, which shows
     when it arrives and keeps a copy that the                 invalidates only the copy that the core       the block's side
     record no longer names.                                   holds.

R23  A response or snoop queue placed near its       high      Each queue keeps only its oldest entry in a   runs top-03 to top-05 (placed WNS
     bank feeds the link arbiters at the north or              head register beside the arbiters, fed        -0.194 to -0.038 ns), +test=latency
     east edge, whose grant comes back to pop it               straight from the spine register when it is   (12 cycles), RTL check that link pops
     in the same cycle. The loop crosses the block             empty, and each request link repeats the      equal the router grants
     twice and missed placed timing by 0.147 ns.               router's arbitration of its own head.

R24  With M7 as its highest layer the global router  high      The global router sees M8 at zero capacity,   one-net test over a bank, run top-05
     blocks M7 over every bank, whose abstract                 which frees M7 over the banks, and detailed   (overflow 508,767 to 147,842 after two
     obstructs M1 to M6. No top signal can then                routing is held to M2 to M7. The bank's       iterations); run top-21 (52,352 with M6
     cross a bank, and the spine overflows.                    signals now stay on M5 and its abstract       obstructed, 873 with M6 open, same
                                                               leaves M6 open but for the supply straps, so  placement); bank-10 routes with signals
                                                               the top also crosses the banks on M6.         on M2 to M5

R25  The spine beside a bank row holds the bank's    high      The spine registers are placed at their bank  runs top-08 to top-21
     queues and the repair buffers of every long               pins and fixed, and the spine is blocked      (runs/larawago_sf_congestion.rst)
     request and response net, about 640 nets                  during global placement (48,055, run
     crossing the middle of row 2 that only the                top-15). The cells that the placer then put
     spine can carry, against about 577 tracks. The            in the die's edge channels reached the spine
     global route overflows by 152,418.                        only across a bank, so the banks now reach
                                                               the west and east die edges, and the rest
                                                               fell to 873 with the open M6 of R24.

R26  The trunk figure of 34 ps per 100 um holds      medium    Partly fixed. With the spine clear the trunk  runs top-10, top-12, top-15, top-21 and
     only on double-width M7. With the platform's              reaches the bank pins at about 340 ps. The    top-24
     M5 estimate a 149 um step costs about 90 ps,              top's registers have one tree per channel
     the bank pins are reached at 565 ps, and the              half and per spine segment, each rooted at
     block's insertion reaches 941 ps against 595.             the centre of its sinks on the H level, and
                                                               the gates are clustered within 40 um:
                                                               insertion 447.5 to 584.1 ps at SS after
                                                               repair (run top-24). Open: the trunk is not
                                                               routed on M7 under a double-width rule, and
                                                               the block's skew is not yet measured on a
                                                               routed top.

R27  The bank's core edges sit 24 nm off the M4      high      The ways are mirrored in y (R180 then MX),    runs bank-04 to bank-07 (109 open nets
     track grid, so with MY and R0 every way pin               still facing their channels, and the flow     in bank-06, 0 router markers in
     falls between two M4 tracks. The router can               reads copies of the SRAM LEFs whose M1 to     bank-07), macros.tcl fails on any way
     only drop a via on each pin, whose pad                    M4 obstructions stand back from the pin       pin off an M4 track
     overhangs it, and 109 nets stayed open.                   edge.
R28  The clock mux drives the south channel's        high      A buffer beside the mux drives the wire;      run t30 (clock stage, trunk stage
     143 um of wide wire, about 38 fF, itself:                 the specification's trunk table gives each    delays), extracted arrival at the bank
     103 ps and 196 ps of slew at SS, so the bank              stage's load and slew, 299 ps to the bank     pins (planned)
     pins come at about 360 ps against the 300 ps              pins
     budget, and 622 ps at the registers if the
     wide wire has 0.35 fF/um

R29  A group that comes out late, or that turns      medium    A late group without a delay buffer delays    clock stage logs of runs t30 and t31,
     between late and early, is skipped, and the               the banks at the taps (twice at most);        global route stage of run t35
     clock stage passes; one BUFx4 delay step                  turning groups are returned and fail the
     (27 to 31 ps) is wider than the 24 ps window              clock stage; one delay buffer spans 27 to
                                                               31 ps, so the window is 16 ps on each side

R30  Groups balanced at SS drift late at FF by       medium    None yet. Cell delays at FF are about 0.58    FF arrivals per group in the clock
     0.42 of their arm's wire delay (22 to 29 ps               of SS while wire delay is the same, so        figures of the next routed top
     on a channel arm), which adds to FF hold and              arms kept short and under the wide rule       (planned)
     to port skew at FF                                        would help; the arms keep the default rule
                                                               so that the estimates stay comparable

R31  Under congestion the global router drops a      medium    The global route stage lists every net        groute log of run t30
     net's wide rule (GRT-0273) and restarts its               whose rule was dropped
     iterations; the detailed router must then fit
     a 0.16 um wire into one track's guide

R32  The rule's 0.064 um spacing is under the        low       Spacing 0.096 um                              router markers of the next routed top
     deck's 0.072 um beside a 0.16 um wire                                                                   (planned)

R33  A mesh end that keeps a snoop while it goes on  high      The top follows each bank's snoops on each    ``directed_snoop_window``, ``+test=stall``
     delivering responses lets 40 responses of the             link until the credits show them delivered    (seeds 1 and 2), and the bench's window
     bank pass it (stamp 1 against 41), so the                 (in the form of R35), holds the response      check on every response
     snoop can never be delivered and its lookup               that would be the 32nd after the tracked
     hangs                                                     stamp, and under that pressure sends a
                                                               bank's next snoop only after the response
                                                               that its stamp names

R34  The tracking of R33 added 11,400 cells to the   high      One stamp a bank and link, that of the first  global route of run t44 (no overflow), 
     top (40,540 to 51,912 synthesized), and its               snoop since the link last drained, beside     ``+test=stall``, ``+test=virus``
     stamps at the east edge and sequence numbers              the response merge; a held response stops
     at the north edge crossed the die as 424                  the link's snoops until it drains; the
     signals; run t42's global route ended with                fan-out reads the sequence numbers from the
     349 overflowing edges, and run t43's, with                response output registers
     the stamps moved north, had not converged
     after 32 rip-up iterations

R35  With R34's stamp, a link that carries a snoop   high      Each bank and link also keeps a candidate,    ``+test=virus`` (fails below 3.983), also
     every two cycles seldom drains, so the stamps             the first snoop after the tracked one; once   with ``+snp_credit_lag`` 3 and 8;
     age and the virus fell from 3.983 to 3.843                the bank's snoops from it on cover the        ``directed_snoop_keep_bank0``,
     lookups a cycle; and a head bound for another             link's uncredited count, at any count up to   ``directed_snoop_bound_lag3`` and ``_lag8``
     link, or no head, raised the hold flag, so a              the link's 15 credits, its stamp takes over;
     mesh end that keeps bank 0's snoop until bank             the hold flag needs a valid head bound for
     1's later one arrives waited for ever. With a             the link
     candidate counted only to three, a mesh end
     that returns snoop credits three or more
     cycles after delivery aged the stamps again
     (virus 3.682 and snoop bound 2.208 at eight)
===  ==============================================  ========  ============================================  ========================================
