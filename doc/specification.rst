==========================================
VSQ Vector Store Queue Specification
==========================================

1 Design
========

VSQ is the store queue of one out-of-order vector core. It holds store line
segments from allocation until they drain to the L1 in program order, and it
forwards their bytes to younger loads. Wide, unit-stride and strided vector
stores reach it already cut into element-masked line segments, so every entry
holds one 64-byte line segment with its byte mask.

The block is a hard macro in ASAP7 and is placed 96 times on the server
part. From release 2.0 one layout is signed off at two speed grades, 850 MHz
and 1 GHz (section 13). It is implemented flat as one level, with top module ``vsq``, and
contains no hardened partitions. Flat timing across a hierarchy therefore does
not arise, and the whole IR drop budget of section 8.3 belongs to this one
level.

Each entry keeps its line address and byte mask in flops, which form the
address and byte-mask CAM. The address-valid, data-valid and committed status
of an entry is not held in flops of its own. It is decoded from the address
allocation, data allocation and commit pointers, so a commit, a flush or a
reset changes the status of every entry it concerns by moving one pointer.
The data of every entry is held in eight SRAM
macros, one per 8-byte column. A load lookup compares its full line address
and byte mask with every older entry. In each column the youngest older
covering store wins, and a byte-select network merges up to eight winners
with the L1 read data into one line. A column that needs bytes from two stores
returns a replay. The full line address is compared in one step, unlike the
partial early match with a later check described in Store-to-Load
Forwarding, section Store Forwarding Rules.

The main figures are given in the following table.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Core clock                     850 MHz (1176 ps) and 1 GHz (1000 ps) grades
APB clock                      100 MHz, asynchronous to the core clock
Entries                        ``ENTRIES`` = 48, legal 32 to 48
Line                           64 bytes in 8 columns of 8 bytes
Line address                   46 bits (52-bit physical address)
Queue pointer                  7 bits, generation bit and 6-bit index
Data storage                   8 macros ``fakeregfile_64x64``, one per column
Lookup to merged line          3 cycles, the specification's limit is 7
Store and lookup throughput    one each per cycle, 54.4 GB/s each way at
                               850 MHz and 64.0 GB/s at 1 GHz
Drain                          one line per cycle on free macro read slots
Size                           47,007 cells at synthesis (run 27), about 50,000 planned
Outline                        120.582 um by 144.720 um, frozen (section 6.1)
=============================  ==================================================

The throughput follows from one 64-byte segment per cycle, since 64 B times
850 MHz is 54.4 GB/s. Throughput does not depend on ``ENTRIES``, which was set
at the first synthesis (section 11).

The data flow is shown below, west to east, as it is placed.

.. code-block:: text

   west strip           centre               east centre      east strip
   store port regs -->  entry array (CAM) -->  8 macros    -->  drain buffer --> dr_
   lookup regs     -->  compare, select   -->  read ports  -->  merge        --> lkr_
   queue control                                                 l1_ capture  <-- l1_
   north edge holds the APB registers, BIST and scan control

Everything seen at the ports and registers, including the forwarding, replay,
commit, flush and reset rules at cycle level, is specified in the VSQ
Interface Specification. This document gives the structure that implements
it.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two functional clocks and one test clock, listed below.

============  ==============================  ===========  ===========
Clock         Source                          Period       Modes
============  ==============================  ===========  ===========
``clk``       port ``clk``                    1176 ps      func, mbist
``apb_clk``   port ``apb_clk``                10 ns        func, mbist
``test_clk``  ports ``clk`` and ``apb_clk``   10 ns        shift
============  ==============================  ===========  ===========

The uncertainty is 35 ps for setup and 8 ps for hold on every clock. The two
functional clocks are asynchronous. Every crossing between them goes through
a two-flop synchronizer (``vsq_sync``), and multi-bit values are held stable
under a synchronized request and acknowledge. Each crossing path is bounded by
a maximum delay of one ``clk`` period (1176 ps) with clock latency ignored,
so that no multi-bit value can skew past the synchronizer that qualifies it.

In shift mode the tester drives ``clk`` and ``apb_clk`` together as one
100 MHz clock. In scan capture the tester pulses exactly one of them in each
capture cycle, because the paths between the two domains are not timed for
hold (Interface Specification, section 9).

