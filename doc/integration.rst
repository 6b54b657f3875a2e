==========================================
VSQ Integration Notes
==========================================

1 Block
=======

VSQ is delivered as a hard block with one flat level, top module ``vsq``. It
is placed once per core, 96 times on the server part. The ports and their
behaviour are specified in the VSQ Interface Specification, and the outline,
grid and clock structure in the VSQ Specification.

The outline was fixed at RTL freeze as a rectangle of 120.582 um by
144.720 um (17,451 um2), with the core filling the die. The hand-off views
are listed in the following table. The three small views are kept in the
repository, and every view is rebuilt from the routed layout by
``make views``, which writes each one in a session of its own.

=====================================  ============================================
View                                   File
=====================================  ============================================
Abstract, pins in port order           ``views/vsq.lef``
Timing model at SS (0.63 V, 100 C)     ``views/vsq_slow.lib``, 1 GHz grade ``views/vsq_1ghz_slow.lib``
Timing model at FF (0.77 V)            ``views/vsq_fast.lib``, 1 GHz grade ``views/vsq_1ghz_fast.lib``
GDS, with the banks as black boxes     ``build/flow/vsq/views/vsq.gds``
Gate-level netlist                     ``build/flow/vsq/views/vsq.v``
Parasitics at SS and FF                ``build/flow/vsq/views/vsq_slow.spef``, ``vsq_fast.spef``
Constraints of each mode               ``build/flow/vsq/views/vsq_func.sdc``, ``vsq_shift.sdc``, ``vsq_mbist.sdc``,
                                       and ``vsq_1ghz_func.sdc``, ``vsq_1ghz_shift.sdc``, ``vsq_1ghz_mbist.sdc``
Routed database                        ``build/flow/vsq/finish.odb``, ``final.def``
=====================================  ============================================

Each timing model is written with only its own corner's libraries loaded,
and from the functional constraints without the driving cell of the clock
port, so its clock-to-output arcs are the block's own. The models carry the
5% OCV derates of the sign-off constraints, so the top must not derate the
``vsq`` instance again.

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

2.1 Pin order
-------------

.. include:: pin_order.rst

3 Abstract and kept M7 tracks
=============================

The abstract blocks M1 to M7 over the whole block, except for the kept M7
tracks, and carries the M8 and M9 supply straps as the shapes of the VDD and
VSS pins. One third of the M7 tracks are kept free for routing over the
block. They form groups of 32 tracks in every 96, starting at the westmost M7
track, and run the full height of the block: 20 groups, 2.048 um wide and
6.144 um apart, holding 640 of the 1,884 tracks (34.0%, ``make check-m7`` in
run 15). The top may route across them without any check against the block.
The block has no M8 or M9 signal and needs none from the top.

4 Power and bumps
=================

Bumps stand on a 50 um grid whose origin is at (25 um, 25 um) from the
block's lower-left corner. The bump at grid index (i, j) is VDD when i + j is
even and VSS when it is odd, and each lands as a 16 um square on the block's
M9 straps. Nine bumps overlap the outline, five VDD and four VSS. The three
of the east column overhang the east edge, and only their westmost 3.6 um
lie over the block.

The M9 straps run north to south in pairs of VSS and VDD, 1.92 um wide at a
6 um pitch, with 19 pairs from the west edge. A narrower pair, 0.98 um wide,
stands in the last 3.6 um under the east column, so that every bump over the
block lands on a strap of its own net. The M8 straps run east to west, 1.92
um wide at a 6 um pitch. The sign-off drop analysis feeds each rail at points
along its straps under each bump (``signoff/vsq.bumps.toml``, generated by
``make bumps``).

The block is placed in orientation R0 only, because the outline is not a
multiple of the bump pitch and any flip would move the bumps off the grid.
Its lower-left corner must lie 25 um below and to the west of a VDD bump of
the chip grid. Two instances therefore stand a multiple of 50 um apart in each
direction, with the sum of the two multiples even, so that every instance
sees the same bump nets. The east column of bumps is shared with whatever the
chip places east of the block.

