==========================================================
Run 29: first layout of release 2.1, flow against sign-off
==========================================================

Run 29 built the layout at commit e10fee2 with the tree's slew aim left out,
at 8 threads, and ran ``signoff/vsq_1ghz.toml --only slack,power`` on it. It
holds the first three fixes of section 14 of the specification:

1. Every stage from the clock tree on reads the constraints again after it
   has estimated or extracted parasitics, and the by-name delay buffer of the
   shift ECO stage is gone.
2. The delay cells ``HB1xp67`` to ``HB4xp67`` are free for hold repair, and
   an explicit dont-use list replaces the stock pattern.
3. The scan chains are ordered again after the tree, leaf by leaf. The hops
   whose two flops share a leaf rose from 3,812 to 8,956 of 10,245.

.. code-block:: text

   figures: power_mw=67.204 period_ns=1 setup_slack_ns=0.067329 hold_slack_ns=0.012668
   PASS  slack        54 of 54 items passed

The split (``make power-split``) against run 28, at 1 GHz:

======================  ==================  ==================
Class                   Run 28 (2.0)        Run 29
======================  ==================  ==================
Hold cells              12,904, 2.785 mW    6,143, 0.685 mW
Hold cell area          1,064.0 um2         431.1 um2
Clock tree              9.983 mW, 54.7 mm   9.678 mW, 53.2 mm
Registers               11.709 mW           11.680 mW
Timing repair buffers   0.265 mW            0.276 mW
Other logic             0.645 mW            0.644 mW
Total                   69.63 mW            67.20 mW
Cell area               9,019.4 um2         8,359.4 um2
======================  ==================  ==================

The input port chains fell from 6,143 cells and 2.61 mW to 3,606 cells and
0.64 mW, and the scan hops from 5,656 cells to 1,528. Hold repair now uses
only delay cells, one or two where it used four to six buffers.

Flow against sign-off
---------------------

``make flow-endpoints`` writes the flow's own slack of every endpoint within
the window, and ``make signoff-endpoints`` times the same layout one corner a
session with sign-off's parasitics and the committed constraints read after
them. ``make slack-compare`` joins the two. The table of release 2.0 (run 27)
was made with the constraints read ahead of extraction, as that flow did
(``SDC_FIRST=1``); the table of run 29 with the new order. Both sessions of
the flow loaded both corners, as the stages did.

.. code-block:: text

   Run 27, 2.0 flow    Ends  Flow over  Flow under  Largest gap at
   func   FF  hold    10323       5.60      -11.80  g_entry[26].stored_byte_mask[38]/SI
   shift  SS  hold        2      11.24        8.63  u_apb_reset_sync.u_sync.first_stage/SI
   shift  FF  hold     5485       5.44      -31.37  u_store_port.data[79]/D

   Run 29              Ends  Flow over  Flow under  Largest gap at
   func   FF  hold     9105       9.80      -18.28  u_lookup.port_tag[5]/D
   shift  FF  hold     6135       9.02      -25.42  u_lookup.port_tag[5]/D

(mbist equals func. No setup endpoint lay within 30 ps of its bound.)

Reading the constraints after the wires removed the gap on the reset
synchronizer of 2.0, where the reference register had been chosen without
wire delay: shift hold at SS now reads 37.7 ps in sign-off. The new largest
gap, 9.8 ps on ``port_tag[5]``, lies on an input whose first cell was a hold
cell that drove the port's wire across the die, so that the outside driving
cell saw a long wire. The router's timer gave that driver 10.3 ps and the
hold cell 65.6 ps, sign-off 33.0 ps and 33.9 ps. Run 32 places a buffer at
every port pin ahead of the repair.

The sign-off session chose the same reference register as the sign-off
command in every mode but shift, where two registers with equal mean arrival
and different spread of early and late arrival tie: its worst shift hold at
SS was 2.3 ps above the command's in run 27 and 0.8 ps below it in run 29.
The tables of the sign-off session therefore carry that much uncertainty in
shift.
