// ============================================================================
// vsq_column_select.sv
// Youngest older covering entry of one column
// ============================================================================

module vsq_column_select #(
  parameter int ENTRIES = vsq_pkg::ENTRIES
) (
  input  logic [ENTRIES-1:0]        hit,
  input  logic [ENTRIES-1:0]        below_age,
  output logic [ENTRIES-1:0]        winner,
  output logic                      found,
  output logic [vsq_pkg::IDX_W-1:0] index
);

  import vsq_pkg::*;

  logic [ENTRIES-1:0] lower_hits;
  logic [ENTRIES-1:0] upper_hits;

  // Highest set bit through a prefix OR from the top
  function automatic logic [ENTRIES-1:0] highest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] above;
    above = vector;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      above = above | (above >> step);
    end
    return vector & ~(above >> 1);
  endfunction

  // Window split at the age index
  // The window runs from the head up to the age pointer and may wrap, so the
  // hits below the age index are younger than every hit at or above it.
  assign lower_hits = hit & below_age;
  assign upper_hits = hit & ~below_age;

  // Youngest first
  assign winner = (|lower_hits) ? highest(lower_hits) : highest(upper_hits);
  assign found  = |hit;

  // Index encode
  always_comb begin
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      index = index | (winner[entry] ? IDX_W'(entry) : '0);
    end
  end

endmodule
