==============================================
Run 58: resets in scan capture and at power-up
==============================================

A fault in the store port, with the synchronous reset of its address write
register removed (``tests/faults/address_write_reset.patch``), passed every
test that CI ran at a256ed0. The register holds the address handshake of
the last edge, and the queue control counts it as an address half written
at the next edge. The RTL did not change.

Where the fault shows
---------------------

In a reset in functional mode the readies fall one edge before the logic
enters reset (specification section 2.2), so the register already holds 0
when the reset begins and the fault changes nothing. The reset sequence of
the netlist's four-state reset check, run on the faulty RTL, passed (0 of
417 cycles with an unknown control output), because the register is
cleared from ``st_addr_ready`` 0 at the edge before the reset register is
set.

Two cases leave a 1 in the register through the reset, and each then
writes an entry that no store sent at the first edge after the reset:

- In scan capture the reset pins act without the synchronizers (interface
  section 9.2), so a half accepted at the edge before ``rst_n`` falls is
  still registered when the queue is reset.
- From a power-up start in which the core synchronizer and the reset
  register start asserted and the register starts at 1, the reset holds
  from the first edge and never clears it.

Tests
-----

The bench run ``+test=reset_capture`` (63ce5ab) stops ``apb_clk``, enters
capture and resets the core right after an edge that accepted the address
half alone, the data half alone and both, each a case of its own. After the
reset it fills the queue in functional mode, checks that each channel takes
exactly 48 halves before its ready falls, looks up stores 0 and 47, and
drains every store against the reference model. On the unchanged RTL it
passes in Verilator and in the four-state simulator, with each case
reached:

.. code-block:: text

   INFO case reached: address half of store 137 accepted alone at the edge before rst_n falls in capture
   INFO case reached: data half of store 56 accepted alone at the edge before rst_n falls in capture
   INFO case reached: address and data halves of store 56 accepted alone at the edge before rst_n falls in capture
   BENCH PASS

With the fault it fails in both simulators:

.. code-block:: text

   ERROR 613000 cycle 522: address half 47 offered with room at four edges and not accepted
   ERROR 620000 cycle 527: address half: 47 address and 48 data halves taken after the reset, readies 0 and 0, expected 48 of each and both low
   ERROR 626000 cycle 533: lkr_line byte 26 is 4e, expected f5 from a store (tag ef accepted at 529)
   BENCH FAIL (25 errors, stopped)

With the reset of the data write register removed instead, the address
case passes and the data case fails in both simulators (``data half 47
offered with room at four edges and not accepted``, then ``48 address and
47 data halves taken after the reset``). The whole list of 19 bench runs
passes in both simulators.

``make bench-random-start`` now also runs ``+test=random +seed=1`` from
starts 5 to 64 (4bd04e7), 76 runs in all. From starts 1 to 128 the fault
failed 8 runs, one in sixteen, and from the 76 runs of the target it fails
two:

.. code-block:: text

   FAIL  random start 19  test=random,seed=1  (exit 0: ERROR 90000 cycle 77: dr_byte_mask feb939b7ba695ec2, expected 0000020000000000 for store 0)
   FAIL  random start 50  test=random,seed=1  (exit 0: ERROR 90000 cycle 77: dr_byte_mask feb939b7ba695ec2, expected 0000020000000000 for store 0)

All 76 runs pass on the unchanged RTL, in 153 s at 4 threads.

Sign-off
--------

``signoff/vsq.toml`` plants the fault twice (aa92612), once for each test,
and the command's ``faults`` item passed 5 of 5 on ``--only faults``:

.. code-block:: text

   address_write_reset_capture: the command exited with 2 and printed 'FAIL  verilator  test=reset_capture,seed=9  (exit 0: BENCH FAIL'
   address_write_reset_power_up: the command exited with 2 and printed 'FAIL  random start'
   PASS  faults       5 of 5 items passed, 1122 s

CI runs ``reset_capture`` in both simulators in the step ``bench-capture``
and the power-up starts in ``bench-random-start`` (37f6e60). ``.ci/run`` in
a fresh clone of 37f6e60 with an empty HOME at 8 threads passed 15 of 15
steps in 1,296 s, of which the bench's Verilator build in ``bench-bad``
took 523 s, ``bench-random-start`` 55 s and ``bench-capture`` under 1 s.

Run 58 then ran ``make signoff`` at 9d480bb in a fresh clone with an empty
build folder and the locked limits beside it, at 8 threads, in 79 minutes.
It built the layout of release 2.4 again from the same RTL and flow and
ended with exit status 0:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 1062 s
   SIGNOFF PASS vsq: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS vsq_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   check-layout PASS: failures 0, open items 0

The equivalence step gave EQUIVALENT and every own check passed. Every
figure equals that of run 57: setup at SS +177.6 ps (850 MHz) and +89.6 ps
(1 GHz), hold at FF +13.8 ps, 56.04 and 65.55 mW, 8,439.7 um2 of cells,
skew 40.8 ps at SS, and ``runs/signoff.csv`` was written again without a
change. The release runs were not repeated, because the layout, views and
recorded figures are those of release 2.4.

Not covered
-----------

The new run is not among the twelve runs of the sign-off bench, so the
sign-off command's bench, gate simulation and mutant draw do not run it.
The power-up starts catch a lost reset of one register with a chance of
about 1 - (15/16)^60, or 98%, and a start that would catch another such
register is not chosen for it. No test of an APB reset in scan capture was
written.
