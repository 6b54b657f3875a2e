# VSQ vector store queue

VSQ is the store queue of one out-of-order vector core. It holds store line
segments from allocation until they drain to the L1 in order, and it forwards
their bytes to younger loads, byte by byte, from the youngest older store of
each 8-byte column. It is a flat hard block in ASAP7 with 48 entries, an
address and byte-mask CAM in flops and eight 64x64 register-file macros, one
per column. The block is placed 96 times on the server part. From release 2.0
one layout is signed off at two speed grades, 850 MHz and 1 GHz. Release 2.1
is the same block with 3.0 mW (850 MHz) and 3.5 mW (1 GHz) less power at the
virus load and 8% less cell area (run 48). Release 2.2 adds spare cells to
the base layers and makes its first change of function with them, ECO 2, in
the metal and via layers alone (run 51). Release 2.3 is a new layout from
RTL that holds ECO 2's rule and mends three places where 2.2 broke a rule
of the interface: the drain's read slot, reads of unmapped addresses and
the order of the BIST bits in `STATUS` (run 55); it is not signed off,
because its synthesized cells start the frozen outline outside its 48%
band. Release 2.4 is the same RTL synthesized at high effort and laid out
again in the same outline, pins and abstract, and it is signed off at both
grades (run 57).

![VSQ routed (release 2.4, run 57), cells coloured by unit, spare groups in black, banks outlined](runs/vsq_units_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), integration
notes with the pin order in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst).

## Releases

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 2.4 | 5b187d0 (tag v2.4) | the RTL and bench of 2.3 synthesized at high effort (6,586.0 um2 of cells, starting utilization 0.48472); new layout and timing models in the same outline, pins and abstract | run 57, `SIGNOFF PASS` at 850 MHz and at 1 GHz with the release's goals, every own check passes, `signoff/pending` is empty, and both release runs pass |
| 2.3 | d019869 (tag v2.3) | RTL mends of the read slot, unmapped reads and the BIST bits' order in `STATUS`, with ECO 2's rule in the RTL; new layout in the same outline, pins and abstract | **not signed off**: the own layout check misses its utilization item (0.48525 against 0.48 +- 0.005), which stood as the row `check-layout-utilization` in `signoff/pending` from 2c7d2a9 until release 2.4; run 55 gave `SIGNOFF PASS` at 850 MHz and at 1 GHz with the release's goals, and both release runs pass |
| 2.2 | 5fd219d (tag v2.2) | spare cells in the base layers; ECO 2, the guard's count restarts at a read slot, as a metal-only change; the part ships ECO 2 | run 51, `SIGNOFF PASS` for the base and for ECO 2 at 850 MHz and at 1 GHz with the release's goals; release runs in [runs/r51_release.rst](runs/r51_release.rst) |
| 2.1 | 2fda372 (tag v2.1) | power and area recovery at both grades, same die and abstract | run 48, `SIGNOFF PASS` at 850 MHz and at 1 GHz with the release's goals, and both release runs pass |
| 2.0 | 27ae546 (tag v2.0) | the 1 GHz grade: one layout signed off at 850 MHz and 1 GHz | run 27, `SIGNOFF PASS` at 850 MHz and at 1 GHz, and both release runs pass |
| 1.1 | 027c58c (tag v1.1) | ECO 1 on the routed layout of 1.0: `STARVE` resets to 0x20 | run 19, `SIGNOFF PASS` for 1.0 and for ECO 1, and both release runs pass |
| 1.0 | 7c8363f (tag v1.0) | first release | run 15, `SIGNOFF PASS`, and the release run passes |

Tags set in one checkout do not travel with every clone. These lines set
them again:

```
git tag -a v1.0 7c8363f -m "Release 1.0"
git tag -a v1.1 027c58c -m "Release 1.1"
git tag -a v2.0 27ae546 -m "Release 2.0"
git tag -a v2.1 2fda372 -m "Release 2.1"
git tag -a v2.2 5fd219d -m "Release 2.2"
git tag -a v2.3 d019869 -m "Release 2.3"
git tag -a v2.4 5b187d0 -m "Release 2.4"
```

The commits after 5b187d0 add tests, run records and documents, and keep
the RTL, flow and views of release 2.4; run 58 built them again at 9d480bb
with the same figures.

Each release is rebuilt from its commit. At 5b187d0, `make signoff`
builds release 2.4, and at d019869 release 2.3 (`make all views`). At 5fd219d, `make signoff` builds
the base and ECO 2 (`make all views`, then `make ECO=eco2 all views`). At
2fda372 and 27ae546, `make all views` rebuilds release 2.1 or 2.0. At
7c8363f, `make all views` rebuilds release 1.0, and at 027c58c it rebuilds
1.0 and then `make ECO=eco1 all views` builds ECO 1 on its routed database.
Release 2.4 was built from its commit in run 57, release 2.3 from its
own in run 55 and release 2.2 from its own in run 51. The earlier releases were not rebuilt since, and their
commits are unchanged. ECO 1's build was retired at release 2.0, whose RTL holds
ECO 1's change, and ECO 2's at release 2.3 in the same way. ECO 2's patch,
stage scripts and configurations stay in the tree (`eco/`,
`flow/eco2.tcl`, `signoff/vsq_eco2.toml`, `signoff/vsq_eco2_1ghz.toml`),
outside the build and CI, and run at 5fd219d; `make ECO=eco2` at a later
commit stops with that message.

## Release 2.4

Release 2.4 is commit 5b187d0 (tag v2.4), and **it is signed off at both
grades** with the release's goals, every own check passing and
[signoff/pending](signoff/pending) empty. Its RTL and bench are those of
release 2.3; the change is that synthesis runs at high effort, which
builds at high and at medium effort and keeps the better by period times
area (`tools/synth.tcl`, 7613348). At medium effort the mended RTL gave
6,595.4 um2 of cells, which starts the outline frozen at release 1.0 at
0.48525, outside 0.48 +- 0.005; at high effort it gives 6,586.0 um2 and
0.48472. The outline, pins, pin order, macro places, kept M7 tracks, bump
grid and spare groups (69 groups, 897 cells) are those of release 2.3, and
the abstract still equals that of release 1.1. The timing models, GDS and
netlist are new (integration notes section 14).

