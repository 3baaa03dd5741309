# Larawago-SF

Larawago-SF is the snoop filter of one address quarter of a 32-core server
processor. It records which core caches hold each line, answers every lookup
on one of four credit-based mesh links, sends directed snoops, recalls dirty
lines that it evicts, and falls back to a broadcast where its record is
imprecise. The top level `larawago_sf` holds eight copies of one hardened
bank, `lsf_bank`, each with eight 256x64 way macros and one 256x32
replacement macro (72 macros). It is built in the ASAP7 kit for 1.06 GHz
(0.943 ns).

![larawago_sf routed](runs/larawago_sf_routed.png) ![lsf_bank routed](runs/lsf_bank_routed.png)

The picture of the top shows the eight banks, the channels between them
with their cells, and the clock wires: the trunk up the spine and the
register groups' trees in the channels (final layout of run t39, drawn by
flow/larawago_sf/picture.tcl as `make top-routed-picture` does, at
a66f816). The bank's picture is its routed layout (run
bank-13).

The bank is signed off as `make` builds it: `signoff run
signoff/lsf_bank.toml --record` gives SIGNOFF PASS (28 passed) on run
bank-16, built by `make bank-gds bank-views` at d744b23 and the same byte
for byte in its netlist and layout as bank-13 to bank-15 (bank-13 was
first recorded at ddb4480). The block is not signed off. Its last signed-off
top, run t39 (`make top-gds` at 865177a, GDS streamed by hand, configuration
and bench of fd88ba0, not recorded), gives SIGNOFF FAIL with 23 checks
passed: setup misses by 0.8 ps at one input endpoint, slew is over on 105
pins, 26 spacing markers stand beside the clock trunk after the eco stage's
route, 56 compare points rest on random simulation, and the bank's GDS of
its folder was not the one that the bank's sign-off judged
(runs/larawago_sf_t39.rst). Port skew, clock skew, hold, gatesim, DRC, LVS
and IR drop pass. Each of these misses now has its cause found and a fix in
the flow, tried on copies of t39's databases (runs/larawago_sf_t40.rst,
table in section 1). The clock balance's jumps of 60 to 110 ps on one delay
buffer (t39, t40) came from reading a group after its neighbours on the same
feed net had been edited, when that net had no parasitics until the next
refresh; the balance now reads every group first (0843c60). The bank views
now hold every data input pin to a 100 ps edge, since their scalar checks
assume a sharp one (d744b23). Run t41, `make top-views top-gds` at d744b23
with the bank-16 views, carries every fix: its clock stage moved each
group by 19 to 21 ps a buffer, its global route reached 0 overflow, its
balance there left every group within 11 ps of the banks in one step, and its
setup repair there ended at SS -34.9 ps on 16 endpoints
(runs/larawago_sf_t41.rst). Its global route stage ended at SS -41 ps
(TNS -0.80 ns) and FF hold +2 ps after two hours of hold repair that kept
2 buffers, and its detailed route was stopped for the landing in its third
pass (4,394 violations after the second), so no top of the current flow has
reached sign-off. The RTL is frozen (see below).

## Targets and results

