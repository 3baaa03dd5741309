.. ===========================================================================
.. spec.rst : specification, floorplan and clocking of Larawago-SF
.. ===========================================================================

============================
Larawago-SF specification
============================

1. Design
=========

Larawago-SF is the snoop filter of one address quarter of a 32-core server
processor, and the chip carries four of them. It records which core caches
hold each line of its quarter, answers each lookup with one response, and
sends snoops to the cores that must give up or share a line.

The record is imprecise on purpose. A clean-shared line may leave the filter
without its sharers being told, and a saturating counter for its set and
region then records that such copies may exist. A lookup that misses in a
region with a non-zero counter falls back to a broadcast snoop to all 32
cores, and each core that still holds the line is written back into the
record. A line with a dirty owner is not dropped. It is recalled from its
owner and held in a recall buffer until the owner's writeback is
acknowledged.

The block is a top level, ``larawago_sf``, that holds eight copies of one
hardened bank, ``lsf_bank``. It is built in the ASAP7 kit at 1.06 GHz (period
0.943 ns). Its messages, lookup outcomes and registers are specified in the
Larawago-SF interface and are not repeated here.

1.1 Bank
--------

Each bank tracks lines by set. Each of its 256 sets has eight ways, one in
each way macro, and a way word holds the line's tag, its state and a 32-bit
sharer vector. A ninth macro holds the set's replacement word, which carries
the pseudo-LRU tree and four region counters. The bank's units are listed in
the table below.

==========================  ==================  ======================================
Unit                        Module              Contents
==========================  ==================  ======================================
lookup pipeline             ``lsf_lookup``      input queue, issue arbiter (replay,
                                                update, new lookup), set-conflict
                                                check, eight tag compares, hit select
victim and update path      ``lsf_update``      opcode state machine, victim choice,
                                                counter increment and decrement,
                                                update write queue
recall buffer               ``lsf_recall``      recall entries with reply counts,
                                                one-cycle line-address match,
                                                held-lookup list
snoop and response queues   ``lsf_queues``      response queue, snoop queue,
                                                broadcast table with first-find flag
memory BIST                 ``lsf_mbist``       March C- on the nine macros in
                                                parallel
configuration               ``lsf_bank_cfg``    bank registers
memory wrappers             ``lsf_way_ram``,    macro and its clock gate
                            ``lsf_repl_ram``
==========================  ==================  ======================================

A recall entry holds the number of replies that it expects, one for an owner
and one for each sharer, and retires on the last. Its tag is therefore not
reused while a reply is outstanding. A ``SNP_FWD_SHARED`` also opens a recall
entry, which expects the owner's ``ACK`` after its writeback.

1.2 Top
-------

The top routes lookups into the banks by address, merges their responses,
fans broadcasts out to the four links and decodes configuration packets. Its
units are listed in the table below.

=====================================  =======================  ============================
Unit                                   Module                   Contents
=====================================  =======================  ============================
link input (x4)                        ``lsf_link_in``          8-entry input buffer whose
                                                                head register is the
                                                                request input register,
                                                                request credits
address-hash router                    ``lsf_router``           bank hash, per-bank
                                                                arbitration of the four
                                                                links, bank credits
response merge                         ``lsf_rsp_merge``        queue and head register
                                                                per bank, per-link
                                                                arbitration of the eight
                                                                banks' responses, response
                                                                credits, a stamp per bank
                                                                and link of snoops not
                                                                known delivered, holds a
                                                                response that a held snoop
                                                                would trail by 32
broadcast fan-out and snoop routing    ``lsf_snoop_fanout``     queue and head register
                                                                per bank, completes
                                                                ``a[2:0]``, splits a snoop
                                                                by target link,
                                                                copies a broadcast to all
                                                                four links, snoop credits,
                                                                no snoop on a link while a
                                                                response of it is held
snoop response routing                 ``lsf_srp_route``        per-bank queues, counts each
                                                                broadcast's replies, passes
                                                                the bank its finds, recall
                                                                replies and one completion
                                                                per broadcast
configuration decoder                  ``lsf_cfg_decoder``      top registers, forwards bank
                                                                packets by bank number
reset and test                         ``lsf_reset``,           reset synchronizer and one
                                       ``lsf_sync``,            distribution register per
                                                                region, scan clock
                                       ``lsf_clock_mux``,       selection, clock gates
                                       ``lsf_clock_gate``
=====================================  =======================  ============================

Core ``c`` is attached to link ``c / 8``. A directed snoop carries the mask of
its link's eight cores, and a response always returns on the link that
carried its request.

2. Address mapping
==================

A line address ``a[39:0]`` is the 46-bit physical address without its six
offset bits (64-byte lines). Its fields are listed in the table below.

==========  ================================  =====================================
Field       Bits                              Use
==========  ================================  =====================================
bank        ``a[2:0] ^ a[13:11] ^ a[16:14]``  one of eight banks
set         ``a[10:3]``                       one of 256 sets
tag         ``a[39:11]``                      29 bits, stored in the way word
region      ``a[12:11]``                      one of the set's four counters
==========  ================================  =====================================

Sequential lines rotate over all eight banks. Bits ``a[2:0]`` are not stored,
because the top recovers them from the bank number and the tag. The bank
therefore has no bank-number input, and all eight copies are identical.

3. Memories
===========

Every macro is placed behind a project wrapper. The macros are single-port
without a write mask, so an update writes a full word that the pipeline
already holds. The memories are listed in the table below.

==================  ===================  =============  ========  =====  ===========================
Wrapper             Macro                Size (um)      Per bank  Block  Word
==================  ===================  =============  ========  =====  ===========================
``lsf_way_ram``     ``fakeram_256x64``   16.72 x 42.0   8         64     tag 29, state 3, sharer
                                                                         vector 32
``lsf_repl_ram``    ``fakeram7_256x32``  8.36 x 42.0    1         8      pseudo-LRU 7, four region
                                                                         counters of 6 bits, spare 1
total                                                   9         72
==================  ===================  =============  ========  =====  ===========================

Each macro clock passes a separate clock gate, enabled by the access, so that
Liberty charges clock energy per access. The contents are not reset. After
each reset and each BIST run the bank writes the invalid pattern into all
256 sets of all nine macros, which takes 256 cycles, before it returns its
first credit.

The macros' read data are valid 0.218 ns after the clock edge. Their Liberty
model has a single characterization point, so the timing and power figures
of the macros are estimates.

4. Pipeline and latency
=======================

4.1 Bank pipeline
-----------------

The bank issues at most one SRAM operation a cycle. The operation is either a
lookup, which reads all nine macros, or an update, which writes one way and
the replacement word. The stages are listed in the table below.

=====  ==============================================================================
Stage  Work
=====  ==============================================================================
B1     bank input register and input queue (4 entries)
B2     issue arbitration and set-conflict check, SRAM address, enable and write data
       driven to the macros
B3     SRAM read data, eight tag compares, hit way and entry selected, replacement
       word
B4     recall-buffer and broadcast-table match, opcode decision, victim choice,
       counter check
