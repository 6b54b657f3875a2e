// ============================================================================
// vsq_reset_sync.sv
// Reset synchronizer with test bypass
// ============================================================================

module vsq_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic reset,
  output logic reset_any
);

  logic released;
  logic reset_register;

  // The pin is sampled as data, because no flop here can reset asynchronously.
  // Both edges of the reset therefore reach the domain a few cycles late, and
  // the clock must run while the pin is low.
  vsq_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (released)
  );

  // A third register drives the domain's reset, so that reset_any can lead it
  // by one cycle without reading the first stage, which may be metastable.
  always_ff @(posedge clk) begin
    reset_register <= ~released & ~test_mode;
  end

  // Test bypass
  // Written as an OR, not a select, so that synthesis adds no consensus term
  // that would leave the raw pin on the functional reset with test_mode at 0.
  assign reset     = reset_register | (test_mode & ~rst_n_async);
  assign reset_any = reset | ~released;

endmodule
