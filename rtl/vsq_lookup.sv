// ============================================================================
// vsq_lookup.sv
// Lookup compare, column select and replay decision
// ============================================================================

module vsq_lookup #(
  parameter int ENTRIES = vsq_pkg::ENTRIES
) (
  input  logic                                           clk,
  input  logic                                           reset,
  input  logic                                           reset_any,
  input  logic                                           check_enable,
  input  logic                                           accept_enable,
  input  logic                                           guard_hold,

  // Lookup pins
  input  logic                                           ld_valid,
  output logic                                           ld_ready,
  input  logic [vsq_pkg::ADDR_W-1:0]                     ld_line_addr,
  input  logic [vsq_pkg::LINE_BYTES-1:0]                 ld_byte_mask,
  input  logic [vsq_pkg::PTR_W-1:0]                      ld_age_ptr,
  input  logic [vsq_pkg::TAG_W-1:0]                      ld_tag,

  // Entries and pointers
  input  logic [ENTRIES-1:0][vsq_pkg::ADDR_W-1:0]        entry_line_addr,
  input  logic [ENTRIES-1:0][vsq_pkg::LINE_BYTES-1:0]    entry_byte_mask,
  input  logic [vsq_pkg::PTR_W-1:0]                      head_ptr,
  input  logic [vsq_pkg::PTR_W-1:0]                      addr_alloc_ptr,
  input  logic [vsq_pkg::PTR_W-1:0]                      data_alloc_ptr,
  input  logic                                           data_write,
  input  logic [vsq_pkg::PTR_W-1:0]                      drain_ptr,

  // Macro reads at the end of LK2
  output logic                                           read_slot,
  output logic [vsq_pkg::COLUMNS-1:0]                    read_enable,
  output logic [vsq_pkg::COLUMNS-1:0][vsq_pkg::IDX_W-1:0] read_index,

  // LK3 stage registers
  output logic                                           merge_valid,
  output logic [vsq_pkg::TAG_W-1:0]                      merge_tag,
  output logic [vsq_pkg::LINE_BYTES-1:0]                 merge_select,
  output logic [vsq_pkg::COLUMNS-1:0]                    merge_column_replay,
  output logic                                           merge_age_beyond,
  output logic                                           merge_uncovered,
  output logic                                           merge_forward,

  // Events
  output logic                                           ev_lookup,
  output logic                                           err_age_range
);

  import vsq_pkg::*;

  // Port register copies, each driving a block of entries
  localparam int COPIES = 4;

  // LK0 port registers
  logic                                 ready;
  logic                                 port_valid;
  logic [COPIES-1:0][ADDR_W-1:0]        port_line_addr;
  logic [COPIES-1:0][LINE_BYTES-1:0]    port_byte_mask;
  logic [PTR_W-1:0]                     port_age_ptr;
  logic [TAG_W-1:0]                     port_tag;

  // LK1 logic
  logic [ENTRIES-1:0]                   at_or_above_head;
  logic [ENTRIES-1:0]                   below_age;
  logic [ENTRIES-1:0]                   below_addr;
  logic [ENTRIES-1:0]                   older;
  logic [ENTRIES-1:0]                   addressed;
  logic [ENTRIES-1:0]                   address_match;
  logic [ENTRIES-1:0]                   entry_hit;
  logic [ENTRIES-1:0][COLUMNS-1:0]      overlap;
  logic [COLUMNS-1:0][ENTRIES-1:0]      column_hit;
  logic [ENTRIES-1:0]                   below_data_port;
  logic [ENTRIES-1:0]                   data_accepted;
  logic [COLUMNS-1:0]                   column_reads;

  // LK2 stage registers
  logic                                 stage_valid;
  logic [TAG_W-1:0]                     stage_tag;
  logic [COLUMNS-1:0][ENTRIES-1:0]      stage_hit;
  logic [ENTRIES-1:0]                   stage_below_age;
  logic [PTR_W-1:0]                     stage_head_ptr;
  logic [LINE_BYTES-1:0]                stage_request;
  logic                                 stage_age_beyond;
  logic                                 age_outside;
  logic                                 stage_forward;
  logic [COLUMNS-1:0]                   stage_reads;

  // LK2 logic
  logic [ENTRIES-1:0]                   stage_at_or_above_head;
  logic [ENTRIES-1:0]                   below_data;
  logic [ENTRIES-1:0]                   data_valid;
  logic [LINE_BYTES-1:0]                covered;
  logic [COLUMNS-1:0][ENTRIES-1:0]      winner;
  logic [COLUMNS-1:0]                   found;
  logic [COLUMNS-1:0][IDX_W-1:0]        winner_index;
  logic [COLUMNS-1:0][ENTRIES-1:0]      serves;
  logic [COLUMNS-1:0]                   winner_serves;
  logic [ENTRIES-1:0]                   data_written;
  logic [COLUMNS-1:0]                   write_conflict;
  logic [COLUMNS-1:0]                   column_replay;

  // Window order of two pointers, both at most ENTRIES places after the head
  function automatic logic precedes(input logic [PTR_W-1:0] first,
                                    input logic [PTR_W-1:0] second,
                                    input logic [PTR_W-1:0] head);
    if (first[PTR_W-1] == second[PTR_W-1]) begin
      return first[IDX_W-1:0] < second[IDX_W-1:0];
    end
    if (first[IDX_W-1:0] == second[IDX_W-1:0]) begin
      return first[PTR_W-1] == head[PTR_W-1];
    end
    return first[IDX_W-1:0] > second[IDX_W-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // LK0 port registers
  // --------------------------------------------------------------------------

  assign ld_ready = ready & ~reset_any;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      port_line_addr[copy] <= ld_line_addr;
      port_byte_mask[copy] <= ld_byte_mask;
    end
    port_age_ptr <= ld_age_ptr;
    port_tag     <= ld_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready      <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      ready      <= accept_enable & ~guard_hold;
      port_valid <= ld_valid & ld_ready;
    end
  end

  assign ev_lookup = port_valid;

  // --------------------------------------------------------------------------
  // LK1 compare and overlap
  // --------------------------------------------------------------------------

  // Older window and written addresses
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      at_or_above_head[entry] = IDX_W'(entry) >= head_ptr[IDX_W-1:0];
      below_age[entry]        = IDX_W'(entry) < port_age_ptr[IDX_W-1:0];
      below_addr[entry]       = IDX_W'(entry) < addr_alloc_ptr[IDX_W-1:0];
      below_data_port[entry]  = IDX_W'(entry) < data_alloc_ptr[IDX_W-1:0];
    end
  end

  assign older = (head_ptr[PTR_W-1] == port_age_ptr[PTR_W-1])
               ? (at_or_above_head & below_age)
               : (at_or_above_head | below_age);

  assign addressed = (head_ptr[PTR_W-1] == addr_alloc_ptr[PTR_W-1])
                   ? (at_or_above_head & below_addr)
                   : (at_or_above_head | below_addr);

  // Line address and byte overlap per entry
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      address_match[entry] = entry_line_addr[entry] == port_line_addr[entry * COPIES / ENTRIES];
      for (int column = 0; column < COLUMNS; column++) begin
        overlap[entry][column] = |(entry_byte_mask[entry][column*8 +: 8]
                                   & port_byte_mask[entry * COPIES / ENTRIES][column*8 +: 8]);
      end
    end
  end

  // Entries past the address allocation pointer hold stale lines. The age
  // term replays such a lookup, and masking them keeps it off the read slot.
  assign entry_hit = older & addressed & address_match;

  // Column hits
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        column_hit[column][entry] = entry_hit[entry] & overlap[entry][column];
      end
    end
  end

  // Columns that read the macros
  // Data halves fill the window in order from the head, so a column's winner
  // has its data exactly when every hit of the column has. The halves taken
  // by the lookup's own edge count, and a flush at that edge is not yet seen
  // here, so LK2's data-valid decode would miss them.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      data_accepted[entry] = ((head_ptr[PTR_W-1] == data_alloc_ptr[PTR_W-1])
                              ? (at_or_above_head[entry] & below_data_port[entry])
                              : (at_or_above_head[entry] | below_data_port[entry]))
                           | (data_write && (data_alloc_ptr[IDX_W-1:0] == IDX_W'(entry)));
    end
    for (int column = 0; column < COLUMNS; column++) begin
      column_reads[column] = (|column_hit[column]) & ~|(column_hit[column] & ~data_accepted);
    end
  end

  // Age pointer range
  // A legal age lies at most ENTRIES places after the head. Past that, the
  // index is ahead of the head across a generation, or behind it within one.
  assign age_outside = (port_age_ptr[PTR_W-1] != head_ptr[PTR_W-1])
                     ? (port_age_ptr[IDX_W-1:0] > head_ptr[IDX_W-1:0])
                     : (port_age_ptr[IDX_W-1:0] < head_ptr[IDX_W-1:0]);

  assign err_age_range = port_valid & age_outside;

  // LK2 stage registers
  always_ff @(posedge clk) begin
    stage_tag        <= port_tag;
    stage_hit        <= column_hit;
    stage_below_age  <= below_age;
    stage_head_ptr   <= head_ptr;
    stage_request    <= port_byte_mask[0];
    stage_age_beyond <= precedes(addr_alloc_ptr, port_age_ptr, head_ptr) | age_outside;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid   <= 1'b0;
      stage_forward <= 1'b0;
      stage_reads   <= '0;
    end else begin
      stage_valid   <= port_valid;
      stage_forward <= port_valid && (|column_reads);
      stage_reads   <= {COLUMNS{port_valid}} & column_reads;
    end
  end

  // --------------------------------------------------------------------------
  // LK2 select, replay and macro read
  // --------------------------------------------------------------------------

  // Data written by the LK2 edge, in the window seen at LK1
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      stage_at_or_above_head[entry] = IDX_W'(entry) >= stage_head_ptr[IDX_W-1:0];
      below_data[entry]             = IDX_W'(entry) < data_alloc_ptr[IDX_W-1:0];
    end
  end

  assign data_valid = (stage_head_ptr[PTR_W-1] == data_alloc_ptr[PTR_W-1])
                    ? (stage_at_or_above_head & below_data)
                    : (stage_at_or_above_head | below_data);

  // Requested bytes covered by any older entry
  always_comb begin
    for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
      covered[byte_index] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        covered[byte_index] = covered[byte_index]
                            | (stage_hit[byte_index / 8][entry] & entry_byte_mask[entry][byte_index]);
      end
    end
    covered = covered & stage_request;
  end

  // Column winners
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column

    vsq_column_select #(
      .ENTRIES (ENTRIES)
    ) u_column_select (
      .hit       (stage_hit[column]),
      .below_age (stage_below_age),
      .winner    (winner[column]),
      .found     (found[column]),
      .index     (winner_index[column])
    );

    // Entries whose data has arrived and whose mask holds every covered byte
    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        serves[column][entry] = data_valid[entry]
                              & ~|(covered[column*8 +: 8] & ~entry_byte_mask[entry][column*8 +: 8]);
      end
    end

    assign winner_serves[column] = |(winner[column] & serves[column]);

  end

  // Replay terms known by LK2
  // A winner that lacks a covered byte, or whose data half has not been
  // written, cannot serve its column. The columns are joined in LK3.
  assign column_replay = found & ~winner_serves;

  // Macro read request
  // A flush at the lookup's edge can give a winner's entry to a data half
  // written at this edge. That column is not read, so no read meets a write,
  // and the lookup keeps its slot. The slot has a flop of its own to keep
  // the OR of the columns off the bank address select.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      data_written[entry] = data_write && (data_alloc_ptr[IDX_W-1:0] == IDX_W'(entry));
    end
    for (int column = 0; column < COLUMNS; column++) begin
      write_conflict[column] = |(stage_hit[column] & data_written);
    end
  end

  assign read_slot   = stage_forward;
  assign read_enable = stage_reads & ~write_conflict;
  assign read_index  = winner_index;

  // LK3 stage registers
  always_ff @(posedge clk) begin
    merge_tag           <= stage_tag;
    merge_select        <= covered;
    merge_column_replay <= column_replay;
    merge_age_beyond    <= stage_age_beyond;
    merge_uncovered     <= |(stage_request & ~covered);
    merge_forward       <= |covered;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= stage_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] drain_pending;

  // Entries read for the drain but not yet retired
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drain_pending[entry] = (head_ptr[PTR_W-1] == drain_ptr[PTR_W-1])
                           ? (at_or_above_head[entry] && (IDX_W'(entry) < drain_ptr[IDX_W-1:0]))
                           : (at_or_above_head[entry] || (IDX_W'(entry) < drain_ptr[IDX_W-1:0]));
    end
  end

  // An entry leaves the window only after its drain handshake
  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    (port_valid && !err_age_range && !precedes(port_age_ptr, drain_ptr, head_ptr))
      |-> ((drain_pending & ~older) == '0));

  function automatic logic [COLUMNS-1:0] covered_columns(input logic [LINE_BYTES-1:0] bytes);
    for (int column = 0; column < COLUMNS; column++) begin
      covered_columns[column] = |bytes[column*8 +: 8];
    end
  endfunction

  // A winner exactly where a column has covered bytes
  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    stage_valid |-> (found == covered_columns(covered)));

endmodule
