=====================================
Run 11: sign-off with the wider M8/M9
=====================================

``make signoff`` rebuilt the block at commit a186b03 from a clean build folder
and ran the whole sign-off command. It took 4 minutes to GDS and 46 minutes of
sign-off, most of it in the timing audits of the three modes. The verdict line
was:

.. code-block:: text

   SIGNOFF FAIL vsq (not signed off): 27 passed; failed: ir, record;
   not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.9979 % (at most 2.4), 18.9 mV at g_bank[0].u_data_bank.u_macro (69.844, 18.24)
         fail drop/VSS: 2.9548 % (at most 2.4), 18.6 mV at g_bank[3].u_data_bank.u_macro (86.206, 54.96)
   ERROR record       0 of 1 items passed

The main figures of the run are listed below.

=====================================  ==============================
Figure                                 Run 11
=====================================  ==============================
Setup slack, func and mbist, SS / FF   +159.7 ps / +352.1 ps
Setup slack, shift, SS / FF            +1,609 ps / +1,775 ps
Hold slack, every mode, SS / FF        +24.0 ps / +9.8 ps
Clock skew and latency (sign-off)      40.8 ps, 256 ps at SS
Port skew                              11.6 ps
Power at the virus load                86.8 mW, 65.9 mW of it in banks
IR drop, VDD / VSS                     3.00% / 2.95% (limit 2.4%)
Cells placed, synthesized              63,572, 46,350
Cell area, utilization                 8,808.6 um2, 61.8%
Router and deck markers                0, 0 (63,371 stock markers)
Coverage, lines / branches             100% / 100%
Mutants, all / control                 96.7% / 100%
=====================================  ==============================

The drop of run 10 fell from 7.7% to 3.0%. It now peaks at the bank supply
pins (18.9 mV) while the cells around them read 9 to 13 mV, so the local
connection of each bank adds 6 to 9 mV. Each bank's M4 supply rails were
reached only by M5 straps of 0.12 um at a 2.0 um pitch.

Of the 65.9 mW in the banks, 28 mW is the specification's 3.5 mW for each
bank, which the sign-off command adds to what the bank's typical Liberty view
gives at the virus activity (4.7 mW a bank). The specification gives 3.5 mW a
bank for the IR analysis, so the load at the banks is about 2.3 times the
specification's. This stands open in signoff/pending.

The record check failed because runs/signoff.csv did not exist. The sign-off
target now passes --record, and runs the own checks even when the sign-off
command fails, which it did not do in this run. The own checks were run by
hand on the same layout afterwards (make check-scan, check-reset-x,
check-bist-netlist, check-vt, check-m7, check-ir-windows):

.. code-block:: text

   check-scan PASS 8 chains of 1280 to 1280 flops, 10312 bits compared, 0 mismatches, 0 unknown
   check-reset-x PASS 0 of 417 cycles with an unknown control output, 76 stores and 11 APB transfers accepted
   check-bist-netlist PASS clean run: mbist_done 1 after 773 cycles (limit 2048), mbist_fail 0, expected 0;
                      with +mbist_stuck=5:17:33:1: ... mbist_fail 1, expected 1
   check-vt PASS SLVT 0.5% of 63572 logic cells (limit 32%)
   check-m7 PASS 0 wire crossings of kept tracks ... 640 of 1884 tracks kept (34.0%)
   check-ir-windows FAIL worst 10 um window 3.00% of 0.63 V at virus power (limit 2.0%)
