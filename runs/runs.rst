====
Runs
====

1 Table of runs
===============

Each run that decided something is listed below, with its record beside this
file. Slack and hold figures come from the flow's own timing at the stage
reached, unless marked (s), which is the sign-off command's. WNS is setup at
SS, hold is the worst over SS and FF, overflow is in tracks over the cut
capacity after repair, DRC is the router's marker count, and cell area leaves
out macros, taps and fill. Hold cells are the cells that hold repair placed,
counted after the clock tree stage and in the final netlist.

===  =======  =================  ==========  ====  ==============  ====================  ========  ====  ===========
Run  Commit   Stage reached      WNS ps      TNS   Hold WNS ps     Hold cells CTS / end  Overflow  DRC   Area um2
===  =======  =================  ==========  ====  ==============  ====================  ========  ====  ===========
01   a2af1f7  detail_place       +85.0       0     not timed       not read              none      none  8,340 (s1)
02   f7c13ef  global_route       +128.8      0     +9.2            not read              failed    none  none
03   f7c13ef  detail_route       +170.1      0     +4.1            not read              22        0     none
04   f7c13ef  finish             +184.7 (s)  0     -119.3 (s) (2)  not read              22        0     8,603.9
05   dfb6cc5  finish             +116.7      0     +10.5           not read              not read  255   8,684.3
06   dfb6cc5  finish             +166.0 (s)  0     -9.0 (s) (2)    not read              180       0     8,660.4
07   38fb520  finish             +149.2      0     +10.3           not read              2,485     0     8,724.4
08   38fb520  sign-off           (s) passed  0     (s) passed      not read              180       0     8,724.9
09   996ff59  finish             +153.3      0     +9.9            not read              not read  0     8,739.6
10   92838af  sign-off           (s) passed  0     (s) passed      not read              not read  0     not read
11   a186b03  sign-off           +159.7 (s)  0     +9.8 (s)        not read              223       0     8,808.6 (s)
12   e79d33d  power, IR          +159.0      0     +10.8           not read              24        0     not read
13   62c3e75  sign-off           +169.1 (s)  0     +10.7 (s)       not read              not read  0     8,763.4 (s)
14   1a0a255  power, IR          +159.0      0     +10.8           not read              not read  0     8,763.4
15   7c8363f  sign-off           +174.5 (s)  0     +10.6 (s)       not read              18 (3)    0     8,708.7 (s)
16   a10c53a  ECO sign-off       +174.3 (s)  0     +10.6 (s)       not read              (4)       0     8,709.1 (s)
17   c8e9e90  ECO sign-off       +174.3 (s)  0     +10.6 (s)       not read              (4)       0     8,709.1 (s)
18   00868b4  ECO sign-off       failed (5)  none  none            not read              none      none  none
19   027c58c  sign-off (6)       +174.3 (s)  0     +10.6 (s)       not read              (4)       0     8,709.1 (s)
20   5004b68  power, IR (7)      +104.3 (s)  0     +12.0 (s)       not read              not read  0     8,863.8
21   fa69570  finish (7)         +79.3       0     +10.5           9,263 / 12,005        16        0     8,927.1
22   e61515e  power, IR (7)      +61.6       0     +10.3           8,804 / 11,335        46        0     8,884.6
23   0ac1fa9  power, IR (8)      +36.3       0     +10.2           8,419 / 11,690        208       0     8,898.1
24   0ac1fa9  global_route       failed      none  none            not read              666       none  none
25   27315cb  power, IR (8)      +87.9       0     +10.6           not read              94        0     9,019.3
26   0ac1fa9  power, IR (8)      +97.9       0     +10.3           not read              55        0     8,952.1
27   27ae546  sign-off (9)       +100.7 (s)  0     +10.3 (s)       8,846 / 12,904        94        0     9,019.4 (s)
28   27ae546  split (10)         +100.7 (s)  0     +10.3 (s)       8,846 / 12,904        94        0     9,019.4 (s)
29   e10fee2  slack, power (11)  +67.3 (s)   0     +12.7 (s)       3,299 / 6,143         179       0     8,359.4
30   e10fee2  slack, power       +104.5 (s)  0     +12.5 (s)       3,078 / 6,443         121       0     8,351.8
31   e10fee2  finish (12)        +68.5       0     +13.6           2,942 / 5,971         123       0     8,474.7
32   e10fee2  finish (13)        +20.1       0     +12.4           2,991 / 6,174         205       0     8,380.6
33   e10fee2  slack (13)         +69.8 (s)   0     +12.8 (s)       2,726 / 6,204         292       0     8,387.7
34   e10fee2  finish (14)        +50.9       0     +10.4           2,712 / 5,133         258       0     8,374.6
35   e10fee2  finish (14)        +50.0       0     +11.9           2,750 / 5,778         311       0     8,387.5
36   fcd273e  slack, power       +69.3 (s)   0     +13.1 (s)       2,726 / 6,178         292       0     8,386.0
37   2ba2b89  sign-off (15)      +69.3 (s)   0     +13.1 (s)       2,726 / 6,178         292       0     8,386.0 (s)
38   67e1561  finish (16)        +26.2       0     +12.3           2,861 / 6,946         56        0     8,423.4
39   67e1561  finish (16)        +43.4       0     +12.3           3,115 / 6,056         55        0     8,383.2
40   7d6cf03  sign-off (19)      +64.6 (s)   0     +13.0 (s)       2,725 / 6,197         62        0     8,448.5 (s)
41   238e7e5  sign-off (17)      +48.2       0     +10.9           2,725 / 6,197         62        0     8,448.7
42   1ba60e0  finish (18)        +48.2       0     +10.9           2,725 / 6,197         62        0     8,448.7
43   6258771  sign-off (19)      +84.7 (s)   0     +13.6 (s)       2,898 / 6,531         55        0     8,458.3 (s)
44   13299b0  detail_route (20)  +27.2       0     -3.6 (20)       not read              not read  none  8,446.2
45   13299b0  slack (20)         +79.0 (s)   0     +14.0 (s)       not read              not read  none  8,362.9
46   3a301c2  sign-off (21)      +50.5 (s)   0     +13.7 (s)       not read              not read  0     8,331.2 (s)
47   b42efbf  sign-off (21)      +49.5 (s)   0     +13.7 (s)       2,897 / 6,833         169       0     8,331.2 (s)
48   2fda372  sign-off (21)      +64.9 (s)   0     +13.7 (s)       2,897 / 6,833         169       0     8,331.0 (s)
49   eb9714b  sign-off (22)      +53.0       0     +11.6           3,014 / 6,574         262       0     8,450.8
50   9cf3dda  sign-off (23)      +53.0       0     +11.6           3,014 / 6,574         262       0     8,450.8
51   5fd219d  sign-off (24)      +74.4 (s)   0     +10.9 (s)       3,014 / 6,574         262       0     8,450.8 (s)
52   41c36af  sign-off (25)      +84.1 (s)   0     +8.3 (s)        3,146 / 6,928         63        0     8,474.9 (s)
53   2b7550c  sign-off (26)      +84.1 (s)   0     +8.3 (s)        3,146 / 6,928         63        0     8,474.9 (s)
54   dda33e1  sign-off (27)      +84.1 (s)   0     +8.3 (s)        3,146 / 6,928         63        0     8,474.9 (s)
55   d019869  sign-off (28)      +84.1 (s)   0     +8.3 (s)        3,146 / 6,928         63        0     8,474.9 (s)
56   cb271f3  sign-off (29)      +89.6 (s)   0     +13.8 (s)       3,050 / 6,942         28        0     8,439.7 (s)
57   5b187d0  sign-off (30)      +89.6 (s)   0     +13.8 (s)       3,050 / 6,942         28        0     8,439.7 (s)
58   9d480bb  sign-off (31)      +89.6 (s)   0     +13.8 (s)       3,050 / 6,942         28        0     8,439.7 (s)
===  =======  =================  ==========  ====  ==============  ====================  ========  ====  ===========

