.. ===========================================================================
.. interface.rst : ports, messages and registers of Larawago-SF
.. ===========================================================================

==========================
Larawago-SF interface
==========================

1. Overview
===========

Larawago-SF is the snoop filter of one address quarter of a 32-core server
processor. It receives lookups from the cores over four credit-based mesh
links, keeps a record of which cores cache each line, answers every lookup
with one response, and sends snoops to the cores that must give up or share
a line. Where its record is imprecise it sends one snoop to every core and
collects their replies.

Cores ``8L`` to ``8L+7`` are attached to mesh link ``L``. A core sends its
requests on its own link, receives its responses there and receives its
snoops on the snoop channel of the same link. The block relies on this
attachment for the ordering rule of section 6.3.

All ports are synchronous to ``clk`` except ``rst_n``, which is asynchronous
at the pin and synchronized inside, and the scan ports in shift mode
(``scan_clk``).

2. Ports
========

2.1 Top level (``larawago_sf``)
-------------------------------

The top-level ports are listed in the table below. ``L`` runs from 0 to 3.

=====================  =========  =======  ==========================================
Port                   Direction  Width    Description
=====================  =========  =======  ==========================================
``clk``                in         1        core clock, 1.06 GHz
``scan_clk``           in         1        scan shift clock, 100 MHz
``rst_n``              in         1        reset, active low, sampled by ``clk``
``test_mode``          in         1        test mode, selects ``scan_clk``
``scan_en``            in         1        scan shift enable
``scan_in``            in         36       scan chain inputs
``scan_out``           out        36       scan chain outputs
``reqL_valid``         in         1        request valid
``reqL_data``          in         96       request message (section 3.1)
``reqL_credit``        out        1        request credit return, one per cycle
``rspL_valid``         out        1        response valid
``rspL_data``          out        64       response message (section 3.2)
``rspL_credit``        in         1        response credit return
``snpL_valid``         out        1        snoop valid
``snpL_data``          out        80       snoop message (section 3.3)
``snpL_credit``        in         1        snoop credit return
``srpL_valid``         in         1        snoop response valid
``srpL_data``          in         40       snoop response message (section 3.4)
``srpL_credit``        out        1        snoop response credit return
=====================  =========  =======  ==========================================

Scan chains 0 to 31 belong to the banks (chain ``4b+k`` is chain ``k`` of
bank ``b``) and chains 32 to 35 to the top.

``rst_n`` reaches only a two-stage synchronizer on ``clk``, so ``clk`` must
run while ``rst_n`` is low for the reset to take effect.

2.2 Bank partition (``lsf_bank``)
---------------------------------

The bank is hardened once and placed eight times. Its ports are listed in
the table below. The message and credit ports are registered inside the
bank. ``rst_n`` is driven by a row register of the top's reset unit and
reaches the synchronous reset of the bank's flops with no register between.

=====================  =========  =======  ==========================================
Port                   Direction  Width    Description
=====================  =========  =======  ==========================================
``clk``                in         1        clock, gated inside the bank
``rst_n``              in         1        synchronous reset, active low
``test_mode``          in         1        test mode
``scan_en``            in         1        scan shift enable
``scan_in``            in         4        scan chain inputs
``scan_out``           out        4        scan chain outputs
``req_valid``          in         1        request valid
``req_data``           in         96       bank request (section 3.5)
``req_credit``         out        1        request credit return
``rsp_valid``          out        1        response valid
``rsp_data``           out        66       bank response (section 3.5)
``rsp_credit``         in         1        response credit return
``snp_valid``          out        1        snoop valid
``snp_data``           out        115      bank snoop (section 3.5)
``snp_credit``         in         1        snoop credit return
``srp_valid``          in         1        snoop reply valid
``srp_data``           in         12       bank snoop reply (section 3.5)
``srp_credit``         out        1        snoop reply credit return
``bist_busy``          out        1        memory BIST or initialization running
``bist_fail``          out        1        last memory BIST failed
=====================  =========  =======  ==========================================

