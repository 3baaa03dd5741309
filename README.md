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

The picture of the top is the final layout of run t49 (4c24244, current
RTL, not signed off), drawn by flow/larawago_sf/picture.tcl as `make
top-routed-picture` does, with the banks, the cells in the channels and
the clock wires. The bank's picture is
its routed layout (run bank-13, whose recorded figures bank-21 repeats).

The bank is signed off as `make` builds it. Run bank-21 (`make NUM_CORES=4
bank-gds bank-views` from an empty build folder at 8a6ab8b) gives SIGNOFF
PASS with 28 checks, recorded at 8a2a0bb with the recorded figures
unchanged. The block is not signed off. No top of the current RTL has been
taken through its final stage. The last top that was is run t39
(865177a), whose RTL is from before the snoop window mend. That RTL can
hang a link for good when the mesh end holds a snoop while 32 or more later
responses of the snoop's bank leave on the link.

Run t49 (`make TOP_CORES=8 top-views top-final` at 4c24244, with bank-21's
views) lays out the current RTL. Its global route converged to zero
overflow in 21 rip-up iterations, the first for the mended RTL, after the
straps of the top's M7 pairs off the banks' centre lines were moved 0.6 um
apart, and its detailed route ended with no marker
(runs/larawago_sf_t49.rst). On the extraction its eco stage read SS
-176 ps, FF hold -8.7 ps and 908 slew misses, and repaired them with 938
new or resized cells. Its route of the 1,964 changed nets ended with no
marker, but around congestion in its incremental global route, and the
final stage's threshold swaps then began at SS -1,206 ps and ended at
-854 ps (FF setup -562 ps, hold met), with 120.8 ps of clock skew. So t49
has a final database and GDS whose timing fails by far, and the top of
the current RTL is not signed off. Its
clock balance had delayed the banks twice, to a mean register arrival of
622 ps against the 595 ps cap, so the balance now delays them only within
the cap (b5fe33f). Run t50 takes t49's stitched database on with that
change. Its global route stage was saved at SS -26 ps and FF hold -13 ps,
and it was stopped before its detailed route to leave the memory to t49's
eco stage.

The top keeps every snoop inside the snoop window of the Larawago-SF
interface, section 6.3. For each bank and link it keeps the stamp of the
oldest snoop that can still be undelivered, with a candidate stamp that
takes over once the bank's later snoops cover the link's uncredited count,
at any count up to the link's 15 credits. It holds back a response that
would leave that stamp 32 behind and stops the link's snoops while it holds
one (commits 40ec449 to dc6bb1c, ed535b6, c85404d and 911e50b). The bank's
RTL is unchanged. The bench cases `directed_snoop_window`,
`directed_snoop_keep_bank0` and `directed_snoop_bound_lag8`, the test
`+test=stall` and the virus runs with snoop credits returned three and eight
cycles after delivery fail on the RTL before the change that each belongs
to and pass after it. With credits returned one, three or eight cycles
after delivery the virus runs at 3.983 lookups a cycle and the snoop-bound
streams at 2.284 (`make bench` at df58273, RTL of 911e50b).

The sign-off bump map puts both rails on one array of 50 um pitch, fed on
every strap of a bump's rail under a 16 um pad, with VSS on both end sites
of every bank's centre line. On t49's final layout, sign-off's IR check
(`--only power,ir` at 5c3dd9e, not recorded) reads 1.94% (VDD) against the
top's 1.8% at the virus power and 1.66% (VSS), and `make check-ir-scaled`
reads 2.425% (VDD) and 2.079% (VSS) against the top's 2.25% at 1.25 times
the virus power. Summed with the bank's 0.481% and 0.410%, the block's drop
is 2.906% and 2.489% against the specification's 3%, so the rail drop
itself is met and the top's share is not. The worst nodes are clock
buffers and cells in the channels, between the M7 strap pairs
(runs/larawago_sf_ir_VDD.png).

## Targets and results

