// ============================================================================
// vsq_store_port.sv
// Store address and data channel registers
// ============================================================================

module vsq_store_port #(
  parameter int ENTRIES = vsq_pkg::ENTRIES
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           reset_any,
  input  logic                           accept_enable,

  // Store pins
  input  logic                           st_addr_valid,
  output logic                           st_addr_ready,
  input  logic [vsq_pkg::ADDR_W-1:0]     st_line_addr,
  input  logic [vsq_pkg::LINE_BYTES-1:0] st_byte_mask,
  input  logic                           st_data_valid,
  output logic                           st_data_ready,
  input  logic [vsq_pkg::LINE_W-1:0]     st_data,

  // Occupancy from the head
  input  logic [vsq_pkg::PTR_W-1:0]      addr_count,
  input  logic [vsq_pkg::PTR_W-1:0]      data_count,

  // Accepted halves
  output logic                           addr_write,
  output logic [vsq_pkg::ADDR_W-1:0]     line_addr,
  output logic [vsq_pkg::LINE_BYTES-1:0] byte_mask,
  output logic                           data_write,
  output logic [vsq_pkg::LINE_W-1:0]     data
);

  import vsq_pkg::*;

  logic             addr_ready;
  logic             data_ready;
  logic [PTR_W-1:0] addr_claimed;
  logic [PTR_W-1:0] data_claimed;

  // Ready outputs
  assign st_addr_ready = addr_ready & ~reset_any;
  assign st_data_ready = data_ready & ~reset_any;

  // Channel registers
  always_ff @(posedge clk) begin
    line_addr <= st_line_addr;
    byte_mask <= st_byte_mask;
    data      <= st_data;
  end

  // Entries claimed after the next edge
  // The pin valid is not read here, so a high ready counts as a half that
  // may arrive at the coming edge.
  assign addr_claimed = addr_count + PTR_W'(addr_write) + PTR_W'(addr_ready);
  assign data_claimed = data_count + PTR_W'(data_write) + PTR_W'(data_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      addr_write <= 1'b0;
      data_write <= 1'b0;
      addr_ready <= 1'b0;
      data_ready <= 1'b0;
    end else begin
      addr_write <= st_addr_valid & st_addr_ready;
      data_write <= st_data_valid & st_data_ready;
      addr_ready <= accept_enable && (addr_claimed < PTR_W'(ENTRIES));
      data_ready <= accept_enable && (data_claimed < PTR_W'(ENTRIES));
    end
  end

endmodule