3. Messages
===========

3.1 Request (``reqL_data``, 96 bits)
------------------------------------

A request is a lookup or a configuration packet. Its fields are given in the
table below. Bits marked reserved are ignored by the block and should be
driven to 0.

==========  ============  ==================================================
Bits        Field         Description
==========  ============  ==================================================
3:0         ``opcode``    request opcode (table below)
8:4         ``core``      requesting core, 0 to 31
16:9        ``txn``       requester's transaction identifier
56:17       ``addr``      line address ``a[39:0]`` (lookups)
63:57       reserved
95:64       ``wdata``     configuration write data
==========  ============  ==================================================

For configuration packets the address field is replaced by the fields in the
table below.

==========  ============  ==================================================
Bits        Field         Description
==========  ============  ==================================================
20:17       ``target``    0 to 7: bank registers of that bank; 8: top registers
28:21       ``reg``       register index (section 5)
56:29       reserved
==========  ============  ==================================================

The request opcodes are listed below.

======  ===============  =====================================================
Code    Name             Meaning
======  ===============  =====================================================
1       ``RD_SHARED``    the core asks for a shared copy
2       ``RD_UNIQUE``    the core asks for the only copy, to write it
3       ``EVICT_CLEAN``  the core has dropped a clean copy
4       ``EVICT_DIRTY``  the core has written an owned line back to memory
8       ``CFG_READ``     configuration register read
9       ``CFG_WRITE``    configuration register write
other   reserved         answered with ``ERROR``, the filter is not changed
======  ===============  =====================================================

The line address is hashed to a bank by
``bank = a[2:0] ^ a[13:11] ^ a[16:14]``. Inside the bank the set index is
``a[10:3]``, the tag is ``a[39:11]`` and the region is ``a[12:11]``.

3.2 Response (``rspL_data``, 64 bits)
-------------------------------------

Every request receives exactly one response, on the link that carried it.
The fields are given below.

==========  ============  ==================================================
Bits        Field         Description
==========  ============  ==================================================
3:0         ``opcode``    response opcode (table below)
8:4         ``core``      requesting core, copied from the request
16:9        ``txn``       transaction identifier, copied from the request
19:17       ``bank``      bank that formed the response
25:20       ``seq``       response sequence number (section 6.3)
26          ``top``       1 for a response of the top registers
32:27       ``snoops``    directed snoops sent for this lookup, 0 to 32
33          ``bcast``     a broadcast was sent for this lookup
63:34       reserved, 0
==========  ============  ==================================================

For ``CFG_DATA`` bits 63:32 carry the register value, and bits 31:27 are 0.
Responses of the top registers, which include every ``ERROR`` for a reserved
opcode or an unknown target, carry ``top`` = 1, ``bank`` = 0 and ``seq`` = 0,
and take no part in the ordering rule of section 6.3.

======  ================  ====================================================
Code    Name              Meaning
======  ================  ====================================================
1       ``GRANT_SHARED``  the requester may hold a shared copy
2       ``GRANT_UNIQUE``  the requester may hold the only copy
3       ``ACK``           an eviction was recorded
4       ``CFG_DATA``      configuration read data
5       ``CFG_ACK``       configuration write done
6       ``CFG_BUSY``      memory BIST start refused (section 5.3)
7       ``ERROR``         reserved opcode, unknown target or register
======  ================  ====================================================

3.3 Snoop (``snpL_data``, 80 bits)
----------------------------------

A snoop goes to the cores of one link that the ``mask`` field selects. The
fields are given below.

==========  ============  ==================================================
Bits        Field         Description
==========  ============  ==================================================
3:0         ``opcode``    snoop opcode (table below)
11:4        ``mask``      target cores of this link; bit ``i`` is core ``8L+i``
19:12       ``tag``       reply tag: bank in 19:17, entry in 16:12 (entry 0
                          for ``SNP_INV`` and ``SNP_FWD_INV``)
