==========================================
Run 27: sign-off of release 2.0
==========================================

Before the release build, the full sign-off of the 1 GHz configuration ran
on the layout of run 25, whose strap pitch the release keeps. It was stopped
before its clock and constraint checks ended. Every check that ended passed
but one hold item of the scan shift mode:

.. code-block:: text

   FAIL  slack        53 of 54 items passed
         fail hold/shift/SS: -9.1e-05 ns (at least 0), apb_rst_n to
         u_apb_reset_sync.u_sync.first_stage$_DFF_P_/D

In shift the input delays count from the core clock's mean arrival, the APB
tree is delayed to that mean and its reset synchronizer ends up 34 ps later
than it at SS, and ``apb_rst_n`` reaches the synchronizer through its port
buffer alone. The flow times both corners in one session and read the same
path at +10.8 ps, so its hold repair left it alone. The shift ECO stage now
puts one delay buffer before the synchronizer's first stage by name (commit
2a20410), and its worst shift hold at SS became +31.6 ps in the flow.

``make signoff`` was then run at commit 27ae546 in a fresh clone with an
empty build folder and the locked limits beside it. It built the layout once
at 8 threads (the final DEF equals that of the working build byte for byte),
wrote the views and bump feed points, and ran the sign-off command with
``--record`` on ``signoff/vsq.toml`` and ``signoff/vsq_1ghz.toml`` side by
side, 7 threads each, a minute apart. Both took about 57 minutes.

.. code-block:: text

   SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rebuilt check found the abstract and the four timing models just built
equal to the committed ones. The record check wrote the figures of both
configurations into ``runs/signoff.csv``.

The equivalence step and every own check then ran once on the final netlist,
and the power and drop checks at each grade. ``make signoff`` ended with exit
status 0 after 4,437 s.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)
   slow 10189 sinks, skew 37.2 ps; fast 10189 sinks, skew 28.5 ps; skew limit 80.0 ps: pass
   check-scan PASS 8 chains of 1281 to 1282 flops, 10331 bits compared, 0 mismatches, 0 unknown
   check-reset-x PASS 0 of 417 cycles with an unknown control output
   check-bist-netlist PASS clean run: mbist_done 1 after 773 cycles, mbist_fail 0; stuck bit: mbist_fail 1
   check-vt PASS SLVT 0.5% of 65334 logic cells (limit 32%)
   check-m7 PASS 0 wire crossings of kept tracks, 640 of 1884 tracks kept (34.0%)
   check-pins PASS 2,541 signal pins equal doc/pin_order.rst
   850 MHz: check-ir-windows PASS worst 10 um window 1.54% (limit 2.0%)
            check-bank-power PASS least bank power 4.720 mW
   1 GHz:   check-ir-windows PASS worst 10 um window 1.80% (limit 2.0%)
            check-bank-power PASS least bank power 5.528 mW

The layout check passed every floorplan and scan target (utilization, pin
sides, signal layers, kept M7 tracks and straps, and 8 chains of 1,281 and
1,282 flops).

The figures of both grades against release 1.1 (run 19, ECO 1) are given
below. The sign-off timing is at SS for setup and at SS and FF for hold, with
extracted parasitics, and the own skew check is over all ``clk`` sinks,
bank pins included. The worst paths are in ``r27_paths.txt``.

