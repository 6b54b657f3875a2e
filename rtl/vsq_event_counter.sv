// ============================================================================
// vsq_event_counter.sv
// Registered event counter in two halves
// ============================================================================

module vsq_event_counter (
  input  logic        clk,
  input  logic        reset,      // synchronous, active high, core domain reset
  input  logic        event_in,   // one event in the cycle before this edge
  output logic [31:0] count
);

  logic        event_q;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        low_full;

  // Event register
  always_ff @(posedge clk) begin
    if (reset) begin
      event_q <= 1'b0;
    end else begin
      event_q <= event_in;
    end
  end

  // The high half takes its carry from the low half at the same edge. A carry
  // registered for the next edge would show a count 65,536 low for a cycle.
  assign low_full = &count_low;

  // Low half
  always_ff @(posedge clk) begin
    if (reset) begin
      count_low <= '0;
    end else if (event_q) begin
      count_low <= count_low + 16'd1;
    end
  end

  // High half
  always_ff @(posedge clk) begin
    if (reset) begin
      count_high <= '0;
    end else if (event_q && low_full) begin
      count_high <= count_high + 16'd1;
    end
  end

  assign count = {count_high, count_low};

endmodule
