==========================================
VSQ Interface Specification
==========================================

1 Interfaces
============

VSQ is seen by the core through three request interfaces on the west edge
(stores, lookups, commit and flush), by the L1 through three interfaces on the
east edge (L1 read data, lookup results and the drain), and by the system
through an APB slave on its own clock and a set of test pins on the north
edge. Every interface except APB and the test pins is timed on ``clk``. No
port is on a divided clock.

This document gives everything that is seen at the ports and registers, with
the outcome wherever two requests can meet on one entry, word or port. The
structure that implements it is described in the VSQ Specification.

2 Ports
=======

2.1 Conventions
---------------

"At edge e" means the value at rising edge e of ``clk`` as the receiver
samples it. An output that is loaded at edge e is therefore seen by the
receiver at edge e+1. The timing column gives the clock and the delay outside
the block, counted from the mean clock arrival at the port registers, with a
minimum of 0 ps. Byte b of a line is bits 8b+7 to 8b, column c holds bytes 8c
to 8c+7, and mask bit b covers byte b. A line address is bits 51 to 6 of the
52-bit physical address.

2.2 Store segment port (west)
-----------------------------

The store port has two channels, one for the address half and one for the
data half of each store, as listed below.

===================  =====  =====  ==============  ===========================================
Port                 Dir    Width  Timing          Function
===================  =====  =====  ==============  ===========================================
``st_addr_valid``    in     1      clk, 530 ps     an address half is offered
``st_addr_ready``    out    1      clk, 590 ps     an address half can be accepted
``st_line_addr``     in     46     clk, 530 ps     line address of the store
``st_byte_mask``     in     64     clk, 530 ps     bytes written by the store
``st_data_valid``    in     1      clk, 530 ps     a data half is offered
``st_data_ready``    out    1      clk, 590 ps     a data half can be accepted
``st_data``          in     512    clk, 530 ps     store data, all 64 bytes
``st_head_ptr``      out    7      clk, 590 ps     retire head pointer (section 4)
===================  =====  =====  ==============  ===========================================

2.3 Lookup port (west)
----------------------

The lookup port carries one load lookup per handshake, as listed below.

===================  =====  =====  ==============  ===========================================
Port                 Dir    Width  Timing          Function
===================  =====  =====  ==============  ===========================================
``ld_valid``         in     1      clk, 530 ps     a lookup is offered
``ld_ready``         out    1      clk, 590 ps     a lookup can be accepted
``ld_line_addr``     in     46     clk, 530 ps     line address of the load
``ld_byte_mask``     in     64     clk, 530 ps     bytes requested by the load
``ld_age_ptr``       in     7      clk, 530 ps     pointer of the oldest store younger than
                                                   the load
``ld_tag``           in     8      clk, 530 ps     tag returned with the result
===================  =====  =====  ==============  ===========================================

2.4 Commit and flush (west)
---------------------------

Commit and flush have no ready. Each edge at which a valid is high carries one
request, as listed below.

===================  =====  =====  ==============  ===========================================
Port                 Dir    Width  Timing          Function
===================  =====  =====  ==============  ===========================================
``cm_valid``         in     1      clk, 530 ps     a commit is sampled at this edge
``cm_ptr``           in     7      clk, 530 ps     every store before this pointer is committed
``fl_valid``         in     1      clk, 530 ps     a flush is sampled at this edge
``fl_ptr``           in     7      clk, 530 ps     first store to be removed
===================  =====  =====  ==============  ===========================================

2.5 L1 read data (east)
-----------------------

The L1 returns the line for each lookup on the ports below.

===================  =====  =====  ==============  ===========================================
Port                 Dir    Width  Timing          Function
===================  =====  =====  ==============  ===========================================
``l1_valid``         in     1      clk, 590 ps     ``l1_data`` holds the requested line
``l1_data``          in     512    clk, 590 ps     line read from the L1
===================  =====  =====  ==============  ===========================================

2.6 Lookup result (east)
------------------------

The merged line of each lookup is returned on the ports below. They have no
backpressure.

===================  =====  =====  ==============  ===========================================
Port                 Dir    Width  Timing          Function
===================  =====  =====  ==============  ===========================================
``lkr_valid``        out    1      clk, 590 ps     a result is presented
``lkr_tag``          out    8      clk, 590 ps     ``ld_tag`` of the lookup
``lkr_line``         out    512    clk, 590 ps     merged line
``lkr_replay``       out    1      clk, 590 ps     the load must be replayed
===================  =====  =====  ==============  ===========================================