B5     response and snoop formed, update queued, recall or broadcast entry
       allocated
B6     bank output registers for response and snoop
=====  ==============================================================================

B3 has 943 - 218 - 28 = 697 ps for the tag compares and the hit select, less
the setup time of its registers. B4 compares the 37-bit line address (tag and
set) with the recall entries, the broadcast entries, the held lookups and the
entry being allocated in B5. That is 12 + 4 + 8 + 1 = 25 comparisons with 12
recall entries, and they complete in the one cycle of B4.

4.2 Ordering in the bank
------------------------

The bank keeps lookups to one set or one line in order by the following
rules.

- Each operation in B2 to B5 and each entry of the update queue counts as a
  pending write to its set. An operation to such a set waits at issue, so
  that no operation reads a stale entry.
- A lookup whose line matches a recall entry or a broadcast entry is parked
  on that entry and replayed when the entry retires. This holds for broadcast
  fallbacks and precise misses alike, since both would otherwise read the
  record before the owner's writeback.
- The match includes the entry being allocated by the operation one stage
  ahead, so back-to-back lookups to one line keep their order.
- A held lookup is matched by address like the entries and stays matched
  until its replay has passed B4. A later lookup to the line parks behind it
  and cannot overtake it.
- B4 never stalls. A lookup that needs a recall or broadcast entry when none
  is free is parked in the same way and replayed when one frees.
- A new lookup issues only while the free held slots are at least the number
  of operations in B2 to B4, and replays go before new lookups.
- Issue for a link stops while a snoop of the bank for that link, not yet
  sent by the top, could trail the link's response sequence by 16. No snoop
  is then passed by more than 15 responses of its bank before the top sends
  it. From then on the top's response merge keeps the stamp window of the
  Larawago-SF interface, section 6.3, until the snoop is known delivered.

An update whose entry does not change is not written. The replacement word is
written only together with a way or when a counter changes, so a hit that
changes nothing costs one SRAM cycle.

4.3 Latency
-----------

The lookup latency is counted from the cycle in which ``reqL_valid`` carries
the request to the cycle in which its response (``rspL_valid``) or its first
snoop (``snpL_valid``) is valid at the port, with no contention on the way.
The stages on that path are listed in the table below.

=======  ===========  =====================  ============================================
Cycle    Stage        Place                  Work
=======  ===========  =====================  ============================================
1        T1           north edge             head register of the link's input buffer
2        T2           router                 hash and arbitration, router output register
3        T3           spine, bank's row      spine register
4 to 9   B1 to B6     bank                   bank pipeline
10       T4           spine, bank's row      spine register
11       T5           north or east end      head register of the bank's queue in the
                                             response merge or the snoop fan-out
12       T6           north or east edge     response merge into the north output
                                             register, or snoop routing into the east
                                             output register
=======  ===========  =====================  ============================================

The design uses 12 cycles against the bound of 13. The spine runs the 600 um
height of the block, and T4 sits at the bank's row. Each bank's response and
snoop queue can stand anywhere along that wire, and only its oldest entry
is held in a T5 head register beside the link arbiters. An arrival at an
empty queue goes straight to the head register. The loop from the head
through the arbiter back to the head then stays at the north or east end,
and a grant crosses the block only once, to the queue pointers. Each bank
holds four response credits (``TOP_RSP_CREDITS``), three queue entries and
the head register. The credit loop through the spine registers takes six
cycles, as for the request credits, and a bank sends at most one response
every two cycles in steady traffic, so four credits leave two cycles to
spare. With six credits (the bench build of commit 7d86bcd) the rate at
the broadcast bound was 3.996 lookups a cycle, with four 3.955, and the
other rates did not change. Six credits cost 3,724 cells more at the top.
The snoop
credits are registered at their east-edge ports before they are counted,
which delays a send by a cycle at most and leaves the latency unchanged.

The router's nine arbiters stand between the four links' buffers. Each link
repeats the arbitration for its head's destination from the same registers
(every link's head, the arbiter's round-robin state and its credit), so it
pops its head without waiting for the router's grant, and the two always
agree. A request that reaches an empty buffer goes straight to its head
register, which is why that register serves as T1. The testbench run
``+test=latency`` measured 12 cycles for the response and 12 for the first
snoop with the bench build of commit b442166. The measured maximum
(``bench_max_lookup_latency_cycles``) of the current build is recorded in the
results table of the README.

5. Throughput
=============

5.1 SRAM-cycle bound
--------------------

Each bank has one SRAM cycle a cycle. A lookup costs one read, and one more
cycle for its write if its entry changes. A find costs a read and a write. A
parked lookup costs one more read when it is replayed. Let ``w`` be the share
of lookups that write, ``p`` the replays per lookup and ``f`` the finds per
lookup. A bank that receives ``r`` lookups a cycle then needs the following
number of SRAM cycles a cycle::

    D = r x (1 + w + p + 2f)

Four lookups a cycle over eight banks is ``r = 0.5`` in each bank, and the
bank keeps up only while ``D`` is at most 1::

    0.5 x (1 + w + p + 2f) <= 1,   so   w + p + 2f <= 1

Without broadcasts and replays all lookups may therefore write, at full
SRAM occupancy. Each find per lookup takes twice its share from the writing
lookups. For example, 2% of lookups with two finds each (``f = 0.04``) leave
``w + p <= 0.92``. The sustained workload keeps ``D`` at or under 0.9, which
is ``w + p + 2f <= 0.8``, and keeps broadcasts under 1% of lookups.

5.2 Sustained workload
----------------------

The bound is reached only when the four links' lookups fall on four
different banks in each cycle and each bank receives one lookup every two
cycles. The sustained workload does this with four streams of sequential
lines, one on each link. Stream ``k`` (0 to 3) starts at a line with
``a[2:0] = 2k`` and a set index ``64k`` sets above stream 0's, and all four
streams use one value of ``a[16:11]``. The hash term
``c = a[13:11] ^ a[16:14]`` is then the same constant for all streams, and in
cycle ``t`` stream ``k`` addresses bank ``((t + 2k) mod 8) ^ c``.

- The values ``t``, ``t + 2``, ``t + 4`` and ``t + 6`` (mod 8) differ, and an
  XOR with a common ``c`` keeps them apart, so the four links reach four
  different banks in each cycle.
- Bank ``j`` receives stream ``k`` when ``t = (j ^ c) - 2k`` (mod 8). These
  four residues have the parity of ``j ^ c`` and lie two apart, so bank ``j``
  receives one lookup every two cycles.
- The streams differ in set index, so no lookup waits on the set-conflict
  check. Within one stream a bank sees consecutive sets eight cycles apart.

Each stream wraps ``a[10:0]`` and then steps ``a[39:17]``, rather than
carrying into ``a[16:11]``. A carry into ``a[13:11]`` would change that
stream's ``c`` and let it collide with another stream. The opcode mix is
chosen so that some lookups change nothing and the demand stays inside the
figures of section 5.1.

