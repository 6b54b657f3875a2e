==================================================
Run 21: counters and replay fixed in the RTL
==================================================

Run 21 built commit fa69570 to GDS with the 1 GHz constraints, at 6 threads,
in a build folder of its own. Against run 20 it changes only the RTL, at the
two classes of run 20 that were logic depth in one stage.

The event counters register their event before counting it, and count in two
16-bit halves whose carry is the low half's all-ones term at the same edge, so
that no count is ever shown torn (design review row DR2-1). The replay
decision registers one term per column, and the age term, at the LK2 edge,
and LK3 joins the nine terms with the L1 term, so no stage reduces the hit
bits of all eight columns. The lookup latency and every port's cycle
behaviour are unchanged, and the interface now states when a count is
complete. The bench, random start, coverage (99.5% of lines, 99.38% of
branches) and mutants (29 of 30, control 20 of 20) passed on the new RTL,
and the counter's unit bench passed and failed its late-carry case.

The classes below 200 ps after ``detail_place`` were then as follows.

.. code-block:: text

   class    121.9     1  u_lookup.port_line_addr[*] -> u_lookup.stage_forward
   class    125.6    33  u_drain.arrival_index[*] -> u_drain.head_line[*]
   class    128.5    42  u_lookup.stage_below_age[*] -> g_bank[*].u_data_bank.u_macro/raddr_in[N]
   class    144.7     6  u_queue_ctrl.data_alloc_ptr[*] -> u_lookup.merge_column_replay[*]
   class    157.5     4  u_lookup.stage_hit[*] -> g_bank[*].u_data_bank.u_macro/raddr_in[N]
   class    163.2     1  u_queue_ctrl.commit_request[*] -> u_queue_ctrl.data_alloc_ptr[*]
   class    192.4     1  dr_ready -> u_drain.spare_count[*]

No counter is left below 200 ps. The classes left are the LK1 compare into
the forward bit, the drain buffer load, the LK2 select into the bank address
and the queue pointers, each with more than 12% of the period to spare. Each
is a stage that the floorplan serves, with its depth already at the
estimates of specification section 10.1, so none was changed further.

=====================================  ==============  ==============
Figure                                 Run 20          Run 21
=====================================  ==============  ==============
Synthesized cells                      46,567          47,015
Worst slack in synthesis               -6.4 ps         +53.6 ps
Setup WNS at SS, ``detail_place``      +59.3 ps        +121.9 ps
Replay decision, worst                 +59.3 ps        +144.7 ps
LOOKUPS counter, worst                 +125.6 ps       above 200 ps
Setup WNS at SS, ``finish`` (flow)     +70.2 ps        +79.3 ps
Hold WNS at FF, ``finish`` (flow)      +11.2 ps        +10.5 ps
Cells at ``finish``                    64,074          64,181
Utilization at ``finish``              50.8%           51.2%
=====================================  ==============  ==============

The pins of this run came from the pin placer and had moved from their
release 1.1 places, which run 22 found and fixed. Its layout was therefore
not judged by the sign-off command.