Run 57 ran `make signoff` at 5b187d0 in a fresh clone with an empty build
folder and the locked limits beside it, at 8 threads. It built the layout
and its views once, ran the sign-off command with `--record` on
`signoff/vsq.toml` (850 MHz) and `signoff/vsq_1ghz.toml` (1 GHz) side by
side, then the equivalence step and every own check, in 30 minutes, and
ended with no failed step:

```
check-layout PASS: failures 0, open items 0
SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, record
SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
```

Every locked limit and every goal of the release passed at both grades, and
the `faults` item passed 3 of 3. The equivalence step proved the final
netlist equal to the RTL (EQUIVALENT, exit 0). Every own check passed:
check-layout (starting utilization 0.48472), check-skew (40.8 ps at SS,
35.1 ps at FF), check-scan (10,337 bits), check-reset-x (0 of 417),
check-bist-netlist, check-vt (5.5%), check-m7, check-spares, check-pins,
and at each grade check-ir-windows (1.50% and 1.75%), check-bank-power
(4.72 and 5.53 mW) and power-split (56.04 and 65.55 mW). The mutation run
left only mutant 3, as in every release (96.7%, control mutants 100% at
850 MHz and 95% at 1 GHz). Run 56 had built the same layout at cb271f3,
with the same figures, and failed only `rebuilt` on the views of release
2.3 that were committed then; 5b187d0 commits its views.

`signoff run --release` then ran on both configurations on the same
build, beside the locked limits and with the figures that run 56 recorded
in `runs/signoff.csv` (run 57 wrote them again without a change), each
with its own output folder:

```
SIGNOFF PASS vsq: 31 passed; not applicable: frozen, antenna, levels
SIGNOFF PASS vsq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
```

The worst 1 GHz path runs from the input `dr_ready` to the drain's head
line register (+89.6 ps, [runs/r57_paths.txt](runs/r57_paths.txt)). The
layout check now fails an item that misses unless `signoff/pending` holds
a row for it (2c7d2a9), and CI's bad case of a missed utilization with no
row fails it. Records: [runs/r56_release.rst](runs/r56_release.rst).

### Goals of release 2.4

The release keeps the goals of releases 2.2 and 2.3, which stand in both
sign-off configurations beside the locked limits. The figures below are
those of run 57 at 5b187d0.

| Goal | Release 2.3 | Release 2.4 goal | Release 2.4 |
|---|---|---|---|
| Power at the virus load, 850 MHz | 56.78 mW | at most 57.5 mW | 56.04 mW, met |
| Power at the virus load, 1 GHz | 66.44 mW | at most 67.3 mW | 65.55 mW, met |
| Cell area without macros, taps and fill | 8,474.9 um2 | at most 8,525 um2 | 8,439.7 um2, met |
| Setup slack at SS, 1 GHz | +84.1 ps | at least +50 ps | +89.6 ps, met |

## Resets in scan capture and at power-up

A fault that removes the reset of the store port's address write register
passed every test of CI at a256ed0. From 63ce5ab the bench catches it at
the ports, in two ways, with the RTL of release 2.4 unchanged:

- The run `+test=reset_capture` resets the core in scan capture right after
  an edge that accepted an address half, a data half or both. In capture
  the reset pins act without the synchronizers, so that half is still
  registered when the queue is reset, and with the fault it becomes an
  entry that no store sent. The run then fills the queue, checks 48 halves
  on each channel and drains every store against the reference model. It
  fails on the fault, and on the data write register without its reset, in
  both simulators.
- `make bench-random-start` also runs one short run from 60 more start
  values. The fault shows in functional mode only from a power-up state in
  which the reset holds from the first edge and the register starts at 1,
  about one start in sixteen, and it fails from starts 19 and 50.

In a reset in traffic the readies fall one edge before the reset, so the
register already holds 0 when the reset begins. In functional mode the
fault therefore shows only from those power-up states. The sign-off
configuration `signoff/vsq.toml` plants the fault once for each of the two
tests. CI runs both (37f6e60). Run 58 ran `make signoff` at 9d480bb in a
fresh clone beside the locked limits, at 8 threads, in 79 minutes, and
ended with no failed step:

```
PASS  faults       5 of 5 items passed, 1062 s
SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, record
SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
check-layout PASS: failures 0, open items 0
```

It built the layout of release 2.4 again, with every figure equal to run
57's, EQUIVALENT from the equivalence step and every own check passing.
The release runs were not repeated, since the layout, views and recorded
figures are unchanged. The interface (section 9.2), the specification
(section 12) and review row R2-4 state the capture case. Record:
[runs/r58_reset_tests.rst](runs/r58_reset_tests.rst).

## Release 2.3

Release 2.3 is commit d019869 (tag v2.3). **It is not signed off**: the
requirements sign a design off when its sign-off runs give `SIGNOFF PASS`
and the project's own checks pass, and the own layout check misses its
starting utilization item. That miss stood as the row
`check-layout-utilization` in `signoff/pending` from 2c7d2a9 until release
2.4, which replaces release 2.3. The sign-off command passed at both grades
with the release's goals (run 55). It is a new layout from RTL that mends
three places where release 2.2 broke a rule of the interface
specification, and its RTL holds ECO 2's guard rule, as release 2.0 held
ECO 1's. No port, register, mode or feature was added. The outline, pins,
pin order, macro places, kept M7 tracks and bump grid are those of release
2.2, the spare stage places 69 groups (897 cells) again, and the abstract
still equals that of release 1.1. The three mends are listed below.

| Defect of release 2.2 | Rule | Mend | Test |
|---|---|---|---|
| A lookup whose winners have no data half took the drain's macro read slot and read the macros | interface 5.5, specification 3.3 | each column's read is decided in LK1 from the data allocation pointer, with the data half taken at the lookup's own edge included; the slot is the OR of the columns, registered as a flop of its own | bench `+test=read_slot` at `STARVE` 0 and 6; `read_order` and `stale_lines` in the `directed` run |
| A read of an unmapped address returned register data | interface 10.2 | `apb_prdata` is 0 when the address is not in the map | bench `+test=unmapped`, every unmapped byte address read and written; a sample of 167 addresses in the `directed` run |
| `STATUS` could show `MBIST_DONE` 1 with `MBIST_FAIL` 0 for one APB cycle | interface 9.3 and 10.1, integration notes 6.2 | `MBIST_DONE` rises one APB cycle after its synchronizer and `MBIST_FAIL` falls one cycle after its own | unit bench `tb/vsq_status_tb.sv` (`make unit-status`), fail delayed by one core period against done, APB phase swept |