Notes to the table:

(s1) Synthesized cell area before the scan swap.

(2) The miss is in the scan shift mode. Functional and BIST hold met at both
corners (+10.6 ps and +9.2 ps at FF).

(3) Gcell edges over the capacity reduced for detailed routing, one track
each. None is short of tracks against the full capacity. The earlier
figures in this column are the overflow before the router's last passes.

(4) The ECO routes 12 nets globally in the released database. Its global
router stored no new congestion markers.

(5) The ECO's configuration had no design description in a clean build.

(6) Release 1.0 and ECO 1 from one clean build. The row gives ECO 1's
figures. Release 1.0's equal those of run 15.

(7) The 1 GHz grade. From run 20 on, WNS and hold are those of the 1 GHz
constraints, and power and IR come from ``signoff/vsq_1ghz.toml --only
power,ir`` on the run's own output folder.

(8) Trials of the M6 straps over the banks, in working copies of the commit
named with only the strap pitch changed: 2.16 um (runs 23 and 24, at 6 and 8
threads), 3.24 um (run 25, at 8 threads, which commit 27315cb holds) and
2.70 um (run 26). Run 25 also built 4.32 um at 6 threads (overflow 40, WNS
+93.9 ps). Their records are in ``r23_bank_grid.rst``.

(9) Both grades from one clean build. The row gives the 1 GHz figures. At
850 MHz setup at SS is +219.7 ps and hold +10.3 ps. The overflow is that of
global routing over the reduced capacity, with no edge short of the full
capacity.