The supply is 0.63 V at SS. The power and drop at the virus load of run 15
are given in the following table. The banks have only a typical Liberty view,
so these figures are estimates.

======================================  ==================
Figure                                  Run 15
======================================  ==================
Power at the virus load                 58.5 mW
Of it in the eight banks                37.9 mW
Static drop, VDD                        1.64%, 10.3 mV
Static drop, VSS                        1.30%, 8.2 mV
Worst 10 um window                      1.64%
======================================  ==================

The drop limits at the virus power are 2.4% per rail and 2.0% for any 10 um
window, which is the requirements' 3% and 2.5% at 1.25 times that power. VSQ
is flat, so these figures belong to this level alone, and the drop of the
chip grid above the bumps is not part of them.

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

The insertion delay of ``clk`` from its pin to the register and bank clock
pins of the routed block (10,176 sinks, 16 of them bank clock pins) is given
in the following table. It is the mean of the early and late arrivals, and
each timing model states it in its header.

=======  ==========  ==========  ==========  ================
Corner   Mean        Least       Most        Skew (own check)
=======  ==========  ==========  ==========  ================
SS       234.1 ps    221.5 ps    248.3 ps    26.8 ps
FF       141.3 ps    131.9 ps    154.1 ps    22.2 ps
=======  ==========  ==========  ==========  ================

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
The chains are stitched by location after placement and hold 1,280 flops
each in run 15. One lockup latch stands where a chain passes from the
``apb_clk`` tree to the ``clk`` tree. Every scan flop inverts, so a chain of
odd length returns its input inverted. The scan inputs stand at the west end
of the north edge and the scan outputs near its middle, at the positions of
section 2.1.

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
3. Wait for ``mbist_done``, at most 2,048 ``clk`` cycles (773 cycles in the
   simulation of the final netlist in run 15). ``mbist_fail`` high means a
   fault was found. Both can also be read in ``STATUS`` over APB, where a
   read that shows ``MBIST_DONE`` 1 also shows the final ``MBIST_FAIL``, so
   software can poll ``STATUS`` and judge the same read.
4. To return to functional work, hold ``rst_n`` low, set ``mbist_en`` low and
   release ``rst_n``.

No functional transfer is accepted while ``mbist_en`` is high, except in the
first edges of the core reset in which it rises (Interface Specification
section 9.3).

7 Timing views
==============

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% OCV and extracted parasitics, in the three modes below. The
views and constraints are delivered for each.

=======  ====================================================================
Mode     Constraint set
=======  ====================================================================
func     ``clk`` at 1176 ps (850 MHz grade) or 1000 ps (1 GHz grade),
         ``apb_clk`` at 10 ns, every port budget
shift    ``test_clk`` at 10 ns on both clock ports, 40% port budgets
mbist    as func, with the BIST paths to the macros active
=======  ====================================================================

The port budgets count from the mean clock arrival at the port registers, so
the top must time the block's ports against that reference and not against
the clock pin. The outside delays of each grade are given in the following
table.

====================================  ==================  ==================
Ports                                 850 MHz, in / out   1 GHz, in / out
====================================  ==================  ==================
``st_``, ``ld_``, ``cm_``, ``fl_``    530 / 590 ps        451 / 502 ps
``l1_``, ``dr_ready``                 590 ps              502 ps
``lkr_``                              590 ps              502 ps
``dr_`` outputs                       470 ps              400 ps
``apb_``                              4 ns / 4 ns         4 ns / 4 ns
test and BIST pins (func, mbist)      470 / 470 ps        400 / 400 ps
====================================  ==================  ==================

Every input is assumed driven by ``BUFx2_ASAP7_75t_L`` and every output
loaded with 5 fF. The crossings between ``clk`` and ``apb_clk`` are inside the
block, each bounded by one ``clk`` period, and the top needs no exception for
them. The macro timing rests on a typical-only Liberty view derated by 10%,
so the block's timing figures are estimates at both corners.

8 Registers
===========