Each test fails on the RTL of release 2.2 with ECO 2 (commit b7aba7b) and
passes on the mended RTL, in Verilator and in the four-state simulator.
The lines are in [runs/r53_mends.rst](runs/r53_mends.rst). The sign-off
item `faults` plants each fault again from `tests/faults/` and requires the
bench or the unit bench to fail on it. What the RTL does now is in
specification sections 3.3, 3.4 and 9.2, interface sections 5.5, 10.1 and
10.2, integration notes section 6.2 and review rows DR5-1 to DR5-3.

Run 55 ran `make signoff` at d019869 in a fresh clone with an empty
build folder and the locked limits beside it, at 8 threads. It built the
layout and its views once, ran the sign-off command with `--record` on
`signoff/vsq.toml` (850 MHz) and `signoff/vsq_1ghz.toml` (1 GHz) side by
side, then the equivalence step and every own check, in 35 minutes, and
ended with no failed step:

```
SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, record
SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
```

Every locked limit and every goal of the release passed at both grades, and
the `faults` item passed 3 of 3. The equivalence step proved
the final netlist equal to the RTL (EQUIVALENT, exit 0). Every other own
check passed: check-skew (65.5 ps at SS, 55.1 ps at FF), check-scan (10,337
bits), check-reset-x (0 of 417), check-bist-netlist, check-vt (2.2%),
check-m7, check-spares, check-pins, and at each grade check-ir-windows
(1.51% and 1.76%), check-bank-power (4.72 and 5.53 mW) and power-split
(56.78 and 66.44 mW). check-layout passed every item but one. From
2c7d2a9 an item that misses its target fails the check unless
`signoff/pending` holds a row for it, and with the row the check ends
open, not passed. On run 55's placed layout at 2c7d2a9:

```
open utilization              starting utilization 0.48525 (6595.4 um2 of cells and 1872.6 um2 of banks), target 0.48 +- 0.005 (open: check-layout-utilization in signoff/pending)
check-layout OPEN: failures 0, open items 1
```

The mended RTL synthesizes to 6,595.4 um2 of cells against 6,499.9 um2 at
the freeze of release 1.0, so the frozen outline starts at 0.48525, outside
0.48 +- 0.005. The outline was kept, so that the abstract and the part's
floorplan do not change. Release 2.4 meets the band with the same RTL.

`signoff run --release` then ran on both configurations on the same build,
beside the locked limits and with the figures that run 55 recorded in
`runs/signoff.csv`, each with its own output folder:

```
SIGNOFF PASS vsq: 31 passed; not applicable: frozen, antenna, levels
SIGNOFF PASS vsq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
```

The worst 1 GHz path now ends at the read slot flop `u_lookup.stage_forward`
(+84.1 ps, [runs/r53_paths.txt](runs/r53_paths.txt)). Runs 52 to 54 built
the same layout before, at 41c36af, 2b7550c and dda33e1, with the same
figures; runs 53 and 54 failed on check-layout's utilization item. The mutation run of run 55 left only mutant 3, as in every
release (96.7%, control mutants 100% at 850 MHz and 95% at 1 GHz).
Mutant 18 of runs 52 to 54, the lookup's data-accepted compare of one
entry stuck at 1, is caught since the `read_order` case puts its held-back
winner at every entry (47b6e44). Records:
[runs/r53_mends.rst](runs/r53_mends.rst).

### Goals of release 2.3

The release keeps the goals of release 2.2's base, which stand in both
sign-off configurations beside the locked limits. The figures below are
those of run 55 at d019869.

| Goal | Release 2.2 base | Release 2.3 goal | Release 2.3 |
|---|---|---|---|
| Power at the virus load, 850 MHz | 56.75 mW | at most 57.5 mW | 56.78 mW, met |
| Power at the virus load, 1 GHz | 66.41 mW | at most 67.3 mW | 66.44 mW, met |
| Cell area without macros, taps and fill | 8,450.8 um2 | at most 8,525 um2 | 8,474.9 um2, met |
| Setup slack at SS, 1 GHz | +74.4 ps | at least +50 ps | +84.1 ps, met |

## Release 2.2

Release 2.2 is commit 5fd219d (tag v2.2), and **both of its layouts are
signed off at both grades** with all of the release's goals. Both are built
by `make signoff` from a clean checkout of that commit:

- The **base layout** is release 2.1 with 69 groups of spare cells (897
  cells, 93.6 um2) in its base layers, so that later changes of function
  can be made in the metal and via masks alone. RTL, bench, outline, pins,
  pin order, macro places, kept M7 tracks and bump grid are those of 2.1,
  and the abstract still equals that of release 1.1.
- **ECO 2** changes the starvation guard on the routed base by reconnecting
  one spare NOR2: the guard's count also restarts when the drain gets a read
  slot, so the guard fires after `STARVE` edges of one store's own wait, as
  the pipeline model already assumed. No cell is added, removed, moved or
  resized, five nets change, and only M2 to M7 and V1 to V6 differ from the
  base GDS. The part ships ECO 2; the base stays buildable as its start.

The RTL and bench of release 2.1 are locked. ECO 2's RTL, bench and
interface text are the patch [eco/eco2.patch](eco/eco2.patch), which `make
ECO=eco2` applies to a copy under `build/eco2/src`. What changed is in
specification section 15, integration notes section 12 and review rows
DR4-1 to DR4-5:

- `flow/spare_cells.tcl` places the groups after scan stitching and before
  detailed placement: a grid about 16 um apart on both sides of the bank
  columns, and extra groups among the registers of the drain and its guard,
  queue control, the lookup's winner and replay logic and the APB
  registers, found by name. The spare gates and tie cells are dont-touch,
  and the spare flops (`SDFHx1`, clock, scan input and scan enable tied
  low) are left free and out of the chains. The last stage and `make
  check-spares` hold every spare cell to its master, place and tie nets.
- `flow/eco2.tcl` finds the guard's count registers, their hold term, the
  count enable and the read slot by query on the routed base, and wires the
  nearest spare NOR2 (2.2 um away). `flow/eco_route.tcl` routes the changed
  nets in a scratch layout in which every other net, the clock nets
  included, is special wiring, `scripts/def_splice.py` splices their wiring
  into the patched DEF, and `flow/eco_finish.tcl` builds the ECO's database
  from it. The stage fails if any other net or any cell differs from the
  base (`scripts/net_changes.py`).