Figures come from the runs named in the last column. Bench figures are
from `make bench` at df58273 (RTL of 911e50b, unchanged since) and from the
bank's sign-off run. The bank's figures are those recorded by sign-off on
bank-13 at ddb4480, which bank-14 to bank-21 repeat (bank-21 recorded at
8a2a0bb). Figures of runs t37 and t39 are of tops whose RTL is from before
the snoop window mend. Run t39 was built by `make top-views top-gds` at
865177a through the final stage (GDS streamed by hand) and signed off with
the configuration of fd88ba0, and t37 by hand through the stages of
b277654 and 266682a, both without `--record`. Placement figures are at SS
with ideal clocks, routing and sign-off figures from the extracted layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained lookups per cycle | at least 4.0 | 4.000 | bench `+test=workload`, bank-10 sign-off |
| Lookup latency, uncontended | at most 13 cycles | 12 | bench `+test=latency` |
| Virus lookups per cycle | at least 3.983 (specification section 9.3) | 3.983, also with snoop credits returned three and eight cycles after delivery | bench `+test=virus`, with `+snp_credit_lag=3` and `=8` |
| Lookups per cycle, one snoop per lookup | 2.27 to 2.29 (specification section 5.4) | 2.284, also with snoop credits returned three and eight cycles after delivery | bench cases `directed_snoop_bound`, `_lag3`, `_lag8` |
| Lookups per cycle at the broadcast bound | stated | 3.955 (3.2% broadcasts); 3.996 with six response credits | bench `+test=bcast`, bank-10 sign-off |
| Lookups per cycle, random addresses | stated | 2.524 | bench `+test=random +seed=1`, bank-10 sign-off |
| Mutants caught | 85% of all, 70% in control | bank draw 90%, control 85%; top draw 27 of 30 (90%), 17 of 20 in control (85%) | bank-10 sign-off; `signoff run --only design,bench,mutants,coverage` at 911e50b |
| Coverage | 90% of lines and branches | 99.2% and 98.7% | bank-09 sign-off (bank-10 passed the same check) |
| Bank die and core | square, 52% utilization | 137.16 um square, core 135.0 um, 55.1% | bank-13 sign-off |
| Bank cells | about 22,000 | 22,059 synthesized, 20,382 logic cells placed (27,266 with taps and buffers) | bank-13 sign-off |
| Bank routed setup, func | met | SS +12.3 ps, TT +156.9 ps, FF +220.2 ps | bank-13 sign-off |
| Bank routed setup, shift | met | SS +4.57 ns | bank-13 sign-off |
| Bank routed hold, func and shift | met | SS +40.8 ps, TT +22.4 ps, FF +10.8 ps | bank-13 sign-off |
| Bank clock tree | insertion at most 350 ps, skew 80 ps | sign-off mean arrival 184.2 ps at SS, skew 44.8 ps, port skew 21.9 ps | bank-13 sign-off |
| Bank IR drop at virus power | 0.6% (bank share) | 0.385% (2.43 mV) | bank-13 sign-off |
| Own IR check at 1.25 times virus power, bank | 0.75% in the bank | bank VDD 0.481%, VSS 0.410% (maps in runs/) | `make check-ir-scaled` at 7ac6161 on bank-13's recorded sign-off, again with t37 |
| Bank power at SS, virus | stated | 27.12 mW | bank-21 sign-off (bank-18 to bank-21 the same) |
| Bank routing and DRC | clean | 0 router markers, 0 DRC violations (40 of 196 windows), LVS clean, no signal on M6 | bank-13 sign-off |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, recorded figures unchanged since bank-13 | bank-21 (`make NUM_CORES=4 bank-gds bank-views` from an empty build folder at 8a6ab8b, recorded at 8a2a0bb) |
| Top cells | plan: estimate 41,000 (corrected at RTL freeze), ceiling 82,000 | 50,441 synthesized; 63,834 after the clock stage (t48 and t49); block 271,368 with eight banks on t39 | t48, t49 (runs/) |
| Top die | about 306 x 600 um, 12 um channels | 286.308 x 606.960 um, spine 11.988 um, channels 10.80 and 11.88 um | top-22 onwards (banks at the west and east die edges, floorplan of 8285b7f) |
| Top placed setup WNS | at least -0.047 ns | +0.007 ns with the M7 estimate (top-22) | `make top-place` at 8285b7f |
| SLVT share | at most 25% | bank 8.4%, top 16.5%, block 10.0% | `make check-clock-figures` on t37 with bank-13 |
| Top global route | no overflow | 0 after 21 rip-up iterations (43 min, 1,545,413 um); 3-iteration probes 146 on the placed and 189 on the clock database, against 331 and 438 on t48 before the grid change | t49 at 4c24244 (runs/larawago_sf_t49.rst) |
| Top timing after global route | met | before repair SS -94 ps (TNS -16.9 ns), FF hold -7 ps; after repair: not finished | t49 |
| Top routed, current RTL (t49) | met, no marker | global route 0 overflow, SS -31 ps and FF hold -8 ps after repair; detailed route 0 markers in 58 min on 8 threads (1,413,173 um); extracted SS -176 ps, FF hold -8.7 ps, 908 slew misses; eco route of 1,964 nets 0 markers in 30 min; final stage SS -854 ps (TNS -372.7 ns), FF setup -562 ps, hold met, SLVT 14.1% | t49 at 4c24244 (runs/larawago_sf_t49.rst) |
| Top routed, last through the final stage (RTL before the mend) | met, no marker | t39 (`make top-gds` at 865177a): detailed route 0 markers; extracted SS -34 ps, FF hold -6.2 ps; eco reroute left 253 markers; final stage SS 0.0 ps, FF hold +4 ps, SLVT 15.5% | t39 (runs/larawago_sf_t39.rst) |
| Top routed setup, func | met | t49: SS -854.0 ps (1,152 endpoints), TT -676.7 ps, FF -562.2 ps, output SS -149.4 ps; t39: SS -0.8 ps at one input endpoint | t49 and t39 sign-off (not recorded) |
| Top routed setup, shift | met | SS +6.78 ns | t37 sign-off |
| Top routed hold | met | t49: shift FF -2.0 ps on 4 endpoints, func met; t39: SS +9.3 ps, TT +9.6 ps, FF +4.3 ps | t49 and t39 sign-off |
| Top routing, DRC and LVS | clean | t49: DRC clean on the 354 of 1,769 windows that sign-off draws, LVS clean, routing check clean; t39 (RTL before the mend): DRC and LVS clean | t49 sign-off `--only slack,electrical,routing,drc,lvs` at 4f4da0a (not recorded); t39 sign-off |
| Flat timing, whole block | met | t39: func SS -28.5 ps at an SI pin inside bank 3, func FF hold -2.6 ps and shift FF hold -5.9 ps at the snoop response router's inputs; t37: func SS -134.9 ps at scan_out[25], hold met | t39 with bank-14 and t37 with bank-13, `make check-flat-timing` |
| Block power at SS, virus | stated | 248.49 mW, the eight banks at 27.12 mW each | t49, `signoff run --only power,ir` |
| Top sign-off | SIGNOFF PASS | not run as a whole on a top of the current RTL; on t49 the checks power, DRC, LVS and routing pass and ir (VDD), slack and electrical miss (see the rows above); on t39 (RTL before the mend) SIGNOFF FAIL with 23 checks passed | t49 (`--only` runs at 5c3dd9e and 4f4da0a), t39, none recorded |
| Top clock tree | 595 ps from the top pin, skew 100 ps | t49: registers up to 611.2 ps at SS from the top pin (banks 596.2 to 611.2 ps, top flops 598.5 ps), block skew 59.2 ps, after two bank delays by the balance; t50 (balance of b5fe33f) not yet routed | t49 at 4c24244, `make check-clock-figures` at 45dcce7 |
| Top IR drop at 1.25 times virus power | 2.25% (top share), 3% summed per rail | t49: top VDD 2.425% (15.3 mV, at a clock buffer in channel 2), VSS 2.079%; summed with bank-13's 0.481% and 0.410%: 2.906% and 2.489%; sign-off at the virus power VDD 1.94% and VSS 1.66% against 1.8% | `make check-ir-scaled` and `signoff run --only power,ir` on t49's final layout |
| Virus switching power | at least 1.3 times the workload's | bank 1.658 (3.040 against 1.834 mW), top's own cells 1.562 (9.871 against 6.318 mW), with 100% and 99.98% of pins annotated | `make check-virus-ratio` on the final databases and SPEF of bank-13 and t37 (t37's checkout at 266682a) |
| Memory BIST on the final netlists | every macro, clean and with faults | all 72 macros pass clean in 2,823 cycles; stuck bits in way and replacement macros flag exactly their banks | `make bist-netlist` on the final netlists of t37 and bank-13 (at 266682a; earlier at f813099 on top-28) |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC by mode | built for both levels and checked by `make handoff-check` (HANDOFF PASS, 11 of 11 views at each level) | `make handoff` at 266682a on t37 with bank-13 |
| Control outputs after reset | never unknown | known on all 400 cycles at both levels | `make check-reset-x` at e7be086 |
| Scan shift, whole block | every chain flushes | 4 of 4 bank chains (bank-10), and every chain of the block on the final netlists of t37 with bank-13; a cut link fails the bad case | `make bank-scan-sim`; `make top-scan-sim` on t37 |

## RTL freeze

The RTL was frozen at commit 3f13b64 (tree `e7458c0` of `rtl/`). After the
freeze the top's snoop fan-out and response merge changed for the snoop
window of the Larawago-SF interface, section 6.3 (commits 40ec449, 74c3008,
f0bc659, 6a89acf, 8ebe473, 9c02657 and dc6bb1c), each naming the bench case that fails
without it or the path or state that it changes; the bank's RTL is unchanged, and two comments changed (da3e25e, 4a13dd2).
Line and branch coverage of the bench were 99.2% and 98.7% against a floor
of 90% (bank-09 sign-off), and CI runs the coverage check on every landing.
From here on an RTL change must name the report, review row or failing test
that calls for it in its commit message.

## What is closed and what is open

Closed:
- the specification, interface and review table (doc/), including the
  wait bound of a lookup that needs a recall or broadcast entry, the
  acceptance under snoop-heavy traffic (16/7 lookups a cycle), the moment
  at which a BIST start is judged, the core rules that the message model
  checks and the snoop window kept while the mesh end holds a snoop, each
  with bench cases or the model
- two Murphi models that pass with every fix and fail without each one
- the complete RTL of both levels, lint clean
- the self-checking bench, with SRAM faults injected by each model's own
  bank and way, reset cases at the minimum length from a random state with
  every release skew between the block and the mesh from -8 to +8 cycles,
  snoop delivery stalled on each link while later responses pass, a check
  of every response against the snoops that the mesh end holds, and the
  power virus driven from its generated vector in `tests/cases/`
- the snoop tracker's own bench (`make track-sim`, tests/unit): random mesh
  ends that deliver each bank's snoops in order and other banks' in any
  order and return credits up to 16 or 40 cycles after delivery, with every
  undelivered snoop checked against its bank's held stamp; it fails on a
  copy of the tracker whose candidate takes over one snoop early and on one
  that drops the stamps one credit early
- the top's global route with zero overflow and its detailed route with
  no marker on the current RTL (t49, 4c24244), and on its final layout
  sign-off's DRC, LVS and routing checks (the routing check's only miss was a
  pending row of t39 that t49 no longer needs, now removed)