========================================  =======================  =======================  =======================
Figure                                    1.1, run 19              2.0 at 850 MHz           2.0 at 1 GHz
========================================  =======================  =======================  =======================
Period of ``clk``                         1176 ps                  1176 ps                  1000 ps
Setup slack, func and mbist, SS / FF      +174.3 / +361.0 ps       +219.7 / +365.0 ps       +100.7 / +277.0 ps
Setup slack, shift, SS                    +1,605.0 ps              +1,632.6 ps              +1,632.6 ps
Hold slack, every mode, SS / FF           +27.5 / +10.6 ps         +24.3 / +10.3 ps         +24.3 / +10.3 ps
Clock skew, sign-off / own at SS          51.6 / 26.8 ps           44.3 / 37.2 ps           44.3 / 37.2 ps
Power at the virus load                   57.97 mW                 59.49 mW                 69.63 mW
Of it in the banks                        37.76 mW                 37.77 mW                 44.24 mW
IR drop, VDD / VSS                        1.63% / 1.29%            1.61% / 1.45%            1.88% / 1.70%
Worst window over a bank, VDD / VSS       1.63% / not read         1.54% / 1.20%            1.80% / 1.41%
Worst window elsewhere, VDD / VSS         not read                 1.05% / 1.01%            1.23% / 1.18%
Least bank power                          4.719 mW                 4.720 mW                  5.528 mW
Store and lookup throughput               54.42 GB/s               54.42 GB/s               64.00 GB/s
Lookup latency                            3 cycles                 3 cycles                 3 cycles
Synthesized cells (sign-off count)        46,323                   47,007                   47,007
Placed cells, cell area                   62,562, 8,709.1 um2      65,334, 9,019.4 um2      65,334, 9,019.4 um2
Utilization, cells and banks over core    not read                 63.0%                    63.0%
SLVT share                                0.3%                     0.5%                     0.5%
Router and deck markers                   0, 0                     0, 0                     0, 0
Mutants, control mutants                  29 of 30, 20 of 20       29 of 30, 20 of 20       29 of 30, 19 of 20
Coverage, lines and branches              100%                     99.5%, 99.4%             99.5%, 99.4%
========================================  =======================  =======================  =======================

The 850 MHz grade gained setup slack over release 1.1 because the layout is
implemented at 1 GHz. Its power rose by 1.5 mW with the upsizing and hold
buffers that 1 GHz brought, and its VSS drop with it. At 1 GHz the power
grows with the clock to 69.6 mW, close to the plan's 68 mW, and the drop to
1.88% on VDD against 2.4%. The worst VDD pin is a clock leaf buffer in the
channel between the bank columns. The worst window, a single bank supply pin
of the south row, is 1.80% against 2.0%, so the aim of below 1.8% was not
reached (runs 23 to 26).

The mutant draw of the 1 GHz configuration left one control mutant alive,
number 108, which inverts ``u_apb_regs.core_error``. The draw of the 850 MHz
configuration caught it. The mutant flips the register's output, which also
feeds its own hold path, so the flag toggles on every ``clk`` edge between
reads. The bench's APB clock of 10 ns is exactly ten core periods at 1.0 ns,
so every read crossed the same, odd, number of edges and saw the right value.
At 1.176 ns the count varies and four runs fail. A new bench,
``tb/vsq_counter_read_tb.sv`` (``make unit-counter-read``), reads a counter
and ``ERROR`` before, during and after a core reset with the APB clock at
10.3 ns, so that its edges drift across the core clock's. It passes on the
RTL at both periods in both simulators and fails on a copy with the flag
inverted as the mutant does (``make unit-counter-read-bad``, 24 to 25 wrong
reads a run). It was added after this run, in CI and as an extra bench of
both sign-off configurations, which counts in the mutant draw of a normal
run but not of a release run.

``signoff run --release`` then ran on both configurations in the same clone,
on the same build, beside the locked limits, 6 threads each and side by side,
in about 85 minutes. Both passed with nothing open, and their record checks
found the figures equal to those just recorded.

.. code-block:: text

   SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS vsq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The release run counts only the design's own bench in the mutant draw, so
at 1 GHz it lists 108 beside 3 as survivors, with 19 of 20 control mutants
caught against a bar of 70%. Commit 27ae546 is tagged v2.0.

``make ci`` passed all 10 steps in a fresh clone of 27ae546 with an empty
HOME at 8 threads in 737 s. After the bench of the reads across a core reset
was added, it passed all 11 steps in a fresh clone of 2ebca27 in 926 s, while
the release runs' last timing audits ran beside it.
