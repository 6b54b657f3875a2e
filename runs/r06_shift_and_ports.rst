==========================================
Run 06: shift hold, port buffers and skew
==========================================

This layout carried the fixes of run 04 (APB tree brought to the core
tree's latency, a buffer on every bare port) and the trunk rule of run 05.
It routed with no marker, and the quick sign-off run passed the electrical
and clock checks.

.. code-block:: text

   apb clock delay: 7 buffers, mean latency 246.9 ps against 251.0 ps for clk
   port buffers: 1227
   PASS  electrical   19 of 19 items passed
   FAIL  slack        51 of 54 items passed
         fail hold/shift/SS: -0.003681 ns (at least 0), rst_n to u_reset_sync.u_sync.first_stage$_DFF_P_/D; 1 of 21150 endpoints miss
         fail hold/shift/FF: -0.009042 ns (at least 0), u_apb_regs.core_request$_DFFE_PP_/QN to u_apb_regs.u_sync_core.first_stage[0]$_DFF_P_/D; 2 of 21150 endpoints miss

The port buffers were added after hold repair, where 1,227 ports still met
a register or gate directly; most of them are outputs that later repair would
have buffered anyway.

Shift hold now misses by 4 to 9 ps at three endpoints: the reset input of
the core synchronizer and two APB requests into the core synchronizer. The
flow repairs hold only in the layout constraints, in which reset and
crossings carry no hold check. The next layout adds an ECO round on the
routed database that repairs hold with the shift constraints (run 07).

The project's skew script on this layout, from the final DEF and the
extracted parasitics of each corner:

.. code-block:: text

   corner   sinks     min ps     max ps    skew ps  bank min ps  bank max ps
   slow     10176      231.7      268.1       36.4        231.7        239.9
   fast     10176      139.8      166.1       26.4        139.8        149.7
   bank clock pins: 16
   skew limit 80.0 ps: pass

The bank clock pins lie inside the spread of the flops, at its early end.

The table below gives the sign-off slacks of runs 04 and 06.

===========  ==========  ==========  ============  ============
Run          Setup SS    Hold FF     Shift hold    Port buffers
===========  ==========  ==========  ============  ============
04           +184.7 ps   +10.6 ps    -119.3 ps     32 missing
06           +166.0 ps   +9.2 ps     -9.0 ps       all present
===========  ==========  ==========  ============  ============
