# VSQ vector store queue

VSQ is the store queue of one out-of-order vector core. It holds store line
segments from allocation until they drain to the L1 in order, and it forwards
their bytes to younger loads, byte by byte, from the youngest older store of
each 8-byte column. It is a flat hard block in ASAP7 at 850 MHz with 48
entries, an address and byte-mask CAM in flops and eight 64x64 register-file
macros, one per column. The block is placed 96 times on the server part.

![VSQ routed, cells coloured by unit, banks outlined](runs/vsq_units_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), integration
notes with the pin order in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst).

## Releases

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.1 | 027c58c (tag v1.1) | ECO 1 on the routed layout of 1.0: `STARVE` resets to 0x20 | run 19, `SIGNOFF PASS` for 1.0 and for ECO 1, and both release runs pass |
| 1.0 | 7c8363f (tag v1.0) | first release | run 15, `SIGNOFF PASS`, and the release run passes |

## Release 1.1

Release 1.1 is commit 027c58c, and **it is signed off**. It is ECO 1,
which changes the reset value of the `STARVE` register from 0x10 to 0x20 in
the APB register and in the core domain's copy. The RTL and bench of release
1.0 stay as they are, so that `make` still rebuilds the 1.0 layout. The change
is the patch [eco/eco1.patch](eco/eco1.patch), which `make ECO=eco1` applies
to a copy under `build/eco1/src/`, and the ECO stage
[flow/eco1.tcl](flow/eco1.tcl) runs on the routed database of release 1.0.
It finds the changed bits by register name and their reset nets through the
D-pin fan-in, puts one gate before each of the four changed D pins in the
nearest free sites, and routes only the nets that it touched. Its sign-off
configuration [signoff/vsq_eco1.toml](signoff/vsq_eco1.toml) includes the
same locked limits, names the patched copy as its design, holds the layout of
release 1.0 as its frozen start and bounds the change as goals.

Run 19 of [runs/runs.rst](runs/runs.rst) ran `make signoff` at
027c58c in a fresh clone with an empty build folder. It rebuilt
release 1.0 from the RTL and then ECO 1 on it, and ran the sign-off command
with `--record` on both configurations and every own check, with the
equivalence step, on both final netlists:

```
SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS vsq_eco1: 30 passed; not applicable: antenna, levels, faults, record
```

The equivalence step proved both final netlists equal to their RTL, and
every own check passed on both. `make signoff` ended with exit status 0.

`signoff run --release` then ran on both configurations on the same build,
beside the locked limits, and both passed with nothing open:

```
SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS vsq_eco1: 31 passed; not applicable: antenna, levels, faults
```

The pending list [signoff/pending](signoff/pending) is empty. Commits after
027c58c change documents, runs/ and the sign-off record `runs/signoff.csv`
only. `make ci` passed all 10 steps in a fresh clone of 1b8d52b, whose code
equals 027c58c, with an empty HOME at 8 threads in 934 s.

The record is [runs/r19_release.rst](runs/r19_release.rst). The ECO's layout
and its figures against release 1.0 are in [runs/r17_eco1.rst](runs/r17_eco1.rst),
the first ECO run, with the faults it found, in
[runs/r16_eco1_first.rst](runs/r16_eco1_first.rst), and run 18, whose clean
build lacked the patched copy, in
[runs/r18_missing_copy.rst](runs/r18_missing_copy.rst).

ECO 1's own targets and results are given below (run 19).

| ECO target | Bound | Result |
|---|---|---|
| Cells added | at most 20 | 4 (two AND2, two OR2) |
| Cells removed | at most 20 | 0 (7 fill cells taken out, which the check does not count) |
| Cells moved | none | 0 |
| Nets routed again | counted, at most 20 | 14: 4 new, 8 touched and 2 neighbours that the router moved; 0 markers |
| Ports, pins, pin order, outline, clock tree, placement | unchanged from 1.0 | 0 changes |
| Abstract | unchanged | `views/eco1/vsq.lef` equals `views/vsq.lef` |
| Equivalence with the patched RTL | proved | sign-off equiv and rtl, and `make ECO=eco1 equivalence` |

