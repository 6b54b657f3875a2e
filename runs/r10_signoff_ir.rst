=======================================
Run 10: sign-off at RTL freeze, IR drop
=======================================

``make signoff`` rebuilt the block at commit 92838af (RTL frozen, outline
120.582 x 144.720 um) and ran the sign-off command. The gate-level failure of
run 08 is gone, so the virus workload ran on the final netlist and power and
IR drop were measured for the first time. The run was stopped after the IR
result, before the clock, constraint and goal checks had reported.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 7.6871 % (at most 2.4), 48.4 mV at g_bank[1].u_data_bank.u_macro (86.206, 18.24)
         fail drop/VSS: 5.2468 % (at most 2.4), 33.1 mV at g_bank[5].u_data_bank.u_macro (86.206, 89.52)

The worst VDD drop of each 20 um square, in mV, read from the run's voltage
file, is given below (north at the top, west on the left).

.. code-block:: text

    3.4  10.3  22.6  31.2  32.9  34.5  34.4
    3.5  10.0  21.1  34.8  39.0  34.3  34.0
    7.1  10.9  19.4  29.7  31.9  32.4  32.4
   10.3  12.5  14.8  18.3  24.8  28.4  28.4
   10.9  14.8  17.6  22.7  27.5  31.4  31.0
   10.3  14.1  22.4  31.3  34.9  37.1  36.7
    5.8  12.9  25.9  40.6  41.9  41.6  41.5
    6.0  14.8  28.8  43.1  48.4  43.6  43.3

Cause: the drop grows with the distance from the VDD bumps at (25, 25),
(75, 75) and (25, 125), and is small next to them, so the lateral spread in
M8 and M9 dominates, not the local grid. The east half, which holds the banks
and their 28 mW, was fed only from the west. The M8 and M9 straps were 1.6 um
wide at a 10.8 um pitch, 15% of each layer for each net, and the bumps at
x = 125 um, whose squares overhang the east edge, were left out.

Fix: M8 and M9 straps of 1.92 um at a 6.0 um pitch (32% of each layer for
each net, within the 2 um maximum width and 1 um wide-metal spacing of the
layers), and feed points also under the part of an overhanging bump that lies
over the block.
