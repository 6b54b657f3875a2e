==========================================
VSQ Design Review
==========================================

1 Findings
==========

The architecture was worked through concrete cases before any design work,
covering ordinary traffic, limits, errors, mode changes, and its timing, area
and power budgets. Every fault shown with a failing case is listed in the following
table, with its severity, the fix or the reason for none, and the test or run
that covers it. Rows DR-1 to DR-10 come from the review of the architecture,
and rows R2-1 to R2-4 from the review of the amended architecture.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - With ``dr_ready`` registered at its pin, a ready pattern of 1, 0, 1
       makes the block act on stale values, so a line is dropped or sent
       twice. Only one line in two cycles is safe.
     - high
     - ``dr_ready`` enables the drain output registers in its own cycle, and
       a three-entry drain buffer sustains one line a cycle.
     - TBD-bench, TBD-run
   * - DR-2
     - One head pointer either stops searching an entry that the L1 does not
       hold yet, so a lookup gets stale bytes, or reads the same entry twice.
     - high
     - A drain read pointer runs ahead, and a retire head advances one edge
       after each drain handshake. A freed entry is not rewritten for three
       edges.
     - TBD-bench, TBD-model
   * - DR-3
     - A data half that arrives before its address half is written with no
       valid mask, so the old bytes of the entry stay.
     - high
     - Every macro write sets all mask bits, and the entry's byte mask picks
       the bytes.
     - TBD-bench
   * - DR-4
     - The replay decision in LK2 uses the ``l1_valid`` of the previous
       lookup, so a miss returns a wrong line without replay.
     - high
     - The ``l1_valid`` term of the replay is formed in LK3.
     - TBD-bench
   * - DR-5
     - A data half that sets data-valid on acceptance lets a read at the write
       edge return the old word.
     - medium
     - Data-valid is set at the write edge, and no word is read at the edge it
       is written.
     - TBD-bench
   * - DR-6
     - With a full queue and a store held at ready low, a younger load sees
       every entry as older and misses that store. A commit sent before the
       store arrives never marks it.
     - high
     - A lookup replays when its age pointer lies beyond the address
       allocation pointer. Commit comes from a pointer that may run ahead,
       and ``st_head_ptr`` bounds the core's pointers.
     - TBD-bench, TBD-model
   * - DR-7
     - A ready loaded from live state accepts a lookup in the first reset
       cycle, which is never answered. Closed entry clock gates keep old
       status bits through reset.
     - medium
     - Each ready is low whenever any stage of its reset synchronizer is
       asserted, and entry clock gates are forced open in reset.
     - TBD-bench, TBD-run
   * - DR-8
     - A core reset alone leaves the core's copy of a control value apart
       from the APB register, and an APB write during it can hang.
     - medium
     - The core requests every control value after its reset and keeps its
       readies low until they arrive. APB writes complete during a core
       reset.
     - TBD-bench
   * - DR-9
     - Macro clock pins hung on leaves after the tree is built add about
       67 ps to those leaves and break the 80 ps skew goal.
     - high
     - The macro clock pins stay sinks of the tree builder with their Liberty
       load.
     - TBD-run
   * - DR-10
     - A minimum input delay of 0 ps with 190 ps of clock insertion appears to
       fail hold on every input.
     - rejected
     - Port budgets count from the mean clock arrival, so insertion delay
       cancels and only a register's offset from the mean needs repair.
     - TBD-run
   * - R2-1
     - A store half still waiting at ready low when its store is flushed is
       accepted later and paired with the next store's other half.
     - high
     - The core withdraws every half of a flushed store from the edge after
       the flush, whether or not ready was high.
     - TBD-bench
   * - R2-2
     - The power virus cannot open the per-entry clock gates, so the IR
       analysis misses the CAM hot spot.
     - high
     - ``CTRL.GATE_OPEN`` forces every functional clock gate open while the
       flops hold their values. The virus run sets it, and a check confirms
       that every gated clock toggles.
     - TBD-bench, TBD-run
   * - R2-3
     - The architecture gave two write mask rules. With the byte-mask rule, a
       data half ahead of its address writes only the bytes in the mask left
       by the entry's previous store.
     - high
     - Every write mask bit is set on every store write.
     - TBD-bench
   * - R2-4
     - A scan capture that pulses ``clk`` and ``apb_clk`` together has untimed
       hold paths between the domains.
     - medium
     - Each capture pulses only one of the two clocks. They are driven
       together only during shift, as the integration notes require.
     - TBD-run