- `signoff/vsq_eco2.toml` and `signoff/vsq_eco2_1ghz.toml` hold the base
  layout as their frozen start (base layers, placement, clock tree, pins,
  pin order, outline) with the locked limits and the patched copy's RTL and
  bench. `scripts/gds_layers.py` lists the GDS layers that differ.

Run 51 ran `make signoff` at 5fd219d in a fresh clone with an empty build
folder and the locked limits beside it, at 8 threads. It built the base and
ECO 2, ran the sign-off command with `--record` on the base's two
configurations side by side and then on ECO 2's two, then the equivalence
step and every own check on both final netlists, and ended with exit status
0:

```
SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS vsq_eco2: 30 passed; not applicable: antenna, levels, faults, record
SIGNOFF PASS vsq_eco2_1ghz: 30 passed; not applicable: antenna, levels, faults, record
```

Every locked limit and every goal of the release passed in all four, and
the pending list [signoff/pending](signoff/pending) is empty. ECO 2's frozen
item passed 6 of 6 against the base's DEF, with no cell added, removed,
moved or resized and 5 nets routed again. Both final netlists were proved
equal to their RTL (EQUIVALENT, exit 0), and every own check passed on both:
check-skew (69.4 ps at SS, 50.6 ps at FF), check-layout, check-scan (10,331
bits), check-reset-x (0 of 417), check-bist-netlist, check-vt (2.7%),
check-m7, check-spares, check-pins, and at each grade check-ir-windows
(1.50% and 1.76%), check-bank-power (4.72 and 5.53 mW) and power-split.

`signoff run --release` then ran on all four configurations on the same
build, beside the locked limits and with the figures that run 51 recorded
(committed in `runs/signoff.csv`), each with its own output folder:

```
SIGNOFF PASS vsq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS vsq_eco2: 31 passed; not applicable: antenna, levels, faults
SIGNOFF PASS vsq_eco2_1ghz: 31 passed; not applicable: antenna, levels, faults
```

The release run of `signoff/vsq.toml` (850 MHz base, 3 threads, started last) ended with `SIGNOFF FAIL vsq (not signed off): 29 passed; failed: routing`. Its routing item stopped with an error, not a finding: the rule check's OpenROAD session was killed (exit -9) 858 s in, while four sign-off runs shared the machine's memory. The other 29 items passed, record and goals included, and the same layout's routing item passed 6 of 6 in run 51 and in the 1 GHz release run. The release run of this configuration was not repeated before landing, so this item stays open.

Before it, run 49 (a working build) failed gate simulation and the
parasitics item because each spare tie net had the name of its tie cell,
which 75f5827 fixed, and run 50 (at 9cf3dda) was stopped when `rebuilt`
failed on the views of release 2.1, which 5fd219d replaced. The records are
[runs/r49_eco2_bench.rst](runs/r49_eco2_bench.rst), with the ECO's bench
shown failing both ways, and [runs/r51_release.rst](runs/r51_release.rst).

### Goals of release 2.2

The release's own goals stand in its four sign-off configurations beside the
locked limits. The figures below are those of run 51 at 5fd219d.

| Goal | Release 2.1 | Base goal | Base | ECO 2 goal | ECO 2 |
|---|---|---|---|---|---|
| Power at the virus load, 850 MHz | 56.52 mW | at most 57.5 mW | 56.75 mW, met | at most 57.5 mW | 56.72 mW, met |
| Power at the virus load, 1 GHz | 66.15 mW | at most 67.3 mW | 66.41 mW, met | at most 67.3 mW | 66.36 mW, met |
| Cell area without macros, taps and fill | 8,331.0 um2 | at most 8,525 um2 | 8,450.8 um2, met | at most 8,525 um2 | 8,450.8 um2, met |
| Setup slack at SS, 1 GHz | +64.9 ps | at least +50 ps | +74.4 ps, met | every locked limit | +74.4 ps, met |
| Cells added, removed, moved, resized | | | | 0 each | 0, 0, 0, 0, met |
| Nets routed again | | | | at most 60 | 5, met |
| Spare cell area | | at most 125 um2 | 93.6 um2, met | | 1 spare used |

## Release 2.1

Release 2.1 is commit 2fda372 (tag v2.1), and it was signed off at both
grades with all of its own goals. It is release 2.0 implemented again
without the cells that no function needs, in the same RTL, bench, outline,
pins, pin order, macro places, kept M7 tracks and bump grid; the abstract
still equals that of release 1.1 byte for byte. What changed is in the flow
(specification section 14):

- The power and area of release 2.0 were split by class, with every hold
  cell traced to its source and endpoint and the clock tree split by branch
  (`make power-split`, run 28).
- The stages after the clock tree read the constraints after their
  parasitics, the ECO stages time one corner a session as sign-off does, and
  every input, and every output that logic drives, gets a buffer at its pin
  before repair. The by-name delay buffer of 2.0 is gone. `make
  slack-compare` sets the flow's slack of every endpoint beside sign-off's
  (runs 29, 33, 36, 40, 43 and 48).
- The delay cells `HB1xp67` to `HB4xp67` serve hold repair, and an explicit
  dont-use list with a reason for each row replaces the stock pattern.
- The scan chains are ordered again after the tree, leaf by leaf, so that
  most hops see no skew.
- The clock tree's leaves aim at a slew of 55 ps at SS, and the last ECO
  stage gives any register clock pin over 65 ps at SS an SLVT buffer of its
  own and repairs the design rules at both corners.
- Setup is repaired to a margin of 50 ps, and hold to a margin of 12 ps,
  above the largest gap of 11.05 ps by which the flow's hold slack read
  higher than sign-off's on run 40's layout. The last ECO stage makes a
  delay cell smaller where the endpoint it drives is under the setup margin
  at SS and its hold at FF allows it.

Run 48 ran `make signoff` at 2fda372 in a fresh clone with an empty build
folder and the locked limits beside it, at 8 threads. It built the layout
once, ran the sign-off command with `--record` on `signoff/vsq.toml`
(850 MHz) and `signoff/vsq_1ghz.toml` (1 GHz) side by side, then the
equivalence step and every own check, and ended with exit status 0:

```
SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, levels, faults, record
SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
```

