# VSQ vector store queue

VSQ is the store queue of one out-of-order vector core. It holds store line
segments from allocation until they drain to the L1 in order, and it forwards
their bytes to younger loads, byte by byte, from the youngest older store of
each 8-byte column. It is a flat hard block in ASAP7 with 48 entries, an
address and byte-mask CAM in flops and eight 64x64 register-file macros, one
per column. The block is placed 96 times on the server part. From release 2.0
one layout is signed off at two speed grades, 850 MHz and 1 GHz.

![VSQ routed, cells coloured by unit, banks outlined](runs/vsq_units_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), integration
notes with the pin order in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst).

## Releases

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 2.0 | 27ae546 (tag v2.0) | the 1 GHz grade: one layout signed off at 850 MHz and 1 GHz | run 27, `SIGNOFF PASS` at 850 MHz and at 1 GHz, and both release runs pass |
| 1.1 | 027c58c (tag v1.1) | ECO 1 on the routed layout of 1.0: `STARVE` resets to 0x20 | run 19, `SIGNOFF PASS` for 1.0 and for ECO 1, and both release runs pass |
| 1.0 | 7c8363f (tag v1.0) | first release | run 15, `SIGNOFF PASS`, and the release run passes |

Releases 1.0 and 1.1 are rebuilt from their tags. At `v1.0`, `make all views`
rebuilds release 1.0. At `v1.1`, `make all views` rebuilds release 1.0 and
then `make ECO=eco1 all views` builds ECO 1 on its routed database. The ECO
build is retired at the head, because the RTL of 2.0 holds ECO 1's change.

## Release 2.0

Release 2.0 is commit 27ae546, and **it is signed off at both grades**. It is
the block of release 1.1 implemented again so that one layout signs off at 1
GHz and still at 850 MHz, in the outline, pins and bump grid of release 1.1.
Parts that close at 1 GHz are the fast bin of the same die.

- ECO 1 is folded into the RTL and the bench, which equals the locked bench of
  release 1.1.
- The constraints of both grades come from one source: a grade file with the
  period and the outside delays, and a mode file for each of `func`, `shift`
  and `mbist`. The layout is implemented with the 1 GHz constraints.
- The five event counters register their event and count in two halves with
  the carry taken at the same edge, and the replay decision is joined in LK3
  from per-column terms. The port behaviour and lookup latency of 1.1 are kept
  (specification section 13.3, interface section 10.1).
- The signal pins are placed from the abstract of release 1.1, and
  `make check-pins` fails on any moved pin. The abstract of 2.0 equals that
  of 1.1 byte for byte.
- The bank grids get M6 straps that join their M5 straps to the M7 straps
  over each bank (specification section 13.5).

Run 27 ran `make signoff` at 27ae546 in a fresh clone with an empty build
folder and the locked limits beside it. It built the layout once, then ran the
sign-off command with `--record` on `signoff/vsq.toml` (850 MHz) and
`signoff/vsq_1ghz.toml` (1 GHz) side by side, the equivalence step and the own
checks once on the final netlist, and the power and drop checks at each grade.
Both sign-off runs passed, the equivalence step proved the final netlist equal
to the RTL, every own check passed, and `make signoff` ended with exit status
0 after 4,437 s.

```
SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
```

`signoff run --release` then ran on both configurations on the same build,
beside the locked limits, and both passed with nothing open:

```
SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS vsq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
```

The pending list [signoff/pending](signoff/pending) is empty. Commits after
27ae546 add the bench of counter reads across a core reset (for a mutant
that survived at 1 GHz, see the weaknesses below), documents, runs/ and the
sign-off record `runs/signoff.csv`. `make ci` passed all 10 steps in a fresh
clone of 27ae546 with an empty HOME at 8 threads in 737 s, and all 11 steps
in a fresh clone of 2ebca27, which adds that bench, in 926 s.

