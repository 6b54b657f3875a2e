// ============================================================================
// vsq_merge.sv
// Byte merge of macro and L1 data
// ============================================================================

module vsq_merge (
  input  logic                                             clk,
  input  logic                                             reset,

  // L1 pins
  input  logic                                             l1_valid,
  input  logic [vsq_pkg::LINE_W-1:0]                       l1_data,

  // LK3 stage
  input  logic                                             merge_valid,
  input  logic [vsq_pkg::TAG_W-1:0]                        merge_tag,
  input  logic [vsq_pkg::LINE_BYTES-1:0]                   merge_select,
  input  logic [vsq_pkg::COLUMNS-1:0]                      merge_column_replay,
  input  logic                                             merge_age_beyond,
  input  logic                                             merge_uncovered,
  input  logic                                             merge_forward,
  input  logic [vsq_pkg::COLUMNS-1:0][vsq_pkg::COLUMN_W-1:0] bank_data,

  // Lookup result pins
  output logic                                             lkr_valid,
  output logic [vsq_pkg::TAG_W-1:0]                        lkr_tag,
  output logic [vsq_pkg::LINE_W-1:0]                       lkr_line,
  output logic                                             lkr_replay,

  // Events
  output logic                                             ev_forward,
  output logic                                             ev_replay
);

  import vsq_pkg::*;

  logic                  l1_valid_q;
  logic [LINE_W-1:0]     l1_data_q;
  logic [LINE_W-1:0]     merged;
  logic                  replay;

  // L1 pin registers
  always_ff @(posedge clk) begin
    l1_valid_q <= l1_valid;
    l1_data_q  <= l1_data;
  end

  // Byte select
  always_comb begin
    for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
      merged[byte_index*8 +: 8] = merge_select[byte_index]
                                ? bank_data[byte_index / 8][(byte_index % 8)*8 +: 8]
                                : l1_data_q[byte_index*8 +: 8];
    end
  end

  // Replay from the LK2 terms and this lookup's own L1 valid
  assign replay = (|merge_column_replay) | merge_age_beyond | (merge_uncovered & ~l1_valid_q);

  // Result registers
  always_ff @(posedge clk) begin
    lkr_tag   <= merge_tag;
    lkr_line  <= merged;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lkr_valid  <= 1'b0;
      lkr_replay <= 1'b0;
      ev_forward <= 1'b0;
      ev_replay  <= 1'b0;
    end else begin
      lkr_valid  <= merge_valid;
      lkr_replay <= merge_valid & replay;
      ev_forward <= merge_valid & ~replay & merge_forward;
      ev_replay  <= merge_valid & replay;
    end
  end

endmodule
