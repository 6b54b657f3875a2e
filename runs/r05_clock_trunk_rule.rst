=========================
Run 05: wide clock trunks
=========================

The clock trunks (the 297 nets between tree buffers) were given a
non-default rule of double width and double spacing. The router drew them
at minimum width with no extra spacing, as taper:

.. code-block:: text

   [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are
   written as taper, without the rule's spacing, since the cuts under them have to be as wide
   as the metal, or the layer's table of widths lacks theirs.

Cause: the ASAP7 width tables allow 0.024 um and then 0.12 um on M4 and M5,
and 0.032 and then 0.16 um on M6 and M7, so a double width is not a legal
wire.

A second layout took the tables' second widths (0.12 and 0.16 um) with
double spacing. Wires that wide must be plain rectangles, which the router
could not keep on branching trunks, and routing ended with markers.

.. code-block:: text

   245 violation type: Rect Only
     6 violation type: Width Table
     2 violation type: Metal Spacing
     2 violation type: Corner Spacing

=========================  =============  ================  ===========
Trunk rule                 Trunk wire     DRC after route   After ECO
=========================  =============  ================  ===========
2x width, 2x spacing       taper (none)   0                 0
table width, 2x spacing    kept           1,076             255
1x width, 2x spacing       kept           0                 0
=========================  =============  ================  ===========

Fix: the trunks keep the minimum width and get double spacing, which the
router keeps. Trunk resistance is therefore that of a minimum wire; the
clock skew on the routed layout is 36 ps at SS and 26 ps at FF (run 06), so
the wider wire is not needed for the skew goal.