The records are
[runs/r20_first_1ghz.rst](runs/r20_first_1ghz.rst) (the first 1 GHz layout
and its path classes), [runs/r21_rtl_fixes.rst](runs/r21_rtl_fixes.rst),
[runs/r22_pins.rst](runs/r22_pins.rst),
[runs/r23_bank_grid.rst](runs/r23_bank_grid.rst) (with both drop maps) and
[runs/r27_release.rst](runs/r27_release.rst). The table of runs is
[runs/runs.rst](runs/runs.rst).

## Targets and results

The targets of the requirements, and of the 1 GHz grade's locked limits, are
compared below with the results of release 2.0 (run 27, commit 27ae546). One
layout serves both grades. The banks have only a typical Liberty view, so
the timing, power and drop figures that include them are estimates.

| Target | Specification | 850 MHz grade | 1 GHz grade | Source |
|---|---|---|---|---|
| Core clock, setup at SS (FF) in func and mbist | 850 MHz and 1 GHz, 5% OCV, 35 ps uncertainty | +219.7 ps (+365.0 ps) | +100.7 ps (+277.0 ps) | sign-off slack |
| Scan shift, setup at SS | 100 MHz on `test_clk` | +1,632.6 ps | +1,632.6 ps | sign-off slack |
| Hold at FF (SS), every mode | 8 ps uncertainty | +10.3 ps (+24.3 ps) | +10.3 ps (+24.3 ps) | sign-off slack |
| Port budgets | 530, 590, 470 ps outside at 850 MHz; 451, 502, 400 ps at 1 GHz; APB 40% | met against the mean clock arrival | met | sign-off sdc, slack, clocks |
| Core clock skew, bank pins included | at most 80 ps | 37.2 ps at SS, 28.5 ps at FF (sign-off, over all clock pins: 44.3 ps) | the same | `make check-skew`, sign-off clocks |
| Lookup to merged line | at most 7 cycles | 3 cycles | 3 cycles | bench `+test=stream` |
| Store visible to a lookup | in the next cycle | checked against the reference model in every run | the same | bench |
| Store and lookup throughput | 54.4 GB/s at 850 MHz, 64.0 GB/s at 1 GHz | 54.42 and 54.42 GB/s | 64.00 and 64.00 GB/s | bench `+test=stream` |
| Modes | func, shift, mbist | all three timed at SS, TT and FF | the same | sign-off |
| Scan | full scan, 8 chains within 5% | 8 chains of 1,281 and 1,282 flops, 10,331 bits shifted on the final netlist with no mismatch | the same netlist | `make check-scan` |
| Vt mix | SLVT at most 32% of cells | 0.5% | the same layout | `make check-vt` |
| Outline | 120.582 x 144.720 um, frozen | 17,451 um2 | 17,451 um2 (goal at most 17,451) | sign-off placement, goals |
| Pins, pin order, bump grid | those of release 1.1 | abstract equal to 1.1's byte for byte | the same | `make check-pins`, sign-off rebuilt |
| Edges and layers | pins by interface, signals M1 to M7 | signals on M2 to M7, M8 and M9 power only | the same | `make check-layout`, sign-off routing |
| Kept M7 tracks | one third free at full height | 640 of 1,884 tracks (34.0%), no wire on them | the same | `make check-m7` |
| Static IR drop at the virus load | 3% at 1.25 times, held as 2.4% | VDD 1.61%, VSS 1.45% | VDD 1.88%, VSS 1.70% | sign-off ir |
| 10 um windows | 2.5% at 1.25 times, held as 2.0% | 1.54% over a bank, 1.05% elsewhere | 1.80% over a bank, 1.23% elsewhere | `make check-ir-windows` |
| SRAM power for IR analysis | 3.5 mW per macro | each bank at its own Liberty power, at least 4.72 mW | at least 5.53 mW | `make check-bank-power` |
| Power at the virus load | measured | 59.5 mW, 37.8 mW of it in the banks | 69.6 mW, 44.2 mW in the banks | sign-off power |
| BIST on the final netlist | passes | passes in 773 cycles, and a stuck bit is reported | the same netlist | `make check-bist-netlist` |
| Control outputs after reset | never unknown | 0 of 417 cycles | the same netlist | `make check-reset-x` |
| Size | about 50,000 cells | 47,007 synthesized, 65,334 placed with clock tree and hold cells | the same | sign-off size, placement |
| DRC and LVS | no marker beyond a stock block's | 0 router markers, sign-off drc (39 sampled windows) and lvs (metal traced to the cells) pass | the same | sign-off |
| Counters | never show a torn value | both halves change at one edge; unit bench across the wraps | the same | `make unit-counter` |