The four request credits of each bank must also keep up. A bank returns a
request credit in the cycle in which the lookup issues from its input queue.
The credit loop through the spine registers then takes six cycles, and four
credits carry one lookup every two cycles with two cycles of issue wait to
spare.

The run prints ``FIGURE lookups_per_cycle`` over its steady window, and no
other run prints it. The testbench also measures the virus, the rate for
uniformly random addresses and the rate with broadcasts at the bound of
section 5.3. The rates measured with the bench builds of commits aefb00f and
b442166 are listed in the table below. The figures of the current build are
recorded in the results table of the README.

==================  =====================  ==========================================
Run                 Lookups a cycle        Conditions
==================  =====================  ==========================================
``+test=workload``  4.000                  sustained workload, no credit stall
``+test=virus``     4.000                  all way macros read on every lookup
``+test=bcast``     3.996 to 3.998         3.2% of lookups broadcast
==================  =====================  ==========================================

5.3 Broadcast bound
-------------------

A broadcast brings 32 replies, and the four snoop-response links carry at
most four replies a cycle. A broadcast therefore occupies them for 32 / 4 = 8
cycles, and the block carries at most one broadcast every eight cycles. At
four lookups a cycle that is 1 / 32, or 3% of lookups, which is 132 million
broadcasts a second at 4.24 billion lookups a second. Recall replies use the
same links and lower the bound further.

``lsf_srp_route`` counts each broadcast's replies in the top and passes the
bank only its finds, its recall replies and one completion per broadcast, so
the bank's single reply port is not the limit.

5.4 Snoop bound
---------------

Each bank holds two credits for its snoops into the top's fan-out
(``TOP_SNP_CREDITS``), one for the queue entry and one for the head register
of section 4.3. A credit returns to the bank six cycles after its snoop
leaves and carries the next snoop in the seventh cycle. The loop passes seven
registers, which are the bank's output register, the spine, the fan-out head
register, the fan-out's credit register, the spine again, the bank's credit
input register and its credit count. A bank therefore sends at most
2 / 7 = 0.286 snoops a cycle, and the block 16 / 7 = 2.286. A bank's
snoops can also wait in the fan-out under the snoop window of the
Larawago-SF interface, section 6.3. No snoop leaves on a link while a
response of that link is held, and once 12 responses of a bank have passed
its kept stamp on a link, the bank's next snoop there leaves only after the
response that its stamp names. Both need a mesh end that keeps snoops or
their credits back. With one that delivers each snoop and returns its
credit a cycle later, neither happened in the steady window of the virus
of section 9.3 (a probe of the bench at commit ed535b6). A mesh end that
returns each snoop credit three or eight cycles after delivery leaves the
virus and the snoop-bound traffic below at the same rates (``make bench``
at commit 911e50b).

The bound counts the bank's snoop messages. A directed snoop is one message
whatever cores and links it names, and so is a broadcast, while a lookup that
also recalls its victim sends two. With ``s`` messages per lookup, spread
evenly over the eight banks, the block accepts at most the following number
of lookups a cycle::

    r <= 2.286 / s

The bound falls below four lookups a cycle only where ``s`` exceeds 4 / 7.
Traffic in which every lookup sends one snoop is accepted at 2.286 lookups a
cycle. The banks' snoop queues then fill, new lookups wait at issue, and the
request credits back up into the links, so the banks set the rate. A link
carries one snoop a cycle and limits only traffic whose snoops crowd onto
it. The virus sends a snoop on every second lookup (``s = 0.5``) and stays
under the bound.

A probe harness outside the bench drove the streams of section 5.2 on the
frozen RTL (commit 3f13b64) with ``RD_UNIQUE`` from cores ``8k`` and
``8k + 1`` in turn, so that after the first round every lookup sent one
``SNP_FWD_INV``. Over 4,000 cycles it measured 2.284 lookups a cycle and
0.2858 snoops a cycle in every bank. The bench case ``directed_snoop_bound``
measures the same 2.284, and its copies with snoop credits returned three
and eight cycles after delivery measure 2.284 too (commit 911e50b). The
same probe run with ``TOP_SNP_CREDITS``
raised to 3 in a copy of the package gave 3.428 lookups a cycle, which is
24 / 7.

6. Floorplan and area
=====================

6.1 Bank area
-------------

Utilization counts cells, taps and macros over the core area, and the bank
is sized for 52% from its first placement. Its standard-cell area was
estimated before synthesis from an assumed ASAP7 cell mix. The mix has one
cell in four a scan flop (SDFHx1, 0.3645 um2), and the other cells are logic
and buffers that average 0.095 um2, between a NAND2xp5 (0.058 um2) and an
AO22x1 (0.131 um2). That gives 0.25 x 0.3645 + 0.75 x 0.095 = 0.162 um2 a
cell. The bank's size
follows as shown in the table below.

=====================  ===================  ================
Quantity               Derivation           Value
=====================  ===================  ================
way macros             8 x 16.72 x 42.0     5,618 um2
replacement macro      8.36 x 42.0          351 um2
cells (estimate)       22,000 x 0.162       3,564 um2
placed area            5,969 + 3,564        9,533 um2
core area at 52%       9,533 / 0.52         18,333 um2
side                   sqrt(18,333)         135 um
=====================  ===================  ================

Outside the macros the bank has 18,225 - 5,969 = 12,256 um2, of which the
cells take about 29%.

The first placed bank has 3,053 um2 of cells, less than the estimate. At 52%
it would need a side of only 131.7 um, so the macro stack of section 6.2 sets
the size. The core is 135.0 um square and the die 137.16 um, as recorded in
``runs/lsf_bank_placement.rst``.

6.2 Bank floorplan
------------------

The bank is a square of about 135 um. Its ports and its clock pin are placed
on the east edge. The way macros have their pins along one 42 um edge. Four
ways stand in a row along the north edge and four along the south edge, each
row as two facing pairs (``R180``, then ``MX``) around a pin channel of
8 to 10 um. Both orientations are mirrored in y, because the core edges sit
24 nm off the M4 track grid and only then does every way pin fall on an M4
track (run bank-07). The two rows take 2 x 42 = 84 um of the height and leave a band
of 135 - 84 = 51 um across the middle. A row is about
4 x 16.72 + 2 x 9 = 85 um long, which leaves about 50 um at the east end.

The replacement macro stands on the west edge at mid-height with its pins
facing east. The macros alone need three macro heights and four 2 um halos,
3 x 42 + 4 x 2 = 134 um, so the height set by the macros and the side set by
utilization agree. One more micron for the cell rows beside the replacement
macro gives the placed core of 135.0 um. The tag compares are placed in the
middle band at the mouths of the pin channels. The recall buffer, the queues
and the port registers fill the east end next to the ports.

6.3 Top area
------------

The banks stand in two columns and four rows, with 12 um channels between
them. The plan's first sizes, in the table below, also had a 12 um channel
along the west and east edges.

