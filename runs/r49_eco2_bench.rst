=====================================================
ECO 2 bench both ways, with the trial runs 49 and 50
=====================================================

The bench of release 2.1 on the ECO's RTL
-----------------------------------------

ECO 2 restarts the guard's count at a read slot, so the guard waits of the
stream with a forwarding lookup at every edge move from ``STARVE`` to
``STARVE`` + 2 edges (specification section 15.3). The bench of release 2.1
(``tb/`` of the main tree) was run on the RTL of the ECO's copy, in the
four-state simulator and in Verilator, one run a command. The ``directed``
run at the 850 MHz period printed:

.. code-block:: text

   ERROR 7450000 cycle 6335: STARVE at its reset value: starvation guard fires after 34 waiting edges (interval 35), expected 32
   ERROR 9328000 cycle 7932: STARVE written to 16: starvation guard fires after 18 waiting edges (interval 19), expected 16
   BENCH FAIL (5 errors)

The ``starve_reset`` run fails with the same five lines, in both
simulators. The ``apb``, ``reset_core`` and ``reset_apb`` runs pass,
because they compare only the difference of two guard intervals.

The patched bench on the RTL of release 2.1
-------------------------------------------

The bench of the ECO's copy (``eco/eco2.patch``, as run 50's build applied
it) was run on the RTL of release 2.1 in the four-state simulator. The
``guard_restart`` run printed:

.. code-block:: text

   ERROR 991000 cycle 843: STARVE 2, restart at a read slot: ld_ready low for the guard at edges 835 837, expected 836
   ERROR 1059000 cycle 900: register 020 reads 00000006, expected 00000005 under mask ffffffff
   ERROR 1644000 cycle 1398: STARVE 32, restart at a read slot: ld_ready low for the guard at edges 1356 1390, expected 1391
   ERROR 1644000 cycle 1398: case not reached: STARVE 32, restart at a read slot: guard event at read slot + STARVE + 1
   ERROR 1719000 cycle 1461: register 020 reads 00000004, expected 00000003 under mask ffffffff
   BENCH FAIL (5 errors)

The ``directed`` run, which calls the same case, fails first at the new
waits (``starvation guard interval 33 with 32 waiting edges at STARVE 32,
expected 35 with 34``). A first cut of the patch, which ran the case only
on its own, failed in Verilator with the same five lines.

The patched bench on the ECO's RTL
----------------------------------

``make ECO=eco2 eco-bench`` runs every run of the copy's ``tb/bench.mk``,
``guard_restart`` included, in Verilator and in the simulator, and all pass
(4 min 19 s with 4 threads beside a flow run). On a working copy,
``signoff run`` with ``--only design,bench,coverage,mutants`` passed design
14 of 14, bench 16 of 16, coverage 99.5% of lines, and mutants 96.7% with
one survivor in ``vsq_queue_ctrl.sv`` line 86. The synthesized and final
netlists of the ECO are judged in the ECO's own sign-off runs (run 51).

Run 49: trial of the base
-------------------------

``signoff run`` of both grades on the first base layout with spare cells, a
working build of eb9714b. Every check that ended before it was stopped
passed (lock, placement, size, design, grid, macros, LVS, bench, electrical,
corners, slack with 54 of 54 items, coverage, routing, DRC and mutants) but
three:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed
   FAIL  parasitics   0 of 3 items passed
           fail SS: 138 of 61657 loaded nets have no or partial parasitics (unrouted or open?): spare_apb_01_tie_high, ...
   gatesim: ERROR: Cannot add cell `\spare_apb_01_tie_high' because a signal with the same name was already created

Each tie net had been named after its tie cell, and a netlist can't hold a
net and a cell of one name. The 138 nets are the 69 groups' tie nets.
Commit 75f5827 names them ``spare_*_high`` and ``spare_*_low``. The views
were still those of release 2.1, so ``rebuilt`` failed as expected.

Run 50: first clean build
-------------------------

``make signoff`` at 9cf3dda in a fresh clone. The flow and the ECO stage
gave the same figures as the working build (60,577 cells, 8,450.8 um2,
+53.0 ps of setup at SS and +11.6 ps of hold at FF in the flow's timing at
1 GHz; 5 nets changed by the ECO and none other). Sign-off of the base
passed lock, placement, size, grid, structure, design, LVS, macros and
equivalence, and failed ``rebuilt`` on the timing models of release 2.1.
It was stopped there, and the views of this build became commit 5fd219d,
on which run 51 builds again from nothing.