The APB registers (control, starvation guard threshold, status, error flags
and counters) and the rules for accessing them are given in the VSQ
Interface Specification, section 10. ``CTRL.GATE_OPEN`` opens every entry
clock gate and serves the power-virus pattern only.


9 Release 1.1
=============

Release 1.1 is ECO 1 on the routed layout of release 1.0. It changes the
reset value of ``STARVE`` from 0x10 to 0x20, in the APB register and in the
core domain's copy, and nothing else. Four gates were added before the D pins
of the changed bits, in free sites beside their registers, and only the nets
that they touch were routed again. No other cell moved.

The abstract of release 1.1 equals that of release 1.0 byte for byte, so
the outline, the pins, their order and layers, the kept M7 tracks and the
supply straps are those of release 1.0, and so is the pin table. The timing
models of release 1.1 differ from those of release 1.0 only in the fourth
digit of a few table indexes. The clock
insertion delay is unchanged at 234.1 ps at SS and 141.3 ps at FF. A chip
built with release 1.0 takes release 1.1 by exchanging the GDS, netlist,
parasitics and timing models. Its software sees the new reset value of
``STARVE`` (VSQ Interface Specification, section 10.1).

The views of release 1.1 are rebuilt from its tag: at ``v1.1``,
``make all views`` builds release 1.0 and ``make ECO=eco1 all views`` then
builds ECO 1 on it. Those of release 1.0 come from ``make all views`` at tag
v1.0. The power and drop at the virus load are given
below. The virus run keeps
``STARVE`` at its reset value, so its guard interval grows from 17 to 33
edges and its power falls slightly.

======================================  ==================  ==================
Figure                                  1.0, run 15         1.1, run 19
======================================  ==================  ==================
Power at the virus load                 58.5 mW             58.0 mW
Of it in the eight banks                37.9 mW             37.8 mW
Static drop, VDD                        1.64%, 10.3 mV      1.63%, 10.3 mV
Static drop, VSS                        1.30%, 8.2 mV       1.29%, 8.1 mV
Worst 10 um window                      1.64%               1.63%
======================================  ==================  ==================

10 Release 2.0 and its speed grades
===================================

Release 2.0 is one layout signed off at two grades of the same die. Parts
that close at 1 GHz are the fast bin, and the others run at 850 MHz. The
grades share the outline, the GDS, the netlist, the abstract and the
parasitics, and differ in their constraints and timing models, which the
following table lists.

=====================================  ==================================  ==================================
View                                   850 MHz grade                       1 GHz grade
=====================================  ==================================  ==================================
Abstract                               ``views/vsq.lef``                   ``views/vsq.lef``
Timing model at SS                     ``views/vsq_slow.lib``              ``views/vsq_1ghz_slow.lib``
Timing model at FF                     ``views/vsq_fast.lib``              ``views/vsq_1ghz_fast.lib``
Constraints of each mode               ``vsq_MODE.sdc``                    ``vsq_1ghz_MODE.sdc``
=====================================  ==================================  ==================================

MODE is ``func``, ``shift`` or ``mbist``. The constraints of both grades are
written by ``make views`` into ``build/flow/vsq/views/``, next to the GDS, netlist and parasitics that both
share. The timing models of the two grades come from the same layout and
parasitics and differ only in the constraints they were written from. The
clock insertion delay stands in each model's header.

Nothing that the chip floorplan uses has changed from release 1.1. The
abstract of release 2.0 equals that of release 1.1 byte for byte, so the
outline, the pins, their order and layers, the kept M7 tracks and the M8 and
M9 supply straps are unchanged, and ``make check-pins`` holds the pins to the
table of section 2.1. The bump grid and the placement rules of section 4 are
unchanged. The block was implemented again from a new netlist, so the GDS,
netlist, parasitics and timing models are new, and the integration must take
them together.

At the ports the block behaves as in release 1.1 at both grades, with the
same lookup latency of 3 cycles. The event counters now show an event one
``clk`` edge later (VSQ Interface Specification, section 10.1), which the APB
read does not show. ``STARVE`` resets to 0x20, as in release 1.1.