Every locked limit and every goal of the release passed at both grades, and
the pending list [signoff/pending](signoff/pending) is empty. The
equivalence step proved the final netlist equal to the RTL (EQUIVALENT,
exit 0), and every own check passed: check-skew (73.4 ps at SS, 54.5 ps at
FF), check-layout, check-scan (10,331 bits), check-reset-x (0 of 417),
check-bist-netlist, check-vt (1.5%), check-m7, check-pins, and at each
grade check-ir-windows (1.50% and 1.75%), check-bank-power (4.72 and
5.53 mW) and power-split (56.52 and 66.15 mW). `make slack-compare` on
this layout gives a largest hold gap of 7.09 ps, below the 12 ps margin.

`signoff run --release` then ran on both configurations on the same build,
beside the locked limits, each with its own output folder, side by side at
7 threads, and both passed with nothing open:

```
SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS vsq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
```

Before it, run 43 (hold margin 12 ps, at 6258771) passed every locked
limit but missed the cell area goal (8,458.3 um2), and its release runs
failed on that goal alone. Run 46 (a buffer only at outputs that logic
drives, at 3a301c2) met every goal, but its own skew check failed at
82.3 ps, because the clock split buffer was LVT. Run 47 (that buffer SLVT,
at b42efbf) passed every own check and missed the 1 GHz setup goal by
0.5 ps, because the stage that repairs hold at FF alone had put slow delay
cells before four of the drain's registers. Earlier, run 40 had failed the
clock pin slew at typical on two pins, which f084460 fixes, and run 41 was
cut off by the machine's shutdown.

The records are [runs/r28_split_2_0.rst](runs/r28_split_2_0.rst),
[runs/r29_first_2_1.rst](runs/r29_first_2_1.rst),
[runs/r30_clock_tree.rst](runs/r30_clock_tree.rst),
[runs/r32_ports_margins.rst](runs/r32_ports_margins.rst),
[runs/r36_corner_sessions.rst](runs/r36_corner_sessions.rst),
[runs/r37_crossings.rst](runs/r37_crossings.rst),
[runs/r38_area_margins.rst](runs/r38_area_margins.rst),
[runs/r40_release.rst](runs/r40_release.rst) and
[runs/r44_output_buffers.rst](runs/r44_output_buffers.rst), with the worst
paths of run 48 in [runs/r48_paths.txt](runs/r48_paths.txt).

### Goals of release 2.1

The release's own goals stand in both sign-off configurations beside the
locked limits. The figures below are those of run 48 at 2fda372.

| Goal | Release 2.0 | Release 2.1 goal | Release 2.1 |
|---|---|---|---|
| Power at the virus load, 850 MHz | 59.49 mW | at most 57.5 mW | 56.52 mW, met |
| Power at the virus load, 1 GHz | 69.63 mW | at most 67.3 mW | 66.15 mW, met |
| Cell area without macros, taps and fill, both | 9,019.4 um2 | at most 8,400 um2 | 8,331.0 um2, met |
| Setup slack at SS, 1 GHz | +100.7 ps | at least +50 ps | +64.9 ps, met |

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

At release 2.0 the pending list was empty. Commits after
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
compared below with the results of release 2.3 (run 55, commit d019869) and
release 2.4 (run 57, commit 5b187d0). One layout serves both grades. The
banks have only a typical Liberty view, so the timing, power and drop
figures that include them are estimates. The figures of releases 2.0 to 2.2
stand in this table at their tags and in their run records.

| Target | Specification | 850 MHz, 2.3 | 850 MHz, 2.4 | 1 GHz, 2.3 | 1 GHz, 2.4 | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS (FF) in func and mbist | 850 MHz and 1 GHz, 5% OCV, 35 ps uncertainty | +192.0 ps (+349.8 ps) | +177.6 ps (+340.7 ps) | +84.1 ps (+261.8 ps) | +89.6 ps (+252.7 ps) | sign-off slack |
| Scan shift, setup at SS | 100 MHz on `test_clk` | +1,622.8 ps | +1,620.0 ps | the same | the same | sign-off slack |
| Hold at FF (SS), every mode | 8 ps uncertainty | +8.3 ps (+21.6 ps) | +13.8 ps (+38.3 ps) | the same | the same | sign-off slack |
| Port budgets | 530, 590, 470 ps outside at 850 MHz; 451, 502, 400 ps at 1 GHz; APB 40% | met | met | met | met | sign-off sdc, slack, clocks |
| Core clock skew, bank pins included | at most 80 ps | 65.5 ps at SS, 55.1 ps at FF (sign-off, over all clock pins: 63.8 ps) | 40.8 ps at SS, 35.1 ps at FF (sign-off, over all clock pins: 40.6 ps) | the same | the same | `make check-skew`, sign-off clocks |
| Lookup to merged line | at most 7 cycles | 3 cycles | 3 cycles | 3 cycles | 3 cycles | bench `+test=stream` |
| Store visible to a lookup | in the next cycle | checked in every run | checked in every run | the same | the same | bench |
| Store and lookup throughput | 54.4 GB/s at 850 MHz, 64.0 GB/s at 1 GHz | 54.42 and 54.42 GB/s | 54.42 and 54.42 GB/s | 64.00 and 64.00 GB/s | 64.00 and 64.00 GB/s | bench `+test=stream` |
| Drain read slots beside lookups | a lookup takes the slot only with a winner's data half (interface 5.5) | eligible store presented within 16 edges | the same RTL | the same | the same RTL | bench `+test=read_slot`, `directed` |
| Unmapped APB addresses | read 0, write ignored, `apb_pslverr` 1 (interface 10.2) | 0 of 4,087 | the same RTL | the same | the same RTL | bench `+test=unmapped` |
| `STATUS` after a failed BIST | `MBIST_DONE` 1 only with `MBIST_FAIL` 1 (interface 10.1) | 0 wrong reads of 4,622 | the same RTL | 0 wrong reads of 3,996 | the same RTL | `make unit-status` |
| Modes | func, shift, mbist | all three timed at SS, TT and FF | all three timed at SS, TT and FF | the same | the same | sign-off |
| Scan | full scan, 8 chains within 5% | 8 chains of 1,282 and 1,283 flops, 10,337 bits shifted with no mismatch; spare flops outside the chains | the same on the new netlist | the same netlist | the same netlist | `make check-scan` |
| Vt mix | SLVT at most 32% of cells | 2.2% | 5.5% | the same layout | the same layout | `make check-vt` |
| Outline | 120.582 x 144.720 um, frozen at 48% starting utilization | 17,451 um2, starting utilization 0.48525, outside 0.48 +- 0.005: release not signed off | 17,451 um2, starting utilization 0.48472, item passed | the same | the same | sign-off placement, goals, `make check-layout` |
| Pins, pin order, bump grid | those of release 1.1 | abstract equal to 1.1's byte for byte | abstract equal to 1.1's byte for byte | the same | the same | `make check-pins`, sign-off rebuilt |
| Edges and layers | pins by interface, signals M1 to M7 | signals on M2 to M7, M8 and M9 power only | signals on M2 to M7, M8 and M9 power only | the same | the same | `make check-layout`, sign-off routing |
| Kept M7 tracks | one third free at full height | 640 of 1,884 tracks (34.0%), no wire on them | 640 of 1,884 tracks (34.0%), no wire on them | the same | the same | `make check-m7` |
| Static IR drop at the virus load | 3% at 1.25 times, held as 2.4% | VDD 1.99%, VSS 1.82% | VDD 1.98%, VSS 1.36% | VDD 2.33%, VSS 2.13% | VDD 2.32%, VSS 1.59% | sign-off ir |
| 10 um windows | 2.5% at 1.25 times, held as 2.0% | 1.51% over a bank, 0.99% elsewhere | 1.50% over a bank, 0.98% elsewhere | 1.76% over a bank, 1.15% elsewhere | 1.75% over a bank, 1.15% elsewhere | `make check-ir-windows` |
| SRAM power for IR analysis | 3.5 mW per macro | at least 4.72 mW | at least 4.72 mW | at least 5.53 mW | at least 5.53 mW | `make check-bank-power` |
| Power at the virus load | measured | 56.8 mW, 37.8 mW of it in the banks | 56.0 mW, 37.8 mW of it in the banks | 66.4 mW, 44.2 mW in the banks | 65.6 mW, 44.2 mW in the banks | sign-off power |
| BIST on the final netlist | passes | passes in 773 cycles, stuck bit reported | passes in 773 cycles, stuck bit reported | the same netlist | the same netlist | `make check-bist-netlist` |
| Control outputs after reset | never unknown | 0 of 417 cycles | 0 of 417 cycles | the same netlist | the same netlist | `make check-reset-x` |
| Size | about 50,000 cells | 47,312 synthesized, 60,473 placed with 897 spare cells | 46,069 synthesized, 59,197 placed with 897 spare cells | the same | the same | sign-off size, placement |
| DRC and LVS | no marker beyond a stock block's | 0 router markers, sign-off drc and lvs pass | 0 router markers, sign-off drc and lvs pass | the same | the same | sign-off |
| Counters | never show a torn value | unchanged RTL | unchanged RTL | the same | the same | `make unit-counter` |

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

