==========================================
VSQ Integration Notes
==========================================

1 Block
=======

VSQ is delivered as a hard block with one flat level, top module ``vsq``. It
is placed once per core, 96 times on the server part. The hand-off views are
the GDS, the LEF abstract with its pin order, the gate-level netlist, Liberty
timing views, SPEF and the constraints by mode. The ports and their behaviour
are specified in the VSQ Interface Specification, and the outline, grid and
clock structure in the VSQ Specification.

The outline is a portrait rectangle of about 120 um by 144 um. It is an
estimate until RTL freeze, when it is fixed and the abstract gives the final
size.

2 Pins and layers
=================

The pins stand on the edges and layers given in the following table.

==========  ===============================================  ======  ==================
Edge        Interfaces                                       Pins    Layers
==========  ===============================================  ======  ==================
west        ``st_``, ``ld_``, ``cm_``, ``fl_``               776     M4 and M6
east        ``l1_``, ``lkr_``, ``dr_``                       1,659   M4 and M6
north       ``apb_``, ``test_``, ``scan_``, ``mbist_``       104     M5, west half
north       ``clk``, ``rst_n``                               2       M5, middle
==========  ===============================================  ======  ==================

Pins use every second track of their layer. The east pins are grouped by
column in eight slices of 18 um, column 0 at the south. Slice c holds bytes
8c to 8c+7 of ``l1_data``, ``lkr_line`` and ``dr_data`` and bits 8c to 8c+7
of ``dr_byte_mask``. The other east pins (``l1_valid``, ``lkr_valid``,
``lkr_tag``, ``lkr_replay``, ``dr_valid``, ``dr_ready`` and
``dr_line_addr``) stand at the boundary of slices 3 and 4. The exact pin
order is the one in the abstract, and the L1 side should follow it to keep the
merge buses short.

Signals inside the block use M1 to M7. M8 and M9 carry power only.

3 Abstract and kept M7 tracks
=============================

The abstract shows the block's obstructions on M1 to M7 and its pins. One
third of the M7 tracks are kept free for routing over the block. They form
groups of 32 tracks in every 96, starting at the westmost M7 track, and run
the full height of the block. On the estimated width these are 20 groups,
2.048 um wide and 6.144 um apart, holding 640 of the 1,875 tracks. The
abstract shows no obstruction on these tracks, and the top may route across
them without any check against the block. The block has no M8 or M9 signal
and needs none from the top.

4 Power and bumps
=================

Bumps stand on a 50 um grid whose origin is at (25 um, 25 um) from the
block's lower-left corner. The bump at grid index (i, j) is VDD when i + j is
even and VSS when it is odd, and each lands as a 16 um square on the block's
M9 straps. On the estimated outline there are 6 bumps, 3 of each net.

The block is placed in orientation R0 only, because the outline is not a
multiple of the bump pitch and any flip would move the bumps off the grid.
Its lower-left corner must lie 25 um below and to the west of a VDD bump of
the chip grid. Two instances therefore stand a multiple of 50 um apart in each
direction, with the sum of the two multiples even, so that every instance
sees the same bump nets.

The IR drop limits at the virus power are 2.4% per rail and 2.0% for any
10 um window. VSQ is flat, so these figures belong to this level alone, and
the drop of the chip grid above the bumps is not part of them.

5 Clocks and resets
===================

The clocks are given in the following table.

=============  ==========  ========================================================
Clock          Frequency   Use
=============  ==========  ========================================================
``clk``        850 MHz     core clock in func and mbist, one tree with all macro pins
``apb_clk``    100 MHz     APB clock, asynchronous to ``clk``
``test_clk``   100 MHz     scan shift, driven on both ``clk`` and ``apb_clk``
=============  ==========  ========================================================

