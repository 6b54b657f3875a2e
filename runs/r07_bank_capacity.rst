=======================================
Run 07: upper layers over the banks
=======================================

Global routing of run 06 still ended 180 tracks over the cut capacity, on
edges that all have free tracks, with the tightest gcells over the east
bank column.

.. code-block:: text

   [INFO GRT-9010] 180 gcell edges exceed the adjusted capacity by 180 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (83.2, 41.0) (85.5, 43.3) um: 125% of what detailed routing can fill

Trial: the 10% cut on M5 to M7 was taken off over each bank, where no cell
pin needs room. The overflow rose instead, because the router then drew more
nets over the banks and met the bank edges on M4 with them.

.. code-block:: text

   [INFO GRT-9010] 960 gcell edges exceed the adjusted capacity by 2485 tracks; all have free tracks.

==========================  ===================  ===========
Capacity over the banks     Overflow (tracks)    DRC markers
==========================  ===================  ===========
cut 10% (run 06)            180                  0
no cut (trial)              2,485                0
==========================  ===================  ===========

The trial was taken back. The same layout added the shift-mode hold ECO
(873 cells), after which the flow's shift timing had no hold miss (+10.3 ps
at FF). The remaining overflow is against the cut capacity only, and the
detailed router closed every layout with no marker, so it was accepted and
is listed as open.