59:20       ``addr``      line address ``a[39:0]``
64:60       ``core``      requesting core (for a recall, the core whose
                          lookup evicted the line)
72:65       ``txn``       requester's transaction identifier
78:73       ``stamp``     responses formed before this snoop (section 6.3)
79          reserved, 0
==========  ============  ==================================================

======  ==================  ==================================================
Code    Name                Meaning; reply to the filter
======  ==================  ==================================================
1       ``SNP_FWD_SHARED``  owner keeps a clean shared copy, forwards the
                            line to ``core`` and writes it back if dirty;
                            one ``ACK`` reply after the writeback is
                            acknowledged
2       ``SNP_FWD_INV``     owner invalidates and forwards the line to
                            ``core``; no reply
3       ``SNP_INV``         sharer invalidates and acknowledges to ``core``;
                            no reply
4       ``SNP_RECALL``      invalidate, write back if dirty; one ``ACK`` reply
                            per target after the writeback is acknowledged
5       ``SNP_BCAST_READ``  keep the copy; one ``FIND`` or ``MISS`` reply per
                            core
6       ``SNP_BCAST_INV``   invalidate the copy, acknowledge to ``core``
                            as for ``SNP_INV``; one ``FIND`` or ``MISS``
                            reply per core
======  ==================  ==================================================

3.4 Snoop response (``srpL_data``, 40 bits)
-------------------------------------------

Only ``SNP_FWD_SHARED``, ``SNP_RECALL`` and the broadcasts are answered to
the filter, one reply per target core, on the snoop response channel of the
core's link.

==========  ============  ==================================================
Bits        Field         Description
==========  ============  ==================================================
3:0         ``opcode``    1 ``ACK``, 2 ``FIND``, 3 ``MISS``
8:4         ``core``      replying core
16:9        ``tag``       tag copied from the snoop
39:17       reserved
==========  ============  ==================================================

A reply with another opcode, or with a tag that names no open entry, is a
protocol error of the sender, and the block's behaviour is then undefined.

3.5 Bank messages
-----------------

The bank messages carry the top-level fields with the changes listed below.

==================  =========================================================
Message             Layout
==================  =========================================================
bank request        the request with the link number in bits 62:61
bank response       ``{link[1:0], response[63:0]}``; bank field 0
bank snoop          opcode 3:0, target vector 35:4 (core ``c`` in bit ``4+c``),
                    entry 40:36, tag ``a[39:11]`` 69:41, set ``a[10:3]`` 77:70,
                    requesting core 82:78, txn 90:83, stamps 114:91 (six bits
                    for each link, link 0 lowest)
bank snoop reply    opcode 1:0 (1 recall ``ACK``, 2 ``FIND``, 3 broadcast
                    complete), core 6:2, entry 11:7
==================  =========================================================

Entry numbers 0 to ``RECALL_ENTRIES - 1`` name recall entries and 28 to 31
name the four broadcast entries.

The top completes ``a[2:0]`` from the bank number and the tag, sets the bank
field of the response and of the snoop tag, and counts the broadcast
replies, so that the bank receives finds, recall acknowledgements and one
completion for each broadcast. Every ``FIND`` reaches the bank, the
requester's own included, and the bank ignores the requester's.

After its initialization sweep the bank returns 4 request credits and 4
snoop-reply credits, one a cycle on each port. It starts with no response or
snoop credit. The top returns 4 response credits and 2 snoop credits to each
bank once every bank has ended its first sweep.

4. Lookup outcomes
==================

4.1 Filter record
-----------------

Each tracked line has one of the states below, stored with a 32-bit core
vector.

=========  ====  ============================================================
State      Code  Meaning
=========  ====  ============================================================
Invalid    0     way empty
Shared     1     the cores in the vector may hold clean copies
Owned      2     exactly one core, the only bit of the vector, may hold the
                 line in any state
=========  ====  ============================================================

A line that the filter does not record may still be held clean by cores
after a silent drop. The region counter of its set and region then is
non-zero (section 4.4).

4.2 Outcomes
------------