2.7 Drain (east)
----------------

Committed stores leave for the L1 on the ports below.

===================  =====  =====  ==============  ===========================================
Port                 Dir    Width  Timing          Function
===================  =====  =====  ==============  ===========================================
``dr_valid``         out    1      clk, 470 ps     a store line is presented
``dr_ready``         in     1      clk, 590 ps     the L1 accepts the line
``dr_line_addr``     out    46     clk, 470 ps     line address of the store
``dr_byte_mask``     out    64     clk, 470 ps     bytes written by the store
``dr_data``          out    512    clk, 470 ps     data half as accepted, all 64 bytes
===================  =====  =====  ==============  ===========================================

``dr_ready`` is the only input that acts in the cycle it arrives. It enables
the drain output registers directly.

2.8 APB (north)
---------------

The APB slave follows the AMBA 3 APB protocol on its own clock, with the ports
below. Its timing budgets are 40% of the ``apb_clk`` period (4 ns) outside
the block.

===================  =====  =====  ==============  ===========================================
Port                 Dir    Width  Timing          Function
===================  =====  =====  ==============  ===========================================
``apb_clk``          in     1      clock           100 MHz, asynchronous to ``clk``
``apb_rst_n``        in     1      asynchronous    APB domain reset, active low
``apb_psel``         in     1      apb_clk, 4 ns   select
``apb_penable``      in     1      apb_clk, 4 ns   access phase
``apb_pwrite``       in     1      apb_clk, 4 ns   write
``apb_paddr``        in     12     apb_clk, 4 ns   byte address
``apb_pwdata``       in     32     apb_clk, 4 ns   write data
``apb_prdata``       out    32     apb_clk, 4 ns   read data
``apb_pready``       out    1      apb_clk, 4 ns   transfer completes
``apb_pslverr``      out    1      apb_clk, 4 ns   transfer error
===================  =====  =====  ==============  ===========================================

2.9 Clock, reset and test (north)
---------------------------------

The remaining ports are listed below. In func and mbist mode the test and
BIST pins are timed on ``clk`` with 40% of its period (470 ps) outside. In
shift mode every port is timed on ``test_clk`` with 40% of its 10 ns period
outside.

===================  =====  =====  ==============  ===========================================
Port                 Dir    Width  Timing          Function
===================  =====  =====  ==============  ===========================================
``clk``              in     1      clock           850 MHz core clock, ``test_clk`` in shift
``rst_n``            in     1      asynchronous    core domain reset, active low
``test_mode``        in     1      static          scan shift and capture
``scan_en``          in     1      test_clk        shift when high, capture when low
``scan_in``          in     8      test_clk        chain inputs
``scan_out``         out    8      test_clk        chain outputs, low in the RTL
``mbist_en``         in     1      static          memory BIST mode
``mbist_done``       out    1      clk, 470 ps     BIST has finished
``mbist_fail``       out    1      clk, 470 ps     BIST found a fault
===================  =====  =====  ==============  ===========================================

3 Handshakes
============

``st_addr``, ``st_data``, ``ld`` and ``dr`` are valid and ready channels. A
transfer is accepted at edge e when valid and ready are both high at e. One
transfer can be accepted per channel at each edge.

The block holds no state for an input transfer before its handshake, so the
core may raise, hold, change or withdraw an offered valid at any edge. The
core's own rules decide what it offers. It offers store halves in program
order on each channel, and from the edge after a flush it offers no half of a
flushed store and withdraws any that it was holding, whether or not ready was
high (section 5.4).

Every ready output of the block comes from a register ANDed with the reset
state of its domain, and it never depends on a valid in the same cycle.

On the drain, the block raises ``dr_valid`` only with a complete line, and it
holds ``dr_valid`` and the line stable until the handshake. The only
exception is a core reset, which removes the line (section 8).

``lkr_valid`` is high for exactly one cycle per accepted lookup. ``cm_valid``
and ``fl_valid`` are sampled at every edge, and each edge at which one is
high is one request.

4 Queue pointers
================

