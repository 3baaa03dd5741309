.. ===========================================================================
.. larawago_sf_t40.rst : run t40, the make-built top after run t39's fixes
.. ===========================================================================

======================================
Run t40: the make-built top after t39
======================================

1. Run
======

Run t40 is ``make top-views top-groute`` and then ``make top-final
top-gds`` at 0b52a05 with the bank-15 views, on 8 OpenROAD threads. Bank-15
is ``make bank-gds bank-views`` at bb39947 (4 threads), the same byte for
byte as bank-14 in its netlist and views, and it passed sign-off, recorded
(28 passed). The changes since run t39 answer t39's sign-off
(runs/larawago_sf_t39.rst) and are listed in the table below. Each was
tried first on a copy of one of t39's databases, as the third column says.

=======  ==========================================  ==========================================
Commit   Change                                      Probe on t39's databases
=======  ==========================================  ==========================================
8a604a6  the spine's opcode bit-3 registers stay     synthesis keeps 8 of 8 in each register
         registers: a start value other than their   (t39's netlist: 0 of 8)
         constant data stops Yosys's fold, and
         mapping drops it
e0c5197  setup under 10 ps on the extraction is      filled database: setup -34.4 to +8.0 ps,
         sized and buffered in the eco stage,        hold -6.2 to +5.0 ps after the hold repair
         before its hold repair and route
bb39947  the clock stage bounds the wires of the     clock database: 71 buffers; filled    
         test control trees at 80 um; the eco        database: 239 slew misses to 13 with the
         stage's slew repair models wires with M3,   M3 model and to 2 after the drive steps,
         then steps up the drivers of what is        against 47 with the M7 model
         left; eco_route.tcl measures the gaps       eco database: 21 gaps (0 after detailed
         beside the trunk's wide wires and routes    route); one reroute of the 13 nets at the
         the nets at a gap and the trunk again       gaps left 0 gaps and 0 markers (31 min)
d9f049c  the top SDC takes a named reference         final databases: flat func FF hold -2.6 to
c61aff7  register for the port budgets; the flat     +0.9 ps, func SS setup -28.5 to -25.0 ps
         check names the top session's
40aa1a5  ``make signoff`` records its sign-off
=======  ==========================================  ==========================================

The first two starts of the top were stopped in the clock stage: the first
for the SDC change of d9f049c, and the second because ``make top-views``
had found the bank views of an older bank (25 December) in the bank's
folder while the bank was being rebuilt, and the top read them. The third
start, from synthesis with the bank-15 views, is run t40.

2. Stages
=========

The clock stage repaired the test control nets with their case analysis
lifted (273 buffers in 111 nets) and then bounded the wires of the 525 nets
of the control trees (62 buffers in 33 nets), and ended at SS -12 ps and FF
hold +9 ps (t39: +1 ps and +8 ps).

The global route reached 0 overflow after 28 extra iterations (48 min,
1,325,408 um), as t39's did. Its balance then ran two steps. Step 0 found
the banks' mean register arrival at 571.9 ps on the global route's
parasitics (t39: 547.7 ps), three groups late by 20 to 24 ps and three
early by 19 to 50 ps, and took one delay buffer from each late group and
gave one to each early group. Step 1 read the figures below.

=================  ========  ========  ==============
Group              Step 0    Step 1    Change
=================  ========  ========  ==============
banks (mean)       571.9 ps  587.1 ps  +15.2 ps
channel2_west      596.0 ps  599.0 ps  +3.0 ps, one delay buffer less
channel3_east      592.7 ps  589.2 ps  -3.5 ps, one less
channel4_west      591.6 ps  587.4 ps  -4.2 ps, one less
channel3_west      521.6 ps  633.4 ps  +111.8 ps, one more
channel4_east      530.9 ps  637.5 ps  +106.6 ps, one more
spine3             552.5 ps  606.8 ps  +54.3 ps, one more
=================  ========  ========  ==============

The three groups that had turned from early to late were left, as the
balance leaves a group that crosses the window, and the stage went on with
them 20 to 50 ps after the banks. Run t39's balance had moved the same two
groups by +100 and +92 ps with one delay buffer each. On t40's clock
database with the placement estimate, one delay buffer in front of the
roots of channel3_west and channel4_west moved each by +23 ps (a probe),
and the new buffers moved by at most 1.6 um in step 0's legalization. All
six changed groups hang on the two group buffers of row 3, whose nets run
about 70 um each way along the row's channels; a delay buffer taken out
puts the 24-fold root on that long net in place of a 4-fold buffer. The
cause of the large moves on the global route's parasitics is not found.

After the balance the stage read SS -118 ps (TNS -20.5 ns) and FF hold
-22 ps (TNS -8.7 ns), against t39's -94 ps and -6 ps, and its slew repair
inserted 474 buffers in 271 nets (25 minutes on one thread) before the
setup repair of 765 endpoints began.

On t39's final database with its extraction (a probe, SS), the same two
groups came out balanced with the rest: every group's mean register
arrival lay between 525.4 and 552.3 ps (channel3_west 543.6 ps,
channel4_east 547.4 ps), as t39's last balance step had put them on the
global route's parasitics (607.6 and 605.5 ps against the banks' 602.8 ps,
all about 60 ps over the extraction). The global route's figures thus
follow the extraction, and t40's late groups are likely late after
extraction too. A next balance should take back a delay buffer that turns
a group from early to late by more than the window, and offer a smaller
step than one BUFx4 for such groups.

The flat session stops when the reference session's log names no register
(tried with an empty log: exit 1, ``session: no reference register``), and
the synthesis stops unless all 16 kept registers are in the netlist (its
count read 0 of 8 on t39's netlist).

The setup repair (about an hour on one thread) took SS from -118.0 ps to
-40.6 ps on 50 endpoints (34 buffers removed, 50 inserted, 466 cells
resized, 338 of them to a faster threshold; t39's ended at -40.6 ps on 23).
The hold repair then found 2,111 endpoints under its margin at FF, worst
-22.1 ps (TNS -8.83 ns; t39's global route stage ended at FF +9 ps with 2
hold buffers). It was stopped after 25 minutes for the landing, with the
script that was to start ``make top-views top-final top-gds``; the global
route stage saves its database only at its end, so t40 stands at its clock
database.

3. Next
=======

- Balance: take back a delay buffer that turns a group from early to late
  by more than the window, offer a smaller step for such groups, and find
  why row 3's groups moved by about 110 ps on one buffer at the global
  route while the placement estimate gives 23 ps.
- Take a top through detailed route, eco, final stage and sign-off, to
  read the slew, trunk-gap, setup and RTL-match fixes on a routed top.
- Flat timing at ``scan_in[15]``: hold the bank's input pins to a slew
  that the view's scalar constraints cover, or write the views for a real
  input edge (``write_timing_model`` gave -39.8 ps setup at ``scan_in[3]``
  with the SDC's driving cell against -20.5 ps without it, the opposite of
  a slower edge's effect, so its handling of input slew is not understood).

After t40 was stopped, c18a2e4 put the eco stage's detailed route with its
DRT-1231 retry into one procedure, used also by the marker and trunk-gap
rounds, and made the gap check read the wide width and the spacing from
the kit's layers. The gap script then ran inside those procedures on a
copy of t39's eco database: 21 gaps on 9 nets, one reroute of 13 nets, 0
gaps and 0 router markers (26 min at 8 threads). Since the eco stage's
file is read by both levels, the next ``make`` rebuilds the bank (about 40
minutes) and the top from its floorplan.