The clock insertion delay of ``clk``, which the top balances its own tree
to, has grown with the new tree, as the following table shows. It is the
mean over all sinks, bank clock pins included, and stands in each timing
model's header.

========  ==================  ==================
Corner    Release 1.1         Release 2.0
========  ==================  ==================
SS        234.1 ps            244.2 ps
FF        141.3 ps            150.8 ps
========  ==================  ==================

The power and drop at the virus load of each grade, from run 27, are given
below. The virus runs at the grade's own period, so the 1 GHz figures are
the higher ones, and the limits of section 4 hold at both grades.

======================================  ==================  ==================  ==================
Figure                                  1.1, run 19         2.0, 850 MHz        2.0, 1 GHz
======================================  ==================  ==================  ==================
Power at the virus load                 58.0 mW             59.5 mW             69.6 mW
Of it in the eight banks                37.8 mW             37.8 mW             44.2 mW
Static drop, VDD                        1.63%, 10.3 mV      1.61%, 10.1 mV      1.88%, 11.9 mV
Static drop, VSS                        1.29%, 8.1 mV       1.45%, 9.1 mV       1.70%, 10.7 mV
Worst 10 um window                      1.63%               1.54%               1.80%
======================================  ==================  ==================  ==================

11 Release 2.1
==============

Release 2.1 is the same block with less power and area at both grades. The
function, the ports and their timing, the outline, the pins, their order and
layers, the kept M7 tracks, the supply straps and the bump grid are those of
release 2.0, and the abstract of release 2.1 equals that of release 1.1 byte
for byte. The block was implemented again, so every other view is new and
must be taken together with the others. What changes is given in the
following table.

=======================================  ===========================  ===========================
View or figure                           Release 2.0                  Release 2.1
=======================================  ===========================  ===========================
Abstract (``views/vsq.lef``)             that of release 1.1          unchanged, equal byte for byte
Netlist, cells without fill and taps     65,334                       59,243
Cell area without macros, taps and fill  9,019.4 um2                  8,331.0 um2
GDS and parasitics                       run 27                       new (run 48)
Timing models, both grades               run 27                       new (run 48)
Power at the virus load, 850 MHz         59.5 mW                      56.5 mW
Power at the virus load, 1 GHz           69.6 mW                      66.2 mW
``clk`` insertion delay at SS            244.2 ps                     220.6 ps
``clk`` insertion delay at FF            150.8 ps                     135.2 ps
Scan chains                              8, 1,281 and 1,282 flops     same lengths, new order
=======================================  ===========================  ===========================

The scan chains keep their ports, their lengths of 1,281 and 1,282 flops and
their one lockup latch, but the order of the flops in each chain is new,
because the chains are ordered along the leaves of the clock tree. Test
patterns built for release 2.0 must be built again from the new netlist.
The ``clk`` insertion delay, which the chip tree balances to, is the mean
over all sinks, bank clock pins included, and stands in each timing model's
header.

12 Release 2.2
==============

Release 2.2 has two layouts. The base layout is release 2.1 with spare
cells in its base layers, and ECO 2 changes the starvation guard on the
routed base by reconnecting spare cells in the metal and via layers alone.
The part ships ECO 2. The ports, the outline, the pins, their order and
layers, the kept M7 tracks, the supply straps and the bump grid are those of
release 2.1, and the abstracts of both layouts equal that of release 1.1
byte for byte. The base was implemented again, so every other view is new
and must be taken together with the others. What changes is given in the
following table (run 51).

