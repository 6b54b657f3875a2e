// ============================================================================
// vsq_drain.sv
// Drain read slot, starvation guard and output buffer
// ============================================================================

module vsq_drain #(
  parameter int ENTRIES = vsq_pkg::ENTRIES
) (
  input  logic                                             clk,
  input  logic                                             reset,
  input  logic                                             check_enable,
  input  logic                                             read_allowed,
  input  logic [7:0]                                       cfg_starve,

  // Queue state
  input  logic                                             drainable,
  input  logic [vsq_pkg::IDX_W-1:0]                        drain_index,
  input  logic                                             read_slot_taken,
  output logic                                             drain_read,
  output logic                                             drain_retire,
  output logic                                             guard_hold,
  output logic                                             ev_guard,

  // Line sources
  input  logic [ENTRIES-1:0][vsq_pkg::ADDR_W-1:0]          entry_line_addr,
  input  logic [ENTRIES-1:0][vsq_pkg::LINE_BYTES-1:0]      entry_byte_mask,
  input  logic [vsq_pkg::COLUMNS-1:0][vsq_pkg::COLUMN_W-1:0] bank_data,

  // Drain pins
  output logic                                             dr_valid,
  input  logic                                             dr_ready,
  output logic [vsq_pkg::ADDR_W-1:0]                       dr_line_addr,
  output logic [vsq_pkg::LINE_BYTES-1:0]                   dr_byte_mask,
  output logic [vsq_pkg::LINE_W-1:0]                       dr_data
);

  import vsq_pkg::*;

  // Output buffer lines
  localparam int DEPTH = 3;

  // Line layout in the buffer
  localparam int LINE_BITS = ADDR_W + LINE_BYTES + LINE_W;

  logic [1:0]           pending;
  logic                 room;
  logic                 wanted;
  logic                 waiting;
  logic [8:0]           starve_next;
  logic [7:0]           starve_count;

  logic                 arrival;
  logic [IDX_W-1:0]     arrival_index;
  logic [ADDR_W-1:0]     arrival_line_addr;
  logic [LINE_BYTES-1:0] arrival_byte_mask;
  logic [LINE_BITS-1:0] incoming;

  logic [1:0][LINE_BITS-1:0] spare;
  logic                 spare_write;
  logic                 spare_read;
  logic [1:0]           spare_count;

  logic                 pop;
  logic                 head_load;
  logic [LINE_BITS-1:0] head_source;
  logic [LINE_BITS-1:0] head_line;

  // --------------------------------------------------------------------------
  // Read slot
  // --------------------------------------------------------------------------

  // Lines read and not retired, counting the retirement at this edge
  assign room = (pending < 2'(DEPTH)) || drain_retire;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= pending + 2'(drain_read) - 2'(drain_retire);
    end
  end

  assign wanted     = read_allowed & drainable & room;
  assign drain_read = wanted & ~read_slot_taken;
  assign waiting    = wanted & read_slot_taken;

  // Starvation guard, counting the edges that one store has waited since
  // the last read slot
  assign starve_next = {1'b0, starve_count} + 9'd1;
  assign guard_hold  = waiting && (cfg_starve != 8'd0) && (starve_next >= {1'b0, cfg_starve});

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_guard <= 1'b0;
    end else begin
      ev_guard <= guard_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      starve_count <= '0;
    end else if (guard_hold || drain_read) begin
      starve_count <= '0;
    end else if (waiting) begin
      starve_count <= starve_next[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Macro line arrival
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    arrival_index <= drain_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival <= 1'b0;
    end else begin
      arrival <= drain_read;
    end
  end

  // Entry select
  always_comb begin
    arrival_line_addr = '0;
    arrival_byte_mask = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (arrival_index == IDX_W'(entry)) begin
        arrival_line_addr = entry_line_addr[entry];
        arrival_byte_mask = entry_byte_mask[entry];
      end
    end
  end

  assign incoming = {arrival_line_addr, arrival_byte_mask, bank_data};

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  // Every arriving line is written to a spare slot, also when the output
  // register takes it in the same cycle. That keeps dr_ready off the spare
  // slot enables, so it only reaches the output register.
  always_ff @(posedge clk) begin
    if (arrival) begin
      spare[spare_write] <= incoming;
    end
  end

  assign pop         = dr_valid & dr_ready;
  assign head_load   = (~dr_valid | pop) & ((spare_count != 2'd0) | arrival);
  assign head_source = (spare_count != 2'd0) ? spare[spare_read] : incoming;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_line <= head_source;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dr_valid     <= 1'b0;
      spare_write  <= 1'b0;
      spare_read   <= 1'b0;
      spare_count  <= '0;
      drain_retire <= 1'b0;
    end else begin
      dr_valid     <= head_load | (dr_valid & ~pop);
      spare_write  <= spare_write ^ arrival;
      spare_read   <= spare_read ^ head_load;
      spare_count  <= spare_count + 2'(arrival) - 2'(head_load);
      drain_retire <= pop;
    end
  end

  assign {dr_line_addr, dr_byte_mask, dr_data} = head_line;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // No spare slot overwritten
  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    arrival |-> spare_count < 2'd2);

  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    spare_count <= 2'd2);

  // Output holds until taken
  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    (dr_valid && !dr_ready) |=> (dr_valid && $stable(head_line)));

endmodule