2.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` resets the ``apb_clk``
domain. Both are asynchronous and active low. Each passes through its own
reset synchronizer (``vsq_reset_sync``), and every flop with a reset
uses a synchronous reset from that synchronizer, because no ASAP7 scan flop
has an asynchronous reset. A reset therefore takes effect only while its clock
runs.

Each synchronizer is a two-flop synchronizer (``vsq_sync``) on the pin,
followed by the domain's reset register, which drives the synchronous reset.
The first flop may go metastable, so nothing but the second flop reads it, as
the crossing rules require. Every ready output is the AND of a register and
"neither the second flop nor the reset register asserted". The readies
therefore fall one edge before the logic enters reset and stay low through
the last edge of the reset, so no port accepts a transfer while the logic
behind it is in reset. A transfer accepted in the two edges before the
readies fall is discarded with the rest of the domain's state. The edges are
given in the Interface Specification, section 8.1.

The core reset clears the queue pointers, which also clears the status of
every entry (section 1). The per-entry clock gates are forced open while the
core reset is asserted. In ``test_mode`` the synchronizers pass the reset pins
straight through.

A core reset alone empties the queue and drops every lookup in flight. The
APB registers keep their values, and the core side requests every control
value again and keeps its readies low until the values have arrived. An APB
reset alone returns the APB registers to their defaults, and the core then
receives the defaults while it keeps running. The cycle-level behaviour of
each reset alone is given in the Interface Specification, section 8.

2.3 Modes
---------

The timing modes are set by static test pins, as shown in the next table.

=======  =============  ===========  ============  ================================================
Mode     ``test_mode``  ``scan_en``  ``mbist_en``  Timed paths
=======  =============  ===========  ============  ================================================
func     0              0            0             functional paths at 850 MHz, APB at 100 MHz
shift    1              1            0             scan shift at 100 MHz on ``test_clk``
mbist    0              0            1             BIST controller to the macros at 850 MHz
=======  =============  ===========  ============  ================================================

Scan capture (``test_mode`` 1, ``scan_en`` 0) uses the functional paths at
the tester's slow capture clock, so its setup is covered by func mode. Its
hold between the domains is avoided by the single-clock capture rule of
section 2.1.

3 Units and pipeline
====================

3.1 Units
---------

The RTL has one module per file. The units are listed below, hardest first.

========================  ==========================================================================
Module                    Function
========================  ==========================================================================
``vsq_lookup``            lookup port registers, full line address compare and byte overlap against
                          every entry, per-column youngest older select, replay decision, macro read
                          request
``vsq_column_select``     one per column, circular priority select of the youngest older covering
                          entry
``vsq_entry_array``       per-entry line address and byte mask in flops, with one clock gate per
                          entry
``vsq_queue_ctrl``        allocation, commit, drain read and retire pointers, entry status decoded
                          from them, flush, full and empty, entry reuse guard
``vsq_store_port``        store address and data channel registers and ready generation
``vsq_merge``             L1 data registers, byte-select network, lookup result registers
``vsq_drain``             read slot arbitration, starvation guard, three-entry drain output buffer
``vsq_data_bank``         wrapper of one macro with its BIST multiplexer
``vsq_mbist``             March C- controller for all eight macros in parallel
``vsq_apb_regs``          APB slave in the ``apb_clk`` domain and its crossings
``vsq_clock_gate``        wrapper of the ``ICGx1`` clock gate
``vsq_sync``              wrapper of the two-flop synchronizer
``vsq_reset_sync``        wrapper of the reset synchronizer and reset register with test bypass
========================  ==========================================================================

3.2 Queue pointers
------------------

The queue is a circular buffer of ``ENTRIES`` entries. Its state is held in
the pointers below, each 7 bits wide with a generation bit above the index
(Interface Specification, section 4).

==========================  ===============================================================
Pointer                     Meaning
==========================  ===============================================================
address allocation (A)      entry of the next address half
data allocation (D)         entry of the next data half
commit (C)                  every entry before it is committed
drain read (R)              next entry to be read for the drain
retire head (H)             oldest entry not yet accepted by the L1, shown on ``st_head_ptr``
==========================  ===============================================================

Entry n is allocated by whichever of its two halves arrives first, as the
address and data of one store are tracked with their own valid bits
(Store Queue, section Yozuvning ikki qismi). The drain read pointer runs ahead
of the retire head by at most the drain buffer depth of three. The commit
pointer may run ahead of both allocation pointers, because a commit can name
stores whose halves have not arrived yet. Commit and flush requests are
ordered one edge after they are sampled, against H advanced by any drain
handshake at the sampling edge, so a request that names a retired store lies
behind H and before C.

3.3 Lookup pipeline
-------------------

A lookup accepted at clock edge e0 passes the stages in the following table.
Edge e1 is one cycle after e0, and so on.

=====  =============  ==========================================================================
Stage  Ends at edge   Work
=====  =============  ==========================================================================
LK0    e0             port registers capture the lookup while the L1 read starts outside
LK1    e1             window from H to ``ld_age_ptr``, full line address compare, byte overlap,
                      per-entry column hit bits and per-column read decisions registered
LK2    e2             per-column select, store replay terms, macro read address sampled by each
                      macro, ``l1_valid`` and ``l1_data`` captured
LK3    e3             byte-select merge of macro read data and L1 data, ``l1_valid`` replay term,
                      ``lkr_`` registers loaded
=====  =============  ==========================================================================

The ``l1_valid`` term of the replay is formed in LK3 from the value captured
at e2, because the value captured at the LK2 decision belongs to the previous
lookup. Macro c is read at e2 only when the winner of column c had its data
half accepted by e0, and the lookup takes the drain's read slot only when at
least one column is read. Data halves fill the window in order from H, so LK1
decides this without the winner: every hit of the column must lie before the
data allocation pointer or be the entry whose data half was accepted at e0.
A flush at e0 moves that pointer back at e1, which is why LK2's data-valid
decode is not used for the decision. A column whose winner lacks its data
replays without a read. A flush at e0 can also give a winner's entry to a
data half written at e2, and that column is then not read, so no read meets
the write of its word.

3.4 Store and drain paths
-------------------------

A store address half accepted at edge e is written into its entry flops at
e+1. A data half accepted at edge e is written into all eight macros at e+1,
with every write mask bit set, and the data allocation pointer passes the
entry at the same edge, which marks it data-valid.
Word k of each macro belongs to entry k alone, and the entry's byte mask
decides which bytes are forwarded. The drain carries the whole data half as
accepted.

The drain reads the entry at the drain read pointer in all eight macros at an
edge at which LK2 reads no macro. The line reaches the drain output buffer one
edge later. ``dr_ready`` enables the drain output registers in the cycle it
arrives, because a registered ready cannot follow a valid and ready
handshake. The buffer has three entries so that reads issued on registered
occupancy sustain one line per cycle. The retire head advances one edge after
each drain handshake.

The starvation guard counts the cycles in which a drainable entry at the
drain read pointer waits for a read slot. When the count reaches ``STARVE``
it holds ``ld_ready`` low for one cycle, which leaves LK2 empty two cycles
later, and the count restarts. The count also restarts when the drain gets a
read slot, so the guard fires after ``STARVE`` cycles of one store's own
wait.

4 Ordering and replay rules
===========================

4.1 Rules
---------

The ordering and replay rules are stated here in terms of the internal state.
The Interface Specification, sections 5 and 6, gives the same rules in terms
of port events and handshake edges, and the bench checks those.

1. Address halves and data halves each arrive in program order on their own
   channel. The n-th address half and the n-th data half belong to one entry.
2. The entries older than a lookup are those from H up to ``ld_age_ptr``,
   excluded. An older entry covers a byte when its address half has been
   written, its full line address equals the lookup's, and both masks have the
   byte.
3. In each column the winner is the youngest older entry that covers a
   requested byte of that column. Requested bytes that the winner covers come
   from the macro, and all other bytes come from ``l1_data``.
4. A lookup replays when an older entry covers a requested byte that the
   winner of its column does not, when a winner is not marked data-valid at
   the LK2 decision, when ``ld_age_ptr`` lies beyond A, or when ``l1_valid``
   is low and a requested byte has no covering older entry.
5. A store half accepted at edge e is seen by lookups accepted at e+1 or later.
   No macro word is read at the edge at which it is written.
6. ``cm_ptr`` moves C forward. A flush removes every entry from the later of
   ``fl_ptr`` and C up to the allocation pointers, so committed entries stay,
   as in Store Queue, section Commit va chiqarish. Within one edge, accepted
   halves come first, then the commit, then the flush.
7. An entry drains when it is committed and both halves have been written.
   Drains leave in order, one line a cycle while ``dr_ready`` stays high.
8. A drain accepted at edge d is visible to L1 reads issued after d. A
   lookup's L1 read is issued at its own handshake edge, so H advances at d+1
   and a lookup accepted at d still searches the entry. The entry is not
   written again before d+3, after the last lookup that may select it has
   read its macros at d+2.
9. The L1 returns the line of a lookup accepted at e at edge e+2. The lookup
   result has no backpressure.
10. The starvation guard bounds the wait of a drainable head behind
    forwarding lookups.

Rules 6 and 7 keep the distinction between commit and visibility that is set
out in the article on store buffer retirement and forwarding, section
Retirement dan global visibility adalah dua peristiwa berbeda. A committed
store is architectural, but other agents see it only after its drain
handshake.

4.2 Protocol models
-------------------

The ordering and replay rules are the main job of the block, so they were
model-checked in Murphi before the RTL of ``vsq_queue_ctrl``, ``vsq_lookup``
and ``vsq_drain`` was written. ``make model`` runs both models outside CI, and
``MODEL_FAULT`` selects a broken variant, which passes only when its model
reports an error. Both models run at the smallest size at which requests
collide, as given in the following table, and the checker reports a state
with no enabled rule as a deadlock.

============================  ===========================  ===========================
Item                          Message model                Pipeline model
============================  ===========================  ===========================
Entries, pointer values       3, 6                         3, 6
Line                          4 bytes in 2 columns         2 bytes in 1 column
Line addresses                2 (lookups use line 0)       1
Store masks                   0011, 0110                   01 (byte 0), 11
Lookup mask                   full line                    full line
Drain buffer                  1 line                       3 lines
Starvation guard              not modelled                 threshold 3
States, time on 4 threads     454,544 in 15 s              341,457 in 65 s
============================  ===========================  ===========================

The message model has one rule per message, and each handler acts on its
message at once, so a message that a state does not expect is an error. It
checks ownership of entries ("address half for an entry that has one",
"address half paired with another store's data half", "queue entries belong
to live stores once a flush is taken"), data ("lookup byte is not the
youngest older store", "drained line pairs halves of two stores"), order
("drained line out of program order", "commit pointer moved back", "drain
never passes the commit pointer", "no committed store lost") and progress
(the liveness property "every committed store reaches the L1"). It leaves
out cycle timing, more than one lookup and one drained line in flight, full
readies (the core holds no more stores than the queue), lookup masks other
than the full line, and the bytes of line 1.

The pipeline model has one rule per clock edge, with the stages, tables and
stalls of section 3 and every input chosen freely within the core's rules. It
checks "forwarded byte is not the youngest older store", "L1 byte returned
where an older store is missing", "forwarded byte read from a word never
written", "macro word read at the edge it is written", "store halves never
paired with another store", "every line read for the drain reaches the L1
once", "drain read pointer within the buffer depth of the retire head" and
"drainable head starved of read slots". It leaves out flush, the line address
compare, lookup masks other than the full line, ``l1_valid`` low and a second
column, which the message model covers. Entry indexes stand for data values,
so a stale byte left by the store three places back is not seen. The bench
covers that case (DR-3 of the VSQ Design Review).

Each broken variant and the property that catches it are given in the
following table.

=======================  ========  ==========================================  =================================================
Variant                  Model     Fault                                       Caught by
=======================  ========  ==========================================  =================================================
``early_retire``         message   retire head advances at the drain read      "lookup byte is not the youngest older store",
                                                                               22,368 states
``keep_half``            message   a flush leaves a waiting half on its        "queue entries belong to live stores once a
                                   channel                                     flush is taken", 668 states
``early_retire``         pipeline  retire head advances at the drain read      "L1 byte returned where an older store is
                                                                               missing", 238,473 states
``early_data_valid``     pipeline  data-valid set when the half is accepted    "store halves never paired with another store",
                                                                               394 states
``early_reuse``          pipeline  head entry freed while its line waits in    "store halves never paired with another store",
                                   the drain buffer                            144,176 states
=======================  ========  ==========================================  =================================================

The models gave the following findings.

1. LK2 issues no macro read for a winner whose data half has not been
   written. Such a lookup replays anyway, and the data half may be written
   at that very edge, which rule 5 forbids.
2. The pipeline model checks the starvation guard at a threshold of 3, where
   one guard event never fires twice for one waiting entry. At thresholds of
   1 and 2 the guard fires again before the slot emptied by its first event
   reaches LK2, so lookups give up more slots than the drain needs. These
   values are legal but not model-checked.
3. An entry freed by a drain handshake at edge d can safely be written at
   d+2. The variant that does so passes with 374,199 states in 65 s, because
   a lookup that selected the retiring entry finds it no longer data-valid at
   d+1 and replays without a macro read. The design keeps d+3 (rule 8) as a
   margin of one edge over what the model needs.

The models fix the following rules, which the architecture left open. The
Interface Specification states each of them at the ports.

1. A lookup issues its L1 read at its own handshake edge, and its compare
   sees the queue as it stands at that edge.
2. A load is never older than a committed store, and the core commits no
   store past a load whose lookup is in flight. A flush never starts before
   the age pointer of a lookup in flight, so the result of a load on the
   flushed path is not defined.
3. The core withdraws the waiting halves of flushed stores at once.
4. A new store is known to the core from the end of the edge that creates
   it, and the core may hold one store more than the queue, so that full
   readies take effect.

Each counterexample is a bench case, as listed in the VSQ Design Review.

5 Memories
==========

Each column is held in one ``fakeregfile_64x64``. The macro has 64 words of
64 bits, separate read and write ports with their own clock pins, a size of
8.36 um by 28.0 um, signal and supply pins on its west edge on M4, and
obstructions on M1 to M4. Word k of macro c holds bytes 8c to 8c+7 of entry k,
so the 64 words cover every legal ``ENTRIES``. Both clock pins of every macro
are driven by ``clk``.

The write mask pins are tied high in ``vsq_data_bank``, because every
functional and BIST write sets all 64 mask bits. Each macro therefore has 78
timed input pins (6 read address, read enable, 6 write address, write enable
and 64 data).

The Liberty view of the macro is typical only. Sign-off derates it by 10% at
every corner, so every figure that rests on the macro's timing or power is an
estimate. The macro's read output delay of 218 ps becomes 240 ps, and its
50 ps setup and hold become 55 ps. The behavioral model shipped with the kit
has the wrong ports, so the project uses its own model
(``macros/fakeregfile_64x64.sv``) with the ports of the LEF view. The model
writes at the rising write clock when the write enable is high, and its read
data changes after the rising read clock when the read enable is high and
holds until the next read. A read of the word that is written at the same
edge returns unknown data in the model, so a violation of rule 5 shows in
four-state simulation as well as in the bank wrapper's assertion.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a portrait rectangle whose height is 1.2 times its width,
because the west and east edges carry 96% of the pins. Its area comes from
48% starting utilization, counted as cells and macros over the core area. The
core fills the outline with no ring or margin, so the outline follows from

.. math::

   W = \sqrt{\frac{A_{cells} + A_{macros}}{0.48 \times 1.2}}, \qquad H = 1.2\,W

and is rounded up to whole placement sites (0.054 um) and rows (0.27 um).

The outline was fixed at RTL freeze from the synthesis at ``ENTRIES`` = 48,
as the next table shows. It is a limit from then on.

=========================  ===============  ===========================================
Quantity                   Frozen value     Basis
=========================  ===============  ===========================================
Cell area                  6,499.9 um2      synthesized cells, before the scan swap
Macro area                 1,872.6 um2      8 x 8.36 um x 28.0 um
Core area                  17,443 um2       (6,499.9 + 1,872.6) / 0.48
Width W                    120.582 um       sqrt(17,443 / 1.2), rounded up to sites
Height H                   144.720 um       1.2 x W, rounded up to rows
Die area                   17,451 um2       W x H, the core fills the die
=========================  ===============  ===========================================

The figures of sections 6 to 8 that were first estimated on a 120 um by 144 um
outline change by less than 1% on the frozen one.

6.2 Regions
-----------

The data flow sets the regions from west to east.

1. The west strip holds the store and lookup port registers and the queue
   control.
2. The centre holds the entry array and its compare logic, with the entries
   stacked north to south and the lookup port registers at mid-height, so that
   the broadcast of the lookup address reaches the farthest entry over half
   the height.
3. The east centre holds the eight macros as two columns of four. Every macro
   keeps its pins facing west (orientation R0 or MX), and each macro column
   has a channel of at least 6 um on its west side for pin escape and hold
   buffers. Macro row k, counted from the south, holds columns 2k and 2k+1.
4. The east strip holds the L1 data registers, the merge network, the lookup
   result registers and the drain output buffer in eight slices, one per
   column. Column 0 is at the south, and each slice is 18 um high (144 um
   over 8 slices), so that macro row k lies level with slices 2k and 2k+1.

A sketch of the estimated outline follows. Macro cN holds column N, and the
channels (ch) lie on the west side of each macro column.

.. code-block:: text

   y=144 +------------------------------------------------------------+
         |  APB, test pins           clk, rst_n                        |
         |          |                 |ch|    |ch|    |  slice 7       |
         |  store   |  entry array    |  | c6 |  | c7 |  slice 6       |
         |  port    |  (CAM, compare, |  | c4 |  | c5 |  slice 5       |
         |  regs    |  column select) |  |    |  |    |  slice 4       |
         |  lookup  |  lookup regs    |  | c2 |  | c3 |  slice 3       |
         |  regs    |  at mid-height  |  |    |  |    |  slice 2       |
         |  queue   |                 |  | c0 |  | c1 |  slice 1       |
         |  control |                 |  |    |  |    |  slice 0       |
   y=0   +------------------------------------------------------------+
        x=0  west pins                                    east pins  x=120

6.3 Pins and layers
-------------------

Pins stand on the edges given in the following table.

========  =====================================================  ======  ======  ============
Edge      Interfaces                                             Pins    Layers  Slots used
========  =====================================================  ======  ======  ============
west      ``st_``, ``ld_``, ``cm_``, ``fl_``                     776     M4, M6  30% of 2,625
east      ``l1_``, ``lkr_``, ``dr_``                             1,659   M4, M6  63% of 2,625
north     ``apb_``, ``test_``, ``scan_``, ``mbist_``, ``clk``    106     M5      17% of 625
========  =====================================================  ======  ======  ============

Pins use every second track. The west and east edges are 144 um long, which
gives 1,500 slots on M4 (48 nm pitch) and 1,125 on M6 (64 nm pitch). The APB
and test pins stand on the west half of the north edge, which is 60 um long
and has 625 slots at the 48 nm M5 pitch. ``clk`` and ``rst_n`` stand at the
middle of the north edge.

The east pins are grouped by column so that column c of ``l1_data``,
``lkr_line`` and ``dr_data``, and bits 8c to 8c+7 of ``dr_byte_mask``, lie in
slice c beside macro c. That is 200 pins in the 327 slots of an 18 um slice.
The remaining 59 east pins (``l1_valid``, ``lkr_valid``, ``lkr_tag``,
``lkr_replay``, ``dr_valid``, ``dr_ready`` and ``dr_line_addr``) stand at the
boundary of slices 3 and 4.

Signals use M1 to M7, and M8 and M9 carry power only. One third of the M7
tracks are kept free for the top level over the whole block. They are kept as
full-height routing blockages of 32 tracks in every 96, starting at the
westmost M7 track. Each blockage is 2.048 um wide and they repeat every
6.144 um. On the estimated width of 120 um this keeps 20 groups, or 640 of
the 1,875 M7 tracks (34%). The abstract shows no obstruction on these tracks.

7 Clock tree
============

One tree from ``clk`` feeds every ``clk`` flop, the 48 per-entry clock gates
and all 16 macro clock pins. The macro pins stay sinks of the tree builder
with their Liberty load of 25 fF each, about the load of 55 flops, so that
nothing is attached after the tree is built. Their latency must lie within the
spread of the flop latencies. The 16 macro pins weigh as about 880 flops
against about 10,000 ``clk`` flops.

Clock wires are estimated at M5 resistance, and trunks get double width and
double spacing. The skew goal is 80 ps over all ``clk`` sinks, macro pins
included, at SS and at FF.

Each per-entry clock gate is an ``ICGx1`` behind ``vsq_clock_gate``. It
opens in every cycle in which its entry is written or reset, and always while
``CTRL.GATE_OPEN`` is set. Its test enable is ``scan_en``. With ``GATE_OPEN``
set, every functional clock gate is open while the flops behind it hold their
values through their own enables, so the power virus loads the CAM's clock
network as a free-running clock would. ``apb_clk`` has its own small tree.
In shift the two trees are driven from one source, and the chains cross
between them only through lockup latches (section 9.1).

8 Power grid, bumps and IR drop
===============================

8.1 Grid
--------

The grid has M1 and M2 rails along the rows, M5 and M6 straps, M7 straps only
outside the kept M7 tracks, and wide M8 and M9 straps. Each macro gets M5
straps across its M4 supply pins, which run the full width of the macro every
1.536 um. From release 2.0 each macro also gets M6 straps that join those M5
straps to the M7 straps over it (section 13.5). M8 and M9 carry nothing but
VDD and VSS.

8.2 Bumps
---------

Bumps stand on a 50 um grid whose origin is at (25 um, 25 um) from the
block's lower-left corner. The bump at grid index (i, j) is VDD when i + j is
even and VSS when it is odd. Each bump is taken as a 16 um square landing on
the M9 straps under it. Every bump whose square overlaps the outline feeds
the straps of its own net under that overlap. VDD and VSS straps alternate on
M9, 1.92 um wide at a 6 um pitch, with at least two straps of each net under
every bump square that lies wholly inside the outline, so that every such
bump lands on its own net whatever its parity.

On the frozen outline the grid gives three bump columns (x = 25 um, 75 um and
125 um) and three rows (y = 25 um, 75 um and 125 um), which is 5 VDD and 4 VSS
bumps. The east column overhangs the east edge, and only its westmost 3.6 um
lie over the block. The regular straps stop short of it, and a pair of
narrower straps, one VSS and one VDD, 0.98 um wide and 0.5 um apart, stands
under it, so each of its three bumps lands on a strap of its own net.

8.3 IR drop budget
------------------

The specification's limit is a static drop of at most 3% per rail at 1.25
times the power-virus power, and no 10 um by 10 um window averaging over
2.5%. Sign-off computes static IR drop at the power of the virus run itself.
Static drop is proportional to current, so both limits are held at 1.0 times
the virus power divided by 1.25, at the SS corner (0.63 V).

===========================  =============  ==============  ===========
Limit                        At 1.25 x P    At 1.0 x P      At 0.63 V
===========================  =============  ==============  ===========
worst drop per rail          3%             2.4%            15.1 mV
10 um window average         2.5%           2.0%            12.6 mV
===========================  =============  ==============  ===========

VSQ is one flat level, so the whole budget belongs to it. The estimated virus
power is about 40 mW, of which 28 mW is in the eight macros at 3.5 mW each.
At 0.63 V that is about 63 mA per rail, or about 21 mA per bump of each net,
so the path from each bump to the cells it feeds must stay below about
0.7 ohm on average. These figures rest on the typical-only macro power and
are estimates.

The sign-off analysis counts each macro at the power of its typical Liberty
view under the virus activity, which must not lie below the 3.5 mW of the
budget (``make check-bank-power``). In run 15 the virus power was 58.5 mW, of
which 37.9 mW was in the macros at 4.73 mW each. The drop was 1.64% on VDD
and 1.30% on VSS, and the worst 10 um window 1.64%, all estimates. The figures of release 2.0
at both grades are given in section 13.6.

The CAM and its clock buffers switch every cycle under the virus and sit
between the west strip and the macros, so they form the hot spot. Straps
added there use M5 and M6 first, and on M7 they take only the two thirds of
the tracks that the top does not keep, where they compete with the merge
buses.

9 Test
======

9.1 Scan
--------

Every flop is a scan flop ``SDFHx1``. It has only an inverted output, so each
flop inverts the chain data. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``, and the longest is at most 5% longer than the shortest.
Flops are swapped for scan flops after floorplanning and stitched by location
after global placement, so ``scan_out`` is tied low in the RTL and the chains
exist only in the netlist.

The ``apb_clk`` flops stand at the head of the chains that hold them, so a
chain passes between the two clock trees at most once, from ``apb_clk`` to
``clk``. A lockup latch ``DLLx1`` on the ``apb_clk`` tree stands at each such
crossing. The clock gates are ``ICGx1`` cells with their test enable on
``scan_en``, so every gated clock runs during shift. In ``test_mode`` the
reset synchronizers pass ``rst_n`` and ``apb_rst_n`` straight through.

Synthesis of the 48-entry design gives 10,240 flops, so a chain holds about
1,280 flops, and one load takes about 1,280 shift cycles, or 12.8 us at
100 MHz.

9.2 Memory BIST
---------------

``vsq_mbist`` runs March C- on all eight macros in parallel through the
multiplexer in each ``vsq_data_bank``. It starts when the core reset is
released with ``mbist_en`` high, and it reports on ``mbist_done`` and
``mbist_fail`` and in the ``STATUS`` register. BIST writes set every mask bit,
like functional writes. While ``mbist_en`` is high no functional transfer is
accepted after the first edges of the core reset in which it rises
(Interface Specification section 9.3), and BIST starts only when that reset
is released, so BIST and functional traffic never meet on a macro.

10 Timing budgets
=================

10.1 Stages
-----------

The budget of each internal stage at SS, 0.63 V and 100 C, with 5% OCV and
35 ps of uncertainty, is estimated in the following table. The available time
is 1176 ps less 35 ps, or 1141 ps, and every estimate includes the derate.
Figures that rest on the macro are estimates for that reason too.

==========================================================================  ========  ======
Path                                                                        Estimate  Margin
==========================================================================  ========  ======
LK1, lookup register, broadcast to 48 entries, 46-bit compare, overlap      450 ps    691 ps
LK2, column select, encode, wire to the macros, macro address setup         560 ps    581 ps
LK3, macro read (240 ps), wire, merge, register                             370 ps    771 ps
Store address register to 48 entries                                        300 ps    841 ps
Store data register across about 90 um to the macro write                   350 ps    791 ps
Drain read, macro read (240 ps) to the drain buffer                         340 ps    801 ps
==========================================================================  ========  ======

LK2 has the least margin, because its winners address eight macros spread
over the east centre. The LK2 and LK3 paths are the ones that the placement
of the entry array, the macros and the east slices serves.

10.2 Ports
----------

Port budgets count from the mean clock arrival at the port registers, so the
clock insertion delay cancels except for a register's offset from the mean.
The time inside the block is the period less the outside delay and the 35 ps
uncertainty, as shown in the next table. Minimum delays outside are 0 ps,
every input is driven by ``BUFx2_ASAP7_75t_L``, and every output carries
5 fF.

==============================================  =======  =======  ========  ======
Ports                                           Outside  Inside   Estimate  Margin
==============================================  =======  =======  ========  ======
``st_``, ``ld_``, ``cm_``, ``fl_`` inputs       530 ps   611 ps   60 ps     551 ps
``st_``, ``ld_`` outputs                        590 ps   551 ps   90 ps     461 ps
``l1_`` inputs                                  590 ps   551 ps   60 ps     491 ps
``dr_ready`` to about 1,900 register enables    590 ps   551 ps   200 ps    351 ps
``lkr_`` outputs                                590 ps   551 ps   80 ps     471 ps
``dr_`` outputs                                 470 ps   671 ps   80 ps     591 ps
==============================================  =======  =======  ========  ======

The APB ports have 4 ns of their 10 ns period outside the block, which leaves
5965 ps inside for a register next to each pin.

The outputs on ``st_`` and ``ld_`` are held to 590 ps, the tightest output
budget of the requirements. The ready outputs pass one AND gate after their
register, and ``dr_ready`` is the only input used without a port register.
The test and BIST pins have 40% of the period of the clock that times them
outside the block (Interface Specification, section 2). The clock domain
crossings are bounded by 1176 ps as in section 2.1.

Hold is checked at FF with 8 ps of uncertainty. A port register later than
the mean needs hold repair only for its offset, and sign-off holds port
registers within 5% of the period of the mean arrival. The macro inputs need 55 ps of
hold, which the channel of section 6.2 holds buffers for.

11 Sizes and margins
====================

The main sizes and margins are derived in the following table.

=================================  =================================================================
Size                               Derivation
=================================  =================================================================
Entries                            48, the legal size nearest to 50,000 cells at the first synthesis
                                   (41,634 cells at 40, 43,565 at 44, 46,371 at 48). A 7-bit pointer
                                   with a 6-bit index allows up to 64, and a 64-word macro holds up
                                   to 64 entries, so 32 to 48 fit both
Flops (estimate)                   entry array 48 x 110 = 5,280 (line address and byte mask only),
                                   drain buffer 3 x 623 = 1,869, store ports 624, L1 capture 513,
                                   lookup result 522, lookup pipeline about 800, APB and BIST about
                                   500, control about 150, total about 10,300 against 10,240 in
                                   synthesis
Lookup latency                     3 cycles against the specification's limit of 7, a margin of 4
Drain buffer                       3 entries, so reads issued on registered occupancy sustain one
                                   line a cycle
Entry reuse guard                  3 edges after a drain handshake, so a drain costs at most 2
                                   entries of capacity while it is in the guard
Starvation guard                   default 32, which costs at most 1 lookup slot in 35 while a
                                   drainable head waits, the rate under a forwarding lookup at
                                   every edge
East pin slots                     1,659 pins in 2,625 slots, 37% spare
M7 kept tracks                     640 of 1,875 on the estimated width, 34% against 33%
Scan chains                        about 1,280 flops each, balanced within 5%
IR budget                          2.4% per rail and 2.0% per window at the virus power
Clock skew                         80 ps over all ``clk`` sinks, macro pins included
Vt mix                             SLVT at most 32% of cells, LVT unrestricted
=================================  =================================================================

12 Verification
===============

The self-checking testbench is written from the Interface Specification
against a SystemVerilog reference model, and every run passes in both
simulators. Its sustained workload (``+test=stream``) measures 54.42 GB/s of
store segments and of lookups at 1176 ps, 64.00 GB/s at 1000 ps, and a
lookup latency of 3 cycles at both. The RTL
assertions are enabled once a core reset applied at ``rst_n`` has been
released, and ``make bench-random-start`` runs the bench from random
two-state start values to show that none fires before the reset has acted.
It also runs one short run from 60 more starts. A register that keeps its
value through a core reset shows in functional mode only from a start in
which the reset register is set from the first edge and that register holds
1. In a reset in traffic the readies fall one edge before the reset, so
the handshake registers already hold 0 when it begins (section 2.2).

In scan capture the reset pins act without the synchronizers, so a store
half accepted at the edge before ``rst_n`` falls is still in the store
port's registers when the queue is reset. The run ``+test=reset_capture``
stops ``apb_clk``, enters capture and resets the core right after such an
edge, for the address half, the data half and both. It then fills the queue
in functional mode, checks that each channel takes exactly 48 halves, and
drains every store against the reference model.

The power-virus run (``+test=virus``) sets ``CTRL.GATE_OPEN`` and offers, at
every edge, a full-mask store with inverted data and a full-mask lookup that
hits every entry, with ``dr_ready`` always high. It keeps ``STARVE`` at its
reset value of 32. Every lookup then forwards and takes the macro read slot,
so the drain reads only in the slots that the starvation guard empties, the
queue stays full, and a store is accepted about once in ``STARVE`` + 3 cycles
(35). The activity of this run gives the power and IR drop figures.

Sign-off judges the testbench, equivalence,
clock-domain crossings, timing in every mode at both corners, the layout, the
power grid and static IR drop. The project's own scripts cover the scan shift
simulation through all eight chains, a four-state reset simulation, skew,
utilization, the Vt mix, chain balance, the kept M7 tracks and the 10 um IR
windows. The design review and the test or run that covers each finding are
kept in the VSQ Design Review.

13 Speed grades
===============

13.1 Grades
-----------

From release 2.0 one layout is signed off at two grades of the same die. Parts
that close at 1 GHz are the fast bin, so the outline, the signal pins, the
bump grid and the chip floorplan are those of release 1.1 at both grades. The
grades differ only in the core period and in the outside delays of the core
ports, which scale with the period because the blocks around VSQ run at the
same clock. APB and scan shift stay at 100 MHz in both.

=======================  ==========================  ==========================
Item                     850 MHz grade               1 GHz grade
=======================  ==========================  ==========================
``clk`` period           1176 ps                     1000 ps
Inside after 35 ps       1141 ps                     965 ps
Constraints              ``constraints/vsq_*.sdc``   ``constraints/vsq_1ghz_*.sdc``
Sign-off configuration   ``signoff/vsq.toml``        ``signoff/vsq_1ghz.toml``
Throughput each way      54.4 GB/s                   64.0 GB/s
=======================  ==========================  ==========================

Both sets of constraints come from one source. A grade file sets the period
and the five outside delays, a mode file sets the case analysis of its mode,
and ``vsq_mission.sdc`` holds everything else. The layout is implemented with
the 1 GHz constraints, which bind synthesis, placement, the clock tree and
routing, and the 850 MHz grade judges the same layout with the constraints of
release 1.1.

13.2 Budgets at 1 GHz
---------------------

The outside delays of the 1 GHz grade are those of section 10.2 times 0.85,
rounded up. The time inside the block and the margin against the estimates
of section 10.2 are given in the following table.

==============================================  =======  =======  ========  ======
Ports                                           Outside  Inside   Estimate  Margin
==============================================  =======  =======  ========  ======
``st_``, ``ld_``, ``cm_``, ``fl_`` inputs       451 ps   514 ps   60 ps     454 ps
``st_``, ``ld_`` outputs                        502 ps   463 ps   90 ps     373 ps
``l1_`` inputs                                  502 ps   463 ps   60 ps     403 ps
``dr_ready`` to about 1,900 register enables    502 ps   463 ps   200 ps    263 ps
``lkr_`` outputs                                502 ps   463 ps   80 ps     383 ps
``dr_`` outputs                                 400 ps   565 ps   80 ps     485 ps
==============================================  =======  =======  ========  ======

The internal stages of section 10.1 keep their estimates and have 965 ps, so
LK2 keeps the least margin, 405 ps. The crossings are bounded by one core
period, 1000 ps. Release 1.1 closed with 174.3 ps of setup slack at 1176 ps
(run 19), so every endpoint with less than 176 ps of slack there had to gain
time at 1000 ps.

13.3 RTL changes
----------------

The first layout at 1 GHz (run 20) placed with +59.3 ps of setup slack at SS,
and its two worst classes were logic depth in one stage. Both were fixed in
the RTL, and the port behaviour of release 1.1 is kept.

1. Each of the five event counters registers its event before it counts it,
   so the 32-bit increment no longer follows the event's own logic. The count
   is held in two 16-bit halves that change at the same edge, and the high
   half's carry is the low half's all-ones term at that edge. A carry
   registered for the next edge would show a count 65,536 low for one cycle
   after every low-half wrap. A count therefore includes an event from the
   second ``clk`` edge after it (Interface Specification, section 10.1).
2. LK2 registers one replay term per column, the winner that cannot serve
   its column, and the term of a lookup beyond the address allocation
   pointer. LK3 joins these nine terms with its L1 term, so no stage reduces
   the hit bits of all eight columns.

No stage was added, so the macro read stays at e2 and the reuse guard, the
rule that no word is read at the edge at which it is written and the
starvation guard's timing stand as section 4.2 derives them. The lookup
latency stays 3 cycles. After the changes the worst class at placement was
the LK1 compare into the forward bit, at +121.9 ps (run 21).

13.4 Pins
---------

The pin placer places pins from the netlist, and with the new netlist it
moved 2,453 of the 2,541 signal pins of release 1.1. The floorplan therefore
places every signal pin from ``flow/pin_places.tsv``, which holds the layer
and rectangle of each pin of the release 1.1 abstract, and
``make check-pins`` holds every new abstract to the pin table of release 1.1
(Integration Notes, section 2.1).

13.5 Power grid
---------------

The first 1 GHz virus run (run 20) put the worst drop of both rails at the
bank supply pins and in the channel between the bank columns, as in
release 1.0. The core grid's M6 straps stop at every bank's halo, so a
bank's M5 straps had no M6 strap over the bank. Each bank grid now has M6
straps of its own, 0.288 um wide every 3.24 um, joined to its M5 straps and
to the M7 straps over the bank. The M6 straps compete with the merge buses,
which cross the banks on M6, and straps every 2.16 um failed global routing
(runs 23 to 26). M7 to M9 are unchanged, so the abstract's supply pins and
the kept M7 tracks are those of release 1.1. The worst window over a bank
fell from 1.93% to 1.80% at 1 GHz. The bank of the south row that sets it
lies 45 um and more from the nearest VDD bumps, so wider M8 and M9 straps
toward that row would be the next step. It was not taken, because it changes
the abstract's supply pins.

13.6 Power and drop at both grades
----------------------------------

The power and drop of both grades on the layout of release 2.0 are given in
the following table. Each grade runs the virus at its own period, and the
banks have only a typical Liberty view, so every figure is an estimate.

==========================================  ================  ================
Figure (run 27)                             850 MHz           1 GHz
==========================================  ================  ================
Power at the virus load                     59.5 mW           69.6 mW
Of it in the eight banks                    37.8 mW           44.2 mW
Least bank power (at least 3.5 mW)          4.72 mW           5.53 mW
Static drop, VDD (limit 2.4%)               1.61%             1.88%
Static drop, VSS (limit 2.4%)               1.45%             1.70%
Worst 10 um window over a bank, VDD / VSS   1.54% / 1.20%     1.80% / 1.41%
Worst 10 um window elsewhere, VDD / VSS     1.05% / 1.01%     1.23% / 1.18%
Setup slack at SS, func and mbist           +219.7 ps         +100.7 ps
Hold slack, every mode, SS / FF             +24.3 / +10.3 ps  +24.3 / +10.3 ps
==========================================  ================  ================

The worst window of each grade is a single bank supply pin of the south row,
and the worst pin of each rail a clock leaf buffer in the channel between
the bank columns. The 1 GHz power lies 2% above the 68 mW that run 19's
power scaled with the clock gives, and the windows over the banks fell from
the 1.92% of the first 1 GHz layout (run 20).

14 Release 2.1: power and area
==============================

14.1 Where the power went
-------------------------

Release 2.1 is release 2.0 implemented again without the cells that no
function needs. The RTL, the bench, the outline, the pins and their order,
the macro places, the kept M7 tracks and the bump grid are those of release
2.0, and the abstract still equals that of release 1.1. Both grades are
signed off on one layout, as in section 13.

The layout of release 2.0 was split by instance from its sign-off power runs
(run 28). The following table gives the classes at 1 GHz, with the 850 MHz
power beside them. The banks have only a typical view, so their share is an
estimate.

=====================  ========  ==========  ==============  ============
Class (run 28)         Cells     Area        850 MHz         1 GHz
=====================  ========  ==========  ==============  ============
Banks                  8         1,873 um2   37.77 mW        44.24 mW
Registers              10,254    3,737 um2   10.00 mW        11.71 mW
Clock tree             1,091     231 um2     8.50 mW         9.98 mW
Hold cells             12,904    1,064 um2   2.39 mW         2.79 mW
Timing repair          4,349     449 um2     0.24 mW         0.27 mW
Other logic            36,736    3,538 um2   0.60 mW         0.65 mW
=====================  ========  ==========  ==============  ============

Port buffers, the gates that setup repair rebuilt and the slew buffers count
as timing repair here. Of the hold cells, 6,143 sat on input port to
register paths and drew 2.23 mW at 850 MHz, because the virus inverts the
store and L1 data every cycle, and 5,656 sat on scan hops, where they cost
area but little power. The 48 entry clock gates fed 84% of the clock wire,
because each entry's 110 registers spread over most of the die.

14.2 Fixes by cause
-------------------

Each class was fixed at its cause, as the following list gives. The runs
named are recorded in ``runs/``.

1. Every stage from the clock tree on reads the constraints again after it
   has estimated or extracted parasitics, so the register nearest the mean
   arrival, from which the port budgets count, is chosen with wire delay as
   sign-off chooses it. The delay buffer that release 2.0 placed by name on
   the APB reset synchronizer is gone (run 29).
2. The kit's delay cells ``HB1xp67`` to ``HB4xp67`` are free for hold
   repair. One or two of them replace a chain of four to six ``BUFx2`` or
   ``BUFx4`` (run 29). Section 14.4 gives the dont-use list.
3. The scan chains are ordered again once the tree stands, leaf by leaf and
   nearest first within a leaf, so that neighbours in a chain share a leaf
   and the hop sees no skew. The chains keep their flops, ports, lockup latch
   and lengths (1,281 or 1,282 flops), and no chain ends on a first
   synchronizer stage (run 29).
4. The leaves of the clock tree aim at a slew of 55 ps at SS in place of the
   libraries' 32.6 ps, below sign-off's 60 ps at typical. The tree needs
   fewer and smaller leaf buffers and its insertion delay falls (run 30).
5. Every switching port gets a ``BUFx2`` at its pin before any repair, so
   that hold cells come behind it and never drive a port's wire (run 32).
6. Setup is repaired to a margin of 50 ps at SS in every stage, the
   release's own goal at 1 GHz, so that the final slack no longer follows
   the chance of where the repair settles (run 33).
7. The ECO stages on the routed database time one corner a session, as
   sign-off does: setup and hold at SS, then hold at FF, for the functional
   constraints and then for shift (run 36). A last stage repairs slew,
   capacitance and fanout with both corners loaded, because the stage at FF
   alone cannot see the slew of its delay cells at SS (run 37).
8. The last ECO stage gives each register clock pin over 65 ps of slew at
   SS a buffer of its own next to it, because sizing the leaf up does not
   help where the slew sits on the wire (runs 40 and 41).
9. Hold is repaired to a margin of 12 ps, above the largest gap between the
   flow's hold slack and sign-off's (section 14.3, run 43).
10. An output gets the buffer of item 5 only where logic drives it. An
    output that a register, or an inverter after a register, drives has its
    hold slack in hand (+42.8 ps at FF in run 43), and its 1,189 buffers
    held 87 um2 of cell area. Without any output buffer, sign-off's port
    buffer item failed on the ten outputs that gates drive (runs 45 and
    46).
11. The buffer of item 8 is an SLVT ``BUFx4``. With the LVT one, the three
    register clock pins behind it ended 82.3 ps after the earliest sink at
    SS, over the 80 ps skew limit (runs 46 and 47).
12. The last ECO stage, which loads both corners, makes each delay cell
    that alone drives an endpoint under the 50 ps setup margin the smallest
    HB cell that keeps the endpoint's hold at the 12 ps margin. The stage
    that repairs hold at FF alone cannot see setup at SS, and in run 47 its
    ``HB4xp67`` cells before four of the drain's head line registers left
    the 1 GHz setup at +49.5 ps; in run 48 they are ``HB1xp67`` (runs 47
    and 48).

Three more changes were tried or considered and not taken. A clock gate for
each column's mask bits shortened the clock wire from 48 mm to 28 mm, but
the tree builder put a buffer under each of the 432 gates, and the estimated
clock power and the cell area rose (run 31). The input port registers were
not clocked earlier than the mean: once delay cells served the input paths
they drew 0.53 mW at 1 GHz (run 40; 0.59 mW in run 48), and the store
data registers and the ``dr_ready`` enable registers, which carry most
inputs, may not move (design review row DR3-2).
Repair that gives the setup slack beyond its margin back for area and
power (``set_opt_config -spend_slack``) saved 12 um2 against run 43 but
left the flow's hold at FF at -3.6 ps after the last ECO stage (run 44).

14.3 Hold margin
----------------

The flow repairs hold to a margin above the 8 ps uncertainty, and that
margin must cover the difference between the flow's timing and sign-off's.
``make slack-compare`` measures it on a routed layout: it joins the flow's
slack of every endpoint, one corner a session as the ECO stages time it,
with the slack of the same endpoint in a session that reads sign-off's
parasitics and the committed constraints after them, in every mode at SS and
FF. Endpoints within 30 ps of the hold bound or 120 ps of the setup bound in
either are compared. The largest gaps with the flow on the optimistic side
are given in the following table.

==============================================  ==========  ==========
Layout                                          Hold        Setup
==============================================  ==========  ==========
Release 2.0, constraints before extraction      11.2 ps     none near
Run 29, constraints after the wires             9.8 ps      none near
Run 33, port buffers at the pins                10.8 ps     -4.9 ps
Run 36, ECO stages one corner a session         8.4 ps      -2.3 ps
Run 40, hold margin 10 ps                       11.1 ps     -4.7 ps
Run 43, hold margin 12 ps                       11.2 ps     -5.0 ps
Run 48, release 2.1                             7.1 ps      -1.1 ps
==============================================  ==========  ==========

The hold margin was 10 ps up to run 42, above the largest gap of run 36
(8.4 ps, on a store data register in shift at FF). On the layout of run 40
the largest gap was 11.1 ps, on a store data register in shift at SS, where
sign-off reads 28 ps and more of hold slack; at FF, where hold binds, it
was 9.8 ps in shift and 5.1 ps in the functional mode. The margin is
therefore 12 ps from commit 821b173 on: the largest gap rounded up to the
next picosecond. On the layout so built (run 43) the largest
gap is 11.2 ps, again in shift at SS, at an endpoint with 32.5 ps of
sign-off hold slack, and 8.3 ps in shift at FF, so the margin stays above
the largest gap that the comparison shows. The larger margin placed 289
more delay cells and raised the cell area by 9.6 um2 (runs 41 and 43). On
the layout of release 2.1 (run 48) the largest hold gap is 7.1 ps, on a
store data register in shift at FF, and the largest setup gap with the flow
optimistic is -1.1 ps, so the flow reads setup lower than sign-off on every
compared endpoint.

14.4 Dont-use list
------------------

``flow/dont_use.tsv`` names each cell that synthesis or repair may not use,
with its reason, in place of the kit's stock patterns. The following table
groups its rows.

=============================================  ===========  ==================================================
Cells                                          Kept out of  Reason
=============================================  ===========  ==================================================
59 logic cells of drive xp25 to xp75 and x1p5  both         Left out since release 1.0; pin access not checked
``HB1xp67`` to ``HB4xp67``                     synthesis    Delay cells, for hold repair only
``SDFH*``, ``SDFL*``                           both         Scan flops come from the scan swap only
``ICG*`` (10 cells)                            both         Clock gates come from the RTL's wrapper only
``DFFHQx4``                                    both         No scan twin
``DFFHQNx2``, ``DFFHQNx3``                     both         One flop size before the scan swap
``DFFLQN*``, ``DFFLQx4``                       both         Falling-edge flops, none in the design
``DFFASRHQNx1``                                both         Set and reset have no scan twin
``DHL*``, ``DLL*``                             both         Latches; the lockup latch comes from stitching
=============================================  ===========  ==================================================

Every layout of release 2.1 routed with no marker and no pin without an
access point, with 6,400 to 7,100 delay cells placed (7,033 in run 48).

14.5 Power, drop and windows
----------------------------

The split of release 2.1 against release 2.0 is given in the following
table (runs 28 and 48).

=====================  ==================  ==================  ==================  ==================
Class                  2.0, 850 MHz        2.1, 850 MHz        2.0, 1 GHz          2.1, 1 GHz
=====================  ==================  ==================  ==================  ==================
Banks                  37.77 mW            37.77 mW            44.24 mW            44.23 mW
Registers              10.00 mW            10.09 mW            11.71 mW            11.82 mW
Clock tree             8.50 mW             6.97 mW             9.98 mW             8.19 mW
Hold cells             2.39 mW             0.60 mW             2.79 mW             0.70 mW
Timing repair          0.24 mW             0.50 mW             0.27 mW             0.56 mW
Other logic            0.60 mW             0.61 mW             0.65 mW             0.65 mW
Total                  59.49 mW            56.52 mW            69.63 mW            66.15 mW
=====================  ==================  ==================  ==================  ==================

The cells and area of each class, which both grades share, are given in
the following table.

=====================  ======================  ======================
Class                  Release 2.0             Release 2.1
=====================  ======================  ======================
Registers              10,254, 3,737.4 um2     10,254, 3,737.4 um2
Clock tree             1,091, 231.4 um2        707, 148.8 um2
Hold cells             12,904, 1,064.0 um2     6,833, 469.2 um2
Timing repair          4,349, 449.0 um2        4,693, 442.2 um2
Other logic            36,736, 3,537.6 um2     36,756, 3,533.4 um2
Cells, macros aside    65,334, 9,019.4 um2     59,243, 8,331.0 um2
=====================  ======================  ======================

The hold cells on input paths fell from 6,143 to 3,463 and from 2.61 mW to
0.59 mW at 1 GHz, and those on scan hops from 5,656 to 1,443. The clock wire
fell from 54.7 mm to 51.0 mm and the tree from 1,091 cells to 707. Timing
repair holds 1,339 buffers at port pins (1,316 inputs and the 23 outputs
that logic drives) and the setup repair to 50 ps. The cell area goal of
8,400 um2 is met with 69 um2 to spare; with a buffer at every switching
output it had been missed by 58.3 um2 (run 43).

The figures of both grades are given in the following table. The banks have
only a typical view, so every power and drop figure is an estimate.

==========================================  ==========  ==========  ==========  ==========
Figure                                      2.0, 850    2.1, 850    2.0, 1 GHz  2.1, 1 GHz
==========================================  ==========  ==========  ==========  ==========
Power at the virus load (goal 57.5, 67.3)   59.5 mW     56.5 mW     69.6 mW     66.2 mW
Least bank power (at least 3.5 mW)          4.72 mW     4.72 mW     5.53 mW     5.53 mW
Static drop, worst pin (limit 2.4%)         1.61%       1.93%       1.88%       2.26%
Worst 10 um window over a bank (2.0%)       1.54%       1.50%       1.80%       1.75%
Worst 10 um window elsewhere                1.05%       0.99%       1.23%       1.16%
Setup slack at SS, func and mbist           +219.7 ps   +152.9 ps   +100.7 ps   +64.9 ps
Hold slack, every mode, worst at FF         +10.3 ps    +13.7 ps    +10.3 ps    +13.7 ps
``clk`` skew, bank pins included (80 ps)    37.2 ps     73.4 ps     37.2 ps     73.4 ps
==========================================  ==========  ==========  ==========  ==========

The figures of release 2.1 are those of run 48. The worst pin of VDD lies at
(80.4, 30.0) um, in the channel between the bank columns of the south row,
and the worst windows at a supply pin of a south-row bank, where those of
release 2.0 were; the window aim of below 1.8% at 1 GHz is met. The skew is
that of ``make check-skew`` at SS (54.5 ps at FF); sign-off's over all clock
pins is 73.3 ps. Its latest sinks are the three registers behind the clock
split buffer of section 14.2, item 8. Run 40 failed sign-off on the clock
pin slew at typical of two registers (64.1 ps against 60 ps), which commit
f084460 fixes in the last ECO stage; in run 48 the worst clock pin reads
55.6 ps at typical.

15 Release 2.2: spare cells and ECO 2
=====================================

Release 2.2 has two layouts. The base layout is release 2.1 with spare cells
in its base layers, and ECO 2 is a change of function made on the routed
base by reconnecting spare cells in the metal and via layers alone. The part
ships ECO 2, and the base stays buildable as its start. ECO 2's RTL, bench
and interface text were built as a patch (``eco/eco2.patch``) that make
applied to a copy of the RTL and bench of release 2.1. From release 2.3 the
RTL holds ECO 2's rule, and the ECO builds only from release 2.2 (tag v2.2).
Both layouts are signed off at both grades (run 51).

15.1 Spare cells
----------------

A spare group holds 13 cells that can build the usual small changes next to
it. Every master is one that the design already uses, in LVT as most of its
logic, at the drive that synthesis and repair chose most often. The group
is given in the following table, with the count and area over all groups.

========================  ===========  =====  =========  =========================================
Cell                      Tied to      Count  Area       Reason
========================  ===========  =====  =========  =========================================
``INVx1``, ``INVx2``      low          69     7.0 um2    the design's two commonest inverters
``BUFx2``, ``BUFx4``      low          69     12.1 um2   the commonest buffer and the next drive
``NAND2x1``               low          69     6.0 um2    the xp33 to xp67 drives are dont-use
``NOR2x1``                high         69     6.0 um2    as ``NAND2x1``
``AOI21x1``               low          69     8.0 um2    as ``NAND2x1``
``OAI21x1``               high         69     8.0 um2    as ``NAND2x1``
``XOR2x2``                low          69     11.1 um2   the only XOR drive the design uses
``HB1xp67``               low          69     4.0 um2    the commonest hold delay cell
``SDFHx1``                low          69     25.2 um2   the design's own scan flop
``TIEHIx1``, ``TIELOx1``               69     6.0 um2    one of each a group
Total                                  897    93.6 um2
========================  ===========  =====  =========  =========================================

Each group has its own tie-high and tie-low cell, and every spare input is
on one of them: the inputs of ``NOR2x1`` and ``OAI21x1`` on the tie-high
net, all others, the flop's clock, scan input and scan enable included, on
the tie-low net. Both tie cells then have loads, and a change finds both
levels in the group. Spare outputs are open. The spare gates and tie cells
are dont-touch, so that repair, resizing and buffering leave them alone.
The spare flops are left free, because a dont-touch flop stops the tree
builder, and with their inputs tied and their output open repair finds
nothing to change on them. They are not in the scan chains. Using one in a
later ECO takes metal connections to a nearby leaf of the tree and into a
chain, an ``except`` entry for that flop in the ECO's frozen clock tree,
and the skew check after it.

The groups are placed by ``flow/spare_cells.tcl`` after scan stitching and
before detailed placement, so that the design's cells are legalized around
them. They keep out of the bank columns with their halos, of the pin-side
channel west of each column and of the channels between the banks
(x 56.6 to 91.5 um, y 3.2 to 141.4 um). A regular grid covers the
standard-cell area on each side of that keep-out, at the 16 um pitch
rounded to fit each side: four columns at 14.2 um in the west, two at 14.6
um in the east, and nine rows at 16.1 um. Extra groups stand among the
control logic, where changes of function are most likely. Their places are
found from the registers of each unit after global placement, cut into as
many clusters of equal count from south to north as the unit gets groups,
with a group at each cluster's centre. A group takes the free row span
nearest to its target, and is placed ``FIRM``, so that no later stage moves
it. The following table gives the groups by region.

=======================================  ======  =====  ========
Region (registers found by name)         Groups  Cells  Area
=======================================  ======  =====  ========
Grid                                     54      702    73.2 um2
Drain and starvation guard (18)          4       52     5.4 um2
Queue control (51)                       4       52     5.4 um2
Lookup winner and replay (140)           4       52     5.4 um2
APB registers (294)                      3       39     4.1 um2
Total                                    69      897    93.6 um2
=======================================  ======  =====  ========

The spare cells take 93.6 um2, 1.1% of release 2.1's cell area (at most
125 um2, 1.5%). At the virus load they draw no switching or internal power,
and their leakage is 0.009 mW at SS (run 51, ``make power-split``). The last
stage checks that every spare cell keeps the master, place, orientation and
tie nets that the spare stage wrote into its table, and fails otherwise;
``make check-spares`` makes the same check as an own check, and its bad
case (one spare gate resized, one spare input off its tie net) runs in CI.

The sign-off structure check judges constant outputs and unread inputs at
the block's ports only, so no spare cell is a finding there, and the
configurations carry no entry for them, since an entry that matches
nothing fails. Equivalence compares the base netlist, spare cells
included, with the RTL. The scan stitch and the scan order on the tree skip
flops whose name starts with ``spare_``, and ``make check-scan`` traces the
chains from their ports, so it needs no change. The power split counts the
spare cells as a class of their own.

15.2 Starvation guard: model and RTL
------------------------------------

The pipeline model restarts the guard's count whenever the drain gets a
read slot, so the guard fires after ``STARVE`` edges that one store has
waited. The RTL of releases 2.0 and 2.1, and of the base layout of release
2.2, restarts the count only when the guard fires, so the edges that
earlier stores waited are counted against the store that waits next, and
the guard can fire after fewer than ``STARVE`` edges of one store's own
wait. Both keep the interface's bound of ``STARVE`` + 16 edges. ECO 2 makes
the RTL follow the model.

15.3 ECO 2
----------

With ECO 2 the guard's count also restarts when the drain gets a read slot.
No port, register or register field is added or removed, and the bound of
``STARVE`` + 16 edges is unchanged. The cycles of ``ld_ready`` and the
``GUARD`` count change. With a forwarding lookup at every edge the guard
fires after ``STARVE`` + 2 waiting edges (34 at 32, 18 at 16), where release
2.1 fired after ``STARVE``, because the two lookups accepted before the
guard fires take the slots of the two edges after it and the count now
restarts at the read that follows. The interface gives the rule per release
in section 5.5.

Each of the eight count registers takes its next state from one gate
(``AO32x1``) whose hold term, the inverse of the count enable, holds the
value while no store waits. ECO 2 replaces the hold term by the NOR of the
enable and the read slot. At a read slot the enable is low unless reset is
asserted, and reset clears the count anyway, so the count is cleared at
every read slot and nothing else changes. ``flow/eco2.tcl`` finds every
element by query on the routed base, as given in the following table.

=====================  ===========================  ==================================================
Element                Base netlist                 Found as
=====================  ===========================  ==================================================
Count registers        ``u_drain.starve_count[*]``  registers by name, eight of them
Hold term              net ``_045703_``             the one net into all eight next-state gates that
                                                    an inverter drives from another such net
Count enable           net ``_045700_``             the inverter's input
Read slot              net ``_018214_``             the one net that is an input of the arrival
                                                    register's data gate and within five gates of
                                                    every bank's ``ren_in``
Spare gate             ``spare_drain_04_nor2``      the group's NOR2 nearest the next-state gates
                                                    (2.2 um)
=====================  ===========================  ==================================================

The read slot has no buffered copy, so the spare gate takes it from its
only driver, whose setup slack is the largest there is (+76.1 ps at SS in
the flow at 1 GHz), and adds one gate input to that net of the macro read
enable. The change moves the spare gate's inputs from the tie-high net to
the enable and the read slot, and puts the hold pins of the eight gates on
the spare gate's output (net ``eco2_guard_hold``). The inverter that drove
the hold term keeps its place with its output open. Five nets change: the
enable, the read slot, the old hold term, the group's tie-high net and the
new net.

15.4 Metal-only implementation
------------------------------

The router, run on the whole database, redraws neighbouring nets and clock
trunks, so the changed nets are routed in a scratch layout. After the change
the ECO stage writes the patched DEF, with the changed nets' wiring taken
out, and a scratch DEF in which every other net, the clock nets included, is
special wiring with its own shapes. ``flow/eco_route.tcl`` reads the scratch
DEF and routes the only regular nets in it, which are the changed ones
(193 um, 0 markers, 0 antenna violations). ``scripts/def_splice.py`` copies
their wiring into the patched DEF, and ``flow/eco_finish.tcl`` reads the
result into the ECO's database and writes its DEF and netlist. The stage
then fails if any net other than the five, or any cell, differs from the
base (``scripts/net_changes.py``), or if any spare cell other than the one
used differs from its table. No cell is added, removed, moved or resized,
and the fill, decap and tap cells stay.

The layers that differ between the base and the ECO 2 GDS are M2 to M7 and
V1 to V6 (``make ECO=eco2 eco-layers``, integration notes section 12). M1,
the vias to the cells' pins aside, and every base layer are unchanged.

15.5 Timing of the changed paths
--------------------------------

The following table gives the worst slack of the changed paths before
(base) and after (ECO 2) at each grade and corner, from the parasitics of
the views (``make ECO=eco2 eco-paths``, run 51).

=========  ======  ===========================  ===========================  ===========================
Grade      Corner  Guard count setup (hold)     Count enable setup           Read slot setup
=========  ======  ===========================  ===========================  ===========================
850 MHz    SS      +362.6 to +338.5 (+83.2)     +358.5 to +338.5             +265.2 to +252.1
850 MHz    FF      +724.8 to +715.2 (+37.2)     +724.8 to +715.2             +659.0 to +654.2
1 GHz      SS      +186.6 to +162.5 (+83.2)     +182.5 to +162.5             +89.2 to +76.1
1 GHz      FF      +548.8 to +539.2 (+37.2)     +548.8 to +539.2             +483.0 to +478.2
=========  ======  ===========================  ===========================  ===========================

The figures are in ps, base to ECO 2. The guard count is the worst of the
eight count registers' data pins, and the enable and read slot columns are
the worst path through each net's driver. The read slot loses 13.1 ps at SS
at 1 GHz, from the spare gate's input and the read slot's new wiring, and
its worst path keeps +76.1 ps. Hold at the
count registers is unchanged (+37.2 ps at FF), so their shortest paths do
not pass the changed term.

15.6 Figures of release 2.2
---------------------------

The figures of both layouts at both grades are given in the following table,
beside those of release 2.1 (runs 48 and 51). The banks have only a typical
view, so every power and drop figure is an estimate.

==========================================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                                      2.1, 850     Base, 850    ECO, 850     2.1, 1 GHz   Base, 1 GHz  ECO, 1 GHz
==========================================  ===========  ===========  ===========  ===========  ===========  ===========
Power at the virus load (goal 57.5, 67.3)   56.52 mW     56.75 mW     56.72 mW     66.15 mW     66.41 mW     66.36 mW
Least bank power (at least 3.5 mW)          4.72 mW      4.72 mW      4.72 mW      5.53 mW      5.53 mW      5.53 mW
Static drop of VDD, worst pin (2.4%)        1.93%        1.96%        1.96%        2.26%        2.29%        2.29%
Static drop of VSS, worst pin (2.4%)        1.36%        1.70%        1.70%        1.59%        1.99%        1.99%
Worst 10 um window over a bank (2.0%)       1.50%        1.50%        1.50%        1.75%        1.76%        1.76%
Worst 10 um window elsewhere                0.99%        1.00%        1.00%        1.16%        1.17%        1.17%
Setup slack at SS, func and mbist           +152.9 ps    +195.8 ps    +195.9 ps    +64.9 ps     +74.4 ps     +74.4 ps
Hold slack, every mode, worst at FF         +13.7 ps     +10.9 ps     +10.9 ps     +13.7 ps     +10.9 ps     +10.9 ps
``clk`` skew at SS, bank pins included      73.4 ps      69.4 ps      69.4 ps      73.4 ps      69.4 ps      69.4 ps
Cell area, macros, taps and fill aside      8,331.0      8,450.8      8,450.8      8,331.0      8,450.8      8,450.8
==========================================  ===========  ===========  ===========  ===========  ===========  ===========

The base's cell area is 119.8 um2 above release 2.1's: 93.6 um2 of spare
cells and 26.2 um2 of repair, since the groups displace cells that
legalization then moves. The goal of 8,525 um2 is met with 74.2 um2 to
spare. The 1 GHz setup goal of +50 ps is met with +74.4 ps. The clock tree
was built again around the groups, and its skew fell to 69.4 ps at SS (50.6
ps at FF), with an entry register as the latest sink. Hold at FF fell from
+13.7 ps to +10.9 ps, where the flow's own timing read +11.6 ps. The worst
VSS pin lies at a leaf clock buffer in the channel between the bank
columns, and its drop rose by 0.34 and 0.40 points, within the limit. ECO 2
changes the power by less than 0.05 mW and the setup slack by 0.1 ps.
