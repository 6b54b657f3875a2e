=======================================
Run 08: full sign-off run
=======================================

``make signoff`` rebuilt the block from nothing at commit 38fb520 (with the
bump feed points included in the configuration) and ran the sign-off
command. The rebuild from RTL to GDS took about 5 minutes.

The layout checks, timing and the decks passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      12 of 24 items passed
         fail final/test=directed: ... ERROR 51000 cycle 44: scan_out 7b in functional mode

Cause of the gate-level failure: the testbench holds scan_out at 0 in
functional operation, as the RTL ties it. After stitching, each scan output
was driven by the last flop of its chain, so it followed functional data.
The same failure stopped the virus workload on the final netlist, so power
and IR drop could not be measured in this run.

Fix (commit 996ff59): each chain end reaches its scan_out port through an
AND2 with scan_en. The layout constraints leave scan_en free, which made the
new scan_en to scan_out path a false critical path at the core period (setup
slack fell to -138 ps in a trial); that path is cut in the layout constraints
only, since the shift constraints time it at the test clock. The rebuilt
layout routed with no marker, and the layout check traced all eight chains
through the gates.

=============================  ===========  ==========  ===========
Layout                         Setup SS     Hold FF     DRC markers
=============================  ===========  ==========  ===========
38fb520 (signed-off run)       +144.8       +10.5       0
gate, no false path (trial)    -138.3       +11.2       0
gate and false path (996ff59)  +153.3       +9.9        0
=============================  ===========  ==========  ===========

Figures in the table are the flow's own at the finish stage. The gate-level
simulation, power and IR drop were not run again on commit 996ff59.