## Release 1.0

Release 1.0 is commit 7c8363f. Run 15 ran `make signoff` at that commit in a
fresh clone with an empty build folder and ended with
`SIGNOFF PASS vsq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record`.
Every own check passed, and `signoff run signoff/vsq.toml --release` ended
with `SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, faults`.
Its record is [runs/r15_release.rst](runs/r15_release.rst), with the worst
paths in [runs/r15_paths.txt](runs/r15_paths.txt) and the drop map in
[runs/vsq_drop.png](runs/vsq_drop.png).

## Targets and results

The targets of the requirements are compared below with the measured results
of release 1.0 (run 15, commit 7c8363f) and release 1.1 (run 19, commit
027c58c). The banks have only a typical Liberty view, so the
timing, power and drop figures that include them are estimates.

| Target | Specification | 1.0, run 15 | 1.1, run 19 | Source |
|---|---|---|---|---|
| Core clock, setup at SS (FF) in func and mbist | 850 MHz, 5% OCV, 35 ps uncertainty | +174.5 ps (+361.0 ps) | +174.3 ps (+361.0 ps) | sign-off slack |
| Scan shift, setup at SS | 100 MHz on `test_clk` | +1,609 ps | +1,605 ps | sign-off slack |
| Hold at FF (SS), every mode | 8 ps uncertainty | +10.6 ps (+28.2 ps) | +10.6 ps (+27.5 ps) | sign-off slack |
| Port budgets | 530, 590 and 470 ps outside, APB 40% | met against the mean clock arrival | met | sign-off sdc, slack, clocks |
| Core clock skew, bank pins included | at most 80 ps | 26.8 ps at SS, 22.2 ps at FF (sign-off, over all clock pins: 51.6 ps) | the same | `make check-skew`, sign-off clocks |
| Lookup to merged line | at most 7 cycles | 3 cycles | 3 cycles | bench `+test=stream` |
| Store visible to a lookup | in the next cycle | checked against the reference model in every run | the same | bench |
| Store and lookup throughput | 54.4 GB/s each | 54.42 and 54.42 GB/s | 54.42 and 54.42 GB/s | bench `+test=stream` |
| Modes | func, shift, mbist | all three timed at SS and FF | the same | sign-off |
| Scan | full scan, 8 chains within 5% | 8 chains of 1,280 flops, 10,312 bits shifted on the final netlist with no mismatch | the same, traced against 1.0's chain report | `make check-scan` |
| Clock gating | per entry | 48 entry clock gates, each passing every edge of the virus window | the same | RTL, `make bench`, `make ECO=eco1 eco-bench` |
| Vt mix | SLVT at most 32% of cells | 0.3% | 0.3% | `make check-vt` |
| Outline | 1.2:1 at 48% starting utilization, frozen | 120.582 x 144.720 um, 17,451 um2 | unchanged | sign-off placement, goals, frozen |
| Edges and layers | pins by interface, signals M1 to M7 | signals on M2 to M7, M8 and M9 power only | unchanged | `make check-layout`, sign-off routing |
| Kept M7 tracks | one third free at full height | 640 of 1,884 tracks (34.0%), no wire on them | the same | `make check-m7` |
| Static IR drop at the virus load | 3% at 1.25 times, held as 2.4% | VDD 1.64%, VSS 1.30% | VDD 1.63%, VSS 1.29% | sign-off ir |
| 10 um windows | 2.5% at 1.25 times, held as 2.0% | 1.64% | 1.63% | `make check-ir-windows` |
| SRAM power for IR analysis | 3.5 mW per macro | each bank at its own Liberty power under the virus, at least 4.73 mW | at least 4.72 mW | `make check-bank-power` |
| Power at the virus load | measured | 58.5 mW, 37.9 mW of it in the banks | 58.0 mW, 37.8 mW in the banks (`STARVE` at 32) | sign-off power |
| BIST on the final netlist | passes | passes in 773 cycles, and a stuck bit is reported | the same | `make check-bist-netlist` |
| Control outputs after reset | never unknown | 0 of 417 cycles | 0 of 417 cycles | `make check-reset-x` |
| Size | about 50,000 cells | 46,408 synthesized, 62,558 placed with clock tree and hold cells | 62,562 placed | sign-off size, placement |
| DRC and LVS | no marker beyond a stock block's | 0 router markers, sign-off drc (39 sampled windows) and lvs (metal traced to the cells) pass | the same | sign-off |