A pointer is 7 bits wide, a generation bit above a 6-bit index. The index
runs from 0 to ``ENTRIES`` - 1. Incrementing a pointer whose index is
``ENTRIES`` - 1 gives index 0 and toggles the generation bit. Every pointer is
0 after a core reset.

The n-th store after a core reset has the n-th pointer of this sequence,
counting from pointer 0. The address halves and the data halves are counted
on their own channels, so the n-th address half and the n-th data half belong
to the same store. A flush moves both counts back (section 5.4), and the next
half on each channel then takes the pointer that its count has reached.

Positions are counted from the retire head h, which ``st_head_ptr`` shows.
With lin(p) = gen(p) * ``ENTRIES`` + idx(p), the position of pointer p is

   pos(p) = (lin(p) - lin(h)) modulo 2 * ``ENTRIES``.

A legal ``ld_age_ptr``, ``cm_ptr`` or ``fl_ptr`` has an index below
``ENTRIES`` and a position from 0 to ``ENTRIES``. An illegal pointer has no
defined effect, except that of section 6.2 for ``ld_age_ptr`` and that of
section 5.4 for a ``cm_ptr`` or ``fl_ptr`` behind the head. ``ld_age_ptr`` is the
pointer that the first store younger than the load has or will have.

The retire head counts drain handshakes. Sampled at edge e, ``st_head_ptr``
is the n-th pointer of the sequence, where n is the number of drain
handshakes at edges up to e-2 since the last core reset. This holds from edge
s+3 of a core reset on (section 8.1). The value that the core sees is never
ahead of the retire head, so a pointer at most ``ENTRIES`` places after it is
at most ``ENTRIES`` places after the retire head, and a pointer at or after
the commit pointer never lies behind the retire head.

5 Stores, commit, flush and drain
=================================

5.1 Store halves
----------------

The address half of a store carries its line address and byte mask, and its
data half carries all 64 bytes. Either half may arrive first, and a store is
complete when both have been accepted. The data bytes outside the byte mask
are kept and drained as accepted, but they are never forwarded.

The n-th half on a channel has room at edge e when its pointer lies fewer
than ``ENTRIES`` places after the retire head as counted by the drain
handshakes at edges up to e-2. The two edges after a drain handshake keep the
freed entry out of reach of the lookups that may still read it.

A store half is accepted only when it has room. A half that is offered at
every edge from edge a on, and has room at every edge from a on, is accepted
by edge a+3 at the latest. While the drain keeps up, one address half and one
data half are accepted at every edge.

``st_addr_ready`` and ``st_data_ready`` are also low at every edge of a core
reset (section 8), while ``mbist_en`` is high (section 9.3), and after a core
reset until the core domain has received the control values from the APB
side (``STATUS.CONFIG_LOADED``).

5.2 Visibility to lookups
-------------------------

An address half accepted at edge s is seen by lookups accepted at edge s+1 or
later, and never by a lookup accepted at s or earlier. A data half accepted at
edge s counts as written for lookups accepted at edge s or later.

5.3 Commit
----------

A commit sampled at edge e sets the commit pointer to ``cm_ptr``. Every store
whose pointer lies before the commit pointer is committed. The commit pointer
may run ahead of both allocation counts, so a commit can name a store whose
halves have not arrived yet, and that store drains once they have.

A ``cm_ptr`` at an earlier position than the commit pointer is ignored and
sets ``ERROR.COMMIT_BACK``. A ``cm_ptr`` equal to the commit pointer changes
nothing.

5.4 Flush
---------

A flush sampled at edge f removes every store from the later of ``fl_ptr``
and the commit pointer, in position order, up to the allocation counts. Each
allocation count then becomes the earlier of itself and that point, so a
committed store is never removed. Halves accepted at edge f are allocated
before the flush and are removed with the rest if they lie at or after that
point. A ``fl_ptr`` at an earlier position than the commit pointer sets
``ERROR.FLUSH_COMMITTED``.