=======================================  ========================  =======================  ==============================
View or figure                           Release 2.1               2.2 base                 2.2 ECO 2
=======================================  ========================  =======================  ==============================
Abstract (``views/vsq.lef``)             that of release 1.1       unchanged                unchanged
Netlist, cells without fill and taps     59,243                    60,577                   60,577, 1 spare used
Spare cells                              none                      897 in 69 groups         the same, 1 used
Cell area without macros, taps and fill  8,331.0 um2               8,450.8 um2              8,450.8 um2
GDS and parasitics                       run 48                    new (run 51)             12 layers differ from the base
Timing models, both grades               run 48                    new (run 51)             new, in ``views/eco2/``
Power at the virus load, 850 MHz         56.5 mW                   56.7 mW                  56.7 mW
Power at the virus load, 1 GHz           66.2 mW                   66.4 mW                  66.4 mW
``clk`` insertion delay at SS            220.6 ps                  229.8 ps                 229.8 ps
``clk`` insertion delay at FF            135.2 ps                  142.1 ps                 142.2 ps
Scan chains                              8, 1,281 and 1,282 flops  same lengths, new order  as the base
Guard rule (interface section 5.5)       restart when it fires     as release 2.1           also at a read slot
=======================================  ========================  =======================  ==============================

The spare cells are placed after global placement, so the placement and the
clock tree of the base are new, and the scan chains, which keep their ports,
lengths and lockup latch, are ordered again along the new tree. Test
patterns built for release 2.1 must be built again from the base netlist,
and they serve ECO 2 unchanged, since ECO 2 touches no scan connection.

The spare cells are counted by master in the following table. Each group
holds one of each.

=======================  =====  =========
Master                   Cells  Area
=======================  =====  =========
``INVx1_ASAP7_75t_L``    69     3.02 um2
``INVx2_ASAP7_75t_L``    69     4.02 um2
``BUFx2_ASAP7_75t_L``    69     5.03 um2
``BUFx4_ASAP7_75t_L``    69     7.04 um2
``NAND2x1_ASAP7_75t_L``  69     6.04 um2
``NOR2x1_ASAP7_75t_L``   69     6.04 um2
``AOI21x1_ASAP7_75t_L``  69     8.05 um2
``OAI21x1_ASAP7_75t_L``  69     8.05 um2
``XOR2x2_ASAP7_75t_L``   69     11.07 um2
``HB1xp67_ASAP7_75t_L``  69     4.02 um2
``SDFHx1_ASAP7_75t_L``   69     25.15 um2
``TIEHIx1_ASAP7_75t_L``  69     3.02 um2
``TIELOx1_ASAP7_75t_L``  69     3.02 um2
Total                    897    93.56 um2
=======================  =====  =========

The groups are counted by region in the following table. The grid groups
stand about 16 um apart on both sides of the bank columns, and the others
among the registers of the units named.

=================================  ======  =====  =========
Region                             Groups  Cells  Area
=================================  ======  =====  =========
Grid                               54      702    73.22 um2
Drain and starvation guard         4       52     5.42 um2
Queue control                      4       52     5.42 um2
Lookup winner and replay           4       52     5.42 um2
APB registers                      3       39     4.07 um2
Total                              69      897    93.56 um2
=================================  ======  =====  =========

ECO 2 uses ``spare_drain_04_nor2``. A later ECO finds every other spare
cell in ``build/flow/vsq/spare_cells.tsv`` and in the base DEF under the
names ``spare_<region>_<group>_<cell>``. A spare flop, once used, needs
metal to a leaf of the ``clk`` tree and into a scan chain, and the skew
check after it.

The GDS layers of ECO 2 are compared with those of the base in the
following table (``make ECO=eco2 eco-layers``, run 51). Only the layers
that differ are listed. Every other layer of the kit's layer table,
``M1``, the base layers, ``V7`` to ``M9`` and the pin and label purposes
included, is the same in both, so the masks of ECO 2 are those of these
twelve layers.

=====  ========  ====  ========================
Layer  Datatype  Name  XOR area against base
=====  ========  ====  ========================
20     0         M2    0.4951 um2
21     0         V1    0.0071 um2
25     0         V2    0.0224 um2
30     0         M3    0.5933 um2
35     0         V3    0.0216 um2
40     0         M4    0.7719 um2
45     0         V4    0.0317 um2
50     0         M5    0.9013 um2
55     0         V5    0.0307 um2
60     0         M6    3.3684 um2
65     0         V6    0.0246 um2
70     0         M7    2.5097 um2
=====  ========  ====  ========================

