// ============================================================================
// vsq_queue_ctrl.sv
// Queue pointers, commit, flush and drain order
// ============================================================================

module vsq_queue_ctrl #(
  parameter int ENTRIES = vsq_pkg::ENTRIES
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      check_enable,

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
  logic [PTR_W-1:0] drain_count;

  logic [PTR_W-1:0] head_next;
  logic             commit_taken;
  logic [PTR_W-1:0] commit_next;
  logic             flush_behind_commit;
  logic [PTR_W-1:0] flush_bound;
  logic             addr_cut_by_commit;
  logic             data_cut_by_commit;
  logic             addr_cut;
  logic             data_cut;
  logic [PTR_W-1:0] addr_alloc_next;
  logic [PTR_W-1:0] data_alloc_next;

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

  // Window order of two pointers, both at most ENTRIES places after the head
  // Pointers of one generation compare by index. Across a generation the
  // larger index is the older, and equal indexes are told apart by the head.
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

  // Pointer 1 to ENTRIES-1 places behind the head
  function automatic logic behind(input logic [PTR_W-1:0] pointer,
                                  input logic [PTR_W-1:0] head);
    if (pointer[PTR_W-1] == head[PTR_W-1]) begin
      return pointer[IDX_W-1:0] < head[IDX_W-1:0];
    end
    return pointer[IDX_W-1:0] > head[IDX_W-1:0];
  endfunction

  // Bound before an allocation pointer after its write at this edge
  function automatic logic cuts(input logic [PTR_W-1:0] bound,
                                input logic [PTR_W-1:0] alloc,
                                input logic             write,
                                input logic [PTR_W-1:0] head);
    if (write) begin
      return !precedes(alloc, bound, head);
    end
    return precedes(bound, alloc, head);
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

  assign addr_count  = position(addr_alloc_ptr, head_ptr);
  assign data_count  = position(data_alloc_ptr, head_ptr);
  assign drain_count = position(drain_ptr, head_ptr);

  // --------------------------------------------------------------------------
  // Halves, then commit, then flush
  // --------------------------------------------------------------------------

  // Every compare below works on the registers and on the retire head after
  // this edge, so the commit and flush steps of one edge are resolved in
  // parallel.

  // Retire head after this edge
  // drain_retire is the drain handshake registered, so head_ptr does not yet
  // count the handshake at the edge that sampled the requests. The requests
  // are ordered against the head that does.
  assign head_next = drain_retire ? increment(head_ptr) : head_ptr;

  // Commit
  // A request behind the head names a retired store and lies before the
  // commit pointer.
  assign commit_taken    = commit_valid
                        && !behind(commit_request, head_next)
                        && !precedes(commit_request, commit_ptr, head_next);
  assign commit_next     = commit_taken ? commit_request : commit_ptr;
  assign err_commit_back = commit_valid && !commit_taken;

  // Flush bound
  // Committed entries stay, so the flush starts no earlier than the commit
  // pointer that this edge sets.
  assign flush_behind_commit = behind(flush_request, head_next)
                            || (commit_taken ? precedes(flush_request, commit_request, head_next)
                                             : precedes(flush_request, commit_ptr, head_next));
  assign flush_bound         = flush_behind_commit ? commit_next : flush_request;
  assign err_flush_committed = flush_valid && flush_behind_commit;

  // Allocation pointers cut back to the bound
  assign addr_cut_by_commit = commit_taken ? cuts(commit_request, addr_alloc_ptr, addr_write, head_next)
                                           : cuts(commit_ptr, addr_alloc_ptr, addr_write, head_next);
  assign data_cut_by_commit = commit_taken ? cuts(commit_request, data_alloc_ptr, data_write, head_next)
                                           : cuts(commit_ptr, data_alloc_ptr, data_write, head_next);

  assign addr_cut = flush_valid && (flush_behind_commit ? addr_cut_by_commit
                                                        : cuts(flush_request, addr_alloc_ptr, addr_write, head_next));
  assign data_cut = flush_valid && (flush_behind_commit ? data_cut_by_commit
                                                        : cuts(flush_request, data_alloc_ptr, data_write, head_next));

  always_comb begin
    addr_alloc_next = addr_write ? increment(addr_alloc_ptr) : addr_alloc_ptr;
    data_alloc_next = data_write ? increment(data_alloc_ptr) : data_alloc_ptr;
    if (addr_cut) begin
      addr_alloc_next = flush_bound;
    end
    if (data_cut) begin
      data_alloc_next = flush_bound;
    end
  end

  // --------------------------------------------------------------------------
  // Drain order
  // --------------------------------------------------------------------------

  // Committed with both halves written
  assign drainable = precedes(drain_ptr, commit_ptr, head_ptr)
                   && precedes(drain_ptr, addr_alloc_ptr, head_ptr)
                   && precedes(drain_ptr, data_alloc_ptr, head_ptr);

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
      head_ptr       <= head_next;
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
  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    (addr_count <= PTR_W'(ENTRIES)) && (data_count <= PTR_W'(ENTRIES)));

  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    (drain_count <= position(commit_ptr, head_ptr))
      && (drain_count <= addr_count)
      && (drain_count <= data_count));

  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    drain_count <= PTR_W'(3));

  // Entry reuse no earlier than three edges after the drain handshake
  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    addr_write |-> (addr_count < PTR_W'(ENTRIES))
                   && !(retired_last && (addr_count == PTR_W'(ENTRIES - 1))));

  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    data_write |-> (data_count < PTR_W'(ENTRIES))
                   && !(retired_last && (data_count == PTR_W'(ENTRIES - 1))));

  // Drain only what is drainable
  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    drain_read |-> drainable);

endmodule
