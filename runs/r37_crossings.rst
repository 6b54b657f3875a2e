======================================================
Run 37: first release build, crossings and slew failed
======================================================

``make signoff`` ran at commit 2ba2b89 in a fresh clone with an empty build
folder and the locked limits beside it. The layout equalled that of run 36.
Both sign-off runs failed the crossings check on one synchronizer:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
         fail synchroniser/u_apb_regs.config_request: u_apb_regs.cfg_loaded to
         u_apb_regs.u_sync_apb.first_stage[2]: stage 1 of 2
         (u_apb_regs.u_sync_apb.first_stage[2]) must feed one flip-flop of its
         own clock and nothing else, and feeds scan_lockup_0,
         u_apb_regs.u_sync_apb.q[2]

The scan order after the tree (run 29 on) orders the APB flops of chain 0
leaf by leaf, and the last of them feeds the lockup latch. A flop's scan
input lies behind its scan mux, which the functional mode closes, but the
latch takes its data pin directly, so the first stage fed a second storage
element in every mode. Stitching already kept first stages off the end of a
chain, and the order after the tree kept that rule, but neither applied it
to the flop before the lockup latch. In release 2.0 the serpentine order
happened to put another APB flop there.

Commit 779d44a applies the rule to every segment that a lockup latch follows,
in stitching and in the order after the tree.

The electrical check then failed on slew at SS in every mode, at both
grades:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 10 pins over; worst u_store_port.data[221]$_DFF_P_/D
         0.4117 ns (at most 0.32), hold15080/Y 0.408 ns (at most 0.32)

The five cells are ``HB1xp67`` delay cells that the hold repair of the
``eco_fast`` stage put behind store data port buffers, each driving the long
wire to its register. That stage loads the fast corner alone (run 36), so it
saw neither the slow slew nor a rule against it, and no later stage repaired
design rules at SS. Commit 67e1561 adds a last ECO stage, ``eco_rules``, that
repairs slew, capacitance and fanout with both corners loaded; the repair of
design rules needs no port budget, so loading both corners there costs
nothing in the agreement with sign-off.

The run was stopped after these two results. Its other checks had passed:
lock, rebuilt, placement, size, design, grid, structure, macros, equiv, lvs,
rtl, coverage, bench, routing, parasitics, corners and slack at both grades,
and power at 850 MHz.