The outcome of a lookup by core ``r`` depends on the record found. In the
table, ``v`` is the recorded vector and ``o`` the recorded owner.

===============  ==========================  ======================  =========================  ============
Request          Record                      New record              Snoops                      Response
===============  ==========================  ======================  =========================  ============
``RD_SHARED``    Shared, ``r`` in ``v``      unchanged               none                        GRANT_SHARED
``RD_SHARED``    Shared, ``r`` not in ``v``  Shared ``v + r``        none                        GRANT_SHARED
``RD_SHARED``    Owned ``o = r``             unchanged               none                        GRANT_UNIQUE
``RD_SHARED``    Owned ``o /= r``            Shared ``{o, r}``       FWD_SHARED to ``o``         GRANT_SHARED
``RD_SHARED``    miss, counter 0             Shared ``{r}``          none                        GRANT_SHARED
``RD_SHARED``    miss, counter non-zero      Shared ``{r}``          BCAST_READ to all 32        GRANT_SHARED
``RD_UNIQUE``    Shared ``v``                Owned ``r``             INV to ``v - r``            GRANT_UNIQUE
``RD_UNIQUE``    Owned ``o = r``             unchanged               none                        GRANT_UNIQUE
``RD_UNIQUE``    Owned ``o /= r``            Owned ``r``             FWD_INV to ``o``            GRANT_UNIQUE
``RD_UNIQUE``    miss, counter 0             Owned ``r``             none                        GRANT_UNIQUE
``RD_UNIQUE``    miss, counter non-zero      Owned ``r``             BCAST_INV to all 32         GRANT_UNIQUE
``EVICT_CLEAN``  Shared, ``r`` in ``v``      ``v - r``, or Invalid   none                        ACK
``EVICT_CLEAN``  Owned ``o = r``             Invalid                 none                        ACK
``EVICT_DIRTY``  Owned ``o = r``             Invalid                 none                        ACK
``EVICT_*``      any other                   unchanged               none                        ACK
===============  ==========================  ======================  =========================  ============

The ``snoops`` field of the response gives the number of cores that directed
snoops were sent to (``FWD_SHARED``, ``FWD_INV``, ``INV``), at most 31. It is
0 for a broadcast, which sets ``bcast`` instead. A ``GRANT_UNIQUE`` with
``bcast`` set is followed by 31 acknowledgements to the requester, one from
every other core. A directed snoop to several cores
is sent once on each link that holds one of them, with those cores in its
mask.

A lookup whose record does not change writes nothing to the memories.

A ``FWD_SHARED`` opens a recall entry for the line that expects one ``ACK``
from the owner, because the record reads Shared, and so clean, before the
owner's writeback has reached memory. Lookups to the line wait until that
entry retires, and an ``RD_SHARED`` that needs the entry while none is free
waits as a victim recall does. The snoop carries the entry in its tag.

4.3 Victims
-----------

A miss installs the line into an invalid way of its set, or else into the
pseudo-LRU way among the ways whose line has no open broadcast. The victim is
then handled as listed below. The victim's own region counter is used.

===============================  ============================================
Victim                           Handling
===============================  ============================================
Shared, region counter below 63  dropped, and the region counter is
                                 incremented
Shared, region counter 63        recalled: ``SNP_RECALL`` to every core of
                                 ``v``, one ``ACK`` expected from each
Owned                            recalled: ``SNP_RECALL`` to ``o``, one
                                 ``ACK`` expected
===============================  ============================================

The replacement state of a set is a 7-bit tree. Bit 0 chooses between ways
0 to 3 (0) and ways 4 to 7 (1), bits 1 and 2 choose within those halves
(ways 0 and 1 against 2 and 3, ways 4 and 5 against 6 and 7), and bits 3 to 6
choose within each pair (0 selects the lower way). The victim is found by
following the bits from bit 0. At each bit, where the chosen side holds no
eligible way, the other side is taken. Each write of a way points the bits on
its path away from that way. A lookup that writes nothing leaves the tree
unchanged.
An invalid way is always taken first, the lowest-numbered one.

