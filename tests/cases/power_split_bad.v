// ============================================================================
// power_split_bad.v
// Small netlist with a cell of unknown master
// ============================================================================

// Bad input of the power split, never part of the design. Hold cells sit on
// a data pin and on a scan hop, and spare_0 is of a master that no class
// knows.

module power_split_bad (apb_clk, clk, data_in, scan_en, scan_in, data_out);
 input apb_clk;
 input clk;
 input data_in;
 input scan_en;
 input scan_in;
 output data_out;

 wire clk_leaf;
 wire data_held;
 wire data_bar;
 wire hop_held;
 wire ready_bar;
 wire spare_out;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_L hold1 (.A(data_in),
    .Y(data_held));
 SDFHx1_ASAP7_75t_L \u_port.data[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(data_held),
    .SE(scan_en),
    .SI(scan_in),
    .QN(data_bar));
 INVx1_ASAP7_75t_L _000001_ (.A(data_bar),
    .Y(data_out));
 BUFx2_ASAP7_75t_L hold2 (.A(data_bar),
    .Y(hop_held));
 SDFHx1_ASAP7_75t_L \u_apb.ready$_DFF_P_  (.CLK(apb_clk),
    .D(data_bar),
    .SE(scan_en),
    .SI(hop_held),
    .QN(ready_bar));
 SPARE_CELL_X1 spare_0 (.A(data_bar),
    .Y(spare_out));
endmodule
