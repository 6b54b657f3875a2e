// ============================================================================
// vsq_gate_check.sv
// Entry clock gates open throughout the power window
// ============================================================================

// Bound to the clock gate cell, which keeps its name and pins in the RTL and
// in every netlist, so the check needs no path into the design.

module vsq_gate_check (
  input logic clk,
  input logic gated_clk
);

  import vsq_tb_pkg::*;

  bit judged  = 1'b0;
  bit passed  = 1'b0;
  bit counted = 1'b0;
  bit failed  = 1'b0;

  // Gated clock edges
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1)
      passed = 1'b1;
  end

  always @(posedge clk) begin
    judged = vsq_gates::window;
  end

  // Judged in the low phase, after the edge and its gated copy
  always @(negedge clk) begin
    if (judged) begin
      if (!counted) begin
        counted = 1'b1;
        vsq_gates::seen++;
      end
      if (!failed) begin
        gate_open: assert (passed)
        else begin
          failed = 1'b1;
          vsq_report::error($sformatf("entry clock gate closed in the power window: %m"));
        end
      end
    end
    judged = 1'b0;
    passed = 1'b0;
  end

endmodule

bind ICGx1_ASAP7_75t_L vsq_gate_check u_gate_check (
  .clk       (CLK),
  .gated_clk (GCLK)
);
