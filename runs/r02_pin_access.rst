==================================
Run 02: pins without router access
==================================

The first global route stopped in pin access before any route was made.

.. code-block:: text

   [ERROR DRT-0073] No access point for g_bank\[0\].u_data_bank.u_macro/rdata_out[0] (fakeregfile_64x64).
   1811 pins have none ... 1664 pins of blocks lie on no track of their layer

Cause: every bank pin is an M4 rectangle on the bank's west edge, 7.5 um and
further above the bank origin in steps of 0.048 um. The floorplan put the banks
on the row grid (0.27 um), which left the pins between M4 tracks. Once the
banks were fixed, 158 top-level pins still had no access: the pins had been
placed before the power grid, and 20 to 138 of them lay on or beside the M6
straps (side edges) and the M5 straps (north edge).

Fix: the floorplan now puts each bank's y on a common multiple of the row
height and the M4 track pitch (2.16 um), and the pin placer is kept out of
every strap pair's span plus a clearance. The strap offset is the centre of
the first strap of a pair, which a first exclusion had taken for its edge.
A clearance of 0.06 um left 6 pins beside the wide M6 straps, whose spacing
table asks more, and 0.12 um cleared them all.

===========================  ==========  ==================
Change                       Pins left   Stage reached
===========================  ==========  ==================
none                         1,811       global_route (failed)
banks on M4 tracks           158         global_route (failed)
strap exclusion from edge    22          global_route (failed)
strap exclusion from centre  6           global_route (failed)
clearance 0.12 um            0           global_route
===========================  ==========  ==================

scripts/check_layout.tcl holds the banks to the M4 grid from now on.
