===============================
Run 01: placement at 48 entries
===============================

The queue grew from 40 to 48 entries, so the block was synthesized again and
placed through detailed placement with the outline recomputed from the new
cell area.

Synthesis gave 46,371 cells (8,340 um2), and the outline grew from
115.56 x 138.78 um to 120.64 x 144.99 um at 48% starting utilization. The
placed design held 49,271 cells at 54.8% utilization, with a worst setup
slack of +85.0 ps at SS in the layout constraints.

.. code-block:: text

   synth: 10 s
       46371     8339.561 cells
   stage floorplan: 120.636 x 144.990 um from 6505.0 um2 of cells and 1872.6 um2 of macros
   stage scan_swap: 10240 flops swapped to SDFHx1_ASAP7_75t_L
   stage scan_stitch: 8 chains of 1280 to 1280 flops, 1 lockup latches
   stage detail_place
   cells 49271 (SLVT 4.4%)
   util 54.8%
   wns 85.0

The table below compares the two sizes after detailed placement.

=========  =======  ============  ===========  ========
Entries    Cells    Outline um    Utilization  WNS ps
=========  =======  ============  ===========  ========
40         44,275   115.6x138.8   54.3%        +125.6
48         49,271   120.6x145.0   54.8%        +85.0
=========  =======  ============  ===========  ========

Placement alone is fast (31 s from RTL), so later stages were judged on full
reruns. Hold and the scan shift mode were not timed at this stage.