## Closed and open

| Item | State |
|---|---|
| Specification, interface, integration notes with the pin order, review table | closed |
| Protocol models (`make model`) | closed |
| RTL at 48 entries, frozen at 92838af and changed at 2219f9b for the pointer errors of the review | closed |
| Testbench: 12 runs pass in Verilator and the four-state simulator, coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20 | closed |
| Equivalence, crossings, structure, gate-level simulation | closed |
| Timing in func, shift and mbist at SS, TT and FF, port budgets, skew, electrical | closed |
| Placement, routing, DRC, LVS, grid | closed |
| Static IR drop and 10 um windows at the virus load | closed |
| Scan shift, BIST and four-state reset simulations on the final netlist | closed |
| Hand-off views, kept and rebuilt equal | closed |
| Release run of 1.0 (`signoff run signoff/vsq.toml --release`) | closed, `SIGNOFF PASS`, nothing open |
| ECO 1: patch, ECO stage on the 1.0 database, its own configuration with frozen layout and goals | closed |
| ECO 1 bench: STARVE at 0x20 after each reset, guard after exactly 32 and 16 waiting edges, core copy at 0x20 after a core reset (failed on the 1.0 RTL) | closed |
| ECO 1 equivalence, scan, BIST and four-state reset on its final netlist, timing, drop, DRC and LVS | closed |
| ECO 1 views beside 1.0's, documents and run records | closed |
| Release run of 1.1 on both configurations | closed, `SIGNOFF PASS` for each, nothing open |

## Known weaknesses

- Mutant 3 of the sign-off draw survives. It changes the compare of the
  commit pointer with the address allocation pointer, and both stay within
  the window for every legal input, where the mutant gives the same answer
  (a one-off enumeration of all 460,992 pairs, not kept as a test, found no
  difference). Only a pointer index of 48 or more, which the interface leaves
  undefined, shows it.
- The clock gate check of the virus run works only in the project's bench
  builds (`make bench`, on the RTL). The sign-off command rejects a checker
  bound to a cell, and flattens the netlist's cells, so its own virus runs
  count no gate.
- The lock check of the sign-off command has nothing to compare in a clone
  that has no locked limits beside it, and then reads N/A. The release run
  was made beside the locked limits.
- The sign-off DRC deck ran on 39 of the die's 195 windows, drawn at random,
  and leaves out the markers of 15 rules that stock blocks break too. LVS
  traced the GDS's metal to the cells' pins, since the kit has no LVS deck,
  and the banks are black boxes without layout.
- The core copy of `STARVE` is seen only by a checker bound to the register
  block in the project's bench builds (`make ECO=eco1 eco-bench`). The
  sign-off bench cannot read it, because the store and lookup readies stay
  low until the copy is replaced, and its netlist runs have no register
  block to bind to. A sign-off mutant on the copy's reset value would
  therefore survive. The equivalence proofs cover the copy on the ECO's
  netlist.
- ECO 1 keeps the synthesized structure of release 1.0 with four gates
  added. The synthesized copy of the patched RTL (46,323 cells) serves only
  as the reference of the equivalence check.
