=======================================
Run 36: ECO stages one corner a session
=======================================

Run 36 is commit fcd273e (flow), built from synthesis at 8 threads. The ECO
stages on the routed database now load one corner each, as sign-off does:
``eco`` repairs setup and hold at SS with the functional constraints,
``eco_fast`` repairs hold at FF with them, and ``eco_shift`` and
``eco_shift_fast`` do the same with the shift constraints. Each reads the
constraints after extraction, so the reference register of the port budgets
is the one nearest the mean arrival at its own corner.

.. code-block:: text

   stage eco vsq_1ghz_layout slow         wns slow 50.8   hold slow 28.6
   stage eco vsq_1ghz_layout fast         wns fast 247.5  hold fast 12.8
   stage eco vsq_shift slow               hold slow 31.3
   stage eco vsq_shift fast               hold fast 13.3
   stage finish  cells 59808 (SLVT 1.8%), 8386.0 um2

``signoff/vsq_1ghz.toml --only slack,power`` on the layout:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=66.211 period_ns=1 setup_slack_ns=0.06926 hold_slack_ns=0.013078

Flow against sign-off
---------------------

``make flow-endpoints`` now times one corner a session too, as the ECO stages
do. ``make slack-compare`` on run 36:

.. code-block:: text

   Mode   Corner Check   Ends Beyond Flow over Flow under   Mean  Largest gap, flow over sign-off
   func   SS     setup     82      1     -2.32     -35.88 -18.09  u_drain.head_line[375]$_DFFE_PP_/D
   func   FF     hold    8050      0      4.79     -15.78   0.24  u_store_port.data[138]$_DFF_P_/D
   mbist  SS     setup     82      1     -2.32     -34.86 -18.15  u_drain.head_line[375]$_DFFE_PP_/D
   mbist  FF     hold    8050      0      4.79     -15.78   0.24  u_store_port.data[138]$_DFF_P_/D
   shift  SS     hold       1      0      2.47       2.47   2.47  u_merge.l1_data_q[272]$_DFF_P_/D
   shift  FF     hold    5422   2640      8.42     -18.36   0.40  u_store_port.data[194]$_DFF_P_/D

   Mode   Corner Check  Session Sign-off    Gap
   func   SS     hold     32.56    32.56  -0.00
   func   FF     hold     13.08    13.08   0.00
   shift  SS     hold     29.50    30.66  -1.16
   shift  FF     hold     11.69    13.08  -1.39

   Largest hold gap with the flow optimistic: 8.42 ps (shift, FF, u_store_port.data[194]$_DFF_P_/D)

No endpoint lies within 30 ps of the hold bound at SS but these, no setup
endpoint of shift or of FF within 120 ps, and the flow reads setup at SS 2 ps
or more below sign-off on every compared endpoint. The 2,640 shift hold
endpoints counted as beyond are 2,609 scan inputs and 31 data pins that the
flow reads 15 to 30 ps from the bound and sign-off over 60 ps, the flow
being the pessimistic one; none lies the other way.

The largest hold gap against run 33 fell from 10.8 ps to 8.4 ps, and the
functional one at FF from 5.4 ps to 4.8 ps. What remains lies on the store
data registers of the ports, with the flow's own extraction and timer against
sign-off's. The flow's hold margin stays 10 ps, above the largest gap of the
run that the release repeats.

The split at 1 GHz against run 30:

==========================  =================  =================
Class at 1 GHz              Run 30             Run 36
==========================  =================  =================
Clock tree                  8.157 mW, 729      8.205 mW, 706
Hold cells                  0.680 mW, 6,443    0.605 mW, 6,178
Timing repair buffers       0.356 mW, 4,664    0.689 mW, 5,928
Total                       65.94 mW           66.21 mW
Cell area                   8,351.8 um2        8,386.0 um2
Setup at SS (sign-off)      +104.5 ps          +69.3 ps
==========================  =================  =================

The port buffers placed ahead of the repair and the 50 ps setup margin cost
0.33 mW and 34 um2 of repair buffers against run 30, which met its setup by
the chance of where the repair stopped (run 32). Every goal of the release
is still met.