The items of releases 2.3 and 2.4 are listed below. Those of release 2.2
are closed as its section states, except its 850 MHz base release run,
which was not repeated at 5fd219d; releases 2.3 and 2.4 replace that
layout.

| Item | State |
|---|---|
| Read slot: a column reads the macros, and a lookup takes the drain's slot, only with a winner whose data half was accepted by the lookup's edge, the flush at that edge included | closed, `vsq_lookup` (specification 3.3); `read_slot` fails on the RTL of 2.2 with ECO 2 and passes after (run 53's record) |
| Unmapped reads return 0 with `apb_pslverr` 1, writes ignored | closed, `vsq_apb_regs`; `unmapped` over all 4,087 unmapped byte addresses, fails before and passes after |
| `STATUS` keeps the order of `MBIST_FAIL` and `MBIST_DONE` across the crossing, crossing declaration says how | closed, `vsq_apb_regs` and the sign-off crossing entries; `make unit-status` fails on 2.2's register block and passes after, `unit-status-bad` in CI |
| ECO 2's guard rule held in the RTL and bench | closed, b7aba7b; the bench's `guard_restart` case |
| Faults planted again by sign-off | closed, `faults` 3 of 3 (runs 55 and 57), 5 of 5 with the lost address write reset planted for each of its two tests (run 58 at 9d480bb) |
| A lost reset of the store port's address write register fails a test at the ports | closed, 63ce5ab and 4bd04e7: `reset_capture` fails on it in both simulators, and so do starts 19 and 50 of the power-up starts; both run in CI (37f6e60) |
| One new layout of the mended RTL, signed off at both grades with every locked limit, the goals, equivalence and every own check on the final netlist | closed by release 2.4: run 57 at 5b187d0, `make signoff` with no failed step and `signoff/pending` empty. Release 2.3 (run 55) passed the sign-off command at both grades but missed the utilization item, and is not signed off |
| check-layout, starting utilization within 0.5 points of 48% in the frozen outline | closed by release 2.4: 0.48472 (6,586.0 um2 of cells, synthesis at high effort, 7613348); release 2.3 missed it at 0.48525, and its row `check-layout-utilization` stood in `signoff/pending` from 2c7d2a9 to cb271f3 |
| An own check fails on a miss unless `signoff/pending` holds its row | closed, 2c7d2a9: check-layout reads `signoff/pending` and nothing else, ends open with the row and fails without it; `check-layout-bad` fails a missed utilization (0.492) with no row, which the check of 62d2616 passed. No other own check takes a list of misses. |
| `signoff run --release` at both grades beside the locked limits | closed for release 2.4: both pass on run 57's build at 5b187d0, 7 threads each, side by side; for release 2.3 both passed on run 55's build at 2857fc9 |
| Setup at both grades with the release's margins | closed, +89.6 ps at 1 GHz in release 2.4 against the goal of +50 ps (+84.1 ps in 2.3) |
| ECO 2's patch, stages and configurations kept in the tree outside the build and CI, with the commit at which they run | closed, 5fd219d (tag v2.2); `make ECO=eco2` stops with that message |
| Views of release 2.4 | closed, `views/` (5b187d0): both timing models at both grades new, abstract unchanged; those of release 2.3 stand at tag v2.3 |
| Documents: specification 3.3, 3.4, 9.2; interface 5.5, 10.1, 10.2; the corrections of the interface and the specification merged in e78e5cc; integration notes 6.2, 13 and 14; review rows DR5-1 to DR5-3; records of runs 52 to 57 | closed |
| Mutants of the new lookup logic | closed: survivor 26 of run 52 and survivor 18 of runs 52 to 54 got cases that catch them (`read_order` at every entry, `stale_lines`), and runs 55 and 57 left only mutant 3 |
| CI with the new cases, the capture reset run and the power-up starts, the unit bench of `STATUS` and its bad case, and the layout check's bad cases, with an empty HOME | passes, with its time open: `.ci/run` in a fresh clone of 37f6e60 with an empty HOME at 8 threads gave 15 of 15 passed in 1,296 s, over the 20 minutes aimed at. Building the bench in Verilator took 523 s of it (the `bench-bad` step), about as long as the bench of a256ed0 took on this machine beside a layout run (464 s). `bench-capture` took under 1 s and `bench-random-start` 55 s. Left out of CI, for their time: the layout stages after scan stitching, the sign-off runs of the full layout and `check-pins-bad`, which needs a built abstract. |

## Known weaknesses

- The run `reset_capture` is not among the twelve runs of the sign-off
  bench, so the sign-off command's bench, gate simulation and mutant draw
  do not run it; the planted fault of `signoff/vsq.toml` runs it. The
  power-up starts are drawn, not chosen: a lost reset of another one-bit
  register shows from about one start in sixteen, which the 60 starts
  reach with a chance of about 98%. No test resets the APB domain in scan
  capture.
- One seed does not give the same traffic in both simulators, because the
  bench's processes share one random source and the two simulators run
  them in another order (`+test=random +seed=1` prints `stores 2198/2200`
  in Verilator and `stores 2138/2144` in the four-state simulator). Which
  draws move first was not looked into.

- Release 2.4 starts the frozen outline at 0.48472, 4.9 um2 of cells
  under the band's upper edge of 0.485, with synthesis at high effort. A
  later RTL change that adds cells, or synthesis at medium effort, leaves
  the band, with the outline fixed; release 2.3 is outside it (0.48525).
- The 1 GHz VDD drop of release 2.4 is 2.32% against the 2.4% held (run
  57), 0.08 points to spare, as in release 2.3 (2.33%). Hold at FF is
  +13.8 ps (+8.3 ps in 2.3). Cells of the SLVT flavour rose from 2.2% to
  5.5%, far under 32%. The goals are met with 85.3 um2 of cell area and
  39.6 ps of 1 GHz setup to spare.
- The bench's check `drain_blocked` fails when `dr_valid` is high at the
  third edge after `mbist_en` rises, while interface section 9.3 lets a line
  presented before a core reset be accepted up to edge r+3. No test drives
  that case, so the check is stricter than the interface there and was not
  seen to fail.
- ECO 2 of release 2.2 (kept at tag v2.2): its scratch routing holds every
  other net as special wiring, which carries no non-default rule, so the
  changed nets were routed to the LEF's spacing beside the clock nets and
  not to the clock rule's double spacing. The sign-off routing item also
  holds such nets to the LEF's spacing, and no check of the new wires
  against the clock rule was run.
- ECO 2 of release 2.2: the ECO stage draws each changed net again whole.
  The read slot, which runs to every bank, was redrawn with the rest (193 um
  of wire for five nets), and its worst path lost 13.1 ps at SS at 1 GHz
  (+76.1 ps left).
- ECO 2 of release 2.2: the ECO stage's queries follow the form that
  synthesis gave the guard's count (one next-state gate a register, with the
  inverted enable as the hold term). A netlist of another form stops the
  stage with an error; the stage does not map the change otherwise.