Runs 16 and 17 judge ECO 1 (``signoff/vsq_eco1.toml``) on the layout of
release 1.0. Run 16 ran on the working folder just before commit a10c53a,
run 17 on the build of commits a10c53a and c8e9e90.

2 Records
=========

The records below give the cause, the report lines and the fix of each run.

=====  ==============================  ============================================
Run    Record                          Decision
=====  ==============================  ============================================
01     ``r01_entries48_place.rst``     48 entries place with +85 ps at SS
02     ``r02_pin_access.rst``          banks on M4 tracks, pins clear of straps
03     ``r03_congestion.rst``          10% capacity cut on M5 to M7
04     ``r04_first_route.rst``         APB tree balanced, bare ports buffered
05     ``r05_clock_trunk_rule.rst``    trunks at minimum width, double spacing
06     ``r06_shift_and_ports.rst``     shift hold ECO on the routed database
07     ``r07_bank_capacity.rst``       full capacity over banks taken back
08     ``r08_signoff.rst``             scan outputs gated by scan_en
10     ``r10_signoff_ir.rst``          wider M8 and M9, overhanging bumps fed
11     ``r11_signoff.rst``             27 checks pass, IR drop at the banks open
12     ``r12_bank_grid.rst``           denser M5 straps over the banks
13     ``r13_signoff.rst``             27 checks pass, IR drop open, figures recorded
14     ``r14_bank_power.rst``          banks at their own power, drop 1.62%, east VSS bump
15     ``r15_release.rst``             SIGNOFF PASS, release 1.0
16     ``r16_eco1_first.rst``          ECO 1 bench from the copy, 12 sign-off runs
17     ``r17_eco1.rst``                ECO 1: 4 gates, 14 nets, 30 checks pass
18     ``r18_missing_copy.rst``        clean ECO build makes the patched copy
19     ``r19_release.rst``             SIGNOFF PASS for 1.0 and ECO 1, release 1.1
20     ``r20_first_1ghz.rst``          1 GHz places at +59 ps, counters and replay
21     ``r21_rtl_fixes.rst``           counters and replay fixed in the RTL
22     ``r22_pins.rst``                pins frozen at release 1.1
23     ``r23_bank_grid.rst``           M6 straps over the banks every 3.24 um
27     ``r27_release.rst``             SIGNOFF PASS at both grades, release 2.0
28     ``r28_split_2_0.rst``           hold cells and gated clock branches carry the waste
29     ``r29_first_2_1.rst``           delay cells, constraints after wires, scan order
30     ``r30_clock_tree.rst``          leaf slew aim 55 ps; per-column gates rejected
32     ``r32_ports_margins.rst``       port buffers at the pins, setup margin 50 ps
36     ``r36_corner_sessions.rst``     ECO stages one corner a session, gap 8.4 ps
37     ``r37_crossings.rst``           lockup latch not fed by a first stage, slew stage
38     ``r38_area_margins.rst``        area goal missed at three setup margins
40     ``r40_release.rst``             clock pin slew fixed by a buffer
43     ``r40_release.rst``             hold margin 12 ps; release runs fail on the area goal
44     ``r44_output_buffers.rst``      buffers only at outputs that logic drives
46     ``r44_output_buffers.rst``      clock split buffer SLVT, for the skew
47     ``r44_output_buffers.rst``      delay cells before short setup endpoints made smaller
48     ``r44_output_buffers.rst``      SIGNOFF PASS at both grades, release 2.1
49     ``r49_eco2_bench.rst``          spare tie nets named as their cells, ECO 2 bench both ways
50     ``r49_eco2_bench.rst``          first clean build of base and ECO 2, views of 2.1
51     ``r51_release.rst``             SIGNOFF PASS for the base and ECO 2 at both grades, release 2.2
52     ``r53_mends.rst``               first layout of the mended RTL, worst path at the read slot flop
53     ``r53_mends.rst``               SIGNOFF PASS at both grades, starting utilization 0.48525 missed
54     ``r53_mends.rst``               same layout after a restart, run 53 repeats exactly
55     ``r53_mends.rst``               SIGNOFF PASS at both grades, utilization item missed, release 2.3
56     ``r56_release.rst``             synthesis at high effort, utilization 0.48472, views of 2.3 fail rebuilt
57     ``r56_release.rst``             SIGNOFF PASS at both grades, every own check passes, release 2.4
58     ``r58_reset_tests.rst``         capture reset run and power-up starts, faults 5 of 5, same layout as 57
=====  ==============================  ============================================

