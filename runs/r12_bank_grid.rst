===================================
Run 12: denser M5 straps over banks
===================================

Run 11 left the drop peaking at the bank supply pins, 6 to 9 mV above the
cells around them. The banks' own grid was widened from M5 straps of 0.12 um
at a 2.0 um pitch to 0.312 um at a 1.0 um pitch (0.188 um apart, within the
layer's width table), so each bank's 19 M4 supply rails of each net meet twice
as many straps, each 2.6 times as wide.

The layout was rebuilt in a separate build folder (``make all
FLOW_DIR=build/flow_ir3``) and routed with no router marker. Only the power
and IR checks of the sign-off command were run on it (``signoff run ...
--only power,ir``, with the file paths pointed at that build folder). The
flow's own timing of the finished layout is given beside run 11's.

.. code-block:: text

   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.5697 % (at most 2.4), 16.2 mV at g_bank[0].u_data_bank.u_macro (69.844, 18.24)
         fail drop/VSS: 2.4824 % (at most 2.4), 15.6 mV at g_bank[3].u_data_bank.u_macro (86.206, 54.96)

The figures before and after are listed below.

=====================================  ===========  ===========
Figure                                 Run 11       Run 12
=====================================  ===========  ===========
IR drop, VDD                           3.00%        2.57%
IR drop, VSS                           2.95%        2.48%
Power at the virus load                86.8 mW      86.8 mW
Setup slack at SS (flow, finish)       +151.3 ps    +159.0 ps
Hold slack at FF (flow, finish)        +10.1 ps     +10.8 ps
Router markers                         0            0
=====================================  ===========  ===========

This was the third attempt at the drop limit (runs 10, 11 and 12), each on a
different cause, and the limit is still missed by 0.17 points. The rest of the
sign-off was not run on this layout. The load at the banks is 8.2 mW each,
of which 4.7 mW comes from the bank's typical Liberty view and 3.5 mW from
the specification's figure, which the sign-off command adds to it; with the
specification's 3.5 mW alone the bank load would be 43% of what was analysed.
