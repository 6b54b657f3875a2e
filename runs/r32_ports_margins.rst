===========================================
Runs 32 to 35: port buffers and the margins
===========================================

Port buffers at the pins
------------------------

In run 29 the largest disagreement between the flow and sign-off on hold was
on inputs whose first cell was a hold cell far from the pin (run 29's
record). Run 32 inserts a ``BUFx2`` at every switching port's pin in the
clock tree stage, after the constraints are read and before any repair, so
that hold cells always come behind a buffer next to the pin. Before, the
buffers went in after the repair, and only on ports whose loads were not
buffers or delay cells already.

Run 32 closed at +20.1 ps of setup at SS in the flow, against +82.9 ps in
run 30. Its worst paths were internal (``merge_column_replay``, the address
allocation pointer, ``stage_forward``), not port paths: the new buffers moved
cells near the pins and the repair that followed settled elsewhere. With a
setup margin of 0 the flow stops once a path meets, so the final slack
follows such chance. Run 33 therefore repairs setup to a margin of 50 ps,
the release's own goal at 1 GHz, in every repairing stage.

.. code-block:: text

   Run 33  vsq_1ghz  setup_slack_ns=0.069816 hold_slack_ns=0.012785
           cells 59834 (SLVT 1.8%), 8387.7 um2

The comparison with sign-off (``make slack-compare``) on run 33, both
corners loaded in the flow's session as in its stages:

.. code-block:: text

   Mode   Corner Check   Ends  Flow over  Flow under  Largest gap at
   func   SS     setup     79      -4.87      -35.49  u_drain.head_line[375]/D
   func   SS     hold       2       4.56        4.22  u_store_port.data[200]/D
   func   FF     hold    8109       5.39      -17.26  u_store_port.data[86]/D
   shift  SS     hold      11      10.83        3.73  u_store_port.data[86]/D
   shift  FF     hold    5416       8.02      -19.13  u_store_port.data[86]/D

The port buffers took the functional gap at FF from 9.8 ps to 5.4 ps. The
rest lies on the store data registers, whose input delays count from the
reference register, and the flow's session chose that register over both
corners at once, sign-off at each corner alone. In shift, where the test
clock reaches both trees, the two choices differ most. Run 36 times the ECO
stages one corner a session.

Hold margin
-----------

Runs 34 and 35 repeated run 33 with a hold margin of 4 ps and 6 ps, to see
what the margin costs:

==========  =============  ================  ================  ===========
Margin      Run            Hold cells, CTS   Hold cells, end   Cell area
==========  =============  ================  ================  ===========
10 ps       33             2,726             6,204             8,387.7 um2
6 ps        35             2,750             5,778             8,387.5 um2
4 ps        34             2,712             5,133             8,374.6 um2
==========  =============  ================  ================  ===========

The clock tree stage barely changes, because a delay cell adds 10 to 30 ps
at FF and most ends there pass the margin by more than that. The ECO stages
on the routed database place a thousand fewer delay cells at 4 ps, but the
cell area falls by only 13 um2, as other repair takes some of their place.
Neither layout was signed off. A margin below 10 ps would have been below
the largest gap that run 33 showed (10.8 ps), so the margin stays 10 ps
until the comparison of run 36.