3 Pictures and reports
======================

``vsq_units.png`` and its small copy ``vsq_units_small.png`` show the routed
block of run 57 (release 2.4) with its cells coloured by unit, the spare
groups in black and the banks outlined (``flow/picture_units.py``, ``make
picture-units``). ``vsq_drop.png`` is the static drop map of each rail at
the 1 GHz virus load of run 57, and ``vsq_drop_850mhz.png`` that at the
850 MHz virus load of the same layout,
with the feed points and the worst point marked (``scripts/drop_map.py``,
``make drop-map``). ``vsq_drop_r27.png`` and ``vsq_drop_r27_850mhz.png`` are
the maps of release 2.0, drawn again from run 27's drop so that they name
their run. ``vsq_drop_r20.png`` is the map of the first 1 GHz layout before
the bank straps, and ``vsq_drop_r15.png`` that of release 1.0; these two
still print the folder that they were read from.
``vsq_placed.png`` shows the placed block at commit 62c3e75 and
``vsq_final.png`` the finished block of run 11, with cells, banks and pins
only (``flow/picture.tcl``, ``make picture``).

``r15_paths.txt`` holds the worst setup paths of each mode at SS and the worst
hold paths at FF of run 15, cut out of the sign-off reports by
``scripts/timing_excerpt.py``.

``r27_paths.txt`` holds the same excerpt for both grades of run 27.

``r43_paths.txt``, ``r48_paths.txt``, ``r53_paths.txt`` and
``r57_paths.txt`` hold the same excerpt for the 1 GHz grade of run 43, run
48 (release 2.1), run 53 (release 2.3) and run 57 (release 2.4).

``signoff.csv`` holds the main figures of the last ``make signoff`` of each
configuration. It is written by the sign-off command with ``--record`` and is
not edited by hand.

(10) No layout: the split of run 27's layout by class, with hold cells
traced by source and endpoint and the clock tree by branch
(``r28_split_2_0.rst``).

(11) Runs 29 to 36 are layouts of release 2.1 at 8 threads, signed off with
``signoff/vsq_1ghz.toml --only slack`` or ``--only slack,power`` on their own
output folders; the row gives the 1 GHz figures. Run 29 is commit e10fee2
with the clock tree's slew aim left out. Records: ``r29_first_2_1.rst``,
``r30_clock_tree.rst``, ``r32_ports_margins.rst``,
``r36_corner_sessions.rst``.

(12) A working copy with a clock gate for each column's mask bits, not taken
(``r30_clock_tree.rst``).

(13) Working copies of e10fee2 with the port buffers placed before the
repair, run 33 also with the 50 ps setup margin; both are in commit fcd273e.

(14) Run 33 with a hold margin of 4 ps (run 34) and 6 ps (run 35).

(15) Stopped after crossings and electrical failed (``r37_crossings.rst``).