Both resets are asynchronous inputs, active low, synchronized inside the
block. Each must stay low for at least 4 cycles of its own clock, and that
clock must run while it is low, because every flop uses a synchronous reset.
Either domain can be reset alone. The readies fall two edges after the
reset is first sampled, and a transfer accepted before that is discarded. A
drain line presented before a core reset can still be accepted by the L1 up
to the third edge after the reset is first sampled, and it then counts as
drained (Interface Specification, section 8.1).

The L1 receives each lookup in parallel with the block, at the lookup's own
handshake edge. It must return the line at the second edge after that
handshake, and that line must include every drain handshake before it
(Interface Specification, section 6.3).

6 Test modes
============

The test pins set the modes given below. They are static within a mode.

=============  ===========  ============  ==============
``test_mode``  ``scan_en``  ``mbist_en``  Mode
=============  ===========  ============  ==============
0              0            0             functional
1              1            0             scan shift
1              0            0             scan capture
0              0            1             memory BIST
=============  ===========  ============  ==============

6.1 Scan
--------

Every flop is on one of eight chains, from ``scan_in[i]`` to ``scan_out[i]``.
The chains are balanced within 5% and hold about 1,280 flops each.
The netlist after stitching gives their lengths. Every scan flop inverts, so
a chain of odd length returns its input inverted.

The scan procedure follows these steps:

1. Set ``test_mode`` high and hold ``rst_n`` and ``apb_rst_n`` high, which in
   ``test_mode`` act on the flops directly.
2. Set ``scan_en`` high and shift with ``clk`` and ``apb_clk`` driven together
   as ``test_clk`` at up to 100 MHz, for as many cycles as the longest chain.
3. Set ``scan_en`` low and give each capture cycle one pulse on only one of
   ``clk`` and ``apb_clk``. A capture that pulses both clocks at once has
   untimed hold paths between the two domains and can fail on silicon.
4. Set ``scan_en`` high again and shift the result out while the next pattern
   goes in.

The two clocks are driven together only during shift. The chains cross from
the ``apb_clk`` tree to the ``clk`` tree through lockup latches, which keep
shift safe against the skew between the trees.

6.2 Memory BIST
---------------

The BIST tests all eight macros with March C- in parallel. It is run with
these steps:

1. Hold ``rst_n`` low and set ``mbist_en`` high.
2. Release ``rst_n``. The BIST starts at once.
3. Wait for ``mbist_done``, at most 2,048 ``clk`` cycles. ``mbist_fail`` high
   means a fault was found. Both can also be read in ``STATUS`` over APB.
4. To return to functional work, hold ``rst_n`` low, set ``mbist_en`` low and
   release ``rst_n``.

No functional transfer is accepted while ``mbist_en`` is high.

7 Timing views
==============

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% OCV and extracted parasitics, in the three modes below. The
views and constraints are delivered for each.

=======  ====================================================================
Mode     Constraint set
=======  ====================================================================
func     ``clk`` at 1176 ps, ``apb_clk`` at 10 ns, every port budget
shift    ``test_clk`` at 10 ns on both clock ports, 40% port budgets
mbist    as func, with the BIST paths to the macros active
=======  ====================================================================

The port budgets count from the mean clock arrival at the port registers, so
the top must time the block's ports against that reference and not against
the clock pin. The outside delays are given in the following table.

====================================  ===========  ============
Ports                                 Inputs       Outputs
====================================  ===========  ============
``st_``, ``ld_``, ``cm_``, ``fl_``    530 ps       590 ps
``l1_``, ``dr_ready``                 590 ps
``lkr_``                                           590 ps
``dr_`` outputs                                    470 ps
``apb_``                              4 ns         4 ns
test and BIST pins (func, mbist)      470 ps       470 ps
====================================  ===========  ============

Every input is assumed driven by ``BUFx2_ASAP7_75t_L`` and every output
loaded with 5 fF. The crossings between ``clk`` and ``apb_clk`` are inside the
block, each bounded by one ``clk`` period, and the top needs no exception for
them. The macro timing rests on a typical-only Liberty view derated by 10%,
so the block's timing figures are estimates at both corners.