A recalled line stays in a recall entry until its last ``ACK`` arrives. A
lookup to that line meanwhile waits in the bank and is processed after the
entry retires. A lookup that needs a recall entry while none is free waits
until one frees.

4.4 Broadcasts
--------------

A miss in a region whose counter is non-zero installs the requester as in
the table and opens a broadcast entry, which sends one broadcast snoop on each
link with all eight mask bits set. Every core answers ``FIND`` if it held a
copy when the snoop arrived and ``MISS`` otherwise.

- ``BCAST_READ``: each finding core other than the requester is added to
  the vector.
- ``BCAST_INV``: the record is not changed by finds.
- The first find from a core other than the requester decrements the region
  counter, unless it is 0 or 63. A find from the requester itself counts as a
  reply but never as a find.
- The entry retires when all 32 replies have arrived and every find has been
  written to the record. Lookups to the line wait until then.
- A line with an open broadcast entry is never chosen as a victim.

The block holds four broadcast entries in each bank. A broadcast lookup that
finds none free waits until one frees.

A find has no fixed delay from its ``FIND`` on ``srpL`` to its record write.
A lookup of another line of the same set that arrives after the ``FIND`` can
be processed before or after that write. That order is free, and the
lookup's response reports the outcome of the order taken.

5. Configuration registers
==========================

5.1 Access
----------

A ``CFG_READ`` or ``CFG_WRITE`` request reaches the registers of its
target. Bank packets travel the bank's request channel, so they are ordered
with the lookups of the same link and bank. Every register is 32 bits wide.
A write to a read-only register and an access to an undefined index answer
``ERROR``.

5.2 Top registers (target 8)
----------------------------

The top registers are listed below.

=====  ===============  ======  ==============================================
Index  Name             Access  Description
=====  ===============  ======  ==============================================
0      ``ID``           RO      ``0x4C534601``
1      ``SCRATCH``      RW      scratch register, reset 0
2      ``BIST_STATUS``  RO      bits 7:0 BIST busy per bank, bits 15:8 BIST
                                failed per bank, 0 after reset
=====  ===============  ======  ==============================================

5.3 Bank registers (targets 0 to 7)
-----------------------------------

The bank registers are listed below. The counters count from reset and wrap.

=====  ==================  ======  ===========================================
Index  Name                Access  Description
=====  ==================  ======  ===========================================
0      ``BANK_ID``         RO      ``0x4C534201``
1      ``BIST_CTRL``       WO      write bit 0 = 1 to start memory BIST
2      ``BIST_STATUS``     RO      bit 0 busy, bit 1 done, bit 2 failed,
                                   bits 12:4 failing macro (ways 0 to 7,
                                   then replacement), 0 after reset
3      ``LOOKUPS``         RO      lookups processed, each counted once
                                   (a replay is not counted again)
4      ``BROADCASTS``      RO      broadcasts opened
5      ``RECALLS``         RO      recall entries allocated
=====  ==================  ======  ===========================================

A write of 1 to bit 0 of ``BIST_CTRL`` is accepted only while the bank's
pipeline, queues, recall entries, held lookups and broadcast entries are
empty, apart from the packet itself. It is then answered ``CFG_ACK``, the
bank returns no request credit until BIST has ended, runs March C- on all
nine macros, and writes every set to the invalid pattern. Otherwise it is
answered ``CFG_BUSY`` and nothing starts. Requests that reach the bank after
an accepted start wait in its input queue until BIST and the sweep have
ended. BIST erases the filter, so
software runs it only before any core caches lines of this quarter.
A read of ``BIST_CTRL`` answers ``ERROR``, and a write with bit 0 = 0
answers ``CFG_ACK`` and starts nothing.

