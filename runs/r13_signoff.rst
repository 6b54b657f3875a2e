=====================================
Run 13: sign-off with the bank straps
=====================================

``make signoff`` rebuilt the block at commit 62c3e75 from a clean build folder,
ran the whole sign-off command with ``--record`` and then every own check. The
sign-off command took 45 minutes.

.. code-block:: text

   SIGNOFF FAIL vsq (not signed off): 27 passed; failed: record; open: ir;
   not applicable: frozen, antenna, rebuilt, levels, faults
   fail drop/VDD: 2.5697 % (at most 2.4), 16.2 mV at g_bank[0].u_data_bank.u_macro (69.844, 18.24)
   fail drop/VSS: 2.4824 % (at most 2.4), 15.6 mV at g_bank[3].u_data_bank.u_macro (86.206, 54.96)
   fail pending/*: nothing fails under the pending row vsq:record: remove the row

The record check failed only on its stale pending row, since the run wrote
``runs/signoff.csv`` itself. The row is removed. The drop equals run 12's, as
the layout is the same.

The figures of run 11 and run 13 are compared below.

=====================================  ===============  ===============
Figure                                 Run 11           Run 13
=====================================  ===============  ===============
Setup slack, func and mbist, SS / FF   +159.7 / +352.1  +169.1 / +333.9
Setup slack, shift, SS / FF            +1,609 / +1,775  +1,607 / +1,769
Hold slack, every mode, SS / FF        +24.0 / +9.8     +31.0 / +10.7
Clock skew (sign-off / own, SS)        40.8 / 30.9 ps   56.8 / 31.9 ps
IR drop, VDD / VSS                     3.00% / 2.95%    2.57% / 2.48%
Power at the virus load                86.8 mW          86.8 mW
Cells placed, cell area                63,572, 8,809    62,833, 8,763
Router and deck markers                0, 0             0, 0
=====================================  ===============  ===============

The own checks printed:

.. code-block:: text

   skew limit 80.0 ps: pass          (slow 31.9 ps, fast 24.6 ps, 16 bank clock pins)
   check-scan PASS 8 chains of 1280 to 1280 flops, 10312 bits compared, 0 mismatches, 0 unknown
   check-reset-x PASS 0 of 417 cycles with an unknown control output
   check-bist-netlist PASS clean run: mbist_done 1 after 773 cycles, mbist_fail 0; with the stuck bit, mbist_fail 1
   check-vt PASS SLVT 0.4% of 62833 logic cells (limit 32%)
   check-m7 PASS 0 wire crossings of kept tracks, 640 of 1884 tracks kept (34.0%)
   check-layout passed every item at detailed placement
   check-ir-windows FAIL worst 10 um window 2.57% of 0.63 V at virus power (limit 2.0%)

The virus window spans the whole workload, including the cycles before the
testbench sets ``CTRL.GATE_OPEN``, so its power is slightly below that of
the virus alone. In the activity of run 10 every one of the 48 entry clock
gates passed 97.5% of the clock edges over that window.
