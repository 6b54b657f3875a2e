=====================================================
Runs 40 to 43: sign-off with the hold margin of 12 ps
=====================================================

Run 40
------

``make signoff`` ran at commit 7d6cf03 in a fresh clone with an empty build
folder and the locked limits beside it, at 8 threads. The layout equalled
that of the working build of 67e1561 byte for byte. Both configurations ran
side by side, 7 threads each:

.. code-block:: text

   SIGNOFF FAIL vsq: 27 passed; failed: clocks; open: goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL vsq_1ghz: 27 passed; failed: clocks; open: goals; not applicable: frozen, antenna, levels, faults, record

   FAIL  clocks       18 of 21 items passed
         fail slew/func/TT: 64.124 ps (at most 60), u_entry_array.g_entry[1].stored_line_addr[22]$_DFFE_PP_/CLK; 2 of 10254 pins over
   OPEN  goals        6 of 7 items passed
         fail cell_area_um2: 8448.5 (at most 8400) [open: ...]

The two pins hang on one leaf of entry 1's gated tree. The flow read them at
72.4 ps at SS on its own extraction. Sizing their leaf buffer up to the
largest clock buffer left them over the bound, because the slew sits on the
wire to them, so commit f084460 gives such pins a buffer of their own next to
them in the last ECO stage. On the routed database of run 40 that placed two
buffers, for 2 pins of one leaf and 4 of another, and left no clock pin over
60 ps at SS in the flow.

Every other check passed at both grades, among them slack (+64.6 ps of setup
at SS and +13.0 ps of hold at FF at 1 GHz, +152.6 ps at 850 MHz), power
(56.54 mW and 66.17 mW), ir (worst pin 1.93% and 2.26%, limit 2.4%),
electrical, drc, lvs, equiv, rtl, gatesim, bench, coverage, mutants and
crossings. The own checks that ran passed: equivalence (EQUIVALENT),
check-scan (10,331 bits), check-reset-x (0 of 417), check-bist-netlist,
check-vt (1.9%), check-m7 and check-pins. The make run was stopped by
mistake before check-skew and the checks of each grade, which were then run
in the same clone:

.. code-block:: text

   skew limit 80.0 ps: pass (57.6 ps at SS, 47.7 ps at FF)
   check-ir-windows PASS worst 10 um window 1.50% ... (build/signoff/vsq/ir)
   check-ir-windows PASS worst 10 um window 1.75% ... (build/signoff/vsq_1ghz/ir)
   check-bank-power PASS least bank power 4.719 mW / 5.527 mW
   power-split PASS ... 56.54 mW / 66.17 mW, 8,449 um2 of cells without banks, taps and fill

``make slack-compare`` on run 40 (flow tables from the equal working build):

.. code-block:: text

   Mode   Corner Check   Ends Beyond Flow over Flow under   Mean  Largest gap, flow over sign-off
   func   SS     setup     96      3     -4.69     -41.62 -18.33  u_drain.head_line[369]$_DFFE_PP_/D
   func   FF     hold    8106      0      5.05     -16.88   0.45  u_store_port.data[208]$_DFF_P_/D
   shift  SS     hold       6      0     11.05       7.53   9.07  u_store_port.data[321]$_DFF_P_/D
   shift  FF     hold    5422   2667      9.77     -19.52   1.01  u_store_port.data[194]$_DFF_P_/D

The largest hold gap, 11.05 ps, lies in shift at SS, where sign-off reads
these endpoints at 28 ps and more; the sign-off session read that mode's
worst hold 3.1 ps below the command. It is above the flow's 10 ps margin, so
the margin rule is not met on this layout (specification section 14.3).

Run 41
------

Commit f084460 gives register clock pins over 65 ps of slew at SS a buffer
of their own, and 238e7e5 holds the views of that layout. ``make signoff``
ran at 238e7e5 in a fresh clone with an empty build folder. Its flow gave
60,617 cells and 8,448.7 um2, +48.2 ps of setup at SS and +10.9 ps of hold
at FF in the flow's own timing. Every sign-off check that had ended had
passed at both grades (lock, rebuilt, crossings, equiv, rtl, electrical,
slack, routing, gatesim, drc, ir, power, mutants, coverage and bench among
them) when the machine was shut down. The checks clocks, sdc, constrained,
exceptions and goals and both verdict lines had not been printed, and the
run's build folder was lost, so run 41 gave no verdict. The own checks that
had run in the same clone before it passed (check-scan, check-reset-x,
check-bist-netlist, check-vt at 1.9%, check-m7, check-pins, check-skew at
66.2 ps at SS and 49.1 ps at FF, check-ir-windows at 1.50% and 1.75%,
check-bank-power, power-split at 56.55 and 66.18 mW).

Run 42
------

Run 42 repeated run 41 in a fresh clone of 1ba60e0, which adds only
documents. Its flow gave the figures of run 41 again (60,617 cells,
8,448.7 um2, 2,725 hold cells after the tree). It was stopped a few minutes
into sign-off, when the layout with the larger hold margin was chosen.

