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

**Not signed off.** The figures below come from run 11 of
[runs/runs.rst](runs/runs.rst), `make signoff` on commit a186b03, which
rebuilt the block from RTL to GDS and ran the sign-off command. The
project's own checks were run on the same layout right after it. Every miss stands in [signoff/pending](signoff/pending)
with its figure. RTL freeze was declared at commit 92838af, with the outline
given below.

Sign-off run 11 passed 27 checks of the sign-off command and failed two:
the static IR drop and the figure record. Every own check passed but the
10 um IR windows. The table below says what is closed and what is open.

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | closed |
| Protocol models (`make model`, both under 70 s) | closed |
| RTL at 48 entries, frozen at 92838af | closed |
| Testbench: 12 runs pass in Verilator and the four-state simulator; coverage 100% of lines and branches; mutants 29 of 30 and 20 of 20 | closed |
| Equivalence, crossings, structure, gate-level simulation | closed |
| Timing in func, shift and mbist at SS and FF, port budgets, skew, electrical | closed |
| Placement, routing, DRC, LVS, grid | closed |
| Scan shift, BIST and four-state reset simulations on the final netlist | closed |
| Static IR drop at the virus load: best 2.57% against 2.4% (run 12) | **open** |
| 10 um IR windows: 3.00% against 2.0% (run 11) | **open** |
| Figure record (`runs/signoff.csv`) | **open**, written by the next `make signoff` |
| Locked planned size of 100,000 cells against the requirements' 50,000 | **open**, for the owner of the locked limits |

The three attempts at the IR limit are in runs 10 to 12. The load analysed at
each bank is 8.2 mW, the specification's 3.5 mW added by the sign-off command
to 4.7 mW from the bank's typical Liberty view, so the banks carry about 2.3
times the specification's SRAM power in the IR analysis.

Run 12 changed only the banks' M5 straps and ran only the power and IR checks,
so every other figure below comes from run 11 on commit a186b03.

## Targets and results

The targets of the requirements are compared below with the measured results
of run 11 at commit a186b03, unless another run is named.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS in func and mbist | 850 MHz, 5% OCV, 35 ps uncertainty | +159.7 ps | run 11, sign-off |
| Scan shift, setup at SS | 100 MHz on `test_clk` | +1,609 ps | run 11, sign-off |
| Hold at FF (SS), every mode | 8 ps uncertainty | +9.8 ps (+24.0 ps) | run 11, sign-off |
| Port budgets | 530, 590 and 470 ps outside, APB 40% | met, port registers within 11.6 ps of the mean | run 11, sign-off |
| Core clock skew, bank pins included | at most 80 ps | 30.9 ps at SS, 25.5 ps at FF | run 11, `make check-skew` |
| Lookup to merged line | at most 7 cycles | 3 cycles | run 11, bench `+test=stream` |
| Store visible to a lookup | in the next cycle | checked against the reference model in every run | run 11, bench |
| Store and lookup throughput | 54.4 GB/s each | 54.42 and 54.42 GB/s | run 11, bench `+test=stream` |
| Modes | func, shift, mbist | all three timed at SS and FF | run 11, sign-off |
| Scan | full scan, 8 chains within 5% | 8 chains of 1,280 flops, shifted on the final netlist | run 11, `make check-scan` |
| Clock gating | per entry | 48 entry clock gates, forced open by `CTRL.GATE_OPEN` | RTL |
| Vt mix | SLVT at most 32% of cells | 0.5% | run 11, `make check-vt` |
| Outline | 1.2:1 at 48% starting utilization, frozen | 120.582 x 144.720 um, 17,451 um2, 61.8% after routing | run 11, sign-off placement |
| Edges and layers | pins by interface, signals M1 to M7 | signals on M2 to M7, M8 and M9 power only | run 11, `make check-layout`, sign-off routing |
| Kept M7 tracks | one third free at full height | 640 of 1,884 tracks (34.0%), no wire on them | run 11, `make check-m7` |
| Static IR drop at the virus load | 3% at 1.25 times, held as 2.4% | VDD 2.57%, VSS 2.48% (run 11: 3.00%, 2.95%) | run 12, sign-off, **open** |
| 10 um windows | 2.5% at 1.25 times, held as 2.0% | 3.00% | run 11, `make check-ir-windows`, **open** |
| Power at the virus load | measured | 86.8 mW, 65.9 mW of it in the banks | run 11, sign-off |
| BIST on the final netlist | passes | passes, and a stuck bit is reported | run 11, `make check-bist-netlist` and gate-level runs |
| Control outputs after reset | never unknown | 0 of 417 cycles | run 11, `make check-reset-x` |
| Size | about 50,000 cells | 46,350 synthesized, 63,572 placed with clock tree and hold cells | run 11, sign-off |
| DRC and LVS | no marker beyond a stock block's | 0 router markers, drc and lvs pass | run 11, sign-off |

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
