========================================
Run 03: congestion over the bank columns
========================================

The first complete global route overflowed 5,520 tracks on 5,264 gcell edges,
all of them horizontal.

.. code-block:: text

   M6              269538        183395           68.04%             2 /  0 / 4031
   Total          2108722       1032956           48.98%            10 /  4 / 5520
   [INFO GRT-9011] Tightest area (66.1, 124.3) (68.4, 126.5) um: 120% of what detailed routing can fill

Diagnosis: a map of the congestion report in 10 um squares put every
overflow in x = 60 to 90 um over the full height, which is the two bank
columns. The banks block M1 to M4, so the 1,006 nets that cross from the
entry array to the east slices, and the 512 read data nets of the west
column, cross each bank on M6 alone. M6 also carries the supply straps,
which the global router already counts as blockages, and the stock 25%
capacity cut then took a quarter of what was left.

Fix: the cut stays at 25% on M2 to M4, where cell pins need room, and is
10% on M5 to M7, which hold no cell pins. The overflow then fell to 22
tracks, on edges that all have free tracks, and detailed routing closed with
no marker in 15 s.

==================  ==================  =============  ===========
Cut M2-M4/M5-M7     Overflow (tracks)   Hot share      DRC markers
==================  ==================  =============  ===========
0.25 / 0.25         5,520               9.7% of die    not routed
0.25 / 0.10         22                  12.8% of die   0
==================  ==================  =============  ===========

The router's own estimate of the hot share rose, because it is measured
against what detailed routing can fill and not against the cut capacity.
