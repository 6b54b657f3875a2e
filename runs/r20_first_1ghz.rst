======================================================
Run 20: first layout at 1 GHz, paths by class
======================================================

Run 20 built the layout of commit 5004b68 from synthesis to GDS with the
1 GHz constraints (``constraints/vsq_1ghz_layout.sdc``) binding synthesis,
placement, the clock tree and routing. The RTL was that of release 1.1 with
ECO 1 folded in, and the pins were still placed by the pin placer. The flow
ran at 8 threads in about 6 minutes. The sign-off command then ran
``--only slack,electrical,clocks`` and ``--only power,ir`` on
``signoff/vsq_1ghz.toml``, each with its own output folder.

At placement the worst setup slack at SS was +59.3 ps, with ideal clocks and
placement parasitics, inside the bound of -50 ps (5% of the period) that the
RTL work had to reach before routing. The endpoints with less than 200 ps of
slack after ``detail_place`` are grouped below by start and end register,
with the worst slack of each class and its number of endpoints. They were
written by a path report of the placed database, worst path to each endpoint.

.. code-block:: text

   class     59.3     1  u_queue_ctrl.data_alloc_ptr[*] -> u_lookup.merge_replay
   class     61.7     1  u_lookup.port_line_addr[*] -> u_lookup.stage_forward
   class     70.0    30  u_lookup.stage_below_age[*] -> g_bank[*].u_data_bank.u_macro/raddr_in[N]
   class     76.9    51  u_drain.arrival_index[*] -> u_drain.head_line[*]
   class     96.3     7  u_queue_ctrl.data_alloc_ptr[*] -> u_queue_ctrl.data_alloc_ptr[*]
   class    119.3    15  u_lookup.stage_hit[*] -> g_bank[*].u_data_bank.u_macro/raddr_in[N]
   class    125.6     4  u_lookup.port_valid -> u_apb_regs.lookups[*]
   class    180.3     1  u_drain.drain_retire -> u_apb_regs.stores[*]
   class    185.5     2  u_apb_regs.forwards[*] -> u_apb_regs.forwards[*]
   class    193.8     2  u_apb_regs.guards[*] -> u_apb_regs.guards[*]

Two classes were logic depth in one stage: the replay decision
(``merge_replay``, an 8-column reduction of terms that each reduce the 48
registered hit bits) and the 32-bit event counters after their event
registers. The column select to the bank read address, the drain buffer
load and the pointer updates are the stages that the floorplan serves (LK2
and the drain, specification section 10.1). After routing the sign-off timing
at 1 GHz read the following.

.. code-block:: text

   setup func SS  +104.3 ps  u_lookup.port_valid -> u_apb_regs.lookups[31]
   setup func SS  +112.6 ps  u_queue_ctrl.head_ptr[2] -> u_queue_ctrl.data_alloc_ptr[2]
   setup func SS  +112.7 ps  u_lookup.stage_below_age[29] -> g_bank[7].u_data_bank.u_macro
   hold  func FF   +12.0 ps
   PASS  slack        54 of 54 items passed

The virus run at 1000 ps gave 68.7 mW. The drop map of this first 1 GHz
layout (``runs/vsq_drop_r20.png``) puts the worst drop of both rails over the
east bank column and the channel between the columns. The worst 10 um windows
are single bank supply pins.

.. code-block:: text

   VDD worst window over a bank  1.92% ( 12.1 mV) at (81.1, 8.3) um, 1 pin
   VDD worst window elsewhere    1.29% (  8.2 mV) at (91.1, 0.3) um, 1015 pins
   VSS worst window over a bank  1.48% (  9.3 mV) at (81.1, 47.0) um, 1 pin
   VSS worst window elsewhere    1.13% (  7.1 mV) at (111.1, 3.0) um, 997 pins
   VDD worst pin 12.09 mV (1.92%) at (86.2, 18.2) um, g_bank[1] supply pin
   VSS worst pin 11.94 mV (1.90%) at (80.4, 66.4) um, a clock leaf buffer

The window figure of 1.92% is what the plan estimated before any upsizing,
and it leaves 4% of margin against 2.0%. Runs 21 to 23 follow from these
figures: the two logic classes were fixed in the RTL (run 21), the pins were
found moved and frozen (run 22), and the bank grid was strengthened (run 23).

The 850 MHz grade was not judged on this layout.