Run 43
------

The comparison of run 40 had shown a largest hold gap of 11.05 ps, above
the flow's 10 ps margin, so commit 821b173 sets the margin to 12 ps, and
1a801e9 holds the views of that layout (the abstract unchanged). In a
working copy the flow gave 60,857 cells, 8,458.3 um2 and 5.3% SLVT:
2,898 hold cells after the tree against 2,725, and 289 more delay cells at
the end. The tree stage read 15 ps less setup slack at SS (+61.8 ps against
+77.0 ps), yet every later stage read more (+79.5 ps after detailed routing
against +5.4 ps, +78.1 ps at the end against +48.2 ps), and the final layout
holds 79 fewer timing repair buffers than run 40 and 5.3% SLVT cells
against 1.9%.

``make signoff`` ran at 6258771 (the pending rows with that area) in a fresh
clone with an empty build folder and the locked limits beside it, at 8
threads, both configurations side by side at 7 threads each. Its log holds
no error.

.. code-block:: text

   SIGNOFF OPEN vsq (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN vsq_1ghz (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

   OPEN  goals        6 of 7 items passed, 0 s
         fail cell_area_um2: 8458.3 (at most 8400) [open: ...]
   PASS  clocks       21 of 21 items passed, 3441 s
         slew/func/TT: 49.886 ps (at most 60), 0 of 10254 pins over
   PASS  slack        54 of 54 items passed, 1431 s
         setup/func/SS: 0.084666 ns, dr_ready to u_drain.head_line[354]$_DFFE_PP_/D
         hold/func/FF: 0.013628 ns, u_store_port.line_addr[3]$_DFF_P_/QN to u_store_port.line_addr[41]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed, 2158 s
         drop/VDD: 2.2637 % (at most 2.4), 14.3 mV at clkbuf_leaf_83_clk (80.352, 29.97)
   PASS  power        4 of 4 items passed, 2011 s
         total: 66.43 mW on the run test=virus, mode func, corner SS

Only the cell area goal is open; every locked limit passed at both grades.
At 850 MHz setup at SS is +172.7 ps, power 56.79 mW and the worst VDD pin
1.93%. Hold is +13.6 ps at FF and +32.5 ps at SS in every mode, and
sign-off's skew over all clock pins is 69.8 ps. The own checks of the same
make run passed:

.. code-block:: text

   equivalence verdict: EQUIVALENT (exit 0)
   skew limit 80.0 ps: pass   (67.6 ps at SS, 50.2 ps at FF)
   check-scan PASS 8 chains of 1281 to 1282 flops, 10331 bits compared, 0 mismatches, 0 unknown
   check-reset-x PASS 0 of 417 cycles with an unknown control output
   check-bist-netlist PASS clean run: mbist_done 1 after 773 cycles, mbist_fail 0; with +mbist_stuck=5:17:33:1: mbist_fail 1
   check-vt PASS SLVT 5.3% of 60857 logic cells (limit 32%)
   check-m7 PASS 0 wire crossings of kept tracks, 640 of 1884 tracks kept (34.0%)
   check-pins PASS 2,541 signal pins equal doc/pin_order.rst
   check-ir-windows PASS worst 10 um window 1.50% ... (build/signoff/vsq/ir)
   check-ir-windows PASS worst 10 um window 1.76% ... (build/signoff/vsq_1ghz/ir)
   check-bank-power PASS least bank power 4.719 mW / 5.527 mW
   power-split PASS 163,447 instances classified, 6,531 hold cells traced; 56.79 mW / 66.43 mW, 8,458 um2

``make slack-compare`` on run 43 (flow tables from the equal working build
of 821b173, sign-off tables from run 43's 1 GHz parasitics):

.. code-block:: text

   Mode   Corner Check   Ends Beyond Flow over Flow under   Mean  Largest gap, flow over sign-off
   func   SS     setup     11      0     -4.95     -34.72 -17.91  u_drain.head_line[369]$_DFFE_PP_/D
   func   FF     hold    7992      0      4.36     -16.32   0.55  u_store_port.data[323]$_DFF_P_/D
   shift  SS     hold       1      0     11.16      11.16  11.16  u_store_port.data[332]$_DFF_P_/D
   shift  FF     hold    5288   2691      8.30      -1.59   1.03  u_store_port.data[194]$_DFF_P_/D

The largest hold gap is 11.16 ps, again on a store data register in shift
at SS, where sign-off reads 32.5 ps of hold. The 12 ps margin lies above
it, so the margin rule holds on the released layout.

Release runs of run 43
----------------------

``signoff run signoff/vsq.toml --release`` and ``signoff run
signoff/vsq_1ghz.toml --release`` ran on run 43's layout beside the locked
limits, each with its own output folder, side by side at 7 threads:

.. code-block:: text

   SIGNOFF FAIL vsq (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL vsq_1ghz (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

A release run takes no pending row, so the open cell area goal fails there;
every other item passed. Run 43 was therefore not released, and the area
goal was tried a fourth time in runs 44 to 47 (``r44_output_buffers.rst``).
