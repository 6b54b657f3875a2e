==========================================
Run 22: pins frozen at release 1.1
==========================================

The new check ``make check-pins`` compares the signal pins of a new abstract
with the pin table of release 1.1. On the abstract of run 20 it failed:

.. code-block:: text

   check-pins FAIL 2,453 of 2,541 signal pins differ from doc/pin_order.rst
   (layer 1,156, x 1,226, y 2,383), each listed with its old and new row

Every interface but ``clk`` and ``rst_n`` had moved along its own edge, for
example ``st_addr_valid`` from M4 at (0.042, 56.556) um to M6 at
(0.035, 96.144) um. The floorplan placed the pins with the pin placer, whose
result follows the netlist, and the netlist of the 1 GHz grade differs from
that of release 1.1. The pins were placed in the same way in every earlier
run, so only the new netlist moved them. The abstract's pins and their order
must not change for integration.

The floorplan now places each signal pin from ``flow/pin_places.tsv``, which
``scripts/pin_places.py`` wrote from the abstract of release 1.1 (tag v1.1).
Run 22 built commit e61515e at 6 threads. Its pins were placed by centre and
size, which rounded the 0.069 um wide east pins outwards, and check-pins
failed again on 709 east pins that stood 1 nm further east and 1 nm past the
die edge. Commit 0ac1fa9 copies each rectangle exactly through the database,
and the 2,541 rectangles of the floorplan then equalled the file.

Fixing the pins cost setup slack, because the pin placer had put them where
the new netlist wanted them.

=====================================  ==============  ==============
Figure                                 Run 21          Run 22
=====================================  ==============  ==============
Pins at their release 1.1 places       none moved      all
Setup WNS at SS, ``detail_place``      +121.9 ps       +87.0 ps
Setup WNS at SS, ``finish`` (flow)     +79.3 ps        +61.6 ps
Global route overflow                  16              46
Cells at ``finish``                    64,181          63,518
Virus power, 1 GHz                     not run         68.7 mW
Worst window over a bank, VDD          not run         1.93%
Worst window elsewhere, VDD            not run         1.28%
=====================================  ==============  ==============

Run 22 also gives the drop of the new RTL on the old grid, against which the
grid change of run 23 is judged. Its VDD drop was 1.93% at the supply pin of
bank 1 and 1.91% at that of bank 0, the two banks of the south row.