=====================  ===================  ================
Quantity               Derivation           Value
=====================  ===================  ================
width                  2 x 135 + 3 x 12     306 um
height                 4 x 135 + 5 x 12     600 um
area                   306 x 600            183,600 um2
banks                  8 x 135 x 135        145,800 um2
channels               183,600 - 145,800    37,800 um2
top cells (estimate)   18,000 x 0.203       3,650 um2
=====================  ===================  ================

The top is rich in registers (link buffers and spine registers), so its
estimate takes two cells in five as scan flops, 0.4 x 0.3645 + 0.6 x 0.095 =
0.203 um2 a cell. Its cells then fill about 10% of the channel area, and the
channel width is set by routing rather than by cells. The top synthesizes to
far more cells than estimated (section 14). In run top-02, placed before the
arrival registers of section 4.3 were added, its cells covered 8,572 um2, or
23.7% of the channel area.

The north channel is the exception. The four link inputs place
4 x 9 x 96 = 3,456 flops there (about 1,260 um2), which is 34% of its
306 x 12 = 3,672 um2 before any logic, and the same channel carries the
request and response wiring.

The placed die follows from the bank's real side of 137.16 um. Bank origins
sit on the site grid in x and on the 2.16 um row and M4 track grid in y, so
that every bank's M4 pins land on the top's tracks. Each channel is then the
widest that stays under 12 um. The banks reach the west and east die edges,
because the placer put cells in the edge channels whose nets reached the
spine only across a bank (runs top-15 to top-19). The placed sizes are
listed in the table below and recorded in ``runs/larawago_sf_placement.rst``.

========================  =============================================  ============
Quantity                  Derivation                                     Value
========================  =============================================  ============
spine                     222 sites                                      11.988 um
south channel             5 x 2.16                                       10.800 um
between rows              69 x 2.16 - 137.16                             11.880 um
north channel             44 cell rows                                   11.880 um
die width                 2 x 137.16 + 11.988                            286.308 um
die height                4 x 137.16 + 10.80 + 3 x 11.88 + 11.88         606.960 um
die area                  286.308 x 606.960                              173,778 um2
banks                     8 x 137.16 x 137.16                            150,503 um2
channels                  173,778 - 150,503                              23,275 um2
========================  =============================================  ============

6.4 Top floorplan
-----------------

The vertical channel between the columns is the spine. It touches the port
edge of each bank, so the west banks are placed ``R0`` and the east banks
``MY``. The rows run north from the clock entry at the southwest corner.
Bank ``b`` stands in row ``b / 2``, counted from the south, and in the west
column for even ``b``. Horizontal channels are numbered 0 to 4 from the south
edge. The top's ports are placed as listed in the table below.

================================================================  ============================================
Ports                                                             Edge
================================================================  ============================================
``reqL_*``, ``rspL_*``                                            north, spread along the whole edge
``snpL_*``, ``srpL_*``                                            east, at the end of horizontal channel ``L``
``clk``, ``scan_clk``                                             southwest corner
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  south or west
================================================================  ============================================

The scan ports of the banks in rows 1 to 3 (chains 8 to 31) are on the west
edge, in the horizontal channel below their bank's row. Those of row 0 and
the top's own chains are on the south edge.

Each link's input register and input buffer sit under the link's pins. The
north channel's horizontal tracks (M4 and M6, since M2 serves the cells) are
budgeted before the pins are placed. The placed channel has 247 M4 and 185 M6
tracks across each cut, and the busiest cut of run top-02 used 46% of them.
Snoops leave the east edge on M4 and snoop responses enter on M6.

6.5 Layers
----------

The routing layers of each level are listed in the table below.

=========  ==============  ==============
Level      Signals         Supply
=========  ==============  ==============
bank       M1 to M5        M1 to M6
top        M1 to M7        M1 to M9
=========  ==============  ==============

The bank's M6 holds only its supply straps, which are its supply pins, and
its abstract obstructs M1 to M5. The top therefore crosses a bank on M6 and
M7 between the straps, and M8 and M9 carry only supply. With M6 obstructed
over the banks, every top signal that left the spine had to turn in a
channel, and the top's global route overflowed by 52,352 on the placement
of run top-21. The same placement with M6 open overflowed by 873. The bank's
own signals used 3.2% of its M6 in run bank-09.

7. Clocks, modes and constraints
================================

7.1 Modes
---------

The block has two modes, whose names the sign-off limits use. They are
listed in the table below.

=========  ============  ======================================  =========  ==============================
Mode       Clock         Source                                  Period     Case analysis
=========  ============  ======================================  =========  ==============================
``func``   ``clk``       port ``clk``                            0.943 ns   ``test_mode`` = 0,
                                                                            ``scan_en`` = 0
``shift``  ``scan_clk``  port ``scan_clk`` at the top, port      10.0 ns    ``test_mode`` = 1,
                         ``clk`` in the bank                                ``scan_en`` = 1
=========  ============  ======================================  =========  ==============================

The scan clock is asynchronous to ``clk`` and reaches the flops only through
the clock mux at the clock entry, which ``test_mode`` switches. No data pass
between ``clk`` and ``scan_clk``, so the only asynchronous input in either
mode is ``rst_n``.

Uncertainty is 28 ps for setup and 8 ps for hold in both modes, with 5%
on-chip variation. Both modes are closed at SS (0.63 V, 100 C) and FF
(0.77 V, 0 C). SS is the setup corner, and hold is met at both.

7.2 Port budgets
----------------

The external delays at the top's ports are listed in the table below as
maxima, and the minima are 0. A channel's credit belongs to its prefix. The
last column is what is left inside the block after the external delay and
the setup uncertainty.

==================================  ======  ========  =========  ==========
Ports                               Mode    Input     Output     Inside
==================================  ======  ========  =========  ==========
``reqL_*``, ``rspL_*``              func    380 ps    380 ps     535 ps
``snpL_*``                          func    470 ps    470 ps     445 ps
``srpL_*``                          func    420 ps    420 ps     495 ps
test and scan ports                 func    380 ps    380 ps     535 ps
ports other than clocks and rst_n   shift   2.5 ns    2.5 ns     7.47 ns
bank ports                          func    471.5 ps  471.5 ps   443.5 ps
==================================  ======  ========  =========  ==========

``rst_n`` is asynchronous, and only its wire to the first synchronizer stage
is bounded, to one period. Each bank port other than ``rst_n`` is registered
inside the bank, and a bank's ``rst_n`` comes from a register of ``lsf_reset``
and reaches the synchronous reset of every bank flop directly. The top
registers each bank signal in the spine at the bank's row. The bank's budget
of half a period on each side is set by the project.

The budgets count from the register whose clock arrives nearest the mean of
its level's registers at every corner loaded. At the top the banks are
macros, so the mean is that of the top's own registers. The project's flat
timing of the whole block, where every bank register would count too, times
the ports against the register that the top's own session chose at the same
mode and corner. Run t39's flat timing had picked a bank register instead,
6 ps earlier at FF, and read -2.6 ps of hold at the snoop response inputs
that the top alone timed at +4 ps.

8. Clock tree
=============