A ``cm_ptr`` or ``fl_ptr`` sampled at edge e is ordered against the retire
head as counted by the drain handshakes at edges up to and including e. A
pointer with an index below ``ENTRIES`` whose position from that head lies
above ``ENTRIES`` is 1 to ``ENTRIES`` - 1 places behind the head. It names a
store that has retired, so it lies before the commit pointer. Such a
``cm_ptr`` is ignored and sets ``ERROR.COMMIT_BACK``, and such a ``fl_ptr``
sets ``ERROR.FLUSH_COMMITTED`` and flushes from the commit pointer. This
includes a pointer that names the store whose drain handshake is at edge e
itself. A pointer exactly ``ENTRIES`` places behind the head has position
``ENTRIES`` and is taken as ahead of it.

From edge f+1 on, the core offers no half of a removed store and withdraws any
valid that it was holding for one, whether or not ready was high. The next
half offered on each channel takes the moved-back count. A flush whose point
lies at or after both allocation counts removes nothing.

5.5 Drain
---------

A store drains when it is committed and both its halves have been accepted.
Stores drain in pointer order, each exactly once. ``dr_line_addr`` and
``dr_byte_mask`` are those of its address half, and ``dr_data`` is its whole
data half as accepted. The retire head advances after each handshake, and
``STORES`` counts the handshakes.

A store becomes eligible at the latest of the edges of its commit, of the
acceptance of each of its halves and of the drain handshake of the store
before it. While ``dr_ready`` is high, an eligible store is presented within 16 edges
when no accepted lookup reads the macros, and within ``STARVE`` + 16 edges
whatever the lookups do, provided ``STARVE`` is not 0. With ``dr_ready`` high
at every edge and no lookup reading the macros, one line drains at every edge.

A lookup takes the macro read slot of its edge e+2 when at least one column
has a winner whose data half was accepted by edge e (section 6).
The starvation guard counts the edges at which an eligible store waits for a
read slot. An edge is not counted when three lines read for the drain at
earlier edges have not been accepted by the L1 at any earlier edge. When
every earlier store has drained, a store whose commit or last half is
accepted at edge c can be read from edge c+2, and its waits are counted from
that edge. When the count reaches ``STARVE`` at a waiting edge g,
``ld_ready`` is low at edge g+1, ``GUARD`` counts one event and the count
restarts. The count is 0 after a core reset, and ``STARVE`` = 0 turns the
guard off.

The events that restart the count depend on the release, as given below.

==================  ==========================================================
Release             Count restarts
==================  ==========================================================
1.0 to 2.1          when the guard fires
2.2, base layout    when the guard fires
2.2, ECO 2          when the guard fires and when the drain gets a read slot
2.3                 when the guard fires and when the drain gets a read slot
==================  ==========================================================

In release 2.1 and the base layout of release 2.2 a read slot leaves the count
as it stands, so the edges that earlier stores waited are counted against the
store that waits next, and the guard can fire after fewer than ``STARVE``
edges of that store's own wait. From ECO 2 on the guard fires after
``STARVE`` edges that one store has waited since its last read slot. The bound of
``STARVE`` + 16 edges holds in every release.

ECO 2 changes the edges at which ``ld_ready`` is low and the count of
``GUARD``. With a forwarding lookup offered at every edge, the two lookups
accepted up to edge g take the read slots of edges g+1 and g+2, and the drain
reads at g+3. Release 2.1 keeps those two waits in the count, so from
``STARVE`` = 3 on an event comes every ``STARVE`` + 1 edges, after ``STARVE``
waiting edges. From ECO 2 on the count restarts at g+3, so an event comes every
``STARVE`` + 3 edges, after ``STARVE`` + 2 waiting edges (35 and 34 at
``STARVE`` = 32, 19 and 18 at 16). At ``STARVE`` = 1 and 2 the guard fires
again on the slots of g+1 and g+2 in every release.

6 Lookups
=========

6.1 Forwarding
--------------

A lookup accepted at edge e searches the stores at positions 0 to
pos(``ld_age_ptr``) - 1, counted from the retire head as it stands after the
drain handshakes at edges up to e-1. A store drained at edge e or later is
still searched, and its L1 read does not yet contain it.

A searched store covers byte b when its address half was accepted before edge
e, its line address equals ``ld_line_addr`` in all 46 bits, and both its
``st_byte_mask`` and ``ld_byte_mask`` have bit b. In each column c, the
winner is the youngest searched store that covers at least one byte of the
column.

Byte b of ``lkr_line`` is byte b of the winner's data half when ``ld_byte_mask``
has bit b and the winner of its column covers b. Every other byte of
``lkr_line`` is byte b of ``l1_data`` as sampled at edge e+2, also when
``l1_valid`` is low there.