- the bank as `make` builds it: scan chains and their shift simulation,
  clock tree, routing on M2 to M5 with no router marker, GDS, views with M6
  open to the top, and SIGNOFF PASS (run bank-21, built from an empty build
  folder at 8a6ab8b and recorded at 8a2a0bb, with the figures of bank-13)
- the sign-off bump map on one 50 um array for both rails, held to that
  array by the top's floorplan check (`make top-check`), which refuses the
  former map
- memory BIST of all 72 macros simulated on the final netlists, clean and
  with stuck bits in both macro kinds (`make bist-netlist`, on t37)
- the project's own checks, each failing its bad case: reset X
  propagation, the virus ratio, the scan shift of the bank and of the whole
  block, flat timing, the clock and floorplan figures, the bump array, the
  IR report at 1.25 times the virus power, BIST on the netlists and the
  hand-off views
- CI: the function checks with mutants and coverage, the bank flow through
  placement, the early sign-off check of both levels and the floorplan
  target check

Passed on earlier routed tops (t37, t39) with the RTL before the snoop
window change and the former bump map, and to be shown again on a routed
top of the current RTL: hold at every corner in both modes,
port skew (25.9 ps on t39), the gate-level bench on the final netlist,
scan shift of the whole block, BIST on the final netlists, the virus ratio
(bank 1.658, top 1.562 on t37) and the hand-off views.