The ``clk`` pin sits at the southwest corner, where the chip's clock spine
arrives, with ``scan_clk`` beside it and the clock mux (``lsf_clock_mux``)
next to both. From the mux a trunk runs along the south channel to the foot
of the spine and up the spine to its middle, where a balanced H splits it to
the four rows. At each row the H arm ends in two buffers side by side. The
tap drives the clock pins of the row's two banks and nothing else, and the
group buffer drives the roots of the top's register groups nearest the row.

The top's own registers and clock gates form one tree for each half of a
horizontal channel and one for the spine beside each bank row, fourteen in
all. Each tree's root stands at the centre of its sinks. The group buffer of
row r drives the spine tree of row r and the two halves of the channel below
the row, and that of row 3 also the two halves of the north channel. Delay
buffers at the roots of early trees bring each tree's mean register arrival
to within 12 ps of the banks' mean register arrival. The clock stage
balances on the placement estimate, and the global route stage balances
again on its own parasitics, where a late tree also loses delay buffers. The
tree builder clusters the clock gates eight at a time within 40 um.

A buffer beside the mux takes the south channel's wire, since the mux cell
would take about 103 ps and 196 ps of slew driving it at SS. The trunk's
nets, from that buffer to the taps, are routed under the non-default rule
``clk_trunk`` on M6 and M7. M6 and M7 take only the widths of their width
tables (0.032, 0.16, 0.288, 0.416 and 0.544 um), so the rule uses 0.16 um,
the first width above the minimum. The deck wants 0.072 um of spacing beside
a wire that wide, and the rule keeps 0.096 um, so that neighbours stay on
their tracks. The router holds that spacing only while it routes the
trunk's own nets: nets that the eco stage routed later beside a trunk wire
came to the layer's minimum of 0.032 um (run t39, 21 gaps on 9 nets, none
after the detailed route stage), and the router's own check does not count
them. The eco stage therefore measures the gaps beside the trunk's wide
wires after its route, and routes the nets at a gap together with the trunk
nets that they run along again, at most twice. The group buffers' nets keep
the default rule, so that the estimates before extraction treat the banks
and the groups alike up to the taps.

The trunk's stage delays at SS are estimated in the table below. Wire
resistance is the routed top's default-width figure (run top-28) scaled by
width, 2.9 ohm/um on M7 and 3.5 ohm/um on M6, and the wider wire's
capacitance is assumed at 0.25 fF/um. Cell delays are read from the Liberty
tables of ``BUFx16f_ASAP7_75t_SL`` and of the mux cell at each stage's load
and input slew, and wire delay is the Elmore delay. Each stage spans one bank
pitch (149 um), the middle drives two such branches, and an H buffer drives
the tap and the group buffer of two rows 75 um away.

=================================  ========  ==========  ==========  ========
Stage                              Load      Cell        Wire        Sum
=================================  ========  ==========  ==========  ========
clock pin and mux                  5 fF      35 ps                   35 ps
entry buffer, south channel        38 fF     31 ps       10 ps       41 ps
``clk_spine0``                     40 fF     37 ps       9 ps        46 ps
``clk_spine1``                     40 fF     37 ps       9 ps        46 ps
``clk_middle``                     79 fF     46 ps       9 ps        55 ps
``clk_h_low``, ``clk_h_high``      47 fF     43 ps       3 ps        46 ps
tap to the bank pins               18 fF     30 ps                   30 ps
top pin to bank pin                                                  299 ps
=================================  ========  ==========  ==========  ========

Run top-28 reached the bank pins at 439 to 501 ps with default-width wires,
no entry buffer, and the group roots on the H buffers. Its arms to the taps
took 29 to 69 ps of wire alone.

The insertion delay is shared out as shown in the table below.

=============================================  ========  ========  ========
Part                                           Budget    Cap       Margin
=============================================  ========  ========  ========
bank tree, bank pin to registers               280 ps    350 ps    70 ps
trunk with clock mux, top pin to bank pin      300 ps
top pin to bank registers                      580 ps    595 ps    15 ps
=============================================  ========  ========  ========

The trunk budget rests on the shortest balanced trunk. Row 3 is the farthest
row. On the placed die of section 6.3 its lowest point is
10.80 + 3 x 149.04 = 458 um up the spine, whose centre line is
137.16 + 6.0 = 143 um east of the corner, so the trunk is at least
143 + 458 = 601 um. The balanced H makes every path from the mux to a tap
143 + 3 x 149 + 75 = 665 um long. The bank's own tree measured 183 ps mean
insertion at SS (run bank-10), so the bank registers are reached at about
299 + 183 = 482 ps. At 0.35 fF/um for the wide wire each stage grows by about
8 ps and the trunk by about 50 ps, which the cap still covers.

Skew is at most 80 ps inside a bank and 100 ps across the block.

9. Power and IR drop
====================

9.1 Drop limit
--------------

Static drop is linear in current, so the limit of 3% per rail at 1.25 times
the virus power is 3 / 1.25 = 2.4% at the virus power, which is what
sign-off measures. The drops of the two levels add, and the limit is shared
out as shown in the table below, at the SS supply of 0.63 V.

=========  ========  =============
Level      Share     Drop
=========  ========  =============
bank       0.6%      3.8 mV
top        1.8%      11.3 mV
block      2.4%      15.1 mV
=========  ========  =============

Power and drop are taken at SS, because there the fixed SRAM power weighs
most against the lowest supply.

9.2 SRAM power
--------------

Each SRAM is counted at 3.5 mW at one access a cycle, which at 1.06 GHz is an
energy per access of::

    3.5e-3 W / 1.06e9 /s = 3.30e-12 J = 3.30 pJ

Sign-off adds ``power.macro_mw`` to each macro, raising its Liberty figure to
3.30 pJ times its access rate in the virus. With all 72 macros accessed in
each cycle the block's SRAMs would draw 72 x 3.5 = 252 mW, which bounds
their share. These figures rest on the abstract SRAM model and are
estimates.

9.3 Power virus
---------------

The power virus is the request stream that the power and drop checks of
sign-off simulate, as ``+test=virus`` of the testbench. It is kept as a
vector in ``tests/cases/virus_vector.txt``, one request a line, and the
testbench reads that file unless ``+virus_vector=FILE`` names another in
``tests/cases``. Each line gives the request's step on its link, the link,
the bank, the opcode, the core, the txn, the line address and the write
data. A ``window`` line gives the steps that link 0 queues before the steady
window opens (384) and the length of the window (1200 cycles). The file is
generated by ``tests/cases/virus_vector.py``, and
``python3 tests/cases/virus_vector.py`` writes it again in place.

The vector is the worst case for the following reasons.

- Every lookup reads all nine macros of its bank (section 4.1) and changes
  its entry, so a write follows each read. Links 0 and 3 feed banks 0 to 3
  and links 1 and 2 feed banks 4 to 7, two banks apart, so the four lookups
  of a cycle reach four different banks and each bank receives one lookup
  every two cycles. Each bank then uses its SRAM cycle in every cycle
  (``D = 1`` in section 5.1), and current concentrates along the macro rows.