6.2 Replay
----------

``lkr_replay`` is 1 when any of the following holds, and 0 otherwise.

1. In some column a searched store covers a requested byte that the winner of
   that column does not cover.
2. A winner's data half was not accepted by edge e.
3. pos(``ld_age_ptr``) is greater than the position of the pointer that the
   next address half takes after the edges up to e-1, so a searched store's
   address half has not arrived.
4. ``l1_valid`` is low at edge e+2 and a requested byte is covered by no
   searched store.

When ``lkr_replay`` is 1, ``lkr_line`` is not defined. A lookup whose
``ld_age_ptr`` has an index below ``ENTRIES`` and a position above
``ENTRIES`` replays by term 3 and sets ``ERROR.AGE_RANGE``.

6.3 Timing
----------

``ld_ready`` is high at every edge except the edges of a core reset, the
edges while ``mbist_en`` is high (section 9.3), the edges after a core reset
until ``STATUS.CONFIG_LOADED`` is set, and the one edge of each starvation
guard event. ``GUARD`` therefore equals the number of edges outside those cases at
which ``ld_ready`` is low. With no guard event, one lookup is accepted at
every edge.

The L1 must return the line of a lookup accepted at edge e at edge e+2, with
``l1_valid`` high when the line is valid. That line must include every drain
handshake at edges up to e-1. Values of ``l1_valid`` and ``l1_data`` at other
edges are ignored.

The result of a lookup accepted at edge e is loaded at edge e+3 and seen by
the core at edge e+4, with ``lkr_valid`` high and ``lkr_tag`` equal to its
``ld_tag``. The latency is exactly 3 cycles whatever the other traffic, and
no result comes at any other edge. Results come in the order of the handshakes, and ``LOOKUPS``,
``FORWARDS`` and ``REPLAYS`` count them (section 10).

7 Requests that meet
====================

The outcome of every case in which two requests can meet on one entry, word or
port in one cycle is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Address half and data half of one store at one edge
     - Both are accepted and the store is allocated at that edge. The order
       between the channels is free, and either half may lead by any number
       of edges.
   * - Address and data halves of different stores at one edge
     - Both are accepted into their own entries. The channels are
       independent.
   * - Store half and lookup at one edge
     - The lookup does not see the address half (section 5.2). A data half at
       the lookup's own edge counts as written.
   * - Commit and flush at one edge
     - The commit is applied first, then the flush, which starts at the later
       of ``fl_ptr`` and the new commit pointer. A ``fl_ptr`` before the new
       commit pointer sets ``ERROR.FLUSH_COMMITTED``.
   * - Store halves, commit and flush at one edge
     - The halves are allocated first, then the commit, then the flush, which
       may remove the halves just accepted.
   * - Lookup and flush at one edge, or flush while a lookup is in flight
     - A lookup accepted at edges f-3 to f is answered with ``lkr_valid``
       and ``lkr_tag`` as usual. When its ``ld_age_ptr`` lies after
       ``fl_ptr`` the load is on the flushed path, and its ``lkr_line`` and
       ``lkr_replay`` are not defined. A lookup accepted at f+1 or later
       sees the state after the flush.
   * - Lookup and commit at one edge
     - A commit does not change any lookup result.
   * - Drain handshake and lookup at one edge d
     - The lookup still searches the drained store and may forward from it.
       A lookup accepted at d+1 or later does not search it, and its L1 line
       contains it.
   * - Drain handshake and a store half that reuses the entry
     - A half that takes the freed entry is accepted at d+2 at the earliest
       (section 5.1), after the last lookup that may select the entry has
       read it.
   * - Read and write of one macro word at one edge
     - Never happens. A lookup reads only winners whose data has been written,
       the drain reads only complete stores, and a freed entry is rewritten
       only after the guard of section 5.1.
   * - Drain read and lookup read of the macros at one edge
     - The lookup takes the macros, and the drain waits for an edge at which
       no lookup reads them. The starvation guard bounds the wait.
   * - Transfer at the edge that a reset starts
     - A transfer accepted at r or r+1, before the domain's readies fall, is
       discarded by the reset (section 8.1).
   * - BIST and functional traffic
     - Never meet. While ``mbist_en`` is high no store, lookup or drain
       transfer is accepted or presented, except at the start of the core
       reset in which it rises (section 9.3).
   * - Error event and ``ERROR`` clear at one edge
     - The event wins, and the bit stays set.
   * - Counter event and counter read
     - The read returns the count at one ``clk`` edge between the start of
       the access and ``apb_pready``, with all 32 bits as they stood at that
       edge. An event is in the count from the second ``clk`` edge after it
       (section 10.1).
   * - APB write of ``CTRL`` or ``STARVE`` and a core reset
     - The write completes. The core receives the new value after its reset
       ends.