## Releases 1.1 and 1.0

Release 1.1 is commit 027c58c, and it is signed off. It is ECO 1, which
changes the reset value of the `STARVE` register from 0x10 to 0x20 in the APB
register and in the core domain's copy. At tag v1.1 the change is the patch
`eco/eco1.patch`, which `make ECO=eco1` applies to a copy, and the ECO stage
`flow/eco1.tcl` puts one gate before each of the four changed D pins on the
routed database of release 1.0 and routes only the nets that it touched. Its
configuration `signoff/vsq_eco1.toml` holds the layout of 1.0 as its frozen
start. Run 19 ran `make signoff` at 027c58c in a fresh clone, and
`signoff run --release` on both configurations beside the locked limits
passed with nothing open:

```
SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS vsq_eco1: 30 passed; not applicable: antenna, levels, faults, record
SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS vsq_eco1: 31 passed; not applicable: antenna, levels, faults
```

ECO 1 added 4 cells, removed and moved none, and routed 14 nets again with no
marker; its abstract equals that of 1.0. The records are
[runs/r19_release.rst](runs/r19_release.rst),
[runs/r17_eco1.rst](runs/r17_eco1.rst),
[runs/r16_eco1_first.rst](runs/r16_eco1_first.rst) and
[runs/r18_missing_copy.rst](runs/r18_missing_copy.rst).

Release 1.0 is commit 7c8363f. Run 15 ran `make signoff` at that commit in a
fresh clone with an empty build folder and ended with
`SIGNOFF PASS vsq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record`.
Every own check passed, and `signoff run signoff/vsq.toml --release` ended
with `SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, faults`.
Its record is [runs/r15_release.rst](runs/r15_release.rst), with the worst
paths in [runs/r15_paths.txt](runs/r15_paths.txt) and the drop map in
[runs/vsq_drop_r15.png](runs/vsq_drop_r15.png).

The targets of the requirements are compared below with the measured results
of release 1.0 (run 15) and release 1.1 (run 19), both at 850 MHz.

| Target | Specification | 1.0, run 15 | 1.1, run 19 |
|---|---|---|---|
| Core clock, setup at SS (FF) in func and mbist | 850 MHz | +174.5 ps (+361.0 ps) | +174.3 ps (+361.0 ps) |
| Scan shift, setup at SS | 100 MHz | +1,609 ps | +1,605 ps |
| Hold at FF (SS), every mode | 8 ps uncertainty | +10.6 ps (+28.2 ps) | +10.6 ps (+27.5 ps) |
| Core clock skew, bank pins included | at most 80 ps | 26.8 ps at SS, 22.2 ps at FF | the same |
| Lookup latency, throughput | 7 cycles, 54.4 GB/s | 3 cycles, 54.42 GB/s | the same |
| Vt mix | SLVT at most 32% | 0.3% | 0.3% |
| Kept M7 tracks | one third | 640 of 1,884 (34.0%) | the same |
| Static IR drop at the virus load | held as 2.4% | VDD 1.64%, VSS 1.30% | VDD 1.63%, VSS 1.29% |
| 10 um windows | held as 2.0% | 1.64% | 1.63% |
| Power at the virus load | measured | 58.5 mW | 58.0 mW (`STARVE` at 32) |
| Size | about 50,000 cells | 46,408 synthesized, 62,558 placed | 62,562 placed |

## Closed and open