Figures come from the runs named in the last column. Bench, mutation and
coverage figures are from the sign-off runs, on the RTL of commit 2e5af51
(unchanged since). Run bank-13 is the bank built by `make bank-gds
bank-views` from synthesis with the flow of 61e172c and signed off with
`--record` at ddb4480. Top run t39 is the last routed top, built by `make
top-views top-gds` at 865177a through the final stage (its GDS streamed by
hand), and signed off with the configuration of fd88ba0 (not recorded).
Top run t37, the routed top before it, took t33's
clock database (bank-13's views) by hand through the stages of the flow at
b277654 (global route to fill) and 266682a (eco and final stages), was
streamed to GDS with the bank-13 GDS, and was signed off with the
configuration of 266682a (not recorded). Run top-28 is the top recorded in
runs/signoff.csv. Runs t36 and t36b are the
current flow's own top, built by `make top-final`, whose global route did
not converge. Placement figures are at SS with ideal
clocks, scan flops, clock gates, 5% OCV and 28 ps of setup uncertainty.
Routing and sign-off figures are from the extracted layout of the run
named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained lookups per cycle | at least 4.0 | 4.000 | bench `+test=workload`, bank-10 sign-off |
| Lookup latency, uncontended | at most 13 cycles | 12 | bench `+test=latency` |
| Lookups per cycle at the broadcast bound | stated | 3.955 (3.2% broadcasts); 3.996 with six response credits | bench `+test=bcast`, bank-10 sign-off |
| Lookups per cycle, random addresses | stated | 2.524 | bench `+test=random +seed=1`, bank-10 sign-off |
| Mutants caught | 85% of all, 70% in control | bank draw 90%, control 85%; top draw 26 of 30 (86.7%), 17 of 20 (85%) | bank-10 sign-off; CI at 3fe07f1 |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | bank-09 sign-off (bank-10 passed the same check) |
| Bank die and core | square, 52% utilization | 137.16 um square, core 135.0 um, 55.1% | bank-13 sign-off |
| Bank cells | about 22,000 | 22,059 synthesized, 20,382 logic cells placed (27,266 with taps and buffers) | bank-13 sign-off |
| Bank routed setup, func | met | SS +12.3 ps, TT +156.9 ps, FF +220.2 ps | bank-13 sign-off |
| Bank routed setup, shift | met | SS +4.57 ns | bank-13 sign-off |
| Bank routed hold, func and shift | met | SS +40.8 ps, TT +22.4 ps, FF +10.8 ps | bank-13 sign-off |
| Bank clock tree | insertion at most 350 ps, skew 80 ps | sign-off mean arrival 184.2 ps at SS, skew 44.8 ps, port skew 21.9 ps | bank-13 sign-off |
| Bank IR drop at virus power | 0.6% (bank share) | 0.385% (2.43 mV) | bank-13 sign-off |
| Own IR check at 1.25 times virus power, bank | 0.75% in the bank | bank VDD 0.481%, VSS 0.410% (maps in runs/) | `make check-ir-scaled` at 7ac6161 on bank-13's recorded sign-off, again with t37 |
| Bank power at SS, virus | stated | 27.15 mW | bank-13 sign-off |
| Bank routing and DRC | clean | 0 router markers, 0 DRC violations (40 of 196 windows), LVS clean, no signal on M6 | bank-13 sign-off |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS on bank-16 (28 passed, recorded in runs/signoff.csv), built by `make bank-gds bank-views` from synthesis and the same byte for byte in netlist and layout as bank-13 (first recorded at ddb4480) to bank-15; bank-12 had failed electrical on 7 pins (0.3226 ns against 0.32) | bank-16 (make and record at d744b23) |
| Top cells | plan: estimate 41,000 (corrected at RTL freeze), ceiling 82,000 | 40,567 synthesized, 43,698 placed, 50,149 after clock and hold repair, 51,448 routed (within the corrected ceiling); block 271,368 with eight banks | top-22 (`make top-place` at 8285b7f), top-24 (`make top-route` at 0654a26), top-28 sign-off and `make check-clock-figures` |
| Top die | about 306 x 600 um, 12 um channels | 286.308 x 606.960 um, spine 11.988 um, channels 10.80 and 11.88 um | top-22 onwards (banks at the west and east die edges, floorplan of 8285b7f) |
| Top placed setup WNS | at least -0.047 ns | +0.007 ns with the M7 estimate (top-22) | `make top-place` at 8285b7f |
| SLVT share | at most 25% | bank 8.4%, top 16.5%, block 10.0% | `make check-clock-figures` on t37 with bank-13 |
| Top global route | no overflow | 0 after 23 rip-up iterations (about 38 min) on t33's clock database (t35, and t37 with the current flow); the current flow's own clock database ends with 3 or 4 overflowing edges after 25 (t36, t36b; runs/larawago_sf_groute.rst) | t35, t36, t36b, t37 |
| Top timing after global route | met | before repair SS -124 ps, FF hold -49 ps; after the clock balance and the repair of t37: SS -130 ps on 33 endpoints (worst at scan_out[28], about 600 um from bank 7 to the south edge), then 290 hold buffers, and after the stage's last legalization SS -130 ps (TNS -32.0 ns) and FF hold -8 ps; t37 was then routed (see the next row) | t35; t37 |
| Top routed, current flow (t37) | met, no marker | detailed route 0 markers in 46 min on the new grid and trunk; the eco stage repaired slew and hold on the extraction (SS -221 ps, FF hold -8 ps before), and its reroute ended with 168 router markers; the final stage's threshold swaps then gave SS -133.1 ps (TNS -7.11 ns) and FF hold +2 ps | t37 (runs/larawago_sf_t37.rst) |
| Top routed, make-built (t39) | met, no marker | `make top-gds` at 865177a: global route 0 overflow, SS -70 ps and FF hold +9 ps after repair; detailed route 0 markers in 45 min; extracted SS -34 ps (TNS -0.20 ns), FF hold -6.2 ps; eco reroute left 253 markers; final stage SS 0.0 ps (TNS 0), FF hold +4 ps, SLVT 15.5% | t39 (runs/larawago_sf_t39.rst) |
| Top routed setup, func | met | t39: SS -0.8 ps at one input endpoint, TT +83.5 ps, FF +128.9 ps; t37: SS -153.0 ps | t39 and t37 sign-off (not recorded) |
| Top routed setup, shift | met | SS +6.78 ns | t37 sign-off |
| Top routed hold | met | t39: SS +9.3 ps, TT +9.6 ps, FF +4.3 ps; t37: SS +12.9 ps, TT +7.7 ps, FF +2.5 ps | t39 and t37 sign-off |
| Top routing, DRC and LVS | clean | DRC clean (0 violations in 354 of 1,769 windows; the stock blocks' 17 rules not judged) and LVS clean on t37 and t39; 26 spacing markers beside the trunk on t39 (19 on t37), which the router does not count, also after the eco stage's marker reroute | t39 and t37 sign-off |
| Flat timing, whole block | met | t39: func SS -28.5 ps at an SI pin inside bank 3, func FF hold -2.6 ps and shift FF hold -5.9 ps at the snoop response router's inputs; t37: func SS -134.9 ps at scan_out[25], hold met | t39 with bank-14 and t37 with bank-13, `make check-flat-timing` |
| Block power at SS, virus | stated | 242.2 mW, of which 217.2 mW the eight banks | t39 with the bank-13 GDS, `--only levels,power,ir,lvs` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on t39 (make-built): 23 checks passed; failed: clocks (a pending row that t39 no longer needs), levels (bank-14 GDS in its folder); open: slack (-0.8 ps), electrical, routing, rtl, record; not recorded. t37: SIGNOFF FAIL with 21 passed | t39; t37 |
| Top clock tree | 595 ps from the top pin, skew 100 ps | t39: registers up to 597.7 ps at SS from the top pin (2.7 ps over), block skew 56.4 ps at SS; sign-off port skew 25.9 ps against 47.15 ps; t37: 570.7 ps and 80.9 ps, port skew 54.2 ps | t39 and t37, `make check-clock-figures` and sign-off |
| Top IR drop at 1.25 times virus power | 2.25% (top share), 3% summed per rail | top VDD 2.135%, VSS 2.192%; with bank-13, VDD 2.616% and VSS 2.602% summed (maps in runs/); sign-off's own drop at virus power 1.75% against the top's 1.8% share on t37 and t39 | t37, `make check-ir-scaled`; t37 and t39 sign-off |
| Virus switching power | at least 1.3 times the workload's | bank 1.658 (3.040 against 1.834 mW), top's own cells 1.562 (9.871 against 6.318 mW), with 100% and 99.98% of pins annotated | `make check-virus-ratio` on the final databases and SPEF of bank-13 and t37 (t37's checkout at 266682a) |
| Memory BIST on the final netlists | every macro, clean and with faults | all 72 macros pass clean in 2,823 cycles; stuck bits in way and replacement macros flag exactly their banks | `make bist-netlist` on the final netlists of t37 and bank-13 (at 266682a; earlier at f813099 on top-28) |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC by mode | built for both levels and checked by `make handoff-check` (HANDOFF PASS, 11 of 11 views at each level) | `make handoff` at 266682a on t37 with bank-13 |
| Control outputs after reset | never unknown | known on all 400 cycles at both levels | `make check-reset-x` at e7be086 |
| Scan shift, whole block | every chain flushes | 4 of 4 bank chains (bank-10), and every chain of the block on the final netlists of t37 with bank-13; a cut link fails the bad case | `make bank-scan-sim`; `make top-scan-sim` on t37 |

## RTL freeze

The RTL is frozen at commit 3f13b64 (tree `e7458c0` of `rtl/`). Line and
branch coverage of the bench were 99.2% and 98.7% against a floor of 90%
(bank-09 sign-off, same RTL), and CI runs the coverage check on every
landing. No failing check of the runs so far calls for an RTL change. The
top's cell count is within the ceiling corrected at RTL freeze (82,000).
From here on an RTL change must name the report, review row or failing
test that calls for it in its commit message.

## What is closed and what is open

Closed:
- the specification, interface and review table (doc/), including the
  wait bound of a lookup that needs a recall or broadcast entry, the
  acceptance under snoop-heavy traffic (16/7 lookups a cycle) and the
  moment at which a BIST start is judged, each with bench cases
- two Murphi models that pass with every fix and fail without each one
- the complete RTL of both levels, lint clean, frozen
- the self-checking bench, with SRAM faults injected by each model's own
  bank and way, reset cases at the minimum length from a random state with
  every release skew between the block and the mesh from -8 to +8 cycles,
  and the power virus driven from its generated vector in `tests/cases/`
- the bank as `make` builds it: scan chains and their shift simulation,
  clock tree, routing on M2 to M5 with no router marker, GDS, views with M6
  open to the top, and SIGNOFF PASS (run bank-16 at d744b23, recorded; it
  is the same byte for byte as bank-13 to bank-15)
- memory BIST of all 72 macros simulated on the final netlists, clean and
  with stuck bits in both macro kinds (`make bist-netlist`)
- the virus ratio on the final routed databases with extracted parasitics:
  bank 1.658, top 1.562 on t37 (`make check-virus-ratio`)
- hand-off views of both levels, built and checked by `make handoff` and
  `make handoff-check` (so far from t37 and bank-13)
- the project's own checks, each failing its bad case: reset X
  propagation, the virus ratio, the scan shift of the bank and of the whole
  block, flat timing, the clock and floorplan figures, the IR report at 1.25
  times the virus power, BIST on the netlists and the hand-off views
- CI: the function checks with mutants and coverage, the bank flow through
  placement, the early sign-off check of both levels and the floorplan
  target check

Closed on routed tops, each not yet in one `make signoff`: the top's IR
drop (sign-off 1.75% against 1.8% on t37 and t39; own check at 1.25 times
the virus power 2.135% and 2.192% on t37, summed with the bank 2.616% and
2.602% against 3%), DRC and LVS, hold at every corner in both modes, port
skew (25.9 ps on t39), the gate-level bench on the final netlist with the
test-mode section of the interface, scan shift of the whole block and BIST
on the final netlists (t37).

Open misses, each listed in `signoff/pending` with its figure and cause.
Each has a fix in the flow that was tried on a copy of one of t39's
databases and is not yet through a routed top (run t41 carries them all
and was stopped in its detailed route for the landing):
- setup: -0.8 ps at one input endpoint on t39, whose cells were all SLVT;
  the eco stage now sizes and buffers paths under 10 ps (e0c5197)
- slew: 105 pins on t39, worst 1.19 ns on a scan_en net routed 467 um
  mostly on M2 and M3, and up to 37 ps over on snoop fan-out nets, where
  the resizer models every wire as M7; the clock stage now bounds the test
  control trees at 80 um, and the eco stage repairs with an M3 model and
  steps up the drivers of what is left (bb39947)
- routing: 26 spacing markers beside the trunk's 0.16 um wires on t39, from
  nets that the eco stage routed at 0.032 um beside them; the eco stage now
  measures these gaps and routes those nets with the trunk again (bb39947)
- rtl: 56 compare points on random simulation and 8 outputs different in
  cycle 0, because Yosys folded the spine's constant opcode-bit registers;
  synthesis now keeps them (8a604a6)
- record: the top's sign-off figures are not recorded; `make signoff` now
  records (40aa1a5)
- flat timing (`make check-flat-timing`): the flat session now counts the
  port budgets from the top session's register (c61aff7), which clears the
  hold misses on t39's databases; func SS -25.0 ps stays at an SI pin in
  bank 3 behind `scan_in[15]`, whose 270 ps edge the bank view's scalar
  setup, written without a port driver, does not follow; the views now
  hold every data input pin to a 100 ps edge, which the top's repair meets
  (d744b23)
- clock figures (`make check-clock-figures`): t39's banks 6 and 7 reached
  597.7 ps against 595 ps after two bank delays; run t40's balance on the
  global route left three groups of row 3 20 to 50 ps after the banks,
  where one delay buffer moved a group by up to 112 ps; the cause was the
  order of reads and edits in the balance, now fixed (0843c60), and t41's
  balance left every group within 11 ps of the banks on its global route
- `make signoff` has not been run through

Known limits that fail no check, in `doc/known_limits.rst`: six surviving
mutants in the top's draw (6, 27, 30, 93, 96, 110), the victim orders that
the reference model cannot predict, and the unbounded wait of a lookup
that needs an entry while later lookups keep needing them.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs the Debian package
`rumur`.

## Test command

```
make ci
```

It runs `signoff run signoff/larawago_sf.toml --only lock,design,bench,mutants,coverage`,
the bank flow through placement with its failure checks, `signoff run --early`
on the placed bank and on the synthesized top, and the floorplan and scan
target check with its bad case. It ends with a line `N passed, N failed`.
`.ci/run` installs what it uses and calls it. From a clean clone with an
empty HOME it passed all five steps at 5d7e796 and d4dfa9e in about 20
minutes on 8 threads, at 03d0c80 in 14 minutes, at c18a2e4 in 17 minutes
at 02e9f38 in 17 minutes and at 4537a93 in 17 minutes, with the top's mutation check passing both bars (six survivors in
the draw, 6, 27, 30, 93, 96 and 110, listed in `doc/known_limits.rst`).
Later commits change documents, records and this README only.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | top-level bench, reference model, cases, macro and cell models, bank smoke bench |
| `model/` | Murphi models (`make model`, `make model-variants`) |
| `constraints/` | SDC of both levels, func and shift modes |
| `flow/` | Tcl flow library and the per-level setup, floorplan, power grid and clock files |
| `signoff/` | locked limits, sign-off configurations, pending list |
| `doc/` | specification, interface, review table, integration notes, known limits |
| `runs/` | runs table, run records and layout pictures |

Main targets: `make lint`, `make bench`, `make model`, `make bank-timing`,
`make bank-check`, `make bank-final`, `make bank-gds`, `make bank-views`,
`make bank-scan-sim`, `make bank-signoff`, `make check-reset-x`,
`make check-virus-ratio`, `make check-flat-timing`, `make check-clock-figures`,
`make check-ir-scaled`, `make top-synth`, `make top-place`, `make top-check`,
`make top-final`, `make top-gds`, `make top-routed-picture`,
`make top-scan-sim`, `make bist-netlist`, `make handoff`,
`make handoff-check`, `make signoff`, `make ci`. `make signoff` has not yet
been run through, since no top of the current flow has yet been routed to
its final stage.
