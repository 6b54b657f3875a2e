=====================================
Run 19: sign-off of release 1.1
=====================================

``make signoff`` was run at commit 027c58c in a fresh clone with an empty
build folder and the locked limits beside it. It rebuilt release 1.0 from the
RTL to GDS and views, then ECO 1 on its routed database with the ECO's views,
wrote the bump feed points, and ran the sign-off command with ``--record`` on
``signoff/vsq.toml`` and ``signoff/vsq_eco1.toml`` side by side (7 threads
each, a minute apart). It then ran the equivalence step and every own check
on release 1.0's final netlist, and again on ECO 1's. The build took 10
minutes, the two sign-off runs 60 and 52 minutes, and the checks 16.

.. code-block:: text

   SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS vsq_eco1: 30 passed; not applicable: antenna, levels, faults, record

The record check wrote the figures of both configurations into
``runs/signoff.csv`` and compared nothing.

1 Release 1.0 rebuilt
=====================

The RTL, bench, constraints and layout scripts of release 1.0 are unchanged
since run 15. The make files gained the ECO's rules, and the sign-off
settings now stand in a file that both configurations include. Its figures came out equal to those of run 15: setup +174.5 ps at SS
and +361.0 ps at FF in func and mbist, +1,608.8 ps in shift, hold +10.6 ps at
FF and +28.2 ps at SS, 58.52 mW at the virus load, drop 1.64% on VDD and
1.30% on VSS, 62,558 placed cells.

2 ECO 1
=======

The ECO stage put the same four gates in the same places as in run 17, and
the ECO's DEF, abstract and timing models came out equal to those of run 17.
The frozen check and the ECO's goals read:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14

Every figure of the ECO equals that of run 17. The timing, power and drop
against release 1.0 are given in the following table.

====================================  ======================  ======================
Figure                                1.0 (run 19)            ECO 1 (run 19)
====================================  ======================  ======================
Setup slack, func and mbist, SS / FF  +174.5 / +361.0 ps      +174.3 / +361.0 ps
Setup slack, shift, SS / FF           +1,608.8 / +1,778.6 ps  +1,605.0 / +1,776.3 ps
Hold slack, every mode, SS / FF       +28.2 / +10.6 ps        +27.5 / +10.6 ps
Clock skew, sign-off / own at SS      51.6 / 26.8 ps          51.6 / 26.8 ps
Port register skew, clk at TT         12.8 ps                 12.8 ps
Power at the virus load               58.52 mW                57.97 mW
Of it in the banks                    37.89 mW                37.76 mW
IR drop, VDD / VSS                    1.64% / 1.30%           1.63% / 1.29%
Worst 10 um window                    1.64%                   1.63%
Least bank power                      4.734 mW                4.719 mW
Placed cells, cell area               62,558, 8,708.7 um2     62,562, 8,709.1 um2
Router and deck markers               0, 0                    0, 0
Mutants, coverage                     29 of 30, 100%          29 of 30, 100%
====================================  ======================  ======================

Shift setup fell by 3.8 ps because the APB reset net that the gate of bit 4
joins lies on its limiting path, and hold at SS by 0.7 ps (run 17 gives the
cause). Power and drop fell because the virus run keeps ``STARVE`` at its new
reset value, so its guard drains a store every 33 edges instead of 17.

3 Own checks
============

Every own check passed on both final netlists. Release 1.0 first, then
ECO 1:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   skew limit 80.0 ps: pass
   check-layout: failures 0
   check-scan PASS 8 chains of 1280 to 1280 flops, 10312 bits compared, 0 mismatches, 0 unknown (build/flow/vsq/final.v)
   check-reset-x PASS 0 of 417 cycles with an unknown control output, 76 stores and 11 APB transfers accepted
   check-bist-netlist PASS clean run: mbist_done 1 after 773 cycles (limit 2048), mbist_fail 0; with +mbist_stuck=5:17:33:1: mbist_fail 1
   check-vt PASS SLVT 0.3% of 62558 logic cells (limit 32%)
   check-m7 PASS 0 wire crossings of kept tracks, 640 of 1884 tracks kept (34.0%)
   check-ir-windows PASS worst 10 um window 1.64% of 0.63 V at virus power (limit 2.0%)
   check-bank-power PASS least bank power 4.734 mW, at least 3.5 mW at each of 8 banks

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   skew limit 80.0 ps: pass
   check-layout: failures 0
   check-scan PASS 8 chains of 1280 to 1280 flops, 10312 bits compared, 0 mismatches, 0 unknown (build/eco1/vsq/final.v)
   check-reset-x PASS 0 of 417 cycles with an unknown control output, 76 stores and 11 APB transfers accepted
   check-bist-netlist PASS clean run: mbist_done 1 after 773 cycles (limit 2048), mbist_fail 0; with +mbist_stuck=5:17:33:1: mbist_fail 1
   check-vt PASS SLVT 0.3% of 62562 logic cells (limit 32%)
   check-m7 PASS 0 wire crossings of kept tracks, 640 of 1884 tracks kept (34.0%)
   check-ir-windows PASS worst 10 um window 1.63% of 0.63 V at virus power (limit 2.0%)
   check-bank-power PASS least bank power 4.719 mW, at least 3.5 mW at each of 8 banks

The ECO's scan check traced its chains against the chain report of release
1.0. ``make signoff`` ended with exit status 0 after 4,949 s.

4 Release runs
==============

``signoff run signoff/vsq.toml --release -j 6`` and ``signoff run
signoff/vsq_eco1.toml --release -j 6`` then ran side by side on the build of
run 19 in the same clone, each with its own ``--out`` folder, beside the
locked limits and with the figures of run 19 in ``runs/signoff.csv``. They
took 78 and 76 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS vsq_eco1: 31 passed; not applicable: antenna, levels, faults

Nothing was open in either, so this is release 1.1 at commit 027c58c, with
release 1.0 rebuilt and passing beside it.