- No ECO of release 2.2 uses a spare flop. Connecting one to a leaf of the
  tree and into a chain, with its frozen `except` entry and the skew check,
  is written down (specification section 15.1) but not tried.
- The slack of the changed paths (specification section 15.5) comes from
  the views' parasitics, not from the sign-off extraction; sign-off judges
  the whole ECO layout at both grades.
- ECO 2's interface text adds the edge at which a newly committed store can
  first be read or wait (c+2), which the RTL shows and the new case checks;
  it rests on the bench, not on a proof.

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
- The worst 10 um window at 1 GHz lies at the VDD supply pin of a bank in
  the south row, 45 um and more from the nearest VDD bumps: 1.80% in release
  2.0, where the aim of below 1.8% was not reached, and 1.75% in release 2.1
  (run 48), a margin of 0.05 points to the aim. Straps every 2.16 um reached
  1.73% in one layout of 2.0 but failed global routing at the release's
  thread count.
- The flow's timing still differs from sign-off's on port paths by up to
  7.1 ps of hold on the released layout (run 48, a store data register in
  shift at FF) and 11.2 ps on run 43's, with the flow optimistic, which the
  12 ps hold margin covers. The
  comparison was run at 1 GHz, the grade that the flow implements, and not
  at 850 MHz. The sign-off session that it uses reads the committed
  constraints and may choose another reference register than the sign-off
  command in shift, where two registers tie: its worst shift hold differed
  from the command's by up to 4.2 ps (run 30).
- Release 2.1 meets its goals with small margins: 69 um2 of cell area and
  14.9 ps of setup at 1 GHz (run 48). Run 46 met the setup goal by 0.5 ps
  and run 47 missed it by 0.5 ps, on layouts that differed in one clock
  buffer. How much repair the last ECO stages need follows where the
  detailed route lands, which moves with any change upstream (run 38's
  record), so a later change to the flow may miss a goal again.
- The `clk` skew was 73.4 ps at SS against the 80 ps limit in release 2.1,
  its latest sinks behind the clock split buffer, and the worst clock pin
  slew at typical 55.6 ps against 60 ps (run 48). The tree of release 2.2,
  built again around the spare groups, has 69.4 ps with an entry register
  as the latest sink, and 49.3 ps of clock pin slew (run 51), and that of
  release 2.3 65.5 ps and 52.6 ps (run 55), and that of release 2.4
  40.8 ps and 49.0 ps (run 57); how the tree lands still follows the
  placement.
- No port register is clocked ahead of the mean arrival (review row DR3-2),
  and no entry's registers were moved toward its clock gate: each entry's
  mask bits sit by the select logic of their columns. A gate for each
  column's mask bits shortened the clock wire but raised the estimated clock
  power and the area (run 31).
- The ECO stages that repair hold at the fast corner alone cannot see slew
  or setup at the slow corner. A last stage repairs the design rules with
  both corners loaded (run 37) and makes delay cells smaller before
  endpoints under the setup margin (run 48); it only shrinks delay cells
  that alone drive such an endpoint, and times hold there with both
  corners in one session, which the ECO stages otherwise avoid for the
  port budgets. Its repair can change a hold fix at FF without a later
  check in the flow; sign-off's hold items cover it.