Open (each miss of a check stands in `signoff/pending` with its figure and
cause):
- the top as a whole: no top of the current RTL is signed off. Run t49
  (4c24244) routed with zero global route overflow and no marker through
  its eco stage, but the eco route left setup at SS -1,206 ps (-854 ps
  after the final stage's swaps, FF -562 ps) on nets that it rerouted
  around congestion, and clock skew at 120.8 ps against 100 ps; t50
  (b5fe33f) has its global route stage saved
- eco route: the eco stage reroutes changed nets among fixed wires after
  an incremental global route. On t44 (RTL of dc6bb1c) that route stalled
  at 4,329 markers; on t49 it ended with no marker but wrecked setup, so
  the eco stage's incremental route is the blocker of the top
- clock insertion of the top: on t49's final layout `make
  check-clock-figures` reads registers up to 611.2 ps from the top pin
  against the 595 ps cap (skew 59.2 ps), after the balance had delayed the
  banks twice; with the balance of b5fe33f (t50) the banks stay at 551.7 ps
  on the global route and nine channel groups stay up to 41.5 ps after
  them, not yet measured on an extraction; t49's top flops alone reach
  598.5 ps
- eco stage report: the stage reads its setup figure after lifting the
  case analysis of the slew control ports, so it printed -1,359 ps on t49
  for paths that func mode holds constant; the repair runs with the case
  analysis set, so only the figure and the stage's early exit are affected
- run time: t49 took about 3 h 45 min from synthesis to its eco stage on
  8 threads, after 40 min for the bank, and its eco and final stages
  another 1 h 45 min, so a block built from an empty build
  folder has not yet reached sign-off within one working session
- IR drop of the top: on t49's final layout sign-off reads VDD 1.94%
  against the top's 1.8% at the virus power, and `make check-ir-scaled`
  2.425% against 2.25% at 1.25 times (2.906% summed with the bank, under
  the specification's 3%); the worst nodes are in the channels, and no
  grid change for them has been tried
- timing of t49 (sign-off `--only slack,electrical,routing,drc,lvs` at
  4f4da0a, not recorded): setup func SS -854.0 ps on 1,152 endpoints, FF
  -562.2 ps, output setup SS -149.4 ps, shift FF hold -2.0 ps; 699 slew and
  23 capacitance misses at SS, most of them after the eco route; `make
  check-flat-timing` reads the same setup and FF hold -0.1 ps (func) and
  -1.9 ps (shift), with no miss inside a bank
- rtl: 56 compare points on random simulation on t39, because Yosys folded
  the spine's constant opcode-bit registers; synthesis now keeps them
  (8a604a6); the rtl check has not run on t49
- record: the top's sign-off figures are not recorded; `make signoff` now
  records (40aa1a5)
- `make signoff` has not been run through

Known limits that fail no check, in `doc/known_limits.rst`: six surviving
mutants in the top's draw at 911e50b (6, 28, 31, 93, 96, 110), the victim
orders that the reference model cannot predict, the unbounded wait of a
lookup that needs an entry while later lookups keep needing them, and the
virus rate of 3.983 rather than four lookups a cycle, which the bank's
snoop-queue reservation at issue sets.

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
the snoop tracker's random bench (`make track-sim`), the bank flow through placement with its failure checks, `signoff run --early`
on the placed bank and on the synthesized top, and the floorplan and scan
target check with its bad case. It ends with a line `N passed, N failed`.
`.ci/run` installs what it uses and calls it. From a clean clone with an
empty HOME it passed all six steps at d94a711 in 17 minutes beside layout
runs, and the landing of 8a6ab8b passed it in 16 minutes. The top's grid
change (8a2a0bb, 4c24244) and clock balance change (b5fe33f) lie in the
top's flow after synthesis, which CI does not run.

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
been run through.
