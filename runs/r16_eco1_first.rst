=====================================================
Run 16: first sign-off of ECO 1, bench from release 1.0
=====================================================

``signoff run signoff/vsq_eco1.toml -j 7`` was run on the first ECO build,
before commit a10c53a, in the working folder. The ECO stage had put its four
gates in place (run 17 gives the layout), and the patched copy held the new
RTL and bench.

1 Failures
==========

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)
   FAIL  bench        12 of 17 items passed
           fail run/test=reset_apb,seed=6: ... STARVE after an APB reset reads 00000020 with pslverr 0, expected default 16
           fail run/test=starve_reset,seed=8: ... ERROR 0 cycle 0: unknown test starve_reset
           fail run/test=virus: ... store 0 eligible and not presented within 32 edges of dr_ready
   ERROR power        the workload test=virus fails on the final netlist
   ERROR ir           the workload test=virus fails on the final netlist

Every other check that reached a verdict passed, among them frozen, equiv,
rtl, lvs, crossings, slack and corners. The run was stopped before mutants,
drc, clocks and sdc.

2 Cause and fix
===============

The bench failures all expect the release 1.0 value of ``STARVE``. The copy's
design description rewrote only the first file name on each line, so the
sign-off bench compiled the patched RTL with the release's bench files, which
share one line. The rewrite now applies to every name on a line
(``eco/eco.mk``), and the copy's description names only patched files.

The design check allows 12 bench runs, and the patch had added a thirteenth
(``+test=starve_reset``). The STARVE reset cases now run at the end of
``+test=directed``, so the sign-off bench keeps its 12 runs. The project's
bench builds keep a run of their own, ``test=starve_reset,seed=8,starve_check``,
with the core copy checker.

3 Other findings
================

Two faults of the ECO script were found on trial stages before this run. The
first version held ``test_mode`` low while it followed the reset logic, and
took the reset register's output as the APB reset of bit 4, which misses the
reset taken from the pin in scan capture. The script now follows every
combination of the reset register, the reset pin and the test port (review
row E1-3). A later version computed bit 5's new value wrongly, and the
script's own check of the new reset values stopped it:

.. code-block:: text

   Error: eco1.tcl, 392 eco1: u_apb_regs.starve\[5\]$_DFFE_PP_ is decided as X 0 X X 0 0 0 0, not X 1 X X 1 1 1 1
