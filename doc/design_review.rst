==========================================
VSQ Design Review
==========================================

1 Findings
==========

The architecture was worked through concrete cases before any design work,
covering ordinary traffic, limits, errors, mode changes, and its timing, area
and power budgets. Every fault shown with a failing case is listed in the
following table, with its severity, the fix or the reason for none, and the
test or run that covers it. Rows DR-1 to DR-10 come from the review of the
architecture, and rows R2-1 to R2-4 from the review of the amended
architecture. Row R3-1 records a later refinement of the reset edges of
DR-7. Rows R4-1 to R4-9 come from a review of the first full sign-off
results, of the bench and of the hand-off views. Rows E1-1 to E1-5 come from
the review of ECO 1, which changes the reset value of ``STARVE`` on the
routed layout of release 1.0. Rows DR2-1 to DR2-3 come from the review of
the 1 GHz speed grade of release 2.0 (specification section 13), rows
DR3-1 to DR3-4 from the review of the power and area recovery of release 2.1
(specification section 14), and rows DR4-1 to DR4-5 from the review of the
spare cells and the metal-only ECO 2 of release 2.2 (specification section
15). Rows DR5-1 to DR5-3 list the faults of release 2.2 against the
interface that release 2.3 mends in its RTL.

Bench runs are named by their plusargs and run in both simulators with
``make bench``. Bench checks are named by the message that they print on a
failure, or by the case that they report as reached. RTL assertions are named
by their file and the label above them, and model properties by their names
in the models that ``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 7 28 8 27 30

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
     - ``+test=drain +seed=3`` (random ready, the patterns 1,1,0 and
       1,0,0,0 and 1,0 and single pulses), with the drain checks "dr_data
       byte ... expected" and "presented drain line changed or withdrawn
       before its handshake". ``+test=stream`` gives ``store_gbps`` 54.42.
       Assertion "Output holds until taken" in ``rtl/vsq_drain.sv``.
       Pipeline model property "every line read for the drain reaches the
       L1 once". The ``dr_ready`` path slack of each routed run in runs/.
   * - DR-2
     - One head pointer either stops searching an entry that the L1 does not
       hold yet, so a lookup gets stale bytes, or reads the same entry twice.
     - high
     - A drain read pointer runs ahead, and a retire head advances one edge
       after each drain handshake. A freed entry is not rewritten for three
       edges.
     - ``+test=drain +seed=3`` with ``dr_ready`` low after each handshake and
       same-line lookups at every edge (case "lookup forwarding from the line
       held on the drain port"), checked by "lkr_line byte ... expected".
       Assertions "An entry leaves the window only after its drain
       handshake" in ``rtl/vsq_lookup.sv`` and "Entry reuse no earlier than
       three edges after the drain handshake" in ``rtl/vsq_queue_ctrl.sv``.
       Model properties "L1 byte returned where an older store is missing"
       (pipeline, variant ``early_retire``), "lookup byte is not the
       youngest older store" (message, ``early_retire``) and "store halves
       never paired with another store" (pipeline, ``early_reuse``).
   * - DR-3
     - A data half that arrives before its address half is written with no
       valid mask, so the old bytes of the entry stay.
     - high
     - Every macro write sets all mask bits, and the entry's byte mask picks
       the bytes.
     - ``+test=directed``, case "data halves two edges ahead of their
       addresses into reused entries", checked by "dr_data byte ...
       expected" and "lkr_line byte ... expected".
   * - DR-4
     - The replay decision in LK2 uses the ``l1_valid`` of the previous
       lookup, so a miss returns a wrong line without replay.
     - high
     - The ``l1_valid`` term of the replay is formed in LK3.
     - ``+test=directed``, lookups with ``l1_valid`` alternating at back to
       back edges, with and without forwarding, checked by "lkr_replay ...,
       expected" and the case "replay for an L1 miss".
   * - DR-5
     - A data half that sets data-valid on acceptance lets a read at the write
       edge return the old word.
     - medium
     - Data-valid is set at the write edge, and no word is read at the edge it
       is written.
     - Assertions "Read and write of one word" in ``rtl/vsq_data_bank.sv``
       and "No word read at the edge it is written" in ``rtl/vsq.sv``.
       ``+test=directed``, cases "lookup accepted one edge before the data
       half of a committed head" and "lookup accepted with the data half of
       a committed head". Pipeline model property "macro word read at the
       edge it is written", and "store halves never paired with another
       store" for the variant ``early_data_valid``.
   * - DR-6
     - With a full queue and a store held at ready low, a younger load sees
       every entry as older and misses that store. A commit sent before the
       store arrives never marks it.
     - high
     - A lookup replays when its age pointer lies beyond the address
       allocation pointer. Commit comes from a pointer that may run ahead,
       and ``st_head_ptr`` bounds the core's pointers.
     - ``+test=directed``, cases "store held at a full queue" and "lookup
       past the address allocation pointer at a full queue", and the commit
       sent before either half, checked by "retire head at ..., store ...
       not drained". ``+test=apb +seed=7`` for an age pointer past the
       window (``ERROR.AGE_RANGE`` and replay). Message model properties
       "no committed store lost" and "drain never passes the commit
       pointer".
   * - DR-7
     - A ready loaded from live state accepts a lookup in the first reset
       cycle, which is never answered. Closed entry clock gates keep old
       status bits through reset.
     - medium
     - Each ready is low from the edge after the second synchronizer flop
       takes the reset, one edge before the logic's reset (R3-1). Entry
       status is decoded from the queue pointers, which the reset clears,
       and entry clock gates are forced open in reset.
     - ``+test=reset_core +seed=5`` (six core resets in traffic at phases
       0.06 to 0.81 of the period, with traffic offered through each reset
       and after it, and one reset of a full queue followed by lookups that
       must not forward its old data) and ``+test=reset_apb +seed=6`` (four
       APB resets with an access in progress and a new access at the first
       edge after each), with "handshake while a
       reset stage or BIST holds the core", "APB transfer completed while an
       APB reset stage is asserted" and "dr_valid high while the core is held
       in reset or BIST". Assertion "No transfer while any reset stage is
       asserted" in ``rtl/vsq.sv``. Four-state reset simulation of the
       netlist, ``make check-reset-x``.
   * - DR-8
     - A core reset alone leaves the core's copy of a control value apart
       from the APB register, and an APB write during it can hang.
     - medium
     - The core requests every control value after its reset and keeps its
       readies low until they arrive. APB writes complete during a core
       reset.
     - ``+test=reset_core +seed=5``, two APB writes and a ``STATUS`` and
       ``LOOKUPS`` read during a core reset, with "apb_pready not within 32
       APB cycles", and the guard interval after the reset compared with the
       one before ("threshold in use is not 11"). The same run ends a core
       reset while the APB domain is in reset ("core transfer accepted after
       a core reset while the APB domain is still in reset").
   * - DR-9
     - Macro clock pins hung on leaves after the tree is built add about
       67 ps to those leaves and break the 80 ps skew goal.
     - high
     - The macro clock pins stay sinks of the tree builder with their Liberty
       load.
     - ``make check-skew`` on the routed block at both corners, over all
       ``clk`` sinks with the macro pins, at most 80 ps, and
       ``make check-skew-bad``. Hold slack at FF in mbist mode at the macro
       inputs from the sign-off timing run. Both are recorded in runs/.
   * - DR-10
     - A minimum input delay of 0 ps with 190 ps of clock insertion appears to
       fail hold on every input.
     - rejected
     - Port budgets count from the mean clock arrival, so insertion delay
       cancels and only a register's offset from the mean needs repair.
     - Run 08 in runs/. After the tree, hold repair added 7,783
       cells, 4,617 of them on input paths, because the 5% derates and the
       8 ps hold uncertainty leave a port register near the mean arrival a
       few tens of ps short against a 0 ps minimum delay. The 185 ps miss
       did not occur, but the repair did, and the routed block holds about
       62,000 cells against the estimate of 50,000 at 50% utilization.
   * - R2-1
     - A store half still waiting at ready low when its store is flushed is
       accepted later and paired with the other half of the next store.
     - high
     - From the edge after the flush, the core withdraws every half of a
       flushed store, whether or not ready was high.
     - ``+test=flush +seed=4``, cases "address half waiting with
       st_addr_ready low" and "data half waiting with st_data_ready low", with
       "flushed half not withdrawn" and the drain checks after them. Message
       model property "queue entries belong to live stores once a flush is
       taken" (variant ``keep_half``).
   * - R2-2
     - The per-entry clock gates open only for a write, so the power virus
       leaves the CAM clocks idle and the IR analysis misses its hot spot.
     - high
     - ``CTRL.GATE_OPEN`` forces every functional clock gate open while the
       flops hold their values. The virus run sets it.
     - ``+test=virus``, whose activity gives the power and IR figures in
       runs/. ``+test=apb +seed=7`` for the ``CTRL`` readback, and
       ``+test=reset_core +seed=5``, which sets ``GATE_OPEN`` in traffic
       and checks every result after it.
   * - R2-3
     - The architecture gave two write mask rules. Under the byte-mask rule, a
       data half that leads its address half writes only the bytes of the mask
       that the entry's previous store left.
     - high
     - Every write mask bit is set on every store write.
     - As DR-3, ``+test=directed``, case "data halves two edges ahead of
       their addresses into reused entries".
   * - R2-4
     - A scan capture that pulses ``clk`` and ``apb_clk`` at once has untimed
       hold paths between the two domains.
     - medium
     - Each capture cycle pulses only one of the two clocks. They are driven
       together only during shift, as the VSQ Integration Notes, section
       6.1, require.
     - The shift simulation through all eight chains on the netlist,
       ``make check-scan``, and its bad case ``make check-scan-bad``.
       Capture is a tester rule. The bench run ``+test=reset_capture``
       pulses ``clk`` alone in capture, with ``apb_clk`` stopped, and resets
       the core there (specification section 12).
   * - R3-1
     - Dropping the readies at the edge after the reset pin is first sampled
       means reading the first synchronizer flop, which may be metastable,
       in the ready logic of every port.
     - medium
     - Only the second flop reads the first. The readies fall after the
       second flop takes the reset (edge r+1), and the reset register that
       follows it resets the logic from r+3, so the readies still fall one
       edge before the logic enters reset. A transfer accepted at r or r+1
       is discarded with the domain's state.
     - ``+test=reset_core +seed=5`` and ``+test=reset_apb +seed=6``, with
       no handshake allowed from edge r+2 to two edges after the release,
       in both domains. The sign-off crossing check of the reset pins.
   * - R4-1
     - A ``cm_ptr`` or ``fl_ptr`` behind the retire head names a retired
       store, but the interface left its effect undefined, and the position
       compare took some such pointers as ahead. Example: the store at index
       47 drains at the sampling edge, and the commit pointer lies 48 places
       after it. A commit naming the drained store moved the commit pointer
       behind the head.
     - high
     - Interface Specification, section 5.4: a pointer 1 to ``ENTRIES`` - 1
       places behind the head after the sampling edge's drain sets
       ``ERROR.COMMIT_BACK`` or ``ERROR.FLUSH_COMMITTED`` and has no other
       effect. The queue control compares against that head.
     - ``+test=directed``, pointer cases: commit and flush naming the store
       drained at their edge, the generation wrap at index 47 in both
       generations, and pointers several places behind the head. Each fails
       on the RTL before the fix with "register 00c reads 00000000, expected
       00000001".
   * - R4-2
     - The reference model applied commit and flush before the same edge's
       drain, so it ordered them against another head than the interface.
     - medium
     - The model retires the edge's drain first.
     - ``+test=directed``, case "commit 49 places after the store drained at
       that edge, flush behind it", whose flags differ between the two
       orders.
   * - R4-3
     - From a random two-state start the RTL assertions fired before the
       reset pin had acted.
     - low
     - Every assertion waits until a reset applied at ``rst_n`` has been
       released. The enable feeds only assertions and adds no cell.
     - ``make bench-random-start`` (four runs from four start values each,
       in CI). Without the enable, 12 of the 16 runs failed at the first
       clock edge.
   * - R4-4
     - The four-state bench runs passed on "BENCH PASS" alone, so an RTL
       assertion that fired did not fail them.
     - medium
     - Both simulators' runs now also need a zero exit status.
     - ``make bench``. With the drain depth assertion narrowed to 0, the
       ``+test=drain +seed=3`` run fails with exit status 1.
   * - R4-5
     - Sign-off added the macro power of the locked limits to the bank's own
       Liberty power, so each bank was analysed at 8.2 mW against the 3.5 mW
       of the requirements, and the drop peaked at the bank supply pins.
     - high
     - The locked limits no longer add macro power. Each bank is counted at
       its Liberty power under the virus, which must stay at or above
       3.5 mW.
     - ``make check-bank-power`` on the sign-off power of each run, and its
       bad case ``make check-bank-power-bad`` in CI.
   * - R4-6
     - The power window opened before ``CTRL.GATE_OPEN`` had reached the
       core domain, so the virus power was diluted, and nothing checked that
       the entry clock gates pass every edge.
     - medium
     - The virus run prints ``virus_from_ns`` at the first core edge 16
       ``apb_clk`` cycles after the ``CTRL`` write completes (Interface
       Specification, section 10.2), and sign-off opens the window there.
       A checker bound to the clock gate cell fails the run when a gate
       misses an edge of the window.
     - ``+test=virus +gate_check`` in ``make bench``, on the RTL in both
       simulators. ``make bench-bad`` runs it with ``CTRL.GATE_OPEN`` left
       clear and needs the checker's failure. The sign-off bench rejects a
       bound checker, so its own runs of the virus count the gates but do not
       judge them.
   * - R4-7
     - The east column of bumps overhangs the block, and no VSS strap lay
       under the VSS bump at (125 um, 75 um), so VSS was fed from three of
       its four bumps.
     - medium
     - A narrower VSS and VDD pair of M9 straps stands under the east
       column. The feed point generator fails when a bump over the block has
       no strap of its net.
     - The sign-off drop analysis of each run, and ``make bumps``, which
       failed on the layout before the fix.
   * - R4-8
     - The abstract had no M8 and M9 straps as pins, so the level above could
       not see where to connect the supply, and it left gaps on M1 to M7
       where the top could route.
     - medium
     - The abstract blocks every used layer over the whole die, opens the
       kept M7 tracks, and carries the M8 and M9 straps as the supply pins.
     - ``make views``, whose abstract script fails on a missing pin, a band
       that stops short, a signal wire on M8 or M9 and too few kept tracks.
       The sign-off check of the committed views against the rebuilt ones.
   * - R4-9
     - Mutant 3 of the sign-off draw (pointer order in the queue control, in
       the compare of the commit pointer with the address allocation
       pointer) survives.
     - low
     - None. Both pointers stay within the window for every legal input, and
       there the mutant gives the same answer: an enumeration of all 460,992
       pairs of positions 0 to ``ENTRIES`` found no difference. Only a
       pointer index of ``ENTRIES`` or more, which the interface leaves
       undefined, shows it.
     - Listed as a known weakness in the README. The sign-off mutants check
       passes with 29 of 30.
   * - E1-1
     - The core domain keeps its own copy of ``STARVE``, which the guard uses
       after a core reset until the control values arrive again. An ECO of
       the APB register alone leaves the copy at 16, and no port shows it,
       because the store and lookup readies stay low until the values have
       arrived.
     - medium
     - Both registers take the new value from one constant, and the ECO
       patches the D pins of both.
     - The core copy checker of the bench builds
       (``vsq_starve_check.sv``), which reads the copy in every window
       between a core reset and the arrival of the values. It failed on the
       1.0 RTL and on a copy where only the APB register changed. The
       equivalence proofs of the ECO's netlist against the patched RTL.
   * - E1-2
     - Scan chains pass through the changed registers. A gate placed on the
       chain side instead of the D side, or a chain order changed by the
       new cells, breaks the shift test of the released chains.
     - medium
     - The new gates drive the D pins only. The scan input, scan enable and
       output of every register stay as released.
     - ``make check-scan`` on the ECO's netlist against the chain report of
       release 1.0 (8 chains of 1,280 flops, 10,312 bits), and the
       sign-off frozen check of the clock tree and placement.
   * - E1-3
     - In scan capture the domain reset is the reset register or, with
       ``test_mode`` high, the reset pin itself. A gate fed from the reset
       register alone would give the old reset value in test mode.
     - medium
     - The ECO script follows each domain's reset register, reset pin and
       test port through every combination of values, and takes a reset
       net only where it is asserted exactly when the D pin is decided. A
       first version that held ``test_mode`` low chose the reset
       register's output for bit 4.
     - The script's own check that every bit is decided exactly where it was
       before, now to its new value. It failed on a patch that left bit 5
       unchanged.
       The equivalence proofs, which leave ``test_mode`` free.
   * - E1-4
     - The new gates join existing reset nets, whose wires are drawn again.
       The router may also move neighbouring wires, and a reset net of high
       fanout could lose timing.
     - low
     - The script picks the reset net of the wanted polarity with the
       lowest fanout, and takes out only the wires of the nets that it
       touched.
     - The sign-off goals on cells added, removed and moved and on nets
       rerouted, and timing in every mode at SS and FF with extracted
       parasitics.
   * - E1-5
     - The power virus keeps ``STARVE`` at its reset value. At 32 the guard
       empties a read slot every 33 edges instead of 17, so the virus drains
       and accepts fewer stores than in release 1.0, and its power falls.
     - low
     - None. The locked workload is the virus run as the specification
       gives it. The release 1.0 figures at ``STARVE`` 16 on the same grid
       bound the heavier load.
     - The sign-off power and drop of the ECO run, set against run 15 in
       its record.
   * - DR2-1
     - A 32-bit event counter split into halves with a carry registered for
       the next edge shows a value 65,536 low for one cycle after every
       low-half wrap. ``LOOKUPS`` at 0x0001_FFFF counting at edge n reads
       0x0001_0000 at n+1. The bench never reaches 65,536 events, so a
       mutant that drops the carry survives it.
     - medium
     - Every counter is one ``vsq_event_counter``, whose halves change at
       the same edge. The high half's carry is the low half's all-ones term
       at that edge. The event is registered before it counts, which the
       Interface Specification states (section 10.1).
     - The unit bench of the counter (``make unit-counter``,
       ``tb/vsq_counter_tb.sv``), which preloads the count below the
       low-half and full wraps and checks it at every edge in both
       simulators, 21 low-half wraps a seed. Its bad case
       (``make unit-counter-bad``), a counter with the carry one edge late,
       fails on a count 65,536 low. The sign-off bench still never reaches
       the carry, so a sign-off mutant drawn there would survive.
   * - DR2-2
     - A lookup stage added before the macro read moves the read from e2 to
       e3. With a full queue, a lookup and the head's drain accepted at one
       edge d, and the freed entry written at d+3, the lookup reads the new
       store's bytes. Nothing at the ports shows it.
     - high
     - No stage was added. The read stays at e2, and the replay change only
       moves the join of the column terms into LK3, after the read. The
       reuse guard, the rule that no word is read at the edge at which it
       is written and the guard's two-cycle delay therefore stand as
       model-checked.
     - The bank wrapper's assertion that no word is read and written at one
       edge (``vsq_data_bank.sv``, "Read and write of one word") in every
       bench run, and ``+test=stream``, whose lookup latency stays 3
       cycles. The pipeline model was not run again, because the read edge
       did not move. No bench case of the full-queue reuse at the earliest
       edge was written, for the same reason.
   * - DR2-3
     - The drop map of release 1.0 puts the worst drop of both rails over
       the bank columns and the channel between them, and the worst window
       equals the worst pin there. At 1 GHz each bank draws about 5.5 mW,
       and the windows at the banks reach about 1.92% against 2.0% before
       any upsizing. Straps over the CAM do not move them.
     - medium
     - Each bank grid gets M6 straps every 3.24 um, joined to its M5 straps
       and to the M7 straps over the bank, because the core grid's M6
       straps stop at every bank's halo. M7 to M9 are unchanged. Straps
       every 2.16 um gave less drop but failed global routing. The aim of
       a window below 1.8% was not reached: the south-row bank that sets
       the worst window lies 45 um and more from the nearest VDD bumps.
     - Run 20, the first 1 GHz layout, with its drop map
       (``runs/vsq_drop_r20.png``): VDD 1.92% over a bank and 1.29%
       elsewhere. Runs 22 to 26, which compare the strap pitches against
       run 22 on the old grid (1.93% over a bank). The sign-off runs of
       run 27 at both grades, whose windows over a bank and elsewhere are
       listed apart by ``make check-ir-windows``.
   * - DR3-1
     - Every stage after the clock tree read the constraints before it
       estimated or extracted parasitics and timed both corners in one
       session, so the register from whose mean arrival the port budgets
       count was chosen without wire delay and over both corners, while
       sign-off extracts first and chooses at each corner. In run 27
       ``apb_rst_n`` in shift read +10.8 ps in the flow and -0.1 ps in
       sign-off, a gap above the flow's 10 ps hold margin, which a delay
       buffer placed by name closed. The margin rested on no measurement.
     - high
     - The stages read the constraints again after every estimate or
       extraction, the ECO stages time one corner a session, every port
       gets a buffer at its pin before any repair, and the buffer placed by
       name is gone. The margin was 10 ps, above the largest gap of run 36
       (8.4 ps); run 40 showed 11.1 ps in shift at SS, so the margin is 12
       ps from commit 821b173 on, and the layout so built (run 43) shows
       11.2 ps; the released layout (run 48) shows 7.1 ps.
     - ``make slack-compare`` on release 2.0 (largest hold gap 11.2 ps) and
       on runs 29, 33, 36, 40, 43 and 48 (specification section 14.3), and
       the sign-off hold items of every mode at SS and FF in run 48.
   * - DR3-2
     - Clocking port registers early moves their hold need. The 512 store
       data registers drive the bank write pins, which need about 55 ps of
       hold with the typical view's derate, and ``dr_ready`` to the drain
       registers is the worst 850 MHz path, about +132 ps at 1 GHz. An
       offset of 50 ps built at SS is about 31 ps at FF, where hold binds.
     - medium
     - No port register was clocked early. With delay cells the input paths
       drew 0.59 mW at 1 GHz in run 48 (0.53 mW in run 40), against
       2.61 mW in release 2.0, and
       most of them end at the store data and ``dr_ready`` registers that
       may not move.
     - The splits of runs 40, 43 and 48 (``make power-split``), hold cells by
       source and endpoint.
   * - DR3-3
     - The power targets took 1.99 mW at 850 MHz and 2.33 mW at 1 GHz, 83%
       of all hold cell power, while the levers named in the plan (scan
       hops, the margin) sat mostly on registers that hold their values
       under the virus.
     - medium
     - The hold cells were traced by source and endpoint, and the clock tree
       was split by branch (run 28). The recovery came from the input path
       chains, the leaf slew of the clock tree and the scan order, each
       measured on its own run.
     - Runs 28 to 48, with the split of each that reached the power run,
       and the figures of specification section 14.5.
   * - DR3-4
     - Ordering the chains against the tree changes the scan chain order,
       and a new tree changes the ``clk`` insertion delay, to which the chip
       balances all 96 instances. The netlist and parasitics change too.
     - low
     - The integration notes list each view that changes with its figure
       against release 2.0: netlist, parasitics, timing models, GDS, power
       per grade, chain order and insertion delay at SS and FF, and the
       abstract unchanged.
     - Integration notes section 11 against the views that run
       48 built, and ``make check-pins``.
   * - DR4-1
     - With a forwarding lookup at every edge, ``dr_ready`` high and
       ``STARVE`` = 32, the guard fires at edge g, the lookups accepted at
       g-1 and g take the slots of g+1 and g+2, and the drain reads at g+3.
       Release 2.1 keeps those two waits in the count, so the next event
       comes 32 waiting edges later. ECO 2 restarts the count at g+3, so the
       next event comes after 34 waiting edges (18 at ``STARVE`` = 16), and
       the bench's guard measurement of 2.1 fails on the ECO.
     - high
     - The cycles of ``ld_ready`` and the ``GUARD`` count change with ECO 2.
       The ECO patch gives the guard rule per release in interface section
       5.5, expects ``STARVE`` + 2 waiting edges in that stream, and adds the
       ``guard_restart`` case. The base keeps the bench of release 2.1.
     - The bench of 2.1 fails on the ECO's RTL at the expected waits, and the
       patched bench fails on the RTL of 2.1 at ``guard_restart``
       (``r49_eco2_bench.rst``). The patched bench passes on the ECO's RTL,
       and on its synthesized and final netlists in the bench, gate
       simulation, coverage and mutant items of the ECO's sign-off runs
       (run 51).
   * - DR4-2
     - The structure check judges constant outputs and unread inputs at the
       block's ports only, so no spare cell is a finding, and an
       ``[[allow]]`` name that matches no finding fails the check.
     - medium
     - No structure entry for the spare cells. Specification section 15.1
       gives the reason.
     - The sign-off structure item of the base layout at both grades (run
       51).
   * - DR4-3
     - A dont-touch flop stops the clock tree builder, so a base with about
       70 such flops would stop at its clock tree stage.
     - medium
     - Dont-touch on the spare gates and tie cells only. The spare flops
       stay free, with clock, scan input, scan enable and data on the
       group's tie-low net and the output open, and stay out of the scan
       chains. The last stage checks the master, place and tie nets of
       every spare cell.
     - The base layout's clock tree stage with the 69 spare flops in it, and
       ``check-spares`` in the last stage and as an own check on the routed
       base (run 51), with its bad case in CI.
   * - DR4-4
     - The router, run incrementally on the whole database, redraws
       neighbouring nets and clock trunks (ECO 1 redrew 14 nets in run 17),
       and the frozen clock tree item compares cells, places and sinks but
       not wires. ECO 2 has 6.6 ps of skew room on release 2.1 and can't add
       or resize a cell to win it back.
     - medium
     - The changed nets are routed in a scratch layout read from a DEF in
       which every other net, the clock nets included, is held as special
       wiring with its own shapes, and their wiring is spliced into the
       patched DEF. The ECO stage fails if any other net or any cell differs
       from the base.
     - The ECO stage's comparison with the base (5 nets changed, no other
       net or cell), ``make check-skew`` on the ECO layout and the layer
       comparison of the two GDS files (integration notes section 12),
       run 51.
   * - DR4-5
     - A non-scan spare flop, once used, would be a working flop outside the
       eight chains, and connecting its clock adds a sink that the frozen
       clock tree item compares.
     - low
     - The spare flop is ``SDFHx1`` with clock, scan input and scan enable
       tied low. Using one takes metal connections to a nearby leaf of the
       tree and into a chain, an ``except`` entry for it in the ECO's frozen
       clock tree, and the skew check after it (specification section
       15.1). ECO 2 uses no flop.
     - ``check-spares`` on the routed base, which holds every spare flop to
       its master and tied pins (run 51).
   * - DR5-1
     - A lookup whose column winners lack their data halves takes the
       drain's macro read slot and reads the macros, so lookups of that kind
       at every edge hold an eligible store back without bound when
       ``STARVE`` is 0, and cause guard events otherwise.
     - high
     - LK1 decides each column's read from the data allocation pointer,
       with the data half of the lookup's own edge counted and a flush at
       that edge not yet applied, and the slot is the OR of the columns
       (specification section 3.3).
     - Bench runs ``+test=read_slot``, ``+test=read_order`` and
       ``+test=stale_lines`` (also inside ``+test=directed``), which fail on
       the RTL of release 2.2 with ECO 2 (the first two) or on the lookup's
       data-accepted compare stuck at 1 for any one entry, or on the age
       bound of the address pointer with a bit of an entry's index
       inverted; the planted fault
       ``read_slot_without_data`` in sign-off (run 53).
   * - DR5-2
     - A read of an unmapped address whose bits 5:2 name ``CTRL``,
       ``STARVE`` or ``STATUS`` returns that register with ``apb_pslverr``
       1 (765 of 4,087 addresses).
     - low
     - The read data is 0 for every address outside the map.
     - Bench run ``+test=unmapped`` (every address; a sample of 167 inside
       ``+test=directed``); the planted fault ``unmapped_read_data`` in
       sign-off (run 53).
   * - DR5-3
     - ``mbist_done`` and ``mbist_fail`` change at one core edge and cross
       on two synchronizer bits, so a ``STATUS`` read can show
       ``MBIST_DONE`` 1 with ``MBIST_FAIL`` 0 as they rise after a failed
       BIST, or as they fall at a core reset.
     - medium
     - ``STATUS`` raises ``MBIST_DONE`` and drops ``MBIST_FAIL`` one APB
       cycle after their synchronizers (interface section 10.1), which
       keeps the order under the crossing's bound of one core period.
     - Unit bench ``make unit-status`` with split arrivals swept over the
       APB phase, and ``unit-status-bad``, both in CI; the planted fault
       ``status_order`` in sign-off (run 53).