| Item | State |
|---|---|
| ECO 1 folded into the RTL and bench, the bench equal to the locked one, the ECO build retired at the head, 1.0 and 1.1 buildable from their tags | closed |
| Constraints of both grades from one source, `signoff/vsq_1ghz.toml` on the same layout with every bench run at 1.0 ns, the flow implementing at 1 GHz | closed |
| RTL at the cause: event counters (interface section 10.1 first), replay decision, judged at placement (+59.3 ps to +121.9 ps at SS, runs 20 and 21) | closed |
| Counter test across the low-half wrap (`make unit-counter`), failing on a carry one edge late (`make unit-counter-bad`) | closed |
| Bench, mutants and coverage on the new RTL, equivalence of the final netlist | closed |
| Outline, pins and pin order, macro places, kept M7 tracks and bump grid of release 1.1, with `make check-pins` and its bad case | closed |
| Drop map and windows of the first 1 GHz layout before the grid change, bank M6 straps, windows over a bank and elsewhere | closed |
| Window below 1.8% at 1 GHz (an aim, not a limit) | open: 1.80% over a bank, limit 2.0% met (run 23 record) |
| Hold at FF, skew, SLVT share, floorplan and scan targets at 1 GHz | closed |
| `make signoff` at both grades from a clean checkout, own checks at each grade where their figure depends on it | closed, run 27, `SIGNOFF PASS` for both |
| Release runs of both configurations beside the locked limits, tag v2.0 | closed, `SIGNOFF PASS` for each, nothing open, tag v2.0 at 27ae546 |
| CI on the 1 GHz grade with the lock check of both configurations, under 20 minutes | closed (737 s at 27ae546, 926 s at 2ebca27) |
| Specification section 13, interface, integration section 10, review rows DR2-1 to DR2-3, run records 20 to 27 | closed |

## Known weaknesses

- Mutant 3 of the sign-off draw survives. It changes the compare of the
  commit pointer with the address allocation pointer, and both stay within
  the window for every legal input, where the mutant gives the same answer.
  Only a pointer index of 48 or more, which the interface leaves undefined,
  shows it.
- Control mutant 108 of the 1 GHz draw (the core error flag inverted)
  survived the locked bench in run 27, because its 10 ns APB clock keeps one
  phase against a 1.0 ns core clock. The bench `tb/vsq_counter_read_tb.sv`,
  added after run 27, catches it and counts as an extra bench in the
  sign-off draw, but a release run counts only the design's own bench
  (19 of 20 control mutants at 1 GHz, against a bar of 70%).
- The sign-off bench never reaches 65,536 events, so the high half of an
  event counter is not counted by it (coverage lists those two lines). A
  sign-off mutant drawn on the carry would survive there. The counter's own
  unit bench reads across the wrap and fails on a late carry, but the
  sign-off command counts only benches of the top module.
- The worst 10 um window at 1 GHz is 1.80%, at the VDD supply pin of a bank
  in the south row, which lies 45 um and more from the nearest VDD bumps. The
  aim of below 1.8% was not reached. Straps every 2.16 um reached 1.73% in one
  layout but failed global routing at the release's thread count.
- The layout flow times both corners in one session, and its port reference
  differs from the sign-off command's, which times one corner a session. In
  run 27 the flow read the shift hold of `apb_rst_n` at +10.8 ps where
  sign-off read -0.1 ps, and the shift ECO stage now puts a delay buffer on
  that path by name. Other paths near zero could differ in the same way.
- `make check-pins-bad` needs a built abstract, so CI leaves it out; it was
  run on the abstracts of runs 20 and 27.
- No stage was added before the macro read, so the pipeline model was not
  run again, and no bench case of the full-queue reuse at the earliest edge
  was written.
- The clock gate check of the virus run and the core copy check of `STARVE`
  work only in the project's bench builds (`make bench`). The sign-off
  command rejects a checker bound to a cell or to the register block, so a
  sign-off mutant on the copy's reset value would survive. The equivalence
  proofs cover the copy on the netlist.
- The lock check of the sign-off command has nothing to compare in a clone
  that has no locked limits beside it, and then reads N/A. The sign-off and
  release runs were made beside the locked limits.
- The sign-off DRC deck samples windows of the die, drawn at random, and
  leaves out the markers of rules that stock blocks break too. LVS traces the
  GDS's metal to the cells' pins, since the kit has no LVS deck, and the banks
  are black boxes without layout.
