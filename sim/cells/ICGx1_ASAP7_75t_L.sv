// ============================================================================
// ICGx1_ASAP7_75t_L.sv
// Simulation model of the clock gate cell
// ============================================================================

// Simulation only: synthesis and the layout take the cell from the kit's
// Liberty. The enable latch is open while CLK is low and closes at the rising
// edge, so a flop on GCLK samples its data before that edge's updates.

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Enable latch
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // Gated clock
  assign GCLK = CLK & enable_latched;

endmodule
