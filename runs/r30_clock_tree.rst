==============================
Runs 30 and 31: the clock tree
==============================

The branch table of run 28 shows where the clock power goes. The ungated
tree serves 4,909 sinks with 290 cells and 8.3 mm of wire for 2.39 mW at
850 MHz; the 48 entry gates serve 5,280 sinks with 739 cells and 46.2 mm
for 6.09 mW, 2.5 times the power per sink, because each entry's 110
registers spread over most of the die. The tree builder's log names what
bounds the leaves:

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew
   of 32.6 ps at the registers (the libraries' pace and -load_ratio; -max_slew
   sets another) and drive 64 pin(s) at most (the most that a leaf drives).

Slew aim
--------

The tree was built again on the placement of run 29 with several aims, and
its power estimated by the router at 1 GHz with the timer's default activity
(clock gates open). Sign-off holds the clock pin slew to 60 ps at typical.

=====================  =========  ==========  ===========  ==========  ============
Slew aim at SS         Buffers    Wire um     Latency ps   Clock mW    Registers mW
=====================  =========  ==========  ===========  ==========  ============
32.6 ps (stock)        947        50,950      247 to 273   8.50        20.4
45 ps                  933        50,296      227 to 256   7.73        20.4
50 ps                  856        48,947      227 to 262   7.35        20.5
55 ps                  667        48,228      223 to 259   7.08        20.5
60 ps                  681        47,392      227 to 262   6.73        20.6
=====================  =========  ==========  ===========  ==========  ============

A sink clustering of 40 pins and 60 um changed nothing (8.38 mW). The flow
now aims at 55 ps, 5 ps below sign-off's limit at typical, where a slow pin
would still pass. Run 30 is the full layout at commit e10fee2:

.. code-block:: text

   vsq_1ghz: power_mw=65.935 setup_slack_ns=0.10451 hold_slack_ns=0.012548
   vsq:      power_mw=56.352 setup_slack_ns=0.23372 hold_slack_ns=0.012548

==========================  =================  =================
Class at 1 GHz              Run 29             Run 30
==========================  =================  =================
Clock tree                  9.678 mW, 1,010    8.157 mW, 729
Clock wire                  53.2 mm            50.7 mm
Registers                   11.680 mW          11.820 mW
Hold cells                  0.685 mW, 6,143    0.680 mW, 6,443
Total                       67.20 mW           65.94 mW
Cell area                   8,359.4 um2        8,351.8 um2
==========================  =================  =================

The lower insertion delay also took derate pessimism off the long LK1 path
into ``stage_forward``, whose launch register lay 40 ps behind its capture
register at SS in run 29.

A clock gate for each column's mask bits
----------------------------------------

Run 31 tried the other way to shorten the gated branches: in a working copy
of the RTL each entry kept its gate for the 46 address bits and had one gate
for the 8 mask bits of each column, with the same enable, so that each gate
sits by its own registers. The clock wire fell from 48.2 mm to 27.8 mm and
the skew to 19.8 ps, but the tree builder put a leaf buffer under almost
every one of the 432 gates (960 tree buffers, 901 of them leaves), and the
router's estimate of the clock power rose from 7.28 mW to 8.14 mW. The cell
area rose by 123 um2 to 8,474.7 um2, above the 8,400 um2 goal. The change
was not taken, and the RTL is that of release 2.0.
