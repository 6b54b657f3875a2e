===========================
Run 04: first routed layout
===========================

The first layout through ECO and finish routed with no marker and gave a GDS
30 minutes into the work. The quick sign-off run (slack, electrical and
clocks) then found two faults.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 32 ports meet logic with no buffer or pad between: apb_paddr[0], ...
   FAIL  slack        48 of 54 items passed
         fail hold/shift/SS: -0.11934 ns ... u_apb_regs.config_request$_DFF_P_/QN to u_apb_regs.u_sync_core.first_stage[1]$_DFF_P_/D; 17 of 21150 endpoints miss
         fail output_hold/shift/SS: -0.049826 ns ... u_apb_regs.apb_prdata[17]$_DFFE_PP_/QN to apb_prdata[17]; 34 of 1199 endpoints miss

Cause of the shift misses: in shift one test clock enters at clk and apb_clk,
so the crossings between the APB and core registers become paths of one
clock, which the functional constraints had left without a hold check. The
APB tree has 95 ps of latency and the core tree 250 ps, so data launched by
the APB registers reached core registers before their clock. The APB outputs
missed output hold for the same reason, since the port budget counts from the
mean arrival of all registers, nearly all of them on the core tree.

Cause of the port fault: 32 APB and test ports met logic directly, because
repair buffers only ports whose nets break a limit.

Fix: after the tree is built, buffers are added at the APB clock root until
the APB registers' mean latency is within 6 ps of the core's (7 BUFx4, 246.9
against 251.0 ps at SS). Every port whose net still meets a cell other than
a buffer gets a BUFx2 after hold repair, kept by dont_touch.

The functional and BIST modes met setup and hold at SS and FF in this run:
worst setup slack +184.7 ps at SS, worst hold slack +28.6 ps at SS and
+10.6 ps at FF. DR-10's count of hold cells on input paths after the tree
was 4,577 of 7,790.
