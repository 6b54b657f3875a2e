======================================
Run 51: release 2.2, base and ECO 2
======================================

Build
-----

``make signoff`` at 5fd219d in a fresh clone with an empty build folder
and the locked limits beside it, at 8 threads. It built the base layout,
its views, the bump file and the 1 GHz design description, then the patched
copy of ECO 2, its synthesis, the ECO stages on the routed base and the
ECO's views. The base's two configurations ran side by side with
``--record``, then ECO 2's two beside the base's own checks, then ECO 2's
own checks.

The flow gave the same layout as the working build of run 49 and the clone
of run 50: 60,577 cells, 8,450.8 um2, 2.7% SLVT, 3,014 hold cells after the
tree and 6,574 at the end, an overflow of 262 tracks on 251 gcell edges over
the reduced capacity of detailed routing, and no router marker. The spare
stage placed 69 groups (54 on the grid, 4 each by the drain, queue control
and the lookup, 3 by the APB registers), 897 cells and 93.6 um2.

The ECO stage found the hold term ``_045703_``, the enable ``_045700_`` and
the read slot ``_018214_`` and wired ``spare_drain_04_nor2``, 2.2 um from
the count gates:

.. code-block:: text

   hold term _045703_ = !(_045700_) into 8 count gates
   read slot taken from _018214_ at 76.1 ps
   spare spare_drain_04_nor2 at 2.2 um from the count gates
   changed nets 5: _045700_ _018214_ _045703_ spare_drain_04_high eco2_guard_hold
   scratch: 61684 nets held as special wiring
   stage eco_route
   drc markers 0
   net changes PASS with 5 nets allowed to change
   check-spares PASS 897 spare cells in 69 groups keep master, place and tied pins, 1 used by the change and not held to their ties

The scratch route drew 193 um of wire for the five nets (most of it the
read slot, which runs to every bank), with no marker and no antenna
violation.

Verdicts
--------

The four runs ended, in the order of the log, with these lines, and
``make signoff`` with exit status 0:

.. code-block:: text

   SIGNOFF PASS vsq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS vsq_eco2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS vsq_eco2_1ghz: 30 passed; not applicable: antenna, levels, faults, record

Every goal passed: the base's power (56.75 and 66.41 mW), cell area
(8,450.8 um2) and 1 GHz setup (+74.4 ps), and ECO 2's power (56.72 and
66.36 mW), cell area, ``cells_added``, ``cells_removed``, ``cells_moved``
and ``cells_resized`` (0 each) and ``nets_rerouted`` (5). The frozen item of
ECO 2 passed 6 of 6 against the base's DEF (base layers, placement, clock
tree, pins, pin order, outline). The structure item of the base passed 7 of
7 with no entry for the spare cells, and the ECO's bench, gate simulation
(24 of 24), coverage and mutants items ran the patched copy's bench.

Own checks
----------

Every own check passed on both final netlists:

=====================  ==========================================  ==========================================
Check                  Base                                        ECO 2
=====================  ==========================================  ==========================================
equivalence            EQUIVALENT, exit 0                          EQUIVALENT against the patched RTL
check-skew             69.4 ps at SS, 50.6 ps at FF                69.4 ps at SS, 50.6 ps at FF
check-layout           0 failures                                  0 failures
check-scan             10,331 bits, 0 mismatches                   10,331 bits, 0 mismatches
check-reset-x          0 of 417 cycles unknown                     0 of 417 cycles unknown
check-bist-netlist     773 cycles, stuck bit reported              773 cycles, stuck bit reported
check-vt               SLVT 2.7%                                   SLVT 2.7%
check-m7               0 crossings, 640 of 1,884 tracks kept       0 crossings, 640 of 1,884 tracks kept
check-spares           897 cells in 69 groups                      896 held, 1 used by the change
check-pins             2,541 pins equal the 1.1 table              2,541 pins equal the 1.1 table
check-ir-windows       1.50% and 1.76%                             1.50% and 1.76%
check-bank-power       4.720 and 5.528 mW                          4.719 and 5.527 mW
power-split            56.75 and 66.41 mW                          56.72 and 66.36 mW
=====================  ==========================================  ==========================================

The grade figures are given as 850 MHz and 1 GHz.

Release runs
------------

``signoff run --release`` ran on the four configurations on this run's
build, beside the locked limits and with the figures that run 51 recorded in
``runs/signoff.csv``, each with its own output folder, the first three at 4
threads and the last at 3, side by side with each other and with the ECO's
sign-off runs:

.. code-block:: text

   SIGNOFF PASS vsq_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS vsq_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS vsq_eco2_1ghz: 31 passed; not applicable: antenna, levels, faults

The release run of ``signoff/vsq.toml`` (850 MHz base, 3 threads, started last) ended with ``SIGNOFF FAIL vsq (not signed off): 29 passed; failed: routing``. Its routing item stopped with an error, not a finding: the rule check's OpenROAD session was killed (exit -9) 858 s in, while four sign-off runs shared the machine's memory. The other 29 items passed, record and goals included, and the same layout's routing item passed 6 of 6 in run 51 and in the 1 GHz release run. The release run of this configuration was not repeated before landing, so this item stays open.

Lock, rebuilt (the committed views of both layouts equal the built ones) and
record passed in each of the four. The control mutant 108 of the 1 GHz draw survived the
design's own bench, as in release 2.1, and the mutant items passed.

Figures
-------

The sign-off figures are given in the following table, as 850 MHz and 1
GHz, beside release 2.1's of run 48.

=======================================  ====================  ====================  ====================
Figure                                   Release 2.1           Base                  ECO 2
=======================================  ====================  ====================  ====================
Power at the virus load                  56.52, 66.15 mW       56.75, 66.41 mW       56.72, 66.36 mW
Cell area, macros, taps and fill aside   8,331.0 um2           8,450.8 um2           8,450.8 um2
Setup slack at SS                        +152.9, +64.9 ps      +195.8, +74.4 ps      +195.9, +74.4 ps
Hold slack at FF, every mode             +13.7 ps              +10.9 ps              +10.9 ps
Static drop, VDD                         1.93%, 2.26%          1.96%, 2.29%          1.96%, 2.29%
Static drop, VSS                         1.36%, 1.59%          1.70%, 1.99%          1.70%, 1.99%
Sign-off clock skew, clock pin slew      73.3 ps, 55.6 ps      69.6 ps, 49.3 ps      69.6 ps, 49.3 ps
Placed cells                             59,243                60,577                60,577
=======================================  ====================  ====================  ====================

The slack of the paths that ECO 2 changes is in specification section
15.5, and the GDS layers that differ in integration notes section 12
(``make ECO=eco2 eco-layers`` on this build: M2 to M7 and V1 to V6, every
other layer equal). The unit picture ``vsq_units.png`` is drawn from this
run's base DEF and shows the spare groups in black.

Not run or not judged
---------------------

The spare flops are not simulated: their inputs are tied and their outputs
open, and no own check reads them. The scan chains are traced from their
ports, so ``make check-scan`` needed no change for them. The flow's scan
stitch and the scan order on the tree skip flops named ``spare_*``
(``flow/scan_procs.tcl``). Releases 1.0, 1.1, 2.0 and 2.1 were not rebuilt
from their commits in this session.