8 Resets
========

8.1 Reset edges
---------------

``rst_n`` and ``apb_rst_n`` are asynchronous. Each acts through the reset
synchronizer of its own domain, which is a two-flop synchronizer on the pin
followed by the domain's reset register. Let r be the first edge of the
domain's clock at which the first flop holds the low value of the pin.
Because the pin is asynchronous, r is the first or the second edge after the
fall. The edges of a reset are given in the following table.

=========  ==================================================================
Edge       Event
=========  ==================================================================
r          the first flop holds the reset, and the readies are not yet forced
           low
r+1        the second flop holds the reset, and every ready of the domain is
           low in every cycle after this edge while the reset lasts
r+2        the reset register is set, and no transfer is accepted at this
           edge or later
r+3        the domain's logic is reset, and again at every edge until s+2
=========  ==================================================================

When the pin rises, let s be the first edge at which the first flop holds
the high value, again the first or the second edge after the rise. The reset
register is cleared at s+2, which is the last edge at which the logic is
reset. No input transfer is accepted at any edge from r+2 to s+2, and a ready
can be high at s+3 at the earliest. Each reset pin must stay low for at least
4 cycles of its clock, and that clock must run while it is low.

A transfer accepted at edge r or r+1 is lost with the rest of the domain's
state. A lookup accepted at r-1 or later may get no result, and a result
that does come is correct. A line that the drain presents before the core
logic is reset can still be accepted by the L1 up to edge r+3, and it then
counts as drained. After the reset, any request that was pending across it
is gone and never affects a later access.

8.2 Core reset alone
--------------------

The effect of a core reset while ``apb_rst_n`` stays high is given below.

==========================================  =========================================================
Item                                        After a core reset alone
==========================================  =========================================================
Queue                                       empty, every pointer 0, every store discarded
Lookups in flight                           a lookup accepted at r-2 or earlier is answered, a later
                                            one may get no result
``lkr_valid``, ``dr_valid``                 low from edge r+4
``st_head_ptr``                             0 from edge r+4
store and lookup readies                    low from the cycle after r+1 until ``CONFIG_LOADED`` is
                                            set, within 16 ``apb_clk`` cycles after edge s+2
``mbist_done``, ``mbist_fail``              0
``CTRL``, ``STARVE``                        kept, and sent to the core again after the reset
``ERROR``, counters                         0
``STATUS.CORE_IN_RESET``                    1 while the reset lasts (section 10.1)
``STATUS.CONFIG_LOADED``                    0 until the core has the control values again
APB reads of ``ERROR`` and the counters     0 with ``apb_pslverr`` 1 while the core is in reset
APB writes of ``CTRL`` and ``STARVE``       complete as usual
==========================================  =========================================================

A read of ``ERROR`` or a counter, or a write of ``ERROR``, is decided at one
``clk`` edge between its start and ``apb_pready``. When that edge lies from
r+3 to s+2 of a core reset (section 8.1), the access ends with 0 and
``apb_pslverr`` 1 and changes nothing. Otherwise it completes as usual, also
when it overlaps the start or end of the reset.

If the APB reset register is still set at edge s+2 of the core reset and was
set (edge r+2 of the APB reset) at least 4 ``clk`` cycles before it, the core
readies stay low until the APB domain has left its reset and sent the values,
which the core receives within 16 ``apb_clk`` cycles after edge s+2 of the
APB reset. Nearer that boundary the core may first take the values held
before the APB reset, and it receives the reset values within the same bound.

8.3 APB reset alone
-------------------

The effect of an APB reset while ``rst_n`` stays high is given below.