- Each link carries one core (0, 8, 23 and 31), so every bank alternates
  between a lower and an upper core. The two send complementary core, txn
  and write-data fields, with write data 0x55555555 against 0xAAAAAAAA.
- Consecutive lookups of a bank alternate between sets near 0x55 and near
  0xAA, whose eight ways hold tags near 0x0AAAAAAA and their complements.
  The address bits, the tag compares and the read data of every way macro
  therefore toggle on nearly every lookup, and the sharer vector moves
  between bit 0 or 8 and bit 31 or 23.
- Every line is visited once in 128 steps, by the lower and the upper core
  in turn, and runs the cycle RD_SHARED, EVICT_CLEAN, RD_UNIQUE, RD_UNIQUE
  from the state Owned by the previous visitor. The two groups of sets run
  two steps apart, so every second lookup sends a snoop (FWD_SHARED or
  FWD_INV). With a snoop on every lookup the block took only about 2.3
  lookups a cycle.

The first 128 steps install every line and in the next 128 both groups
snoop, so the window opens after 3 x 128 steps. Lookups to one set reach
the bank about 16 cycles apart, which fixes the bank's order, and the
testbench checks every response and snoop of the run against the reference
model. It fails when the vector ends before the window does, and when the
window's rate falls below 3.983 lookups a cycle. The bench also runs the
virus with a mesh end that returns each snoop credit three and eight
cycles after delivery (``+snp_credit_lag``), and the floor holds there too.
``make bench`` with this vector printed the figures in the table below at
commit 911e50b, the same at all three credit lags.

==================================  ======
Figure                              Value
==================================  ======
``virus_start_ns``                  716
``virus_end_ns``                    1848
``virus_lookups_per_cycle``         3.983
responses and snoops checked        9,470
==================================  ======

The rate stays under four because every bank's SRAM and every link's
response channel are busy in every cycle, and each bank sends 0.25 snoops
a cycle against its bound of 0.286 (section 5.4). A bank issues a lookup
only while its snoop queue of eight entries has room for two snoops of
each lookup in flight and of the next two. About every 256 cycles the
queued and reserved snoops of a bank reach that limit for a cycle, the
SRAM cycle is lost, and two links then go two cycles without a request
credit. A probe of the bench outside the repository at commit ed535b6
found these stalls at cycles 788, 1045, 1298, 1555 and 1816 of the run,
and no other.

The virus's standard-cell switching power must be at least 1.3 times that
of the sustained workload at each level. ``make check-virus-ratio`` takes
each level's final database with its extracted SPEF at SS, and the activity
of both runs over their steady windows. The bank's activity is that of bank
0 in the testbench with all eight banks as the final netlist. The top's is
that of its final netlist with the banks in RTL, and only the top's own
cells count. At least 95% of the pins must be annotated from the VCD. The
check gave the results in the table below, with the bank-13 views at the
top.

=====  =======  ===========================  ========  ========  =====
Level  Run      Pins annotated from the VCD  Workload  Virus     Ratio
=====  =======  ===========================  ========  ========  =====
bank   bank-13  97,146 of 97,146             1.834 mW  3.040 mW  1.658
top    t37      186,798 of 186,838 (99.98%)  6.318 mW  9.871 mW  1.562
=====  =======  ===========================  ========  ========  =====

The 40 pins left unannotated at the top are the outputs of tie cells, and
the 2,488 pins of the banks are left out. The clock tree of the final bank
switches about 1.05 mW in both runs, which brings the bank's ratio down from
the 2.444 that the placed bank gave with placement estimates (commit
6d74558).

9.4 Power grid
--------------

The grid of each level is listed in the table below.

=========  ==========  ==========================================================
Level      Layers      Use
=========  ==========  ==========================================================
bank       M1, M2      rails along the cell rows
bank       M5          straps, denser over the macro rows, where signals cannot
                       use M1 to M4
bank       M6          straps, and the bank's power pins
top        M7          VSS and VDD strap pairs every 12.429 um, tied to the
                       banks' M6 pins and to the rails; 0.6 um between the
                       straps of a pair, so that the rail ties of the two nets
                       block different global route cells, except 0.072 um on
                       the banks' centre lines
top        M8, M9      alternating VDD and VSS straps of 2 um (M8 every 6.08 um,
                       M9 every 50 / 7 um), fed from one bump array of both rails
=========  ==========  ==========================================================

The pin channels between facing macros carry no extra straps, to leave their
tracks to the macro pins.

The supply bumps of both rails stand on one array of 50 um pitch, centred on
the die, and every site lies at least a quarter pitch inside the die edge.
The array is described in the table below.

============================  =================================================
Figure                        Value
============================  =================================================
pitch                         50 um in x and y
sites                         6 columns x 12 rows, 36 VDD and 36 VSS
first site (column 0, row 0)  18.154, 28.480 um, VDD
bank centre lines             columns 1 and 4, three sites in each bank
feed points                   every M9 strap of the bump's rail under a 16 um
                              pad, at most 8 um from the site's centre
============================  =================================================

Sign-off draws each bank's current along the bank's vertical centre line. A
rail's worst drop lies on that line in a bank that has a single site of the
rail there. On the centre lines, VSS takes the two end sites of every bank
and VDD the middle one, and the rails are swapped in the other columns. The
banks of the lowest row share the lower die edge with the response router,
so the off-line sites of their upper end row (row 2) are VSS as well. Every
column holds both rails. The assignment is given in the table below, top row
first (S for VSS, D for VDD).

=====  ==========  ====  ====  ====  ====  ====  ====
Row    y (um)      c0    c1    c2    c3    c4    c5
=====  ==========  ====  ====  ====  ====  ====  ====
11     578.48      D     S     D     D     S     D
10     528.48      S     D     S     S     D     S
9      478.48      D     S     D     D     S     D
8      428.48      D     S     D     D     S     D
7      378.48      S     D     S     S     D     S
6      328.48      D     S     D     D     S     D
5      278.48      D     S     D     D     S     D
4      228.48      S     D     S     S     D     S
3      178.48      D     S     D     D     S     D
2      128.48      S     S     S     S     S     S
1      78.48       S     D     S     S     D     S
0      28.48       D     S     D     D     S     D
=====  ==========  ====  ====  ====  ====  ====  ====

A bump lands on a pad of about 16 um on M9, and sign-off takes a feed point
on every strap of the bump's rail under it, at the site's y. Each rail has an
M9 strap every 50 / 7 um, so that is two or three straps a bump.
``signoff/larawago_sf.bumps.toml`` lists the points, and ``make top-check``
holds every point within 8 um of a site of one 50 um array, with one rail a
site and both rails present.

10. Resets
==========

10.1 Reset path
---------------

``rst_n`` is the only reset, and it belongs to the ``clk`` domain. The
``scan_clk`` domain holds only the scan path and has no reset. While
``scan_en`` is high the flops take their scan input, so ``rst_n`` does not
disturb shifting.