- The drop maps of runs 15 and 20 still print the folder they were read
  from; those of release 2.0 and 2.1 name their run.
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
- Global routing ends with 28 tracks on 28 gcell edges over the reduced
  capacity that the flow sets for detailed routing, and none over the full
  capacity (run 57). Detailed
  routing finishes with no marker.

## Hand-off views

`make views` writes every view from the routed layout into
`build/flow/vsq/views/`: the GDS, the LEF abstract, the netlist, SPEF at both
corners, and for each grade the Liberty models at SS and FF and the
constraints of each mode. `make views-commit` copies the abstract and the
four timing models into [views/](views), which the sign-off command
compares with the ones just built. The views in `views/` are those of
release 2.4; those of release 2.3 stand at tag v2.3 and those of ECO 2 at
tag v2.2. The pin table
[doc/pin_order.rst](doc/pin_order.rst) is that of release 1.1, and `make
check-pins` holds every new abstract to it. The clock insertion delay
stands in each timing model's header: 222.4 ps at SS and 136.2 ps at FF in
release 2.4 (mean over 10,197 sinks), against 234.0 ps and 142.5 ps in
release 2.3, 229.8 ps and 142.1 ps in the
base of release 2.2, 220.6 ps and 135.2 ps in release 2.1, 244.2 ps and
150.8 ps in release 2.0 and 234.1 ps and 141.3 ps in release 1.1.

## Use

The tools on the machine are listed with their versions, and the step each
one runs, in [tools/README.rst](tools/README.rst). Besides them the project
needs the sign-off command `signoff`, Verilator, OpenROAD, Yosys and KLayout
(for the pictures, cell models and the GDS merge) and, outside CI, rumur and a
C compiler for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | **The test command.** Function checks of the 1 GHz grade (lock, design, bench, coverage, mutants), the lock check of the 850 MHz configuration, the bench from random start values, the clock gate check's bad case, the read slot and unmapped address cases in full, the unit bench of `STATUS` and its bad case, the counter's unit bench and its bad case, the reads across a core reset and their bad case, the flow through scan stitching with its checks (the layout check fails an item that misses unless `signoff/pending` holds its row), the layout check's bad cases, the spare stage with `check-spares` and its bad case, equivalence of the stitched netlist with the RTL, the early sign-off run on its DEF and the own checks' bad cases. It closes with a line `N passed, N failed`. |
| `make` | Synthesis to the finished layout and GDS under `build/flow/vsq/`, implemented with the 1 GHz constraints. |
| `make views` | Hand-off views of both grades in `build/flow/vsq/views/`, each written in a session of its own. |
| `make views-commit` | Copies the kept views into `views/`. |
| `make signoff` | Rebuilds the layout from a clean build folder, runs `signoff run --record` on `signoff/vsq.toml` and `signoff/vsq_1ghz.toml` side by side, then the equivalence step, every own check (`check-*`) and the power and drop checks at each grade on the final netlist. |
| `make check-layout`, `make check-layout-bad` | Floorplan and scan targets of a placed layout. An item that misses fails the check unless `signoff/pending` holds a row `check-layout-ITEM` for it; then it prints `open` and the check ends `check-layout OPEN`. A row under which the item passes, or that names no item, fails it. The bad cases are broken settings, a missed utilization with no row, and a row for an item that passes. |
| `make unit-status`, `make unit-status-bad` | The unit bench of `STATUS` with the BIST bits arriving apart, and its failure on a lost order. |
| `make ECO=eco2 TARGET` | ECO 2's build of release 2.2. It runs at tag v2.2 (5fd219d); at a later commit it stops with that message. |
| `make check-spares` | Every spare cell against the table of the spare stage: master, place and tie nets (`check-spares-bad` fails on a resized spare and a spare input off its tie). |
| `make GRADE=850mhz TARGET` | Runs `timing`, `ci-flow`, `check-skew` or a grade's own checks with the constraints or sign-off run of the 850 MHz grade (the default is `1ghz`). |
| `make bench` | All testbench runs in Verilator and in the four-state simulator (`PERIOD_NS=1.0` for the 1 GHz period). |
| `make bench-random-start` | Bench runs from random start values, in which no assertion may fire, and one short run from 60 more starts for the power-up states. |
| `make unit-counter`, `make unit-counter-bad` | The event counter's unit bench, and its failure on a late carry. |
| `make unit-counter-read`, `make unit-counter-read-bad` | Counter and `ERROR` reads across a core reset with a drifting APB clock, and their failure on an inverted error flag. |
| `make check-pins` | The abstract's signal pins against the pin table of release 1.1. |
| `make power-split` | The sign-off power run's instances by class, hold cells by source and endpoint, the clock tree by branch (`GRADE` selects the run). |
| `make flow-endpoints`, `make signoff-endpoints`, `make slack-compare` | Endpoint slack of the final layout as the flow times it and in sign-off's manner, and their comparison per mode and corner. |
| `make picture-units`, `make drop-map` | The unit picture and the drop map of a sign-off run. |
| `make model` | The two protocol models (outside CI). |

`build/` may be a link to a folder elsewhere, such as under `/var/cache`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `vsq` |
| `macros/` | Behavioural model of the register-file macro |
| `tb/` | Self-checking testbench, reference model, netlist testbench, the counter's unit bench, the bench of reads across a core reset, the unit bench of `STATUS` |
| `model/` | Protocol models of the ordering and replay rules |
| `constraints/` | SDC by mode (`func`, `shift`, `mbist`) for each grade, from grade files and mode files |
| `flow/` | Layout scripts, one per stage, with their settings and the frozen pin places |
| `scripts/` | Own checks, bump feed points, pin table, grade design description, report excerpts, CI steps |
| `signoff/` | Sign-off configurations of both grades, those of ECO 2 of release 2.2, shared settings, locked limits, pending list |
| `tools/` | All that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | Specification, interface, integration notes, pin order, review table |
| `views/` | Abstract and timing models of both grades kept for integration |
| `runs/` | Table of runs, a record of each run that decided something, report excerpts and pictures |
| `eco/` | ECO 2's patch of the RTL, bench and interface text of release 2.1, and the make rules of the ECO build, which run at tag v2.2 |
| `tests/cases/` | Bad inputs that the own checks must fail |
| `tests/faults/` | The faults of release 2.2 that release 2.3 mends and the lost address write reset, which the sign-off command plants again and the bench must fail |