==========================================  =========================================================
Item                                        After an APB reset alone
==========================================  =========================================================
``apb_pready``                              low from the cycle after r+1, and an access in progress
                                            is abandoned, though an abandoned write of ``ERROR``
                                            may still clear the bits written as 1
``CTRL``, ``STARVE``                        their reset values (section 10.1), which the core uses
                                            within 16 ``apb_clk`` cycles after edge s+2
Core traffic                                continues with the control values last received
``ERROR``, counters                         kept, as they live in the core domain
``STATUS``                                  read again through its synchronizers after the reset
==========================================  =========================================================

8.4 First access after a reset
------------------------------

A store, lookup or APB access offered from the first cycle after a reset ends
is accepted as soon as the ready conditions of sections 5 and 6 hold, and is
served like any other. After a core reset every control output (every valid,
ready and ``lkr_replay``, ``st_head_ptr``, ``mbist_done`` and ``mbist_fail``)
is known. After an APB reset ``apb_pready`` and ``apb_pslverr`` are known. The
data outputs (``lkr_line``, ``lkr_tag``, ``dr_line_addr``, ``dr_byte_mask``,
``dr_data`` and ``apb_prdata``) are defined only while their valid or
``apb_pready`` is high.

9 Test and BIST
===============

9.1 Modes
---------

The test pins select the modes given below. They are static within a mode,
and ``mbist_en`` changes only while ``rst_n`` is low.

=============  ===========  ============  ==========================================
``test_mode``  ``scan_en``  ``mbist_en``  Mode
=============  ===========  ============  ==========================================
0              0            0             functional
1              1            0             scan shift
1              0            0             scan capture
0              0            1             memory BIST
=============  ===========  ============  ==========================================

9.2 Scan
--------

In shift, ``clk`` and ``apb_clk`` are driven together by the tester at up to
100 MHz. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop
inverts, so a chain of L flops returns its input L shift cycles later,
inverted when L is odd. The chain lengths and their order are in the netlist
after stitching, and the longest chain is at most 5% longer than the shortest.

In capture, each capture cycle pulses exactly one of ``clk`` and ``apb_clk``.
The paths between the two domains are not timed for hold, and a capture that
pulses both at once can corrupt them. In ``test_mode`` the reset pins act
directly on their domains without the synchronizers. The readies of a
domain then fall with its pin, its logic is reset at every edge while the
pin is low, and the readies stay low for at least two edges after the pin
rises. A store half accepted at the last edge before ``rst_n`` falls is
discarded with the rest of the queue, and the queue is empty after the
reset, as section 8.2 gives.

9.3 Memory BIST
---------------

To run the BIST, ``rst_n`` is held low, ``mbist_en`` is raised, and ``rst_n``
is released. March C- then runs on all eight macros in parallel.
``mbist_done`` rises within 2,048 ``clk`` cycles after the release and stays
high until ``mbist_en`` falls or a core reset. ``mbist_fail`` is high with or
before ``mbist_done`` when any bit of any macro word failed, and it stays
high until the next core reset. ``STATUS`` shows both. Functional work resumes
after a core reset with ``mbist_en`` low, and the macro contents are not
defined then. ``CTRL.GATE_OPEN`` has no effect on any functional result.

While ``mbist_en`` is high no store, lookup or drain transfer is accepted or
presented, except in the first edges of the core reset in which it rises. Up
to edge r+1 of that reset a store half or lookup can still be accepted, and
up to edge r+3 a result can still come and the L1 can still accept a line
that the drain presented before the core logic was reset (section 8.1).

10 Registers
============

10.1 Register map
-----------------

The registers are 32 bits wide at the byte addresses given below. Unused bits
read 0 and ignore writes.

=======  ============  ======  =============  =========================================================
Address  Name          Access  Reset value    Fields
=======  ============  ======  =============  =========================================================
0x000    ``CTRL``      RW      0x0000_0000    [0] ``GATE_OPEN``, every functional clock gate open
0x004    ``STARVE``    RW      0x0000_0020    [7:0] starvation guard threshold, 0 turns it off
0x008    ``STATUS``    RO      see below      [0] ``MBIST_DONE`` [1] ``MBIST_FAIL``
                                              [2] ``CORE_IN_RESET`` [3] ``CONFIG_LOADED``
0x00C    ``ERROR``     RW1C    0x0000_0000    [0] ``COMMIT_BACK`` [1] ``FLUSH_COMMITTED``
                                              [2] ``AGE_RANGE``