A start is judged once, in the cycle in which the packet passes stage B4 of
the bank pipeline. The packet leaves the bank's input queue only after every
earlier request of the bank has formed its response and made its record
write, and no lookup leaves the queue behind it until it has been judged.
Requests that reach the bank after the packet therefore never make it busy.
The bank counts as empty when no lookup is held, no recall or broadcast
entry is open, no record write is queued, and the bank's own response and
snoop queues are empty. Responses and snoops that the bank has already
passed to the top do not count. The top takes at most four responses and
two snoops of each bank before their credits return, each credit seven
cycles after use when the links are free, so a response or snoop formed
just before the packet can still wait in the bank. With no contention the
packet is judged six cycles after the cycle in which ``reqL_valid`` carries
it, and its answer appears on ``rspL`` six cycles later.

The answers to a start sent on link 0 right behind lookups to the same bank
on the same link are listed in the table below. They were measured with a
probe harness outside the bench on the frozen RTL (commit 3f13b64), with 15
credits on every mesh channel, returned at once unless the table says
otherwise.

==============================================================  =============  ====================
Lookups ahead of the start                                      ``CFG_ACK``    ``CFG_BUSY``
==============================================================  =============  ====================
``EVICT_CLEAN`` of lines that the bank does not record          0 to 8         9 to 12 (most tried)
``RD_SHARED`` misses that install their line                    4 to 12 tried  none seen
``RD_UNIQUE`` hits, each sending one ``SNP_FWD_INV`` to link 1  1 or 2         3 or 4
``EVICT_CLEAN``, no ``rsp0`` credit given from reset            3 or 4         5 or 6
==============================================================  =============  ====================

5.4 Memory BIST
---------------

BIST of the whole block is started in all eight banks at once, so that the
72 macros are tested in parallel. The packets are listed in the table below
and can be sent on any link.

====  =============  ======  ===================  ====  ========================================
Step  Opcode         Target  Register             Data  Response
====  =============  ======  ===================  ====  ========================================
1     ``CFG_WRITE``  0 to 7  ``BIST_CTRL`` (1)    1     ``CFG_ACK`` when BIST starts,
                                                        ``CFG_BUSY`` when the bank is not idle
2     ``CFG_READ``   8       ``BIST_STATUS`` (2)        ``CFG_DATA``, repeated until bits 7:0
                                                        read 0
3     ``CFG_READ``   0 to 7  ``BIST_STATUS`` (2)        ``CFG_DATA``, ``0x00000002`` after a
                                                        pass
====  =============  ======  ===================  ====  ========================================

A start is refused with ``CFG_BUSY`` under the rule of section 5.3, and
nothing starts in that bank. The start can be sent again once the bank's
traffic has drained. When the busy bits of step 2 read 0, bits 15:8 of the
same value name the banks that failed. A failed bank reads done and failed
in its own ``BIST_STATUS``, with the failing macros in bits 12:4.

A run takes 2,823 cycles of ``clk`` (2.66 us at 1.06 GHz), counted from the
rising edge that takes the start packet at the block's request port to the
one after which the bank's ``bist_busy`` output falls. The time is close to
eleven accesses per word of the 256-word macros: ten for March C- and one
for the sweep. It is the same in every bank, with and without stuck bits,
and for one bank alone as for all eight together.

The figure was measured by ``make bist-netlist`` on the final netlist of
top run top-28 with the final netlist of bank run bank-13 in all eight bank
instances. The netlists were simulated without delays, with two-state models
of the kit's cells and the project's SRAM models. The check ran the clean
BIST of all eight banks and two runs of ``+test=config`` with stuck bits,
one in a way macro of every bank and in the replacement macro of bank 0,
and one in the replacement macro of bank 2 and two ways of bank 6. Each of
the 26 BIST runs ended with ``bist_fail`` set in exactly the banks with a
stuck bit, and the one start sent during a recall was refused with
``CFG_BUSY`` in both ``+test=config`` runs.

6. Link protocol
================

6.1 Credits
-----------

Each channel is credit based. The sender holds a credit count, sends a
message only while the count is non-zero, and decrements it for each
message. The receiver returns one credit for each freed buffer entry, at
most one a cycle, by a one-cycle pulse on ``_credit``.

