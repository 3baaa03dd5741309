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
register groups' trees in the channels (detailed-routed top of run t37,
before its eco stage, drawn by flow/larawago_sf/picture.tcl as `make
top-routed-picture` does). The bank's picture is its routed layout (run
bank-13).

The bank is signed off as `make` builds it: `signoff run
signoff/lsf_bank.toml` gives SIGNOFF PASS on run bank-13 (flow of 61e172c,
recorded at ddb4480), and run bank-14, built again by `make bank-gds
bank-views` at cc97cb6, came out byte for byte the same and passed again.
The block is not signed off. Its last routed top (run top-28) gives
SIGNOFF FAIL on rtl, ir, drc, slack, clocks and electrical, and each miss
has a fix in the flow that has not yet been through a routed top: a new
top power grid (drop 1.46% and 1.43% solved on top-28's layout against
the 1.8% share, with no spacing marker from the kit's deck on its vias), a
reworked clock trunk with a wide rule, the groups balanced again on the
global route, slew and hold repair on the extracted layout with a working
reroute, and read-address registers kept out of memory ports. The current
flow's own clock database did not pass its global route within 25
iterations (runs t36 and t36b), though a probe converged it after 28, so
run t37 takes t33's clock database by hand through the current flow's
stages. It routed with no marker, and its eco stage was stopped in its second route attempt when the session ended; the runs table gives the stage it reached. The RTL is frozen (see
below).

## Targets and results

Figures come from the runs named in the last column. Bench, mutation and
coverage figures are from the sign-off runs, on the RTL of commit 2e5af51
(unchanged since). Run bank-13 is the bank built by `make bank-gds
bank-views` from synthesis with the flow of 61e172c and signed off with
`--record` at ddb4480. Top run top-28 is the last routed top: it took the
global route of its flow by hand through detailed routing, fill,
extraction, the final stage and GDS (stage commands of c937b03, GDS
streamed again at 9c19225), on a clock database that `make top-route` built
at 0654a26 with the bank-10 views, and its recorded sign-off ran with the
configuration of 2c46c9b. Runs t35 and t37 take t33's clock database
(bank-13's views) through the global route stage, t37 with the current
flow at b277654; runs t36 and t36b are the current flow's own top, built by
`make top-final`, whose global route did not converge. Placement figures are at SS with ideal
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
| Own IR check at 1.25 times virus power | 0.75% in the bank, 2.25% at the top, 3% summed per rail | bank VDD 0.481%, VSS 0.410% (maps in runs/); the top awaits a routed top of the new grid | `make check-ir-scaled` at 7ac6161 on bank-13's recorded sign-off |
| Bank power at SS, virus | stated | 27.15 mW | bank-13 sign-off |
| Bank routing and DRC | clean | 0 router markers, 0 DRC violations (40 of 196 windows), LVS clean, no signal on M6 | bank-13 sign-off |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS on bank-13, built by `make bank-gds bank-views` from synthesis, recorded in runs/signoff.csv; bank-12 had failed electrical on 7 pins (0.3226 ns against 0.32) | bank-13 (flow of 61e172c, recorded at ddb4480) |
| Top cells | plan: estimate 41,000 (corrected at RTL freeze), ceiling 82,000 | 40,567 synthesized, 43,698 placed, 50,149 after clock and hold repair, 51,448 routed (within the corrected ceiling); block 271,368 with eight banks | top-22 (`make top-place` at 8285b7f), top-24 (`make top-route` at 0654a26), top-28 sign-off and `make check-clock-figures` |
| Top die | about 306 x 600 um, 12 um channels | 286.308 x 606.960 um, spine 11.988 um, channels 10.80 and 11.88 um | top-22 onwards (banks at the west and east die edges, floorplan of 8285b7f) |
| Top placed setup WNS | at least -0.047 ns | +0.007 ns with the M7 estimate (top-22) | `make top-place` at 8285b7f |
| SLVT share | at most 25% | bank 8.4%, top 15.7%, block 9.8% | `make check-clock-figures` on top-28 with bank-10 |
| Top global route | no overflow | 0 after 23 rip-up iterations (about 38 min) on t33's clock database (t35, and t37 with the current flow); the current flow's own clock database ends with 3 or 4 overflowing edges after 25 (t36, t36b; runs/larawago_sf_groute.rst) | t35, t36, t36b, t37 |
| Top timing after global route | met | before repair SS -124 ps, FF hold -49 ps; after the clock balance and the repair of t37: SS -130 ps on 33 endpoints (worst at scan_out[28], about 600 um from bank 7 to the south edge), then 290 hold buffers, and after the stage's last legalization SS -130 ps (TNS -32.0 ns) and FF hold -8 ps; t37 was then routed (see the next row) | t35; t37 |
| Top routed, current flow (t37) | met, no marker | detailed route 0 markers in 46 min on the new grid and trunk; extracted before the eco stage SS -221 ps (TNS -103.9 ns), FF hold -8 ps, 409 slew and capacitance misses (152 after repair); not yet through the eco stage, final stage and sign-off | t37 |
| Top routed setup, func | met | SS -95.5 ps on 66 endpoints (TNS -1.53 ns), TT +9.7 ps, FF +50.4 ps; extraction before the threshold ECO -204 ps | top-28 sign-off (recorded) |
| Top routed setup, shift | met | SS +6.85 ns | top-28 sign-off |
| Top routed hold | met | SS -4.5 ps, TT -16.4 ps, FF -26.9 ps on 129 endpoints (the eco stage's reroute stopped with DRT-1231) | top-28 sign-off |
| Top routing, DRC and LVS | clean | 0 router markers; LVS clean; 45,963 V6.S.1-2-3 markers in the grid's M6 to M7 vias (354 of 1,769 windows drawn) | top-28 sign-off |
| Flat timing, whole block | met | func SS -215.1 ps at a scan input inside bank 5; func FF hold -26.9 ps; shift FF hold -28.6 ps | top-28 with bank-10, `make check-flat-timing` |
| Block power at SS, virus | stated | 241.6 mW, of which 216.9 mW the SRAMs | top-28 sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: rtl, ir, drc, slack, clocks, electrical; 23 checks passed; recorded in runs/signoff.csv | top-28 |
| Top clock tree | 595 ps from the top pin, skew 100 ps | flat, extracted: top registers up to 713.5 ps at SS, banks' registers 632 to 695 ps; block skew 143.9 ps SS, 139.1 TT, 136.6 FF (not met); sign-off port skew 77.8 ps against 47.15 | top-28, `make check-clock-figures` and sign-off |
| Top IR drop at 1.25 times virus power | 2.25% (top share) | top-28: VDD 4.873%, VSS 5.683% (not met; the check now reads 1.25 times sign-off's drop on the same layout); new grid solved on top-28's layout: about 1.83% and 1.79% | top-28, `make check-ir-scaled`; grid study (runs/larawago_sf_grid.rst) |
| Virus switching power | at least 1.3 times the workload's | bank 1.658 (3.040 against 1.834 mW), top's own cells 1.577 (9.687 against 6.144 mW), with 100% and 99.98% of pins annotated | `make check-virus-ratio` at 02cdc5d on the final databases and SPEF of bank-13 and top-28 |
| Memory BIST on the final netlists | every macro, clean and with faults | all 72 macros pass clean in 2,823 cycles; stuck bits in way and replacement macros flag exactly their banks | `make bist-netlist` at f813099 on the final netlists of top-28 and bank-13 |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC by mode | built for both levels and checked by `make handoff-check` | `make handoff` at 1ed1e80 on top-28 with bank-10's views |
| Control outputs after reset | never unknown | known on all 400 cycles at both levels | `make check-reset-x` at e7be086 |
| Scan shift, whole block | every chain flushes | 4 of 4 bank chains (bank-10), and every chain of the block on the top-28 final netlist with bank-10 | `make bank-scan-sim`; `make top-scan-sim` on top-28 |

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
  open to the top, and SIGNOFF PASS (run bank-13, recorded; bank-14 built
  again at cc97cb6 is the same byte for byte and passes)
- memory BIST of all 72 macros simulated on the final netlists, clean and
  with stuck bits in both macro kinds (`make bist-netlist`)
- the virus ratio on the final routed databases with extracted parasitics:
  bank 1.658, top 1.577 (`make check-virus-ratio`)
- hand-off views of both levels, built and checked by `make handoff` and
  `make handoff-check` (so far from top-28 and bank-13)
- the project's own checks, each failing its bad case: reset X
  propagation, the virus ratio, the scan shift of the bank and of the whole
  block, flat timing, the clock and floorplan figures, the IR report at 1.25
  times the virus power, BIST on the netlists and the hand-off views
- CI: the function checks with mutants and coverage, the bank flow through
  placement, the early sign-off check of both levels and the floorplan
  target check

Open misses, each listed in `signoff/pending` with its figure:
- the top's sign-off (last routed run top-28): setup -95.5 ps and hold
  -26.9 ps at FF, port skew 77.8 ps, SE slew up to 8.27 ns, static drop VDD
  3.90% and VSS 4.55% against 1.8%, V6 spacing in the grid's vias, and 1,408
  registers not matched to the RTL; each has a fix in the flow (grid,
  trunk, group balance, eco stage, enable trees, synthesis), none yet
  through a routed top
- the block's clock: top registers up to 713.5 ps from the top pin at SS
  (cap 595 ps) and a block skew of 137 to 144 ps (limit 100 ps) in top-28;
  inside a register group the registers behind clock gates come 45 to
  55 ps after the free ones (t36's clock stage)
- flat timing of the whole block and the top's IR report at 1.25 times the
  virus power (top-28)
- the top's global route: the current flow's clock database (t36, t36b)
  ended its 25 iterations with 3 or 4 overflowing edges, 9% more wire and
  the clock 100 to 170 ps later; a probe converged it after 28 iterations
  to t35's figures, and with the stop now at 50 the make-built run t38
  converged after 22 (it was stopped in its clock balance when the session ended); run
  t37 takes t33's database through the current flow by hand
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
`.ci/run` installs what it uses and calls it. From a clean clone at commit
66983c0 it passed all five steps in about 20 minutes on 8 threads, with the
top's mutation check passing both bars (six survivors, listed in
`doc/known_limits.rst`). Later commits change records, documents and the
top's global route iteration limit.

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
been run through, since no top of the current flow has passed its global
route stage.
