# VSQ vector store queue

VSQ is the store queue of one out-of-order vector core. It holds store line
segments from allocation until they drain to the L1 in order, and it forwards
their bytes to younger loads, byte by byte, from the youngest older store of
each 8-byte column. It is a flat hard block in ASAP7 at 850 MHz with 48
entries, an address and byte-mask CAM in flops and eight 64x64 register-file
macros, one per column. The block is placed 96 times on the server part.

![Final layout of VSQ: cells and the eight banks, west to east](runs/vsq_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst) and the plan review in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Not signed off.** The figures below come from run 13 of
[runs/runs.rst](runs/runs.rst), `make signoff` on commit 62c3e75, which
rebuilt the block from a clean build folder to GDS and views, ran the sign-off
command and then the project's own checks. Every miss stands in
[signoff/pending](signoff/pending) with its figure. RTL freeze was declared at
commit 92838af, with the outline given below.

The sign-off command ended with `SIGNOFF FAIL vsq (not signed off): 27 passed; failed: record; open: ir`. The record check failed only because the pending list still held a row for it; the row is removed, so the same run now reads OPEN, with the IR drop as its one open item. Of the own checks, every one passed but `check-ir-windows`.

The table below says what is closed and what is open.

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | closed |
| Protocol models (`make model`, both under 70 s) | closed |
| RTL at 48 entries, frozen at 92838af | closed |
| Testbench: 12 runs pass in Verilator and the four-state simulator. Coverage is 100% of lines and branches, and mutants 29 of 30 and 20 of 20 | closed |
| Equivalence, crossings, structure, gate-level simulation | closed |
| Timing in func, shift and mbist at SS and FF, port budgets, skew, electrical | closed |
| Placement, routing, DRC, LVS, grid | closed |
| Scan shift, BIST and four-state reset simulations on the final netlist | closed |
| Static IR drop at the virus load: 2.57% against 2.4% | **open** |
| 10 um IR windows: 2.57% against 2.0% | **open** |
| Locked planned size of 100,000 cells against the requirements' 50,000 | **open**, for the owner of the locked limits |

The three attempts at the IR limit are in runs 10 to 12. The load analysed at
each bank is 8.2 mW, which is the specification's 3.5 mW added by the sign-off
command to 4.7 mW from the bank's typical Liberty view. The banks therefore
carry about 2.3 times the specification's SRAM power in the IR analysis, and
the drop peaks at their supply pins.

## Targets and results

The targets of the requirements are compared below with the measured results
of run 13 at commit 62c3e75.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS (FF) in func and mbist | 850 MHz, 5% OCV, 35 ps uncertainty | +169.1 ps (+333.9 ps) | sign-off slack |
| Scan shift, setup at SS | 100 MHz on `test_clk` | +1,607 ps | sign-off slack |
| Hold at FF (SS), every mode | 8 ps uncertainty | +10.7 ps (+31.0 ps) | sign-off slack |
| Port budgets | 530, 590 and 470 ps outside, APB 40% | met, port registers within 12.4 ps of the mean | sign-off sdc, slack, clocks |
| Core clock skew, bank pins included | at most 80 ps | 31.9 ps at SS, 24.6 ps at FF (sign-off: 56.8 ps) | `make check-skew` |
| Lookup to merged line | at most 7 cycles | 3 cycles | bench `+test=stream` |
| Store visible to a lookup | in the next cycle | checked against the reference model in every run | bench |
| Store and lookup throughput | 54.4 GB/s each | 54.42 and 54.42 GB/s | bench `+test=stream` |
| Modes | func, shift, mbist | all three timed at SS and FF | sign-off |
| Scan | full scan, 8 chains within 5% | 8 chains of 1,280 flops, 10,312 bits shifted on the final netlist with no mismatch | `make check-scan` |
| Clock gating | per entry | 48 entry clock gates, forced open by `CTRL.GATE_OPEN` | RTL |
| Vt mix | SLVT at most 32% of cells | 0.4% | `make check-vt` |
| Outline | 1.2:1 at 48% starting utilization, frozen | 120.582 x 144.720 um, 17,451 um2, 61.6% after routing | sign-off placement |
| Edges and layers | pins by interface, signals M1 to M7 | signals on M2 to M7, M8 and M9 power only | `make check-layout`, sign-off routing |
| Kept M7 tracks | one third free at full height | 640 of 1,884 tracks (34.0%), no wire on them | `make check-m7` |
| Static IR drop at the virus load | 3% at 1.25 times, held as 2.4% | VDD 2.57%, VSS 2.48% | sign-off ir, **open** |
| 10 um windows | 2.5% at 1.25 times, held as 2.0% | 2.57% | `make check-ir-windows`, **open** |
| Power at the virus load | measured | 86.8 mW, 65.9 mW of it in the banks | sign-off power |
| BIST on the final netlist | passes | passes in 773 cycles, and a stuck bit is reported | `make check-bist-netlist`, gate-level runs |
| Control outputs after reset | never unknown | 0 of 417 cycles | `make check-reset-x` |
| Size | about 50,000 cells | 46,350 synthesized, 62,833 placed with clock tree and hold cells | sign-off size, placement |
| DRC and LVS | no marker beyond a stock block's | 0 router markers, drc and lvs pass | sign-off |

## Known weaknesses

The points below were found by review of the results and are not yet
covered by a check.

- Mutant 3 of the sign-off draw (pointer order in the queue control)
  survives. It changes an output only for a commit or flush pointer that
  names a store retired at that edge, which the interface leaves undefined.
- The reference model orders commit and flush pointers against the head after
  the drains of the same edge, not the head as the core saw it. The bench
  never sends pointers where the two differ.
- The RTL assertions can fire from a random two-state start before the reset
  has acted. The bench runs start from a defined state, so they pass.
- Global routing ends with about 220 tracks of overflow against the reduced
  capacity over the banks. Detailed routing still finishes with no marker.
- The power window spans the whole virus run, including the cycles before
  `CTRL.GATE_OPEN` is set. The entry clock gates pass 97.5% of the clock
  edges over that window, and no check asserts that every gated clock
  toggles.

## Use

The tools on the machine are listed with their versions, and the step each
one runs, in [tools/README.rst](tools/README.rst). Besides them the project
needs the sign-off command `signoff`, Verilator, OpenROAD, Yosys and KLayout
(for the pictures, cell models and the GDS merge) and, outside CI, rumur and a
C compiler for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | **The test command.** Function checks (lock, design, bench, coverage, mutants), the flow through scan stitching with its checks, equivalence of that netlist with the RTL, the early sign-off run on its DEF and the own checks' bad cases. It closes with a line `N passed, N failed`. |
| `make` | Synthesis to the finished layout and GDS under `build/flow/vsq/`. |
| `make views` | Hand-off views: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC in `build/flow/vsq/views/`. |
| `make signoff` | Rebuilds everything from a clean checkout and runs `signoff run signoff/vsq.toml` and every own check (`check-*`). |
| `make bench` | All twelve testbench runs in Verilator and in the four-state simulator. |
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
| `scripts/` | Own checks, bump feed points, CI steps |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `tools/` | All that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that the own checks must fail |
