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
same way (R13 to R18). Each finding and its fix are listed in the table
below.

===  ==============================================  ========  ============================================  ==============================
ID   Failing case                                    Severity  Fix, or reason for none                       Covered by
===  ==============================================  ========  ============================================  ==============================
R1   A recall of a clean line with two sharers       high      Each recall entry counts the replies that it  message model, +test=directed
     retires on the first acknowledgement. Its tag             expects and retires on the last.              with the two replies apart
     is reused for a recall of a dirty line, and                                                             (planned)
     the second sharer's late reply retires that
     entry before the owner has written the line
     back.

R2   A broadcast that finds no copy leaves the       high      A broadcast miss installs the requester as a  message model, +test=directed
     requester unrecorded. A later miss on the line            precise miss does, and finds add sharers.     (planned)
     with a zero counter sends no snoop, and the
     requester keeps a stale copy.

R3   A find that writes back the set as its          high      Each find is a separate read-modify-write     pipeline model, +test=directed
     broadcast read it loses an install and a                  through the issue arbiter, under the          (planned)
     counter increment made in the set in between.             set-conflict check.

R4   Two lookups to one line issued in consecutive   high      Each operation in B2 to B5 and in the update  pipeline model, +test=directed
     cycles both read the old entry, and the second            queue blocks issue to its set.                from two links (planned)
     write erases the sharer that the first added.

R5   A lookup that is in B3 when its line's recall   medium    A held lookup is matched by address until     pipeline model, +test=directed
     entry retires passes B4 unmatched and                     its replay has passed B4.                     (planned)
     overtakes the lookup parked on that entry.

R6   With all recall entries waiting for             high      Snoop responses are always accepted and       pipeline model (deadlock),
     acknowledgements, a find that needs a dirty               recorded at once, and B4 never stalls. Under  +test=directed with the recall
     victim blocks the in-order snoop-response                 R14 a find needs no victim, which replaced    buffer full (planned)
     port, and the acknowledgements queued behind              the recall entry reserved for each
     it never arrive.                                          broadcast.

R7   With many cores on one line under recall the    high      A new lookup issues only while the free held  pipeline model (deadlock),
     held list fills, and the next matching lookup             slots cover the operations in B2 to B4, and   +test=directed with all links
     in B4 can neither park nor stall.                         replays go first.                             on one recalled line (planned)

R8   A BIST start with traffic in flight lets a      medium    BIST starts only on an empty bank, which      +test=bist with traffic in
     find write a way during March C-, and after               then returns no request credit and otherwise  flight, and on an idle bank on
     the sweep a core holds a dirty line that the              answers CFG_BUSY. The specification states    the final netlist (planned)
     filter has lost.                                          that BIST erases the filter.

R9   The trunk to row 3 is at least 610 um and       high      The bank tree is budgeted at 280 ps and the   insertion-delay script on the
     about 675 um with the bank clock pin at                   trunk at 300 ps, 580 ps against the cap of    routed bank at each corner and
     mid-height. At about 34 ps per 100 um plus 45             595 ps.                                       on the flat top (planned)
     ps for the clock mux it takes 252 to 275 ps,
     more than the 245 ps first allotted.

R10  At four lookups a cycle a bank whose lookups    medium    A lookup that changes nothing writes          +test=sustained, +test=random
     all write is fully busy, so broadcasts and                nothing. The specification derives the        and +test=bcast (planned)
     replays push it over one SRAM cycle a cycle.              SRAM-cycle bound, and the sustained workload
     Streams that share a set index serialize on               keeps demand under 0.9 with streams that
     the set-conflict check.                                   differ in set index.

R11  A broadcast returns 32 replies to one bank      medium    lsf_srp_route counts the replies and passes   +test=bcast, acceptance and
     port at one a cycle. With many clean drops                the bank only finds, recall replies and one   reply stalls (planned)
     most misses become broadcasts, and acceptance             completion per broadcast. The specification
     falls far below four a cycle.                             states the bound of one broadcast every
                                                               eight cycles.

R12  The 656 request and response pins do not fit    medium    The pins are spread along the whole north     top placement and global-route
     the 385 pin sites of the 12 um span above the             edge with each link's logic under its pins,   congestion, track use recorded
     spine, and spreading them puts about 328 wires            and the north channel's tracks are budgeted   in runs/ (planned)
     across each cut of the north channel, about               before the pins are placed.
     75% of its M4 and M6 tracks.

R13  A broadcast entry that retires before its       high      The entry retires only when all 32 replies    pipeline model, +test=directed
     finds are written releases a parked write                 have arrived and every recorded find has      (planned)
     lookup, which then misses a sharer that the               been written.
     find was about to add.

R14  A line evicted while its own broadcast is open  high      A line with an open broadcast is never a      pipeline model, +test=directed
     is reinstalled by a later find without the                victim. At most four of eight ways are        (planned)
     sharers that it had before the eviction.                  excluded, so a victim always exists.

R15  A find after an ownership miss adds a second    high      An RD_UNIQUE broadcast invalidates. Its       message model, +test=directed
     core to an Owned record, and a later recall of            finds do not change the record, and only the  (planned)
     the line expects one reply where two arrive.              first decrements the counter.

R16  The requester's own reply to its broadcast      high      The requester's reply counts towards the 32   message model, +test=directed
     counts as the first find and decrements the               replies but never as a find.                  (planned)
     counter, which then no longer covers another
     line that cores hold after a silent drop.

R17  A recall can overtake the response that         high      Each snoop carries the stamp of the last      message model (order),
     granted the line. The core answers the recall             response formed by its bank on the link, and  +test=directed with delayed
     before it holds the line and then keeps a line            the mesh end delivers it only after that      responses (planned)
     that the filter has released.                             response.

R18  Initial credits are lost or duplicated unless   high      Both ends are reset together and leave reset  +test=reset at the minimum
     both ends of a link leave reset together.                 at most 8 cycles apart. The block returns     length and with the largest
                                                               its first credit after its initialization     skew (planned)
                                                               sweep, long after any skew.
===  ==============================================  ========  ============================================  ==============================
