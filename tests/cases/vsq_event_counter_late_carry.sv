// ============================================================================
// vsq_event_counter_late_carry.sv
// Event counter with its carry one edge late
// ============================================================================

// Bad input of the counter's unit testbench, never part of the design. The
// high half adds a carry registered at the low-half wrap, so the count reads
// 65,536 low for one cycle after every wrap.

module vsq_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        event_in,
  output logic [31:0] count
);

  logic        event_q;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        carry_q;

  // Event register and split count
  always_ff @(posedge clk) begin
    if (reset) begin
      event_q    <= 1'b0;
      count_low  <= '0;
      count_high <= '0;
      carry_q    <= 1'b0;
    end else begin
      event_q    <= event_in;
      carry_q    <= event_q & (&count_low);
      count_high <= count_high + {15'd0, carry_q};
      if (event_q)
        count_low <= count_low + 16'd1;
    end
  end

  assign count = {count_high, count_low};

endmodule
