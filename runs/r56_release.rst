=====================================================
Runs 56 and 57: the layout of release 2.4
=====================================================

The layout check and its list of open items
-------------------------------------------

From 5914f14 to 62d2616 ``check-layout`` took a list of misses from the
Makefile (``CHECK_LISTED_MISSES``, holding ``utilization``), printed a
listed item as ``miss`` and passed, so run 55 and CI ended with no failed
step while the starting utilization of release 2.3 (0.48525) lay outside
0.48 +- 0.005. From 2c7d2a9 the check reads ``signoff/pending`` and
nothing else: an item that misses fails it, unless that list holds a row
``check-layout-ITEM`` for it, in which case the item prints as ``open``
and the check ends ``check-layout OPEN``. A row under which the item
passes, or that names no item, fails it, as does an outline report that
can't be read. The utilization item now computes its figure from the cell
and macro areas of the outline report, not from the report's value rounded
to three places.

The new bad case of ``check-layout-bad`` is an outline report at 0.492
(``tests/cases/check_layout_outline``) with a copy of the list of open
items that holds no ``check-layout`` row. On run 55's placed layout
(``detail_place.def``), the check of 62d2616 with its Makefile's list
passed it, exit 0:

.. code-block:: text

   pass aspect                   120.582 x 144.720 um, aspect 1.2002
   miss utilization              starting utilization 0.492
   failures 0, listed misses 1

The check of 2c7d2a9 fails it, exit 1:

.. code-block:: text

   FAIL utilization              starting utilization 0.49205 (6713.9 um2 of cells and 1872.6 um2 of banks), target 0.48 +- 0.005
   check-layout FAIL: failures 1, open items 0
   check-layout failed a missed utilization that is not in the list of open items, as it must

On the same layout at 2c7d2a9, the check failed with an empty
``signoff/pending`` (``FAIL utilization ... 0.48525``, exit 1) and ended
open with the row ``check-layout-utilization`` in it:

.. code-block:: text

   open utilization              starting utilization 0.48525 (6595.4 um2 of cells and 1872.6 um2 of banks), target 0.48 +- 0.005 (open: check-layout-utilization in signoff/pending)
   check-layout OPEN: failures 0, open items 1

The other two bad cases, settings that break the targets and a row for
``aspect``, which passes, failed the check as they must.

Synthesis at high effort
------------------------

The utilization band allows at most 6,590.9 um2 of cells in the frozen
outline with the banks' 1,872.6 um2, and synthesis at medium effort gave
6,595.4 um2. At high effort synthesis also builds at medium and keeps the
better by period times area. On the RTL of d019869 at the 1 GHz
constraints the high build stood, with medium rated 0.1% worse: 46,077
cells against 47,320, the clock met in synthesis's estimate, in 17 s at 8
threads. The outline stage then counted 6,586.0 um2 of cells (0.48472).
This was tried once, in a scratch build at 2c7d2a9, before 7613348 made it
the flow's setting.

Run 56: first layout
--------------------

``make signoff`` at cb271f3 (high effort, empty list of open items) in a
fresh clone with an empty build folder and the locked limits beside it, at
8 threads, in 35 minutes. The views of release 2.3 were still committed,
so ``rebuilt`` failed at both grades on the four timing models, as it
must on a new layout:

.. code-block:: text

   fail views/vsq_1ghz_slow.lib: 1 entries differ from build/flow/vsq/views/vsq_1ghz_slow.lib: (its groups)
   SIGNOFF FAIL vsq (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL vsq_1ghz (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Every other item passed, equivalence passed and every own check passed,
check-layout with ``utilization`` at 0.48472. The abstract equalled that
of release 1.1. 5b187d0 commits run 56's four timing models and its
recorded figures.

Run 57: release 2.4
-------------------

``make signoff`` at 5b187d0 in a fresh clone with an empty build folder
and the locked limits beside it, at 8 threads, in 30 minutes. The layout
and every figure equal those of run 56, and ``runs/signoff.csv`` was
written again without a change. No step failed:

.. code-block:: text

   check-layout PASS: failures 0, open items 0
   SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``faults`` item passed 3 of 3 and equivalence gave EQUIVALENT (exit 0).
The own checks: check-layout with utilization at 0.48472, check-skew
(40.8 ps at SS, 35.1 ps at FF), check-scan (10,337 bits), check-reset-x (0
of 417), check-bist-netlist (773 cycles), check-vt (5.5% SLVT), check-m7
(640 of 1,884 tracks), check-spares (897 cells in 69 groups), check-pins,
and at 850 MHz and 1 GHz check-ir-windows (1.50% and 1.75%),
check-bank-power (4.72 and 5.53 mW) and power-split (56.04 and 65.55 mW,
6,942 hold cells traced). The mutation run left survivor 3 alone (96.7%,
control mutants 100% at 850 MHz and 95% at 1 GHz).

Figures against release 2.3 (run 55), from the sign-off reports:

======================================  ==================  ==================
Figure                                  Release 2.3         Release 2.4
======================================  ==================  ==================
Synthesized cells                       47,312              46,069
Cells before scan, outline stage        6,595.4 um2         6,586.0 um2
Starting utilization                    0.48525             0.48472
Setup at SS, 1 GHz (850 MHz)            +84.1 (+192.0) ps   +89.6 (+177.6) ps
Setup at FF, 1 GHz (850 MHz)            +261.8 (+349.8) ps  +252.7 (+340.7) ps
Scan shift setup at SS                  +1,622.8 ps         +1,620.0 ps
Hold at FF (SS)                         +8.3 (+21.6) ps     +13.8 (+38.3) ps
Power, 850 MHz and 1 GHz                56.78, 66.44 mW     56.04, 65.55 mW
Cell area without macros, taps, fill    8,474.9 um2         8,439.7 um2
Placed cells                            60,473              59,197
SLVT share                              2.2%                5.5%
Skew, own check at SS and FF            65.5, 55.1 ps       40.8, 35.1 ps
IR drop VDD, VSS at 1 GHz               2.33%, 2.13%        2.32%, 1.59%
IR drop VDD, VSS at 850 MHz             1.99%, 1.82%        1.98%, 1.36%
Wire length                             579,507 um          553,392 um
Global route over reduced capacity      63 on 61 edges      28 on 28 edges
======================================  ==================  ==================

The worst 1 GHz setup path now runs from the input ``dr_ready`` to the
drain's head line register (+89.6 ps, ``r57_paths.txt``); the read slot
flop that ended the worst path of release 2.3 is no longer among the three
worst. ``vsq_units.png`` and the drop maps are of run 57.

``signoff run --release`` then ran on both configurations on run 57's
build at 5b187d0, beside the locked limits and with the figures recorded
in ``runs/signoff.csv``, each with its own output folder, side by side at
7 threads, in 24 minutes. Both passed with nothing open:

.. code-block:: text

   SIGNOFF PASS vsq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS vsq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

CI
--

``.ci/run`` in a fresh clone of e01cdc1 (the code of 5b187d0, with the
README and records of this file) with an empty HOME at 8 threads passed 14
of 14 steps in 662 s. The flow step's layout check passed the
utilization item at 0.48472 (``check-layout PASS: failures 0, open items
0``), and the layout-bad step failed the check on each of its three bad
cases: broken settings, the outline report at 0.492 with no row, and a row
for ``aspect``, which passes.