================  =========  =================  =============================
Channel           Sender     Receiver buffer    Initial credits
================  =========  =================  =============================
``reqL``          mesh       block, 8 entries   8, returned by the block
``rspL``          block      mesh               1 to 15, returned by the mesh
``snpL``          block      mesh               1 to 15, returned by the mesh
``srpL``          mesh       block, 8 entries   8, returned by the block
================  =========  =================  =============================

6.2 Reset
---------

Both ends of every link are reset together. ``rst_n`` is held low for at
least 16 cycles of ``clk``, and the mesh's own reset overlaps it. The two
ends leave reset within 8 cycles of each other.

After ``rst_n`` rises the block initializes its memories for about 260
cycles. It then returns its initial ``reqL`` and ``srpL`` credits, one a
cycle, so that no port accepts a transfer while the logic behind it is in
reset or initializing. The block accepts ``rspL`` and ``snpL`` credits from
the 16th cycle after ``rst_n`` rises. The mesh returns its first credit no
earlier than that, and returns all of its initial ``snpL`` credits before
the block returns its first ``reqL`` credit, because the block takes a
``snpL`` credit that arrives while none of its snoops is outstanding on the
link as an initial one (section 6.3). A reset in mid-traffic therefore
resets the mesh ends of all four links with the block. Messages in flight on
the links are lost, and the cores' caches must be emptied by the same reset.

Only ``clk`` has reset logic. The ``scan_clk`` domain holds only the scan
path.

6.3 Ordering
------------

Requests on one link to one set are processed in order of arrival, except
that a lookup that waits for a recall or broadcast entry is processed when it
is replayed. Later lookups to other lines can overtake it, and later lookups
to its line wait behind it. Requests on different links that meet on one
line are processed in the order in which they reach the bank. That order is
free, and each response reports the outcome of the order taken.

A lookup that needs a recall entry or a broadcast entry while every entry of
that kind in its bank is open waits in the bank. Each entry that retires is
taken by one lookup that needs it, which need not be the oldest waiting one,
and a lookup that reached the bank later can take it first. The wait
therefore has no bound while later lookups keep needing entries of the same
kind in that bank, for example broadcast misses sent to one bank faster than
its four broadcast entries retire. The wait ends once they stop. Take a
moment after which no lookup that needs an entry of that kind is sent to the
bank. If a waiting lookup and ``n`` other lookups of the bank that need such an
entry were sent before that moment and are not yet answered, the waiting
lookup takes an entry no later than retirement ``n + 1`` of that kind in the
bank after that moment.

A lookup needs a broadcast entry if its response carries ``bcast``, and a
recall entry if a ``SNP_RECALL`` or ``SNP_FWD_SHARED`` names its ``core`` and
``txn``. At the ports a recall entry retires when ``srpL`` carries its last
``ACK``, and a broadcast entry when ``srpL`` carries the last of its 32
replies, if none of them is a ``FIND``. With no other traffic in the bank, the
response of the lookup that takes the entry appears on ``rspL`` 15 cycles
after that last ``ACK`` and 18 cycles after that last broadcast reply.

A probe harness outside the bench measured these figures on the frozen RTL
(commit 3f13b64), with seven lookups waiting in bank 0 behind four open
broadcasts or twelve open victim recalls and the entries retired one at a
time. The seventh lookup to arrive took an entry with the seventh retirement.
When one new broadcast miss was sent to the bank after each retirement, it
waited 107 retirements, the last seven of them after the hundredth and last
new miss.

Responses of one bank on one link leave in the order that the bank formed
them. Each carries the bank's sequence number for the link, which counts
from 1 after reset, modulo 64, so that 63 is followed by 0. Each snoop
carries in ``stamp`` the sequence number of the last response that its bank
had formed on that link before it, or 0 before the first. A lookup's own
response on that link counts as formed before its snoops. The mesh end keeps
for each bank the sequence number of the last response that it delivered on
the link (0 after reset), and delivers a snoop to its cores only once that
number minus ``stamp``, modulo 64, is below 32. A response may overtake a
snoop.

