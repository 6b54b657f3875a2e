// ============================================================================
// vsq_entry_array.sv
// Line address and byte mask of every entry
// ============================================================================

module vsq_entry_array #(
  parameter int ENTRIES = vsq_pkg::ENTRIES
) (
  input  logic                                           clk,
  input  logic                                           reset,
  input  logic                                           scan_en,
  input  logic                                           cfg_gate_open,
  input  logic                                           write,
  input  logic [vsq_pkg::IDX_W-1:0]                      write_index,
  input  logic [vsq_pkg::ADDR_W-1:0]                     write_line_addr,
  input  logic [vsq_pkg::LINE_BYTES-1:0]                 write_byte_mask,
  output logic [ENTRIES-1:0][vsq_pkg::ADDR_W-1:0]        line_addr,
  output logic [ENTRIES-1:0][vsq_pkg::LINE_BYTES-1:0]    byte_mask
);

  import vsq_pkg::*;

  logic               gate_open;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_clk;

  // Forced gate opening
  // The flops keep their enable, so they hold their values while the gates
  // are forced open.
  assign gate_open = reset | cfg_gate_open;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry

    assign entry_write[entry] = write && (write_index == IDX_W'(entry));

    vsq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[entry] | gate_open),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [ADDR_W-1:0]     stored_line_addr;
    logic [LINE_BYTES-1:0] stored_byte_mask;

    always_ff @(posedge entry_clk[entry]) begin
      if (entry_write[entry]) begin
        stored_line_addr <= write_line_addr;
        stored_byte_mask <= write_byte_mask;
      end
    end

    assign line_addr[entry] = stored_line_addr;
    assign byte_mask[entry] = stored_byte_mask;

  end

endmodule