- Global routing ends with 94 tracks over the reduced capacity that the flow
  sets for detailed routing, and none over the full capacity. Detailed
  routing finishes with no marker.

## Hand-off views

`make views` writes every view from the routed layout into
`build/flow/vsq/views/`: the GDS, the LEF abstract, the netlist, SPEF at both
corners, and for each grade the Liberty models at SS and FF and the
constraints of each mode. `make views-commit` copies the abstract and the four
timing models into [views/](views), which the sign-off command compares with
the ones just built. The pin table [doc/pin_order.rst](doc/pin_order.rst) is
that of release 1.1, and `make check-pins` holds every new abstract to it. The
clock insertion delay stands in each timing model's header: 244.2 ps at SS
and 150.8 ps at FF in release 2.0 (mean over 10,189 sinks), against 234.1 ps
and 141.3 ps in release 1.1.

## Use

The tools on the machine are listed with their versions, and the step each
one runs, in [tools/README.rst](tools/README.rst). Besides them the project
needs the sign-off command `signoff`, Verilator, OpenROAD, Yosys and KLayout
(for the pictures, cell models and the GDS merge) and, outside CI, rumur and a
C compiler for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | **The test command.** Function checks of the 1 GHz grade (lock, design, bench, coverage, mutants), the lock check of the 850 MHz configuration, the bench from random start values, the clock gate check's bad case, the counter's unit bench and its bad case, the reads across a core reset and their bad case, the flow through scan stitching with its checks, equivalence of that netlist with the RTL, the early sign-off run on its DEF and the own checks' bad cases. It closes with a line `N passed, N failed`. |
| `make` | Synthesis to the finished layout and GDS under `build/flow/vsq/`, implemented with the 1 GHz constraints. |
| `make views` | Hand-off views of both grades in `build/flow/vsq/views/`, each written in a session of its own. |
| `make views-commit` | Copies the kept views into `views/`. |
| `make signoff` | Rebuilds the layout from a clean build folder, runs `signoff run --record` on `signoff/vsq.toml` and `signoff/vsq_1ghz.toml` side by side, the equivalence step and every own check (`check-*`) on the final netlist, and the power and drop checks at each grade. |
| `make GRADE=850mhz TARGET` | Runs `timing`, `ci-flow`, `check-skew` or a grade's own checks with the constraints or sign-off run of the 850 MHz grade (the default is `1ghz`). |
| `make bench` | All testbench runs in Verilator and in the four-state simulator (`PERIOD_NS=1.0` for the 1 GHz period). |
| `make bench-random-start` | Bench runs from random start values, in which no assertion may fire. |
| `make unit-counter`, `make unit-counter-bad` | The event counter's unit bench, and its failure on a late carry. |
| `make unit-counter-read`, `make unit-counter-read-bad` | Counter and `ERROR` reads across a core reset with a drifting APB clock, and their failure on an inverted error flag. |
| `make check-pins` | The abstract's signal pins against the pin table of release 1.1. |
| `make picture-units`, `make drop-map` | The unit picture and the drop map of a sign-off run. |
| `make model` | The two protocol models (outside CI). |

`build/` may be a link to a folder elsewhere, such as under `/var/cache`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `vsq` |
| `macros/` | Behavioural model of the register-file macro |
| `tb/` | Self-checking testbench, reference model, netlist testbench, the counter's unit bench, the bench of reads across a core reset |
| `model/` | Protocol models of the ordering and replay rules |
| `constraints/` | SDC by mode (`func`, `shift`, `mbist`) for each grade, from grade files and mode files |
| `flow/` | Layout scripts, one per stage, with their settings and the frozen pin places |
| `scripts/` | Own checks, bump feed points, pin table, grade design description, report excerpts, CI steps |
| `signoff/` | Sign-off configurations of both grades, shared settings, locked limits, pending list |
| `tools/` | All that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | Specification, interface, integration notes, pin order, review table |
| `views/` | Abstract and timing models of both grades kept for integration |
| `runs/` | Table of runs, a record of each run that decided something, report excerpts and pictures |
| `tests/cases/` | Bad inputs that the own checks must fail |
