// ============================================================================
// vsq_queue_ctrl.sv
// Queue pointers, commit, flush and drain order
// ============================================================================

module vsq_queue_ctrl #(
  parameter int ENTRIES = vsq_pkg::ENTRIES
) (
  input  logic                      clk,
  input  logic                      reset,

  // Commit and flush pins
  input  logic                      cm_valid,
  input  logic [vsq_pkg::PTR_W-1:0] cm_ptr,
  input  logic                      fl_valid,
  input  logic [vsq_pkg::PTR_W-1:0] fl_ptr,

  // Allocation
  input  logic                      addr_write,
  input  logic                      data_write,

  // Drain
  input  logic                      drain_read,
  input  logic                      drain_retire,
  output logic                      drainable,

  // Pointers
  output logic [vsq_pkg::PTR_W-1:0] head_ptr,
  output logic [vsq_pkg::PTR_W-1:0] addr_alloc_ptr,
  output logic [vsq_pkg::PTR_W-1:0] data_alloc_ptr,
  output logic [vsq_pkg::PTR_W-1:0] drain_ptr,

  // Positions from the head
  output logic [vsq_pkg::PTR_W-1:0] addr_count,
  output logic [vsq_pkg::PTR_W-1:0] data_count,
  output logic [vsq_pkg::PTR_W-1:0] drain_count,

  // Errors
  output logic                      err_commit_back,
  output logic                      err_flush_committed
);

  import vsq_pkg::*;

  logic             commit_valid;
  logic [PTR_W-1:0] commit_request;
  logic             flush_valid;
  logic [PTR_W-1:0] flush_request;
  logic [PTR_W-1:0] commit_ptr;

  logic [PTR_W-1:0] addr_written;
  logic [PTR_W-1:0] data_written;
  logic             commit_forward;
  logic [PTR_W-1:0] commit_next;
  logic [PTR_W-1:0] commit_next_position;
  logic             flush_behind_commit;
  logic [PTR_W-1:0] flush_bound;
  logic [PTR_W-1:0] flush_bound_position;
  logic [PTR_W-1:0] addr_alloc_next;
  logic [PTR_W-1:0] data_alloc_next;
  logic [PTR_W-1:0] commit_count;

  // Window position from the retire head
  function automatic logic [PTR_W-1:0] position(input logic [PTR_W-1:0] pointer,
                                                input logic [PTR_W-1:0] head);
    logic [PTR_W-1:0] index;
    logic [PTR_W-1:0] base;
    index = PTR_W'(pointer[IDX_W-1:0]);
    base  = PTR_W'(head[IDX_W-1:0]);
    if (pointer[PTR_W-1] == head[PTR_W-1]) begin
      return index - base;
    end
    return index + PTR_W'(ENTRIES) - base;
  endfunction

  // Pointer increment with generation toggle
  function automatic logic [PTR_W-1:0] increment(input logic [PTR_W-1:0] pointer);
    if (pointer[IDX_W-1:0] == IDX_W'(ENTRIES - 1)) begin
      return {~pointer[PTR_W-1], IDX_W'(0)};
    end
    return pointer + PTR_W'(1);
  endfunction

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    commit_request <= cm_ptr;
    flush_request  <= fl_ptr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
      flush_valid  <= 1'b0;
    end else begin
      commit_valid <= cm_valid;
      flush_valid  <= fl_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Positions
  // --------------------------------------------------------------------------

  assign addr_count   = position(addr_alloc_ptr, head_ptr);
  assign data_count   = position(data_alloc_ptr, head_ptr);
  assign drain_count  = position(drain_ptr, head_ptr);
  assign commit_count = position(commit_ptr, head_ptr);

  // --------------------------------------------------------------------------
  // Halves, then commit, then flush
  // --------------------------------------------------------------------------

  // Accepted halves
  assign addr_written = addr_write ? increment(addr_alloc_ptr) : addr_alloc_ptr;
  assign data_written = data_write ? increment(data_alloc_ptr) : data_alloc_ptr;

  // Commit
  assign commit_forward       = position(commit_request, head_ptr) >= commit_count;
  assign commit_next          = (commit_valid && commit_forward) ? commit_request : commit_ptr;
  assign commit_next_position = position(commit_next, head_ptr);
  assign err_commit_back      = commit_valid && !commit_forward;

  // Flush bound
  // Committed entries stay, so the flush starts no earlier than the commit
  // pointer that this edge sets.
  assign flush_behind_commit  = position(flush_request, head_ptr) < commit_next_position;
  assign flush_bound          = flush_behind_commit ? commit_next : flush_request;
  assign flush_bound_position = position(flush_bound, head_ptr);
  assign err_flush_committed  = flush_valid && flush_behind_commit;

  // Allocation pointers cut back to the bound
  always_comb begin
    addr_alloc_next = addr_written;
    data_alloc_next = data_written;
    if (flush_valid && (flush_bound_position < position(addr_written, head_ptr))) begin
      addr_alloc_next = flush_bound;
    end
    if (flush_valid && (flush_bound_position < position(data_written, head_ptr))) begin
      data_alloc_next = flush_bound;
    end
  end

  // --------------------------------------------------------------------------
  // Drain order
  // --------------------------------------------------------------------------

  // Committed with both halves written
  assign drainable = (drain_count < commit_count)
                   && (drain_count < addr_count)
                   && (drain_count < data_count);

  // --------------------------------------------------------------------------
  // Pointer registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      head_ptr       <= '0;
      addr_alloc_ptr <= '0;
      data_alloc_ptr <= '0;
      commit_ptr     <= '0;
      drain_ptr      <= '0;
    end else begin
      head_ptr       <= drain_retire ? increment(head_ptr) : head_ptr;
      addr_alloc_ptr <= addr_alloc_next;
      data_alloc_ptr <= data_alloc_next;
      commit_ptr     <= commit_next;
      drain_ptr      <= drain_read ? increment(drain_ptr) : drain_ptr;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic retired_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      retired_last <= 1'b0;
    end else begin
      retired_last <= drain_retire;
    end
  end

  // Window legality
  assert property (@(posedge clk) disable iff (reset)
    (addr_count <= PTR_W'(ENTRIES)) && (data_count <= PTR_W'(ENTRIES)));

  assert property (@(posedge clk) disable iff (reset)
    (drain_count <= commit_count) && (drain_count <= addr_count) && (drain_count <= data_count));

  assert property (@(posedge clk) disable iff (reset)
    drain_count <= PTR_W'(3));

  // Entry reuse no earlier than three edges after the drain handshake
  assert property (@(posedge clk) disable iff (reset)
    addr_write |-> (addr_count < PTR_W'(ENTRIES))
                   && !(retired_last && (addr_count == PTR_W'(ENTRIES - 1))));

  assert property (@(posedge clk) disable iff (reset)
    data_write |-> (data_count < PTR_W'(ENTRIES))
                   && !(retired_last && (data_count == PTR_W'(ENTRIES - 1))));

  // Drain only what is drainable
  assert property (@(posedge clk) disable iff (reset)
    drain_read |-> drainable);

endmodule
