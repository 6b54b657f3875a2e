==============================================================
Runs 44 to 48: the cell area goal, fourth try, and the release
==============================================================

Where the area lies
-------------------

Run 43, the layout with the 12 ps hold margin, missed the cell area goal of
8,400 um2 by 58.3 um2 (8,458.3 um2). Its split (``make power-split``) puts
6,662 cells and 590.2 um2 into timing repair. Of these, 2,515 are the
``BUFx2`` that the clock tree stage puts at every switching port's pin
before any repair (0.0729 um2 each, 183.3 um2 in all), 1,199 of them at
outputs (87.4 um2). The buffers came in with run 32 for the inputs: a hold
cell that drove an input's wire across the die was timed up to 10 ps better
in the flow than in sign-off. At an output the hold slack is in hand
(sign-off's worst output hold is +42.8 ps at FF in run 43), so an output
buffer serves no hold cause. The three earlier tries changed the setup
margin (run 38's record); this one takes out the buffers that no check
needs.

Run 44: slack given back for area
---------------------------------

A working copy of 13299b0 with ``set_opt_config -spend_slack 1`` in every
stage that places or repairs, so that setup repair gives the slack beyond
its 50 ps margin back for area and power. The flow gave 61,051 cells and
8,446.2 um2 (12 um2 less than run 43), +27.2 ps of setup at SS after
detailed routing against +79.5 ps, and after the last ECO stage a hold
slack of -3.6 ps at FF in the flow's own timing. It was not taken.

Run 45: no buffer at any output
-------------------------------

A working copy of 13299b0 in which only inputs get a buffer at the pin. The
flow gave 59,403 cells and 8,362.9 um2, +58.8 ps of setup at SS and +14.4 ps
of hold at FF, with 1,316 port buffers. ``signoff run signoff/vsq_1ghz.toml
--only slack,electrical`` on its own output folder:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 1130 s
           fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
   PASS  slack        54 of 54 items passed, 1133 s

Setup at SS read +79.0 ps and hold at FF +14.0 ps. The ten ports are the
eight scan outputs, each behind its gate, and ``st_data_ready`` and
``st_addr_ready``, which an ``AND4x2`` drives. No output that a register,
an inverter or a hold cell drives was named.

Run 46: buffers only where logic drives an output
-------------------------------------------------

Commit 75f9c0c gives an output a buffer at its pin unless a register, or an
inverter that a register drives, drives it, as the clock tree stage finds
the netlist before any repair. The working build gave 1,339 port buffers
(1,316 inputs and 23 outputs), 59,243 cells, 8,331.2 um2 and 1.5% SLVT,
+46.0 ps of setup at SS and +13.9 ps of hold at FF in the flow, and no
router marker. Its views are commit 1079a27 (abstract unchanged, ``clk``
insertion delay 220.6 ps at SS and 135.2 ps at FF), and 3a301c2 empties the
pending list.

``make signoff`` ran at 3a301c2 (run 46) in a fresh clone with an empty
build folder and the locked limits beside it, at 8 threads, both
configurations side by side at 7 threads each. Its cell area equalled the
working build's.

.. code-block:: text

   SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every goal passed: cell area 8,331.2 um2, power 56.52 mW at 850 MHz and
66.15 mW at 1 GHz, setup at SS +138.5 ps at 850 MHz and +50.5 ps at 1 GHz
(goal at least +50 ps), hold +13.7 ps at FF. The equivalence step gave
EQUIVALENT, and ``make slack-compare`` a largest hold gap of 7.09 ps, below
the 12 ps margin. The own check of the clock skew failed:

.. code-block:: text

   skew limit 80.0 ps: fail   (82.3 ps at SS, 58.1 ps at FF)

The latest sinks were the three registers ``g_entry[2].stored_line_addr[28]``
to ``[30]``, which the last ECO stage had put behind a clock buffer of their
own, because their leaf's wire gave them more than 65 ps of slew at SS. That
buffer was an LVT ``BUFx4``, whose delay added to the leaf's. Sign-off's
own skew figure over all clock pins, which it does not judge, read
81.9 ps. The later own checks and the release runs of run 46 were cut off
by the machine's shutdown, and run 46 was not released.

Run 47: an SLVT buffer for the split clock pins
-----------------------------------------------

Commit eae7aa6 makes the clock split buffer of the last ECO stage an SLVT
``BUFx4``, in place of the LVT one; the same three pins get it. In a working build of that commit ``make check-skew`` read 73.6 ps at
SS and 54.5 ps at FF, with the same registers latest, and the flow's
figures were otherwise those of run 46 (59,243 cells, 8,331.2 um2, +46.0 ps
of setup at SS at 1 GHz and +13.9 ps of hold at FF). The views of that
layout are commit b42efbf (abstract unchanged, latest ``clk`` sink 272.7 ps
at SS against 281.4 ps). ``make signoff`` at b42efbf is run 47.

It ran in a fresh clone with an empty build folder and the locked limits
beside it, at 8 threads, both configurations side by side at 7 threads
each:

.. code-block:: text

   SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL vsq_1ghz (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

   FAIL  goals        6 of 7 items passed, 0 s
           fail setup_slack_ns: 0.049504 (at least 0.05)

Every locked limit passed at both grades, and every own check of the make
run passed, the clock skew at 73.6 ps at SS and 54.5 ps at FF. The 1 GHz
setup goal missed by 0.5 ps, on the path from ``dr_ready`` to
``u_drain.head_line[355]/D``:

.. code-block:: text

     0.7548 ^ input external delay (502.0 ps after the reference register's clock)
     0.8069 ^ port_dr_ready6210/Y (BUFx2_ASAP7_75t_L)
     1.0086 v _062951_/Y (AO32x1_ASAP7_75t_L)
     1.0849 v hold11778/Y (HB4xp67_ASAP7_75t_L)
     1.1129 v hold12585/Y (HB1xp67_ASAP7_75t_L)
     1.1129   data arrival time
     1.1624   data required time
     0.0495   slack (MET)

The two delay cells before the D pin cost 104 ps at SS, while the
endpoint's worst hold at FF read +71.4 ps in sign-off. The flow's reports
per stage show where they came from: after the ECO stage at SS the worst
setup was +51.7 ps, and after the stage that repairs hold at FF alone the
drain's head line registers read +46.1 ps at SS. That stage sees setup at
FF only (+250 ps there), so it adds delay that the slow corner cannot
afford. Run 46, whose layout differed only in the clock split buffer, had
met the goal with +50.5 ps; its worst path was not read before its build
folder was lost at the machine's shutdown.

Run 48: delay cells given back where setup is short
---------------------------------------------------

Commit c9bbbc2 lets the last ECO stage, which loads both corners, make
each delay cell that alone drives an endpoint under the 50 ps setup margin
the smallest HB cell that keeps that endpoint's hold at the 12 ps margin.
In a working build it changed four ``HB4xp67`` into ``HB1xp67``:

.. code-block:: text

   eco: hold11765 HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L before u_drain.head_line[353]$_DFFE_PP_/D: setup 47.3 to 100.1 ps, hold 64.3 to 39.1 ps
   eco: hold11781 HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L before u_drain.head_line[354]$_DFFE_PP_/D: setup 46.3 to 98.7 ps, hold 66.3 to 41.1 ps
   eco: hold11778 HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L before u_drain.head_line[355]$_DFFE_PP_/D: setup 46.1 to 98.7 ps, hold 66.1 to 40.9 ps
   eco: hold11768 HB4xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_L before u_drain.head_line[368]$_DFFE_PP_/D: setup 49.0 to 100.9 ps, hold 64.0 to 39.1 ps
   eco: 4 delay cells made smaller on 5 endpoints under the setup margin

The fifth endpoint, ``g_bank[2]`` ``raddr_in[0]``, has no delay cell
before it; the flow reads it at +49.8 ps and sign-off read it at +67.0 ps
in run 47. The flow gave 8,331.0 um2, +49.3 ps of setup at SS and +13.9 ps
of hold at FF at the end, and ``make check-skew`` 73.4 ps at SS. The views
are commit 2fda372. ``make signoff`` at 2fda372 is run 48.

``make signoff`` at 2fda372 ran in a fresh clone with an empty build folder
and the locked limits beside it, at 8 threads, both configurations side by
side at 7 threads each, and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  goals        7 of 7 items passed, 0 s
         power_mw 66.153 (at most 67.3), cell_area_um2 8331 (at most 8400), setup_slack_ns 0.064919 (at least 0.05)
   PASS  slack        54 of 54 items passed, 1126 s
         setup/func/SS: 0.064919 ns, dr_ready to u_drain.head_line[375]$_DFFE_PP_/D
         hold/func/FF: 0.013745 ns, u_drain.head_line[484]$_DFFE_PP_/QN to u_merge.lkr_line[498]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed, 1638 s
         drop/VDD: 2.2597 % (at most 2.4), 14.2 mV at clkbuf_leaf_83_clk (80.352, 29.97)
   PASS  clocks       21 of 21 items passed, 2949 s
         slew/func/TT: 55.611 ps (at most 60), 0 of 10254 pins over

At 850 MHz setup at SS is +152.9 ps, power 56.52 mW (goal 57.5 mW) and the
worst VDD pin 1.93%. Hold is +13.7 ps at FF and +31.2 ps at SS in every
mode, and sign-off's skew over all clock pins is 73.3 ps. The endpoints of
run 47's worst paths read +98 ps and more; the worst setup path now ends at
``u_drain.head_line[375]``, whose delay cells the stage left alone, because
the flow read it above the 50 ps margin. The own checks of the same make
run passed:

.. code-block:: text

   equivalence verdict: EQUIVALENT (exit 0)
   skew limit 80.0 ps: pass   (73.4 ps at SS, 54.5 ps at FF)
   check-layout failures 0 (24 pass lines)
   check-scan PASS 8 chains of 1281 to 1282 flops, 10331 bits compared, 0 mismatches, 0 unknown
   check-reset-x PASS 0 of 417 cycles with an unknown control output
   check-bist-netlist PASS clean run: mbist_done 1 after 773 cycles, mbist_fail 0; with +mbist_stuck=5:17:33:1: mbist_fail 1
   check-vt PASS SLVT 1.5% of 59243 logic cells (limit 32%)
   check-m7 PASS 0 wire crossings of kept tracks, 640 of 1884 tracks kept (34.0%)
   check-pins PASS 2,541 signal pins equal doc/pin_order.rst
   check-ir-windows PASS worst 10 um window 1.50% ... (build/signoff/vsq/ir)
   check-ir-windows PASS worst 10 um window 1.75% ... (build/signoff/vsq_1ghz/ir)
   check-bank-power PASS least bank power 4.720 mW / 5.527 mW
   power-split PASS 164,171 instances classified, 6,833 hold cells traced; 56.52 mW / 66.15 mW, 8,331 um2

``make slack-compare`` on run 48 (flow tables from the equal working build
of 2fda372, sign-off tables from run 48's 1 GHz parasitics):

.. code-block:: text

   Mode   Corner Check   Ends Beyond Flow over Flow under   Mean  Largest gap, flow over sign-off
   func   SS     setup     94      0     -1.13     -38.81 -18.08  u_drain.head_line[375]$_DFFE_PP_/D
   func   FF     hold    8103      0      3.75     -16.79   0.09  g_bank[2].u_data_bank.u_macro/wdata_in[1]
   shift  FF     hold    5368   2665      7.09     -18.96   0.02  u_store_port.data[125]$_DFF_P_/D

The largest hold gap is 7.09 ps, below the 12 ps margin, and on every
compared setup endpoint the flow reads less slack than sign-off.

``signoff run signoff/vsq.toml --release`` and ``signoff run
signoff/vsq_1ghz.toml --release`` then ran on run 48's build beside the
locked limits, each with its own output folder, side by side at 7 threads,
and both ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS vsq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

Release 2.1 is therefore commit 2fda372, tagged v2.1.
