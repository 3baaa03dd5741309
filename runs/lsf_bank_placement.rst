.. ===========================================================================
.. lsf_bank_placement.rst : bank placed at full size
.. ===========================================================================

=============================
lsf_bank placement, full size
=============================

1. Run
======

The bank was built from its RTL through synthesis, floorplan, macro and pin
placement, power grid, scan swap, global and detailed placement with
``make bank-timing`` (4 threads), and timed at SS with ideal clocks, scan
flops, clock gates, 5% OCV and 28 ps of setup uncertainty. Run bank-01 used
the first RTL that synthesized, and bank-02 a later RTL with the pin channel
fix of section 4. The CI copy (``make bank-check``) gave the same figures as
bank-02 in 4.5 minutes, synthesis included, and passed the floorplan and
scan target check, whose bad case reported all five planted faults.

An early sign-off run (``signoff run --early``) on the CI database passed
lock, placement taps, sdc, constrained and exceptions. It was run with a
design description written for the run, because the project's own
``designs/lsf_bank.json`` did not exist yet.

2. Floorplan size
=================

The standard cells of the synthesized netlist cover 3053 um2 and the nine
macros 5969 um2, so 52% utilization asks for a core of 131.7 um. The
replacement macro stands between the two way rows, which needs three macro
heights, four 2 um halos and 1 um for the rows beside it (135.0 um), so the
core is 135.0 um square and the die 137.16 um. The floorplan log gives:

.. code-block:: text

   floorplan: cells 3053.1 um2, macros 5969.0 um2
   floorplan: side 131.72 um for 52%, 135.00 um for the macros
   floorplan: core 135.00 um square, die 137.16 um, utilization 49.5%

3. Results
==========

The placed figures of both runs are listed below. Hold is read with ideal
clocks and has not been repaired, and the cell count of bank-01 leaves out
its tie cells.

=================  ========  ========
Figure             bank-01   bank-02
=================  ========  ========
Setup WNS (ns)     +0.026    +0.052
Setup TNS (ns)     0.000     0.000
Hold WNS (ns)      -0.008    -0.008
Cells              20,641    20,780
Scan flops         4,903     4,947
Clock gates        71        70
Cell area (um2)    3346.3    3380.4
Utilization        51.6%     51.8%
SLVT share         11.4%     7.1%
Route overflow     0         0
=================  ========  ========

The global route of bank-02 reports this congestion:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        326462    85310      26.13%        0 /  0 /  0
   M3        439819   123422      28.06%        0 /  0 /  0
   M4        337429    44993      13.33%        0 /  0 /  0
   M5        383202    19621       5.12%        0 /  0 /  0
   M6        305000     7835       2.57%        0 /  0 /  0

The worst setup paths of bank-02 are given below. Logic depth counts the
cells after the launching register or macro, buffers apart. All meet
timing, so no RTL change is needed for the placed target.

====================================  ====================================  ========  =====  =======
Start                                 End                                   Slack ps  Logic  Buffers
====================================  ====================================  ========  =====  =======
``queues.find_set[7]``                ``g_way[2].way_ram.memory/addr_in``   52        8      4
``lookup.queue_count[2]``             ``g_way[3].way_ram.memory``           55        11     2
``lookup.queue_count[2]``             ``g_way[1].way_ram.clock_gate.gate``  55        11     2
``g_way[7].way_ram.memory/rd_out``    ``update.b3_victim_word[61]``         57        11     2
====================================  ====================================  ========  =====  =======

The B3 path from the way read data through the tag compare to the victim
word takes 240 ps in the macro (0.218 ns with the 10% derate of its typical
view) and 100 ps in two buffers that drive the 146 loads of the way select.

4. Changes during bring-up
==========================

The target check failed the pin channels on the bring-up runs, and bank-01
had the same fault. A 10.0 um channel became
10.01 um once the R0 macro was snapped to the site grid, which is outside
the 8 to 10 um range. The channel was set to 9.5 um.

The first global placement of the bring-up stopped on unconnected supply
pins, because timing-driven placement adds buffers after the grid is built.
A ``global_connect`` now follows global placement.

pdngen reported PDN-0110 (no via between M4 and M5) for M5 straps that
overlapped the last 40 nm of the macros' M4 supply pins. The macro grid
offset was moved to 1.0 um, so every M5 pair lies over the pins.

5. Clock tree trial
===================

The settings of ``flow/lsf_bank/clock.tcl`` were tried once on the placed
bank-02 database, outside the make flow and without timing repair. The tree
missed the bank budget of 280 ps insertion and 80 ps skew:

.. code-block:: text

    288.13         network latency update.b4_recall_tag[1]$_DFFE_PP_/CLK
            417.54 network latency recall.recall_line[398]$_DFFE_PP_/CLK
            129.41 skew
   -137.41 target latency g_way[7].way_ram.clock_gate.gate/CLK ^
   worst slack max -199.69

The clock gates sit near the root (137 ps) while their registers and the
other flops hang 290 to 420 ps deep, so paths into the gate enables lose
the difference. These settings are a starting point for the next stage.

6. Not run
==========

Hold repair, routing, DRC, IR drop and the full sign-off were not run. The
scan chains are not stitched, and every scan flop's SI takes its own D. The
-8 ps hold figure comes from input ports with a 0 ps minimum delay into SI
pins, and is left for hold repair after the tree.