``rst_n`` is asynchronous at the pin. In the top's reset unit
(``lsf_reset``) it passes a two-stage synchronizer (``lsf_sync``) and one
distribution register. That register has a copy for each region of the die
(the north edge, the router, the east edge and each bank row), so that no
reset net spans the die, and synthesis keeps the copies apart. A bank's
``rst_n`` is the register of its row and reaches the synchronous reset of the
bank's flops with no register between. The pin reaches only the
synchronizer, so a reset takes effect only while ``clk`` runs. Each flop in
both levels has a synchronous reset or none, as the ASAP7 scan flops
require. A flop without reset holds only data that a reset flop qualifies.

10.2 Minimum length
-------------------

The path from the pin to the last flop is counted in cycles of ``clk`` in the
table below.

============================================  ======
Step                                          Cycles
============================================  ======
sampling of the asynchronous edge             1
synchronizer                                  2
distribution register in ``lsf_reset``        1
synchronous reset taken at every flop         1
total                                         5
============================================  ======

A synchronous reset clears each pipeline stage, queue, credit count and
handshake state in the cycle in which it is taken, so 5 cycles reach and
clear all flops. ``rst_n`` must be held low for at least 16 cycles of
``clk``, more than twice that, for margin. The link rule of section 12 adds
the condition on the reset of the mesh.

10.3 Release
------------

The release takes the same path. It reaches the logic of the top and of the
banks together, 3 or 4 cycles after ``rst_n`` rises. Each bank then
runs its initialization sweep of 256 cycles, and the top returns its initial
request and snoop-response credits, one a cycle, once all banks have finished.
The first credit leaves about 260 cycles after ``rst_n`` rises, so no port
accepts a transfer while the logic behind it is in reset or initializing.

10.4 Reset of the clk domain alone
----------------------------------

Since the ``scan_clk`` domain has no reset, a reset of the ``clk`` domain is
the whole reset of the block. It has the following effects.

- Every flop of both levels is reset. Every lookup, snoop, reply, recall
  entry, broadcast entry and held lookup in flight is dropped.
- The configuration counters, the BIST status and the response sequence
  numbers return to their reset values.
- The macros keep their contents until the sweep overwrites them, and the
  filter then records no line and all region counters are 0.
- No port accepts a transfer until its credits have been returned after the
  sweep.

An empty filter is correct only while no core holds a line of this quarter,
and the mesh's credit counts must restart with the block's. The cores'
caches and the mesh are therefore reset with the block under the link rule
of section 12. A reset of the block in mid-traffic without a reset of the
mesh is not supported, and the testbench resets its mesh and core models
with each ``rst_n`` pulse.

11. Test
========

11.1 Scan
---------

Full scan uses the kit's scan flops, which the project's scripts swap in and
stitch. Each bank has four chains and the top has four, so the top has
8 x 4 + 4 = 36 scan inputs and 36 scan outputs. Clock gates pass the clock
while ``scan_en`` or ``test_mode`` is high. In ``shift`` mode the clock mux
selects ``scan_clk`` and all flops of both levels shift at 100 MHz.

11.2 Memory BIST
----------------

Every macro has BIST. ``lsf_mbist`` runs March C- on all nine macros of its
bank in parallel. It is started by a configuration write to the bank's
``BIST_CTRL`` and read back from the bank's ``BIST_STATUS`` or from the top's
``BIST_STATUS``, which shows all eight banks.

A bank accepts the start only while its pipeline, queues, recall buffer, held
lookups and broadcast table are empty, and answers ``CFG_BUSY`` otherwise.
While BIST runs the bank returns no request credit. BIST ends with the
initialization sweep and so erases the filter. Software runs it only before
any core caches lines of this quarter. The testbench starts BIST in
``+test=config``, once while a recall waits and once on an idle bank, with a
stuck bit injected by the project's SRAM models (``+sram_faults``) in one way
of every bank and in the replacement macro of bank 0. Each bank must report
exactly its faulty macros in ``BIST_STATUS`` bits 12:4, and the top's failed
bits must read ``0xff``. A directed case runs BIST once more without faults
on every bank. A run on the final netlist is planned.

12. Coherence rules
===================

Rules 1 to 6 were settled in the second review of the design, and rules 7
to 10 were found with the message model of section 13. The failing case
behind each is listed as R13 to R22 in the Larawago-SF design review. The
rules hold in addition to the ordering of section 4.2. Rules 7 to 10 bind
the cores as well, and the cores' part is stated in the Larawago-SF
interface, section 6.4.

1. **Broadcast retirement.** A broadcast entry retires only when all 32
   replies have arrived and every recorded find has completed its SRAM
   write. The lookups parked on it are released then.
2. **Victims.** A line with an open broadcast entry is never chosen as a
   victim. A bank has four broadcast entries, so at most four of a set's
   eight ways are excluded and a victim always exists. A find therefore
   always hits its line, and no recall entry is reserved for a broadcast.
3. **Ownership broadcasts.** A broadcast for ``RD_UNIQUE`` invalidates. Its
   finds do not change the record, and only the first find decrements the
   region counter.
4. **The requester's reply.** The requester's own reply counts towards the 32
   but never as a find.
5. **Snoops after responses.** Each snoop carries the stamp of the last
   response that its bank formed on that link, and the mesh end delivers the
   snoop only after that response. The stamp and its comparison are given in
   the Larawago-SF interface, section 6.3.
6. **Link reset.** Both ends of every link are reset together with
   overlapping resets and leave reset at most 8 cycles apart. The block
   returns its first credit only after its initialization sweep, about 260
   cycles after ``rst_n`` rises and long after any skew.
7. **Forwards to a dirty owner.** A ``SNP_FWD_SHARED`` opens a recall entry
   that expects one ``ACK`` from the owner, sent once its writeback is
   acknowledged. The record reads Shared, and so clean, before memory holds
   the line, and lookups to the line park on the entry until then.
8. **Acknowledgements of ownership broadcasts.** Every core that answers a
   ``SNP_BCAST_INV`` also acknowledges to the requester. The requester of a
   ``GRANT_UNIQUE`` with ``bcast`` set waits for 31 acknowledgements before
   it writes the line.
9. **Snoops against a grant.** A snoop that the bank formed before a
   core's grant of the same line is answered at once from the core's current
   state. It refers to an earlier copy, and its requester may be the core
   that is to send the grant's data. A core never waits for its own request
   before the grant, because that request can be parked in the bank behind
   the entry that the snoop belongs to. A later snoop, other than
   ``SNP_INV`` and the core's own broadcast, waits until the core's read is
   complete. The interface gives the stamp comparison that tells the two
   apart. A core takes the snoops of one line in order of arrival.
10. **Invalidated fills.** An ``SNP_INV`` formed after a core's grant of
    the same line, arriving before the read is complete, makes the core use
    the grant's data once and not keep it. An older ``SNP_INV`` invalidates
    only the copy that the core holds.

13. Protocol models
===================

13.1 Models
-----------

Two Murphi models check the protocol at the smallest size at which requests
collide. ``make model`` runs them with rumur outside CI, and a model passes
only on the verifier's own pass line. Both pass with every rule of the
design in place. Their sizes are listed in the table below.

