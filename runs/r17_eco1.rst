======================================
Run 17: ECO 1 on the routed release 1.0
======================================

ECO 1 changes the reset value of ``STARVE`` from 0x10 to 0x20, in the APB
register and in the core domain's copy. ``make ECO=eco1 all views`` ran the
ECO stage (``flow/eco1.tcl``) on ``finish.odb`` of release 1.0, and
``signoff run signoff/vsq_eco1.toml -j 7`` then judged the result. The ECO
stage took 29 s and the sign-off command 53 minutes. The build was that of
commits a10c53a and c8e9e90.

.. code-block:: text

   SIGNOFF FAIL vsq_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The record check failed only because ``runs/signoff.csv`` had no row for
``vsq_eco1`` yet, as the run was made without ``--record``.

1 The change
============

The patch sets one constant, which both registers take in reset. After
synthesis the two bits that change (4 and 5 of each register) are set or
cleared in reset by gates deep in their D-pin logic, mixed with the write
and hold terms. Instead of copying new cones, the script puts one gate
before each changed D pin: an AND with the active-low reset where the bit
now resets to 0, an OR with the active-high reset where it now resets to 1.
It finds the four bits by register name, and each domain's reset nets by
following its reset register, reset pin and ``test_mode`` through the D-pin
fan-in in every combination of their values. A net qualifies only where it is
asserted exactly when the D pin is decided. The script's log:

.. code-block:: text

   eco1: u_apb_regs.starve\[4\]$_DFFE_PP_ D through eco1_u_apb_regs_starve_4_reset (AND2x2_ASAP7_75t_L) with _010802_
   eco1: u_apb_regs.starve\[5\]$_DFFE_PP_ D through eco1_u_apb_regs_starve_5_reset (OR2x2_ASAP7_75t_L) with _010803_
   eco1: u_apb_regs.cfg_starve\[4\]$_DFFE_PP_ D through eco1_u_apb_regs_cfg_starve_4_reset (AND2x2_ASAP7_75t_L) with _016033_
   eco1: u_apb_regs.cfg_starve\[5\]$_DFFE_PP_ D through eco1_u_apb_regs_cfg_starve_5_reset (OR2x2_ASAP7_75t_L) with _010808_

2 Placement and routing
=======================

Each gate took the nearest run of fill cells wide enough for it, within half
a micron of its register's D pin. Seven fill cells were taken out, the sites
left over were filled again, and no other cell moved:

.. code-block:: text

   eco1: eco1_u_apb_regs_starve_4_reset at (96.984, 122.580) um, 0.54 um from u_apb_regs.starve\[4\]$_DFFE_PP_
   eco1: eco1_u_apb_regs_starve_5_reset at (94.770, 127.710) um, 0.41 um from u_apb_regs.starve\[5\]$_DFFE_PP_
   eco1: eco1_u_apb_regs_cfg_starve_4_reset at (97.956, 114.210) um, 0.54 um from u_apb_regs.cfg_starve\[4\]$_DFFE_PP_
   eco1: eco1_u_apb_regs_cfg_starve_5_reset at (94.608, 113.670) um, 0.27 um from u_apb_regs.cfg_starve\[5\]$_DFFE_PP_
   eco1: 4 cells added, 7 fill cells taken out

The script took out the wires of 12 nets: the four old D nets, the four new
ones and four reset nets. The router drew them again and also redrew two
neighbours, ``_010161_`` and ``_016082_``, to clear its own markers. It ended
with 0 markers, and ``make ECO=eco1 eco-nets`` lists 10 nets routed again and
4 new ones against release 1.0. The sign-off frozen check read the same:

.. code-block:: text

   PASS  frozen       6 of 6 items passed   (ports, pins, pin_order, outline, clock_tree, placement: 0 changes)
   PASS  goals        8 of 8 items passed
           cells_added 4 (at most 20), cells_removed 0 (at most 20), cells_moved 0 (at most 0), nets_rerouted 14 (at most 20)

The frozen check counts no fill cell, so the seven taken out do not appear
under cells_removed. No cell was resized.

3 Checks
========

Equivalence of the ECO's netlist with the patched RTL passed in sign-off
(equiv against the resynthesized copy, rtl against its Verilog) and in the
project's own equivalence step (``make ECO=eco1 equivalence``: EQUIVALENT,
with ``test_mode`` free). The bench passed all 12 sign-off runs on the RTL
and the gate-level runs, coverage and mutants passed (survivor 3 as in
release 1.0), and the own netlist checks passed on the ECO's netlist:

.. code-block:: text

   check-scan PASS 8 chains of 1280 to 1280 flops, 10312 bits compared, 0 mismatches, 0 unknown
   check-reset-x PASS 0 of 417 cycles with an unknown control output, 76 stores and 11 APB transfers accepted
   check-bist-netlist PASS mbist_done 1 after 773 cycles (limit 2048), mbist_fail 0; with +mbist_stuck=5:17:33:1: mbist_fail 1
   check-ir-windows PASS worst 10 um window 1.63% of 0.63 V at virus power (limit 2.0%)
   check-bank-power PASS least bank power 4.719 mW, at least 3.5 mW at each of 8 banks
   skew limit 80.0 ps: pass (slow 26.8 ps, fast 22.2 ps)

check-vt, check-m7 and check-layout passed as well. The scan check traced
the ECO's chains against the chain report of release 1.0.

4 Before and after
==================

The figures of release 1.0 (run 15) and of the ECO are given below. Timing is
the sign-off command's with extracted parasitics.

=====================================  ===============  ===============
Figure                                 Run 15 (1.0)     Run 17 (ECO 1)
=====================================  ===============  ===============
Setup slack, func and mbist, SS / FF   +174.5 / +361.0  +174.3 / +361.1
Setup slack, shift, SS                 +1,608.8         +1,605.0
Hold slack, every mode, SS / FF        +28.2 / +10.6    +27.5 / +10.6
Port register skew, clk at SS          12.5 ps          12.5 ps
Clock skew, own check, SS / FF         26.8 / 22.2 ps   26.8 / 22.2 ps
Power at the virus load                58.52 mW         57.97 mW
Of it in the banks                     37.89 mW         37.76 mW
IR drop, VDD / VSS                     1.64% / 1.30%    1.63% / 1.29%
Worst 10 um window                     1.64%            1.63%
Least bank power                       4.734 mW         4.719 mW
Cell area                              8,708.7 um2      8,709.1 um2
Router and deck markers                0, 0             0, 0
=====================================  ===============  ===============

Setup in func and mbist and hold moved by less than a picosecond. Shift
setup lost 3.8 ps on its limiting path, from ``apb_rst_n`` to
``apb_pready``, which runs through the gate that drives the APB reset net
``_010802_``. That net now also drives the new AND gate of bit 4 and was
routed again, so the gate sees more load. The new gates sit on reset paths
with several nanoseconds of setup slack in the APB domain and 0.66 ns in the
core domain, and add delay on the hold side. Power and drop fell a little: with ``STARVE`` at 32 the
virus run's guard empties a read slot every 33 edges instead of 17, so fewer
stores drain and are accepted (review row E1-5). The synthesized copy has
46,323 cells against 46,408 for release 1.0. It is only the reference of the
equivalence check, as the layout keeps release 1.0's netlist.