- Global routing ends with a few gcell edges over the reduced capacity that
  the flow sets for detailed routing, and none over the full capacity.
  Detailed routing finishes with no marker.

## Hand-off views

`make views` writes every view from the routed layout into
`build/flow/vsq/views/`: the GDS, the LEF abstract, Liberty at SS and FF,
the netlist, SPEF at both corners and the constraints of each mode.
`make views-commit` copies the abstract and both timing models into
[views/](views), which the sign-off command compares with the ones just built,
and writes the pin table [doc/pin_order.rst](doc/pin_order.rst). The clock
pin's insertion delay stands in each timing model's header: 234.1 ps at SS and
141.3 ps at FF (mean over 10,176 sinks, run 15, and the same in run 19).
`make views` then writes the views of release 1.1 into
`build/eco1/vsq/views/`, and `make ECO=eco1 views-commit` copies them into
[views/eco1/](views/eco1). The abstract of
release 1.1 equals that of 1.0, so the pin table serves both.

## Use

The tools on the machine are listed with their versions, and the step each
one runs, in [tools/README.rst](tools/README.rst). Besides them the project
needs the sign-off command `signoff`, Verilator, OpenROAD, Yosys and KLayout
(for the pictures, cell models and the GDS merge) and, outside CI, rumur and a
C compiler for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | **The test command.** Function checks (lock, design, bench, coverage, mutants), the function checks of ECO 1's patched copy (lock, design, bench) and its bench builds, the bench from random start values, the clock gate check's bad case, the flow through scan stitching with its checks, equivalence of that netlist with the RTL, the early sign-off run on its DEF and the own checks' bad cases. It closes with a line `N passed, N failed`. |
| `make` | Synthesis to the finished layout and GDS under `build/flow/vsq/`. |
| `make views` | Hand-off views in `build/flow/vsq/views/`, each written in a session of its own, and those of ECO 1 in `build/eco1/vsq/views/`. |
| `make views-commit` | Copies the kept views into `views/` and writes the pin table. |
| `make signoff` | Rebuilds release 1.0 and then ECO 1 from a clean build folder, runs `signoff run --record` on `signoff/vsq.toml` and `signoff/vsq_eco1.toml` side by side, and the equivalence step and every own check (`check-*`) on both final netlists. |
| `make ECO=eco1 all views` | ECO 1 on the routed database of `make`: the patched copy, its synthesis, the ECO stage, GDS and views under `build/eco1/`. Every target of the flow and checks takes `ECO=eco1`. |
| `make ECO=eco1 eco-bench`, `eco-nets` | The patched copy's bench builds, and the nets that the ECO routed again. |
| `make bench` | All testbench runs in Verilator and in the four-state simulator. |
| `make bench-random-start` | Bench runs from random start values, in which no assertion may fire. |
| `make picture-units`, `make drop-map` | The unit picture and the drop map of a sign-off run. |
| `make model` | The two protocol models (outside CI). |

`build/` may be a link to a folder elsewhere, such as under `/var/cache`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `vsq` |
| `macros/` | Behavioural model of the register-file macro |
| `tb/` | Self-checking testbench, reference model, netlist testbench |
| `model/` | Protocol models of the ordering and replay rules |
| `constraints/` | SDC by mode (`func`, `shift`, `mbist`) |
| `flow/` | Layout scripts, one per stage, with their settings |
| `scripts/` | Own checks, bump feed points, pin table, report excerpts, CI steps |
| `signoff/` | Sign-off configurations of release 1.0 and ECO 1, shared settings, locked limits, pending list |
| `tools/` | All that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | Specification, interface, integration notes, pin order, review table |
| `views/` | Abstract and timing models kept for integration, those of release 1.1 in `views/eco1/` |
| `eco/` | ECO patches and their make rules |
| `runs/` | Table of runs, a record of each run that decided something, report excerpts and pictures |
| `tests/cases/` | Bad inputs that the own checks must fail |
