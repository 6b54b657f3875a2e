=========================================================
Runs 52 to 55: three RTL mends and the layout of 2.3
=========================================================

Release 2.2 left three places where the RTL broke a rule of the interface
specification. Each was mended in the RTL of the new layout, which also
holds ECO 2's guard rule, and each has a test that fails on the RTL of
release 2.2 with ECO 2 (b7aba7b, ECO 2's patch applied to the RTL of 2.2)
and passes on the mended RTL (5ba2f14 and later). The tests were run on
the RTL of b7aba7b, copied to ``build/before/rtl``, with the bench of
2b7550c:

.. code-block:: text

   make -f tb/bench.mk bench BENCH_DIR=build/bench_before RTL_FILES="build/before/rtl/..." \
     BENCH_RUNS="test=read_slot test=unmapped test=read_order test=stale_lines test=directed"
   make -f tb/unit.mk unit-status STATUS_RTL=build/before/rtl/vsq_apb_regs.sv

Read slot without data
----------------------

A lookup took the drain's macro read slot, and read the macros, whenever a
column had a winner, with or without its data half, because ``vsq_lookup``
registered the slot as "the lookup is valid and some column has a hit".
Interface section 5.5 gives the slot only to a lookup with a winner whose
data half was accepted by the lookup's edge. The mend decides each column's
read in LK1 from the data allocation pointer, with the data half taken at
the lookup's own edge included and a flush at that edge not yet seen
(specification section 3.3). The column reads only when every hit of it has
its data, which for data halves that arrive in order is the same as its
winner having its data. The slot is the OR of the columns, registered as a
flop of its own so that the bank address select does not wait for the OR.

The ``read_slot`` case is the input of the fault: store 0 complete, store 1
with its address half alone, a lookup to store 1's line at every edge with
age pointer 2, and store 0 committed at c, at ``STARVE`` 0 and 6. On the RTL
of 2.2 with ECO 2 it fails in Verilator and in the four-state simulator:

.. code-block:: text

   ERROR 395000 cycle 336: STARVE 0, lookups without data beside the drain: store at pointer 00 eligible at edge 296 and presented not within 40 edges, expected by edge 312
   ERROR 1132000 cycle 963: STARVE 6, lookups without data beside the drain: ld_ready low at edges a+N for N = 13
   ERROR 1199000 cycle 1019: STARVE 6, lookups without data beside the drain: GUARD 1 after the lookups, 0 before

On the mended RTL store 0 is presented 4 edges after its commit at both
values, ``ld_ready`` stays high and ``GUARD`` does not move.

Unmapped reads
--------------

``vsq_apb_regs`` loaded ``apb_prdata`` with the register that bits 5:2 of
the address name for every access that does not go to the core domain,
mapped or not, so 765 of the 4,087 unmapped byte addresses returned
``CTRL``, ``STARVE`` or ``STATUS`` with ``apb_pslverr`` 1. The read data is
now 0 when the address is not in the map. The ``unmapped`` case writes
``CTRL`` 1, ``STARVE`` 0x5a and sets ``ERROR.AGE_RANGE``, then reads and
writes every unmapped byte address and compares the nine registers before
and after. On the RTL of 2.2 with ECO 2, in both simulators:

.. code-block:: text

   ERROR 699000 cycle 594: unmapped 001 reads 00000001 with pslverr 1, expected 0 with pslverr 1
   ERROR 879000 cycle 747: unmapped 005 reads 0000005a with pslverr 1, expected 0 with pslverr 1
   ERROR 245889000 cycle 209089: 765 of 4087 unmapped reads did not return 0 with pslverr 1

The full sweep takes 247 us of simulated time. The ``directed`` run, which
the sign-off bench and gate simulation run, sweeps a fixed sample of 167
addresses (every unmapped address below 0x040, and each word with each
single bit and all bits of 11:6 set). On the RTL of 2.2 with ECO 2 the
sample fails with 30 of 167 reads wrong.

Order of MBIST_DONE and MBIST_FAIL
----------------------------------

``done`` and ``fail`` of the BIST change at one core edge when the last read
of March C- finds the fault, and at a core reset. They crossed to the APB
domain on two bits of one synchronizer, each bounded only by the crossing's
maximum delay of one core period, so ``STATUS`` could show ``MBIST_DONE`` 1
with ``MBIST_FAIL`` 0 for one APB cycle as the bits rose, and again as they
fell at a core reset. ``STATUS`` now raises ``MBIST_DONE`` one APB cycle
after its synchronizer and drops ``MBIST_FAIL`` one cycle after its own, so
a fail that rises with or before done reaches ``STATUS`` first and leaves it
last. Zero-delay simulation of the top does not show the race, so the test
is the unit bench ``tb/vsq_status_tb.sv``: ``vsq_mbist`` with eight macro
models and a coupling fault that only the last read of element 5 finds
(word 0 falling sets bit 33 of word 63 in bank 5), the fail bit delayed by
one core period against done as they rise and done against fail as they
fall, the APB phase swept in 40 steps over 10 ns and ``STATUS`` read at
every APB edge. On the register block of 2.2 with ECO 2:

.. code-block:: text

   FAIL  verilator  period_ns=1.0  (exit 1: ERROR 59899000: APB phase 4.601 ns, parity 1, bits rising: STATUS 00000009 shows MBIST_DONE 1 with MBIST_FAIL 0)
   FAIL  verilator  period_ns=1.176  (exit 1: ERROR 54409000: APB phase 1.351 ns, parity 1, bits falling: STATUS 00000005 shows MBIST_DONE 1 with MBIST_FAIL 0)

The four-state simulator gives the same lines. At each period the bench
found 8 (1.0 ns) and 10 (1.176 ns) such reads, half of them rising and half
falling. On the mended block both simulators pass, with 3,996 and 4,622
reads checked and every split arrival read two edges after it. The crossing
declaration and the constraint comment say how the order is kept.

Sign-off plants each of the three faults again (``tests/faults/``): the
first two must fail the bench, the third the unit bench of ``STATUS``.

Run 52: trial of the layout
---------------------------

``make all views`` at 41c36af in a fresh clone, then ``signoff run`` of both
grades on it with their own output folders, without the views or figures of
the new layout committed. Both ended with 28 passed and ``rebuilt`` and
``record`` failed, as expected: the committed timing models and the recorded
figures were those of release 2.2 (wire length 579,510 um against 565,200
um). At 1 GHz setup at SS was +84.1 ps and hold +8.3 ps, the worst path of
the flow ends at the read slot flop ``u_lookup.stage_forward`` (+62.4 ps in
the flow's timing, +64.2 ps at the next LK2 endpoint), power 66.44 mW and
cell area 8,474.9 um2.

The sign-off mutation run left two survivors beside mutant 3 of earlier
releases, both in the lookup:

.. code-block:: text

   survivor 18 (all): rtl/vsq_lookup.sv:201: 'data_alloc_ptr[IDX_W-1:0] == IDX_W'(entry)' stuck at 1 in 'data_write && (data_alloc_ptr[IDX_W-1:0] == IDX_W'(entry))', in the logic of u_lookup.data_accepted
   survivor 26 (all): rtl/vsq_lookup.sv:154: bit 3 of a constant inverted in 'IDX_W'(entry) < addr_alloc_ptr[IDX_W-1:0]', in the logic of u_lookup.below_addr

Two bench cases were written for them. ``read_order`` keeps the winner's
data half back while the data halves of older stores arrive at the lookups'
edges; mutant 18 then reads the macros at each such edge and store 0 is
presented 32 edges after its commit, not within 16. ``stale_lines`` lets
each entry 0 to 47 in both pointer generations hold a drained line past the
address allocation pointer, with its new data half already in, and sends
lookups to that line with an age beyond it; each of eight copies of mutant
26 (entries 8 to 15) fails it with the waiting store not presented within
16 edges. Both pass on the RTL, and both run in the ``directed`` run.

Run 53: make signoff
--------------------

``make signoff`` at 2b7550c in a fresh clone with an empty build folder
and the locked limits beside it, at 8 threads, in 34 minutes. It built the
layout of the mended RTL and its views once, ran both configurations with
``--record`` side by side, then the equivalence step and every own check.
Both configurations passed:

.. code-block:: text

   SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``faults`` item of ``signoff/vsq.toml`` planted the three faults of
``tests/faults/`` and passed 3 of 3. The equivalence step proved the final
netlist equal to the RTL (EQUIVALENT, exit 0). Every own check passed but
one, and ``make signoff`` ended with exit status 1 on it:

.. code-block:: text

   pass aspect                   120.582 x 144.720 um, aspect 1.2002
   FAIL utilization              starting utilization 0.485
   failures 1

The mended RTL synthesizes to 6,595.4 um2 of cells against 6,499.9 um2 at
the freeze of release 1.0, so the frozen outline starts at 48.5% (0.48525),
outside the check's band of 0.48 +- 0.005. The outline was kept, so that
the abstract of release 1.1 and the part's floorplan do not change, and
the item stays a miss. From 5914f14 ``check-layout`` takes a committed list
of misses, prints a listed item as ``miss`` and fails when a listed item
passes or does not exist; ``utilization`` is on the list.

The other own checks passed: check-skew (65.5 ps at SS, 55.1 ps at FF),
check-scan (10,337 bits), check-reset-x (0 of 417), check-bist-netlist (773
cycles), check-vt (2.2% SLVT), check-m7 (640 of 1,884 tracks), check-spares
(897 cells in 69 groups), check-pins, check-ir-windows (1.51% at 850 MHz,
1.76% at 1 GHz), check-bank-power (4.72 and 5.53 mW) and power-split (56.78
and 66.44 mW, 6,928 hold cells traced).

The figures against release 2.2's base (run 51), from the sign-off command:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 51, release 2.2
     - Run 53
   * - Setup at SS (FF), 850 MHz
     - +195.8 ps (+356.3 ps)
     - +192.0 ps (+349.8 ps)
   * - Setup at SS (FF), 1 GHz
     - +74.4 ps (+268.3 ps)
     - +84.1 ps (+261.8 ps)
   * - Scan shift setup at SS
     - +1,577.2 ps
     - +1,622.8 ps
   * - Hold at FF (SS)
     - +10.9 ps (+36.3 ps)
     - +8.3 ps (+21.6 ps)
   * - Power at the virus load, 850 MHz and 1 GHz
     - 56.75 and 66.41 mW
     - 56.78 and 66.44 mW
   * - Cell area, macros, taps and fill left out
     - 8,450.8 um2
     - 8,474.9 um2
   * - Synthesized and placed cells
     - 47,007 and 60,577
     - 47,312 and 60,473
   * - Static drop VDD / VSS, 850 MHz
     - 1.96% / 1.70%
     - 1.99% / 1.82%
   * - Static drop VDD / VSS, 1 GHz
     - 2.29% / 1.99%
     - 2.33% / 2.13%
   * - Wire length, router markers
     - 565,256 um, 0
     - 579,507 um, 0
   * - Clock skew (sign-off), clock pin slew
     - 69.6 ps, 49.3 ps
     - 63.8 ps, 52.6 ps

The worst 1 GHz setup path now ends at the read slot flop
``u_lookup.stage_forward`` (+84.1 ps, ``r53_paths.txt``), from an entry's
line address through the CAM compare and the columns' read decision. Hold
repair placed 3,146 cells after the tree and 6,928 in all. Global routing
left 63 tracks on 61 gcell edges over the reduced capacity of detailed
routing and none short of tracks; detailed routing ended with no marker.
Coverage was 99.5% of lines and 99.4% of branches.

The mutation run left survivors 3 and 18 (93.3%, control mutants 100% at
850 MHz and 95% at 1 GHz). Mutant 26 of run 52 was drawn again and caught by
the ``directed`` run, which holds ``stale_lines``. Mutant 18 is drawn on the synthesized netlist, where the loop
over entries is unrolled, so it sticks the compare of one entry (entry 12,
``== 4'hc``) and not of all; the ``read_order`` case of 2b7550c puts its
held-back winner at other entries, and so does not see it.

Commit 47b6e44 repeats the ``read_order`` placement 48 times at each
``STARVE`` value, 25 stores a placement, so that the held-back winner sits
at every entry and, over the two calls, at every pointer of both
generations; the run fails unless every entry and pointer held it. Copies
of the RTL with the compare forced true for one entry were run against it
in the four-state simulator, one copy for each of the 48 entries: every
copy failed ``read_order``, each error at its own entry, where the case of
2b7550c failed only the copies of entries 15 and 31. For entry 12:

.. code-block:: text

   ERROR ... STARVE 0, lookups beside data halves of older stores, winner at entry 12 of generation 1: store 900 eligible at edge 4212 and presented at edge 4237, expected by edge 4228
   ERROR ... STARVE 6, ..., winner at entry 12 of generation 0: ld_ready low at edges c+N for N = 8
   ERROR ... STARVE 6, lookups beside data halves of older stores: GUARD 1 after the lookups, 0 before

The whole bench passes on the RTL in both simulators. The ``directed`` run
grows from 31 us to 43 us of simulated time.

Run 54: make signoff again
--------------------------

The machine was restarted after run 53 and its build folder was lost.
``make signoff`` at dda33e1 (the code of 2b7550c) in a fresh clone, at 8
threads, with no locked limits beside the clone, gave the same layout and
figures as run 53 to the last digit (setup +84.085 ps at 1 GHz, hold +8.336
ps, 66.438 mW, 579,506.7 um of wire), and the same miss of
``check-layout``:

.. code-block:: text

   SIGNOFF PASS vsq: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS vsq_1ghz: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock item read N/A, because the clone had no locked limits beside it.

Run 55: release 2.3
-------------------

``make signoff`` at d019869, which adds the read order case at every entry
and the layout check's list of misses to the code of run 53, in a fresh
clone with an empty build folder and the locked limits beside it, at 8
threads, in 35 minutes. The layout and every figure equal those of runs 53
and 54, and ``runs/signoff.csv`` was written again without a change. No
step failed:

.. code-block:: text

   SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   miss utilization              starting utilization 0.485
   failures 0, listed misses 1

The mutation run left survivor 3 alone at both grades (96.7%, control
mutants 100% at 850 MHz and 95% at 1 GHz), so mutant 18 is caught on the
netlist as on the RTL copies. Equivalence and every other own check passed
with the figures of run 53.

``signoff run --release`` then ran on both configurations on the same
build, at 2857fc9 (documents after d019869), beside the locked limits and
with the recorded figures, each with its own output folder, side by side
at 7 threads, in about 30 minutes. Both passed with nothing open:

.. code-block:: text

   SIGNOFF PASS vsq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS vsq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