0x010    ``STORES``    RO      0x0000_0000    drain handshakes
0x014    ``LOOKUPS``   RO      0x0000_0000    lookups accepted
0x018    ``FORWARDS``  RO      0x0000_0000    results with ``lkr_replay`` 0 and at least one byte
                                              from a store
0x01C    ``REPLAYS``   RO      0x0000_0000    results with ``lkr_replay`` 1
0x020    ``GUARD``     RO      0x0000_0000    starvation guard events
=======  ============  ======  =============  =========================================================

Each ``STATUS`` bit is a synchronized copy of a core-domain value and follows
it within 4 ``apb_clk`` cycles. ``MBIST_DONE`` and ``MBIST_FAIL`` follow the
``mbist_done`` and ``mbist_fail`` pins, except that ``MBIST_DONE`` rises and
``MBIST_FAIL`` falls one ``apb_clk`` cycle later, within 5 cycles. A read
that shows ``MBIST_DONE`` 1 therefore also shows a ``mbist_fail`` that rose
with or before ``mbist_done``, and a core reset that clears both never shows
``MBIST_DONE`` 1 with ``MBIST_FAIL`` 0. ``CORE_IN_RESET`` follows the core's
reset register, which is set from edge r+2 to edge s+2 of a core reset
(section 8.1). ``CONFIG_LOADED`` is 1 while the core domain holds the control
values from the APB side, and 0 from a core reset until they have arrived
again. The counters wrap at 2^32. ``CTRL``, ``STARVE`` and
``STATUS`` live in the APB domain.

Each counter registers its event before it counts it. An event at ``clk``
edge e, which is the edge of a drain or lookup handshake, of a result (the
edge at which it is loaded, three edges after its lookup's handshake) or of
a guard event (edge g of section 5.5), is in the count from edge e+2 on. In
releases 1.0 and 1.1 it was in the count from edge e+1. Both halves of a
count change at the same edge, so every value that a read returns was held
whole at one edge. The APB read takes several ``clk`` cycles through its
crossing, so software sees no difference between the two.

The reset value of ``STARVE`` depends on the release, as given below. It
applies to the APB register and to the core domain's copy, which the guard
uses after a core reset until the control values arrive again.

=======  ===================  ==========================================
Release  ``STARVE`` reset     Change
=======  ===================  ==========================================
1.0      0x0000_0010 (16)     first release
1.1      0x0000_0020 (32)     ECO 1 on the routed layout of release 1.0
2.0      0x0000_0020 (32)     ECO 1 held in the RTL
=======  ===================  ==========================================

``ERROR`` and the counters live in the core domain and are reset by the core
reset only. An error of a request sampled at edge e is in ``ERROR`` from edge
e+1, and a read returns ``ERROR`` as it stood at one ``clk`` edge between the
start of the access and ``apb_pready``.

10.2 Accesses
-------------

Every access, read or write, completes within 32 ``apb_clk`` cycles, so
``apb_pready`` is high at one of the first 32 edges of its access phase. This
holds whatever the state of the core reset, as long as ``clk`` runs and
``apb_rst_n`` stays high.
The rules for each kind of access are given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Access
     - Outcome
   * - Read of ``CTRL``, ``STARVE`` or ``STATUS``
     - The APB-domain value, with ``apb_pslverr`` 0, also while the core is
       in reset.
   * - Write of ``CTRL`` or ``STARVE``
     - Completes with ``apb_pslverr`` 0, also while the core is in reset. The
       core domain uses the new value within 16 ``apb_clk`` cycles after
       ``apb_pready``.
   * - Read of ``ERROR`` or a counter
     - The core-domain value through a synchronized request and acknowledge,
       with ``apb_pslverr`` 0. While the core is in reset, 0 with
       ``apb_pslverr`` 1.
   * - Write of ``ERROR``
     - Each bit written as 1 is cleared, with ``apb_pslverr`` 0. While the
       core is in reset nothing changes and ``apb_pslverr`` is 1.
   * - Write of ``STATUS`` or a counter
     - Ignored, with ``apb_pslverr`` 0.
   * - Any address not in the map, unaligned ones included
     - Reads return 0, writes are ignored, and ``apb_pslverr`` is 1.