(16) Working copies of 67e1561 with a setup margin of 35 ps (run 38) and of
40 ps with a hold margin of 9 ps (run 39) (``r38_area_margins.rst``).

(17) Cut off by the machine's shutdown before the last checks and the
verdicts; every check that had ended had passed (``r40_release.rst``).
The figures are the flow's.

(18) The repeat of run 41 in a fresh clone, stopped early in sign-off once
the layout with the 12 ps hold margin was chosen. Its flow gave the figures
of run 41.

(19) Both grades from one clean build, as in (9). The row gives the 1 GHz
figures. At 850 MHz setup at SS is +152.6 ps in run 40 and +172.7 ps in run
43, and hold is that of the row.

(20) Working copies of 13299b0 (``r44_output_buffers.rst``): run 44 with
``set_opt_config -spend_slack 1``, whose setup is the flow's after detailed
routing and whose hold is the flow's at FF after the last ECO stage; run 45 with no buffer at any output, judged by sign-off's
slack and electrical items alone, which failed on ten outputs behind gates.

(21) Both grades from one clean build, as in (9). The row gives the 1 GHz
figures. Run 46 signed off both grades, but its own clock skew check failed
(82.3 ps at SS), and its later checks were cut off by the machine's
shutdown. Run 47 passed every locked limit and own check and missed the
1 GHz setup goal by 0.5 ps. Run 48 signed off both grades with every own
check passing. At 850 MHz setup at SS is +138.5 ps in run 46, +137.5 ps in
run 47 and +152.9 ps in run 48.

(22) A working build of eb9714b, the first base layout with spare cells, in
the main tree. Sign-off of both grades was stopped after the mutants,
with ``parasitics`` and ``gatesim`` failed on the tie nets' names and
``rebuilt`` on the views of release 2.1 (``r49_eco2_bench.rst``). The
figures are the flow's.

(23) ``make signoff`` in a fresh clone, stopped in the base's sign-off once
``rebuilt`` had failed on the views of release 2.1. The figures are the
flow's; its views are commit 5fd219d.

(24) The base and ECO 2 from one clean build, each at both grades. The row
gives the base's 1 GHz figures. At 850 MHz setup at SS is +195.8 ps. ECO 2
has the same cells and area, and the ECO's own figures are in
``r51_release.rst``.

(25) The first layout of the mended RTL of release 2.3, ``make all views``
in a fresh clone, then sign-off of both grades on its own output folders
with the views and recorded figures of release 2.2 committed, so
``rebuilt`` and ``record`` failed as expected (``r53_mends.rst``). The row
gives the 1 GHz figures. At 850 MHz setup at SS is +192.0 ps.

(26) ``make signoff`` in a fresh clone beside the locked limits. Both grades
passed and every own check but ``check-layout``, which failed on the
starting utilization of 48.5% (``r53_mends.rst``). The row gives the 1 GHz
figures.

(27) Run 53 again after the machine's restart, with no locked limits beside
the clone. Same layout and figures as run 53.

(28) ``make signoff`` in a fresh clone beside the locked limits, then
``signoff run --release`` of both grades on its build. The row gives the
1 GHz figures. At 850 MHz setup at SS is +192.0 ps. The layout check
printed its utilization item as a listed miss, which 2c7d2a9 made a
failure unless ``signoff/pending`` holds its row; release 2.3 is not signed
off (``r56_release.rst``).

(29) The RTL of release 2.3 synthesized at high effort, ``make signoff`` in
a fresh clone beside the locked limits with the views of release 2.3
committed, so ``rebuilt`` failed at both grades and nothing else did
(``r56_release.rst``). The row gives the 1 GHz figures. At 850 MHz setup at
SS is +177.6 ps.

(30) ``make signoff`` at the commit with run 56's views, in a fresh clone
beside the locked limits, then ``signoff run --release`` of both grades on
its build. The row gives the 1 GHz figures. At 850 MHz setup at SS is
+177.6 ps. Same layout and figures as run 56.

(31) ``make signoff`` in a fresh clone beside the locked limits, with the
capture reset run, the power-up starts and the planted lost address write
reset. The row gives the 1 GHz figures. At 850 MHz setup at SS is
+177.6 ps. Same layout and figures as run 57.