================  ======================================================  ===========  ===========
Model             Size                                                    States       Run time
================  ======================================================  ===========  ===========
``lsf_messages``  3 cores, 2 lines in one set, 1 way, 1 recall entry,     7.2 million  about 2 min
                  1 broadcast entry, region counter saturating at 2
``lsf_pipeline``  1 set, 2 ways, 3 lines, 2 recall entries, 1 broadcast   195,000      about 5 s
                  entry, 2 held lookups, input and update queues of 2
================  ======================================================  ===========  ===========

The message model holds the filter's record, the region counter, the recall
and broadcast entries, the cores' caches and data and the messages on the
links, without pipeline timing. A message that a state does not expect is an
error. It checks that a line has a single owner, that every copy holds the
last written value, that clean copies match memory, and that every holder is
named by the record or covered by the region counter, an open broadcast or a
snoop on its way.

The pipeline model steps one bank cycle by cycle from issue to the update
write. It holds the ways' lines, the recall and broadcast entries, the held
lookups, the finds and the update queue, with only the stalls and bypasses
of sections 4.2 and 12. The outcome of each lookup (no change, a record
write or victim recall, a broadcast) is chosen freely, so every mix of
outcomes is covered without record contents. It checks that no operation
reads a stale set, that lookups to one line are decided in order, that the
held list never overflows and that every find hits its line, and it states
as a liveness property that the bank drains.

13.2 Omissions
--------------

The models leave out the cases below, which rest on the testbench.

- Only 2 of the 3 cores may have a request outstanding at a time.
- Cores never drop a clean copy silently. Untracked copies come only from
  shared victims that the filter drops.
- A core stores at most once for each unique grant.
- Liveness in the message model rests on the deadlock check of rumur, so a
  cycle in which a request is never served is not found.
- A lookup is one atomic step in the message model, and the bank forms its
  messages only when every link has room for them.
- Each core has a link of its own. Sequence numbers do not wrap, and credits
  are not modelled beyond a limit of 4 messages on each link.
- Configuration packets and BIST are not modelled.
- The pipeline model holds no record contents and forms no responses.

13.3 Findings
-------------

Thirteen rules of the design have a switch (``FIX_*``) in a model, which is
set to 1. ``make model-variants`` clears each switch in turn, and each of the
13 variants gives a counterexample. Each counterexample is kept as a bench case
in ``tests/cases``, run by ``+test=directed``. The switches are listed in the
table below with the property that fails.

==========================  ============  =================================================  ======  =====================================
Switch                      Model         Failure without the rule                           Review  Bench case
==========================  ============  =================================================  ======  =====================================
``FIX_RECALL_COUNT``        messages      recall reply names no open entry                   R1      ``model_recall_reply_count.txt``
``FIX_RETIRE_AFTER_FINDS``  messages      single owner                                       R13     ``model_bcast_retire_after_finds.txt``
``FIX_OWN_FIND``            messages      every holder is tracked                            R16     ``model_bcast_own_find.txt``
``FIX_SNOOP_STAMP``         messages      every holder is tracked                            R17     ``model_snoop_stamp.txt``
``FIX_FORWARD_ENTRY``       messages      single owner                                       R19     ``model_fwd_shared_entry.txt``
``FIX_BCAST_INV_ACK``       messages      single owner                                       R20     ``model_bcast_inv_ack.txt``
``FIX_EARLY_SNOOP``         messages      deadlock                                           R21     ``model_early_snoop.txt``
``FIX_FILL_INVALIDATE``     messages      every holder is tracked                            R22     ``model_fill_invalidate.txt``
``FIX_SET_CONFLICT``        pipeline      stale read of the set                              R4      ``model_pipe_set_conflict.txt``
``FIX_HELD_MATCH``          pipeline      lookups to one line decided out of order           R5      ``model_pipe_held_match.txt``
``FIX_ISSUE_THROTTLE``      pipeline      held list overflow                                 R7      ``model_pipe_issue_throttle.txt``
``FIX_RETIRE_AFTER_FINDS``  pipeline      lookup reads a line whose finds are not written    R13     ``model_pipe_retire_after_finds.txt``
``FIX_NO_BCAST_VICTIM``     pipeline      find misses its line                               R14     ``model_pipe_bcast_victim.txt``
==========================  ============  =================================================  ======  =====================================

The message model found rules 7 to 10 of section 12. Rules 8 to 10 concern
traffic between cores, which the block does not see, so their bench cases
show only the block's side and rely on the testbench's cores to keep the
rules.

The pipeline model also has ``FIX_AHEAD_MATCH``, the match against the entry
allocated one stage ahead (section 4.2). Clearing it gives no
counterexample, because the set-conflict check already holds a second lookup
to the set at issue until the first has been written. The design keeps the
match, and the switch is not among the variants.

14. Size and parameters
=======================

The parameters that move the size are listed in the table below. Recall
entries move it most.

==================  ========  ===========  ==================================
Parameter           Value     Accepted     Use
==================  ========  ===========  ==================================
``RECALL_ENTRIES``  12        12 to 24     recall entries in each bank
``BCAST_ENTRIES``   4         4            broadcast entries in each bank
``HELD_ENTRIES``    8         8            held lookups in each bank
bank input queue    4         4            entries in B1
link input buffer   8         8            entries in each ``lsf_link_in``
region counter      6 bits    6 bits       saturates at 63
==================  ========  ===========  ==================================

The recall buffer was sized by placing the bank with each value of
``RECALL_ENTRIES``. Each run took the RTL of commit aefb00f with the
parameter overridden in the synthesis script of the flow library, and the
bank flow through detailed placement on 4 threads. The results are listed
in the table below. Twelve entries come nearest the bank estimate of 22,000
cells.

==================  ============  ============
``RECALL_ENTRIES``  Placed cells  Setup WNS
==================  ============  ============
12                  21,799        +0.041 ns
16                  22,530        +0.046 ns
20                  22,572        +0.033 ns
24                  23,696        +0.002 ns
==================  ============  ============

The cell counts of each level are listed in the table below. The ceilings
are twice the estimates and stand in the sign-off limits.

=======================  ==========  ==========  ==========================================
Level                    Estimate    Ceiling     Measured
=======================  ==========  ==========  ==========================================
``lsf_bank``             22,000      44,000      21,799 placed, 12 recall entries
``larawago_sf`` cells    41,000      82,000      40,567 synthesized with four response
                                                 credits a bank (44,291 with six)
block as placed          194,000                 271,368 routed in run top-28 (eight banks and the top)
=======================  ==========  ==========  ==========================================

The top's first estimate was 18,000 cells, with a ceiling of 36,000. It
did not allow for the registers that the top needs, about 11,300 flops in
the link buffers, the spine registers, the response and snoop queues of each
bank and the arrival registers, nor for the inverter that synthesis adds to
each of the kit's inverted-output flops. The estimate was corrected to
41,000 at RTL freeze, and the ceiling to 82,000. The response queues were
cut to the four credits above, and the rest is the full function.
