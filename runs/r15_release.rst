=====================================
Run 15: sign-off of release 1.0
=====================================

``make signoff`` was run at commit 7c8363f in a fresh clone with an empty
build folder. It rebuilt the block from the RTL to GDS and views, wrote the
bump feed points, ran the whole sign-off command with ``--record`` and then
every own check. The flow took 7 minutes and the sign-off command 49.

.. code-block:: text

   SIGNOFF PASS vsq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clone had no locked limits beside it, so the lock check had nothing to
compare. The record check wrote ``runs/signoff.csv`` and compared nothing.
``signoff run signoff/vsq.toml --release`` was then run on the same build,
beside the locked limits (see the end of this record).

1 Changes since run 13
======================

- The locked limits count each bank at its own Liberty power, and hold the
  outline as a die area goal (run 14).
- The power window opens when ``CTRL.GATE_OPEN`` has reached the core domain
  (``virus_from_ns`` = 269 ns) and spans 3,000 core cycles.
- The queue control orders commit and flush pointers against the head after
  the sampling edge's drain and flags every pointer behind it (58 more
  cells at synthesis). The RTL assertions wait for a real reset.
- A narrower VSS and VDD pair of M9 straps feeds the east VSS bump.
- The abstract carries the M8 and M9 straps as supply pins, and the views are
  kept in ``views/`` and compared as rebuilt views.

2 Timing
========

Every mode was timed at SS, TT and FF with extracted parasitics and 5% OCV.
The worst slacks are given in the following table. No endpoint fails, so the
total negative slack is 0 in every mode and corner. The sign-off command
timed 67,039 endpoints, 364 of them under an exception.

=======  ===========  ===========  ===========  ===========
Mode     Setup SS     Setup FF     Hold SS      Hold FF
=======  ===========  ===========  ===========  ===========
func     +174.5 ps    +361.0 ps    +29.0 ps     +10.6 ps
mbist    +174.5 ps    +361.0 ps    +29.0 ps     +10.6 ps
shift    +1,608.8 ps  +1,778.6 ps  +28.2 ps     +10.6 ps
=======  ===========  ===========  ===========  ===========

The worst three setup paths of each mode at SS and the worst three hold paths
at FF are cut out of the reports in ``r15_paths.txt`` (written by
``scripts/timing_excerpt.py``). In func and mbist the setup limit is the
32-bit event counters of the APB registers (``LOOKUPS``, ``GUARD``), whose
increment runs through 24 cells, and the replay reduction of the lookup over
the 48 entry hit bits. In shift the limit is the reset pins' paths to the
readies, which have 60% of a 10 ns period. At FF the hold limit is the scan
path between neighbouring flops of the merge and store port and the
``l1_data`` inputs, each held to the 10 ps hold margin of the flow.

The clock figures are given below.

=====================================  =================  =================
Figure                                 SS                 FF
=====================================  =================  =================
Mean clock arrival at the registers    243.6 ps           146.6 ps
Skew, all core sinks with bank pins    26.8 ps            22.2 ps
Port register skew from the mean       12.5 ps            12.8 ps
=====================================  =================  =================

The skew comes from ``make check-skew``. The sign-off command's own skew
figure, over every clock pin of the trees, is 51.6 ps, and its clock slew
30 ps at TT (limit 60 ps).

3 Power and drop at the virus load
==================================

The virus run gives the activity of 100% of the pins over 3,528 ns. The power
is given by kind in the following table. The banks have only a typical
Liberty view, so the figures are estimates.

=====================================  ===========
Power at SS, virus window              mW
=====================================  ===========
Total                                  58.52
Internal                               50.86
Switching                              5.83
Leakage                                1.83
Of it in the clock network             7.83
Of it in sequential cells              10.06
Of it in combinational cells           2.73
Of it in the eight banks               37.89
=====================================  ===========

The drop per rail and the worst 10 um window are given in the following
table. The map is ``vsq_drop_r15.png`` (``make drop-map``).

=====================================  ==========================================
Figure                                 Run 15
=====================================  ==========================================
Drop, VDD                              1.64%, 10.3 mV at bank 1 (86.2 um, 18.2 um)
Drop, VSS                              1.30%, 8.19 mV at a clock buffer (80.0 um, 61.0 um)
Worst 10 um window                     1.64% (VDD, window at 81 um, 12 um)
Least bank power                       4.734 mW (at least 3.5 mW)
=====================================  ==========================================

With the east VSS bump fed, the VSS drop fell from 1.62% (run 14) to 1.30%,
and its peak moved from the east edge to the bank columns. The VDD drop rose
from 1.58% to 1.64%, because the east VDD straps under the two east VDD
bumps are now 0.98 um wide instead of 1.92 um.

4 Layout
========

The router's checker found no marker. The sign-off DRC deck ran on 39 of the
die's 195 windows, which it draws at random, and found no marker beyond the
63,759 of the 15 rules that stock blocks break too. LVS traced the GDS's metal
to the cells' pins, since the kit has no LVS deck. The block has 62,558
placed cells, 8,708.7 um2 of them, at 61.3% utilization with the banks.

Global routing after repair ended with 18 gcell edges over the capacity that
the flow reduces for detailed routing (25% on M2 to M4 and 10% on M5 to M7),
by one track each. Against the full capacity no gcell edge is short. Run 13's
figure of about 220 tracks was the overflow before the router's last passes,
not after them.

5 Own checks
============

.. code-block:: text

   skew limit 80.0 ps: pass          (slow 26.8 ps, fast 22.2 ps, 16 bank clock pins)
   check-scan PASS 8 chains of 1280 to 1280 flops, 10312 bits compared, 0 mismatches, 0 unknown
   check-reset-x PASS 0 of 417 cycles with an unknown control output, 76 stores and 11 APB transfers accepted
   check-bist-netlist PASS clean run: mbist_done 1 after 773 cycles (limit 2048), mbist_fail 0; with +mbist_stuck=5:17:33:1: mbist_fail 1
   check-vt PASS SLVT 0.3% of 62558 logic cells (limit 32%)
   check-m7 PASS 0 wire crossings of kept tracks, 640 of 1884 tracks kept (34.0%)
   check-ir-windows PASS worst 10 um window 1.64% of 0.63 V at virus power (limit 2.0%)
   check-bank-power PASS least bank power 4.734 mW, at least 3.5 mW at each of 8 banks
   check-layout: failures 0

6 Before and after
==================

=====================================  ===============  ===============
Figure                                 Run 13           Run 15
=====================================  ===============  ===============
Setup slack, func and mbist, SS / FF   +169.1 / +333.9  +174.5 / +361.0
Setup slack, shift, SS / FF            +1,607 / +1,769  +1,609 / +1,779
Hold slack, every mode, SS / FF        +31.0 / +10.7    +28.2 / +10.6
Clock skew (sign-off / own, SS)        56.8 / 31.9 ps   51.6 / 26.8 ps
IR drop, VDD / VSS                     2.57% / 2.48%    1.64% / 1.30%
Power at the virus load                86.8 mW          58.5 mW
Cells synthesized, placed              46,350, 62,833   46,408, 62,558
Router and deck markers                0, 0             0, 0
=====================================  ===============  ===============

7 Release run
=============

``signoff run signoff/vsq.toml --release -j 8`` ran on the build of run 15
in the same clone, with the locked limits beside it and the figures of run 15
in ``runs/signoff.csv``. It took 39 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 7 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing was open, so this is release 1.0 at commit 7c8363f.