13 Release 2.3
==============

Release 2.3 is a new layout from RTL that holds ECO 2's guard rule and
mends three rules of the interface. It replaces ECO 2 of release 2.2 as the
layout that the part ships. The ports, the outline, the pins, their
order and layers, the kept M7 tracks, the supply straps and the bump grid
are those of release 2.2, and the abstract equals that of release 1.1 byte
for byte. Every other view is new and must be taken together with the
others. What changes is given in the following table (run 55).

=======================================  ===========================  ===========================
View or figure                           Release 2.2, ECO 2           Release 2.3
=======================================  ===========================  ===========================
Abstract (``views/vsq.lef``)             that of release 1.1          unchanged
Netlist, cells without fill and taps     60,577, 1 spare used         60,473
Spare cells                              897 in 69 groups             897 in 69 groups, none used
Cell area without macros, taps and fill  8,450.8 um2                  8,474.9 um2
GDS, netlist and parasitics              run 51                       new
Timing models, both grades               ``views/eco2/`` at tag v2.2  new, in ``views/``
Power at the virus load, 850 MHz         56.7 mW                      56.8 mW
Power at the virus load, 1 GHz           66.4 mW                      66.4 mW
``clk`` insertion delay at SS            229.8 ps                     234.0 ps
``clk`` insertion delay at FF            142.2 ps                     142.5 ps
Scan chains                              8, 1,281 and 1,282 flops     8, 1,282 and 1,283 flops
Guard rule (interface section 5.5)       restart also at a read slot  the same, in the RTL
Read slot (interface section 5.5)        taken by any lookup hit      taken only with a data half
Unmapped reads (interface section 10.2)  some return register data    always 0
``STATUS`` BIST bits (section 10.1)      order not kept               ``MBIST_FAIL`` first
=======================================  ===========================  ===========================

The chains also hold the flops that the mends add and are ordered along
the new tree, so test patterns must be built again from the netlist of
release 2.3. Software that polls ``STATUS`` for ``MBIST_DONE`` can judge
``MBIST_FAIL`` in the same read (section 6.2).

14 Release 2.4
==============

Release 2.4 is the RTL and bench of release 2.3 synthesized at high effort,
laid out again in the same outline, pins, macro places, kept M7 tracks,
supply straps and bump grid. Its function is that of release 2.3, and the
abstract equals that of release 1.1 byte for byte. It replaces release 2.3
as the layout that the part ships, because release 2.3 is not signed off:
its synthesized cells start the frozen outline at 0.48525, outside the
specification's 48% band, and release 2.4 starts it at 0.48472. Every view
but the abstract is new and must be taken together with the others. What
changes is given in the following table (run 57).

=======================================  ===========================  ===========================
View or figure                           Release 2.3                  Release 2.4
=======================================  ===========================  ===========================
Abstract (``views/vsq.lef``)             that of release 1.1          unchanged
Synthesized cells, area before scan      47,312, 6,595.4 um2          46,069, 6,586.0 um2
Starting utilization (outline frozen)    0.48525                      0.48472
Netlist, cells without fill and taps     60,473                       59,197
Spare cells                              897 in 69 groups             897 in 69 groups, none used
Cell area without macros, taps and fill  8,474.9 um2                  8,439.7 um2
GDS, netlist and parasitics              run 55                       new
Timing models, both grades               tag v2.3                     new, in ``views/``
Power at the virus load, 850 MHz         56.8 mW                      56.0 mW
Power at the virus load, 1 GHz           66.4 mW                      65.6 mW
``clk`` insertion delay at SS            234.0 ps                     222.4 ps
``clk`` insertion delay at FF            142.5 ps                     136.2 ps
Scan chains                              8, 1,282 and 1,283 flops     8, 1,282 and 1,283 flops
=======================================  ===========================  ===========================

The chains are ordered along the new tree and the netlist is new, so test
patterns must be built again from the netlist of release 2.4. Registers,
ports, modes and the register map are those of release 2.3.