The block keeps every snoop inside that window for as long as the mesh end
holds it. While the snoop is in the block, its bank lets at most 15 later
responses on the same link pass it, holding the next one back if the snoop
channel is stalled. Once snoops are on the link, the block counts those
that have not been credited. A bank's snoops are delivered in order, so
with ``n`` snoops of the link uncredited, only the last ``n`` snoops of each
bank on it can be undelivered. For each bank and link the block keeps the
stamp of a snoop no later than the oldest that can be undelivered. It moves
to the stamp of a later snoop of the bank once the bank has sent as many
snoops from that one on as the link has uncredited, at any count up to the
link's 15 credits, and it is dropped once every snoop of the link has been
credited. A mesh end that delivers each snoop and returns its credit within
a few cycles therefore keeps the stamp within a few responses of the bank's
newest. The block holds back the
response of the bank and link that would be the 32nd after the kept stamp,
and while it holds one on a link, it sends no snoop on that link, so that
the link drains and the hold ends. Once 12 or more responses of a bank
have passed its stamp on a link, the bank's next snoops leave only after
the response that their stamp names, so that every snoop that the mesh end
holds can be delivered with the responses that it already holds. The mesh
end may therefore keep a snoop for any time and deliver the banks' snoops
in any order, its arrival order included, as long as it delivers the
snoops of one bank in the order formed, returns a credit for each snoop
that it delivers, and goes on delivering responses.

Snoops of one bank on one link leave in the order formed. Replies may
arrive in any order.

6.4 Core rules
--------------

The protocol is free of deadlock and stale copies only if the cores keep the
rules below, which the block cannot check. They are the rules that the
message model of the Larawago-SF specification, section 13, checks.

A core's read of a line is complete once its grant and every message that
the grant announces have arrived. These are the ``snoops`` messages from
other cores, data forwarded by a previous owner included, or the 31
acknowledgements that follow a ``GRANT_UNIQUE`` with ``bcast`` set. A snoop
of the same line is older than the grant if the bank formed it before the
grant. The grant and the snoop come from the same bank on the same link, and
the snoop is older when the grant's ``seq`` minus the snoop's ``stamp``,
modulo 64, lies between 1 and 31, and newer otherwise.

- A core accepts every snoop that the mesh end delivers. It takes the snoops
  of one line in the order in which they reach it, so a snoop behind a
  waiting one waits too.
- A snoop older than the core's grant of its line is answered at once from
  the core's current state, with the data that the core holds. So is every
  snoop that arrives while the core has no granted read of the line still to
  complete, and the core never waits for a request that is not yet granted.
- A snoop newer than the core's grant of its line waits until that read is
  complete. This holds for shared and unique grants and for every snoop
  except ``SNP_INV`` and the core's own broadcast, so it covers
  ``SNP_RECALL``, the forwarding snoops and the broadcasts of other cores.
- ``SNP_INV`` is answered at once. If it is newer than a grant whose read is
  not complete, the core uses the grant's data once and does not keep it. An
  older ``SNP_INV`` invalidates only the copy that the core holds.
- A dirty owner writes the line back when it forwards for ``SNP_FWD_SHARED``.
- A forwarding snoop to a core without the line is answered to the requester
  with no data, and the requester then reads memory.
- The requester of a lookup writes the line only once its read is complete.
- A core answers a broadcast of its own lookup at once from its current
  state. That reply counts towards the 32 but never as a find.

6.5 Test mode
-------------

With ``test_mode`` high the block runs on ``scan_clk``, and every clock gate
of both levels passes every edge. A register behind a clock gate then takes
its data input on each rising edge of ``scan_clk``, whether its write is
enabled or not. The block therefore keeps no functional state in test mode,
and the messages that it sends on the links have no defined content. Its
registered outputs still change only after a rising edge of ``scan_clk``.
The block must be reset after test mode before functional use.
