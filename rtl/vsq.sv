// ============================================================================
// vsq.sv
// Vector store queue top
// ============================================================================

module vsq #(
  parameter int ENTRIES = vsq_pkg::ENTRIES
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // Store segments
  input  logic                           st_addr_valid,
  output logic                           st_addr_ready,
  input  logic [vsq_pkg::ADDR_W-1:0]     st_line_addr,
  input  logic [vsq_pkg::LINE_BYTES-1:0] st_byte_mask,
  input  logic                           st_data_valid,
  output logic                           st_data_ready,
  input  logic [vsq_pkg::LINE_W-1:0]     st_data,
  output logic [vsq_pkg::PTR_W-1:0]      st_head_ptr,

  // Lookups
  input  logic                           ld_valid,
  output logic                           ld_ready,
  input  logic [vsq_pkg::ADDR_W-1:0]     ld_line_addr,
  input  logic [vsq_pkg::LINE_BYTES-1:0] ld_byte_mask,
  input  logic [vsq_pkg::PTR_W-1:0]      ld_age_ptr,
  input  logic [vsq_pkg::TAG_W-1:0]      ld_tag,

  // Commit and flush
  input  logic                           cm_valid,
  input  logic [vsq_pkg::PTR_W-1:0]      cm_ptr,
  input  logic                           fl_valid,
  input  logic [vsq_pkg::PTR_W-1:0]      fl_ptr,

  // L1 read data
  input  logic                           l1_valid,
  input  logic [vsq_pkg::LINE_W-1:0]     l1_data,

  // Lookup results
  output logic                           lkr_valid,
  output logic [vsq_pkg::TAG_W-1:0]      lkr_tag,
  output logic [vsq_pkg::LINE_W-1:0]     lkr_line,
  output logic                           lkr_replay,

  // Drain
  output logic                           dr_valid,
  input  logic                           dr_ready,
  output logic [vsq_pkg::ADDR_W-1:0]     dr_line_addr,
  output logic [vsq_pkg::LINE_BYTES-1:0] dr_byte_mask,
  output logic [vsq_pkg::LINE_W-1:0]     dr_data,

  // APB
  input  logic                           apb_clk,
  input  logic                           apb_rst_n,
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [11:0]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,

  // Test
  input  logic                           test_mode,
  input  logic                           scan_en,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                     scan_out,
  input  logic                           mbist_en,
  output logic                           mbist_done,
  output logic                           mbist_fail
);

  import vsq_pkg::*;

  // Resets
  logic                          reset;
  logic                          reset_any;
  logic                          apb_reset;
  logic                          apb_reset_any;

  // Assertion enable
  logic                          reset_pin_seen;
  logic                          check_enable;

  // Control values
  logic                          cfg_gate_open;
  logic [7:0]                    cfg_starve;
  logic                          cfg_loaded;
  logic                          bist_requested;
  logic                          accept_enable;

  // Accepted store halves
  logic                          addr_write;
  logic [ADDR_W-1:0]             store_line_addr;
  logic [LINE_BYTES-1:0]         store_byte_mask;
  logic                          data_write;
  logic [LINE_W-1:0]             store_data;

  // Queue pointers
  logic [PTR_W-1:0]              head_ptr;
  logic [PTR_W-1:0]              addr_alloc_ptr;
  logic [PTR_W-1:0]              data_alloc_ptr;
  logic [PTR_W-1:0]              drain_ptr;
  logic [PTR_W-1:0]              addr_count;
  logic [PTR_W-1:0]              data_count;
  logic                          drainable;

  // Entries
  logic [ENTRIES-1:0][ADDR_W-1:0]     entry_line_addr;
  logic [ENTRIES-1:0][LINE_BYTES-1:0] entry_byte_mask;

  // Macro reads
  logic                          read_slot;
  logic [COLUMNS-1:0]            lookup_read;
  logic [COLUMNS-1:0][IDX_W-1:0] lookup_index;
  logic                          drain_read;
  logic                          drain_retire;
  logic                          guard_hold;
  logic [COLUMNS-1:0]            bank_read;
  logic [COLUMNS-1:0][IDX_W-1:0] bank_index;
  logic [COLUMNS-1:0][COLUMN_W-1:0] bank_data;

  // LK3 stage
  logic                          merge_valid;
  logic [TAG_W-1:0]              merge_tag;
  logic [LINE_BYTES-1:0]         merge_select;
  logic [COLUMNS-1:0]            merge_column_replay;
  logic                          merge_age_beyond;
  logic                          merge_uncovered;
  logic                          merge_forward;

  // Memory BIST
  logic                          bist_active;
  logic                          bist_wen;
  logic [IDX_W-1:0]              bist_waddr;
  logic [COLUMN_W-1:0]           bist_wdata;
  logic                          bist_ren;
  logic [IDX_W-1:0]              bist_raddr;

  // Events and errors
  logic                          ev_lookup;
  logic                          ev_guard;
  logic                          ev_forward;
  logic                          ev_replay;
  logic                          err_commit_back;
  logic                          err_flush_committed;
  logic                          err_age_range;

  // ==========================================================================
  // Resets and control
  // ==========================================================================

  vsq_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .reset       (reset),
    .reset_any   (reset_any)
  );

  vsq_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_n_async (apb_rst_n),
    .test_mode   (test_mode),
    .reset       (apb_reset),
    .reset_any   (apb_reset_any)
  );

  // BIST request pin register
  always_ff @(posedge clk) begin
    bist_requested <= mbist_en;
  end

  assign accept_enable = cfg_loaded & ~bist_requested;

  vsq_apb_regs u_apb_regs (
    .apb_clk             (apb_clk),
    .apb_reset           (apb_reset),
    .apb_reset_any       (apb_reset_any),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .reset               (reset),
    .cfg_gate_open       (cfg_gate_open),
    .cfg_starve          (cfg_starve),
    .cfg_loaded          (cfg_loaded),
    .ev_drain            (drain_retire),
    .ev_lookup           (ev_lookup),
    .ev_forward          (ev_forward),
    .ev_replay           (ev_replay),
    .ev_guard            (ev_guard),
    .err_commit_back     (err_commit_back),
    .err_flush_committed (err_flush_committed),
    .err_age_range       (err_age_range),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail)
  );

  // ==========================================================================
  // Store side and queue
  // ==========================================================================

  vsq_store_port #(
    .ENTRIES (ENTRIES)
  ) u_store_port (
    .clk           (clk),
    .reset         (reset),
    .reset_any     (reset_any),
    .accept_enable (accept_enable),
    .st_addr_valid (st_addr_valid),
    .st_addr_ready (st_addr_ready),
    .st_line_addr  (st_line_addr),
    .st_byte_mask  (st_byte_mask),
    .st_data_valid (st_data_valid),
    .st_data_ready (st_data_ready),
    .st_data       (st_data),
    .addr_count    (addr_count),
    .data_count    (data_count),
    .addr_write    (addr_write),
    .line_addr     (store_line_addr),
    .byte_mask     (store_byte_mask),
    .data_write    (data_write),
    .data          (store_data)
  );

  vsq_queue_ctrl #(
    .ENTRIES (ENTRIES)
  ) u_queue_ctrl (
    .clk                 (clk),
    .reset               (reset),
    .check_enable        (check_enable),
    .cm_valid            (cm_valid),
    .cm_ptr              (cm_ptr),
    .fl_valid            (fl_valid),
    .fl_ptr              (fl_ptr),
    .addr_write          (addr_write),
    .data_write          (data_write),
    .drain_read          (drain_read),
    .drain_retire        (drain_retire),
    .drainable           (drainable),
    .head_ptr            (head_ptr),
    .addr_alloc_ptr      (addr_alloc_ptr),
    .data_alloc_ptr      (data_alloc_ptr),
    .drain_ptr           (drain_ptr),
    .addr_count          (addr_count),
    .data_count          (data_count),
    .err_commit_back     (err_commit_back),
    .err_flush_committed (err_flush_committed)
  );

  assign st_head_ptr = head_ptr;

  vsq_entry_array #(
    .ENTRIES (ENTRIES)
  ) u_entry_array (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cfg_gate_open   (cfg_gate_open),
    .write           (addr_write),
    .write_index     (addr_alloc_ptr[IDX_W-1:0]),
    .write_line_addr (store_line_addr),
    .write_byte_mask (store_byte_mask),
    .line_addr       (entry_line_addr),
    .byte_mask       (entry_byte_mask)
  );

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  vsq_lookup #(
    .ENTRIES (ENTRIES)
  ) u_lookup (
    .clk                 (clk),
    .reset               (reset),
    .reset_any           (reset_any),
    .check_enable        (check_enable),
    .accept_enable       (accept_enable),
    .guard_hold          (guard_hold),
    .ld_valid            (ld_valid),
    .ld_ready            (ld_ready),
    .ld_line_addr        (ld_line_addr),
    .ld_byte_mask        (ld_byte_mask),
    .ld_age_ptr          (ld_age_ptr),
    .ld_tag              (ld_tag),
    .entry_line_addr     (entry_line_addr),
    .entry_byte_mask     (entry_byte_mask),
    .head_ptr            (head_ptr),
    .addr_alloc_ptr      (addr_alloc_ptr),
    .data_alloc_ptr      (data_alloc_ptr),
    .data_write          (data_write),
    .drain_ptr           (drain_ptr),
    .read_slot           (read_slot),
    .read_enable         (lookup_read),
    .read_index          (lookup_index),
    .merge_valid         (merge_valid),
    .merge_tag           (merge_tag),
    .merge_select        (merge_select),
    .merge_column_replay (merge_column_replay),
    .merge_age_beyond    (merge_age_beyond),
    .merge_uncovered     (merge_uncovered),
    .merge_forward       (merge_forward),
    .ev_lookup           (ev_lookup),
    .err_age_range       (err_age_range)
  );

  vsq_merge u_merge (
    .clk                 (clk),
    .reset               (reset),
    .l1_valid            (l1_valid),
    .l1_data             (l1_data),
    .merge_valid         (merge_valid),
    .merge_tag           (merge_tag),
    .merge_select        (merge_select),
    .merge_column_replay (merge_column_replay),
    .merge_age_beyond    (merge_age_beyond),
    .merge_uncovered     (merge_uncovered),
    .merge_forward       (merge_forward),
    .bank_data           (bank_data),
    .lkr_valid           (lkr_valid),
    .lkr_tag             (lkr_tag),
    .lkr_line            (lkr_line),
    .lkr_replay          (lkr_replay),
    .ev_forward          (ev_forward),
    .ev_replay           (ev_replay)
  );

  // ==========================================================================
  // Drain
  // ==========================================================================

  vsq_drain #(
    .ENTRIES (ENTRIES)
  ) u_drain (
    .clk             (clk),
    .reset           (reset),
    .check_enable    (check_enable),
    .read_allowed    (~bist_requested),
    .cfg_starve      (cfg_starve),
    .drainable       (drainable),
    .drain_index     (drain_ptr[IDX_W-1:0]),
    .read_slot_taken (read_slot),
    .drain_read      (drain_read),
    .drain_retire    (drain_retire),
    .guard_hold      (guard_hold),
    .ev_guard        (ev_guard),
    .entry_line_addr (entry_line_addr),
    .entry_byte_mask (entry_byte_mask),
    .bank_data       (bank_data),
    .dr_valid        (dr_valid),
    .dr_ready        (dr_ready),
    .dr_line_addr    (dr_line_addr),
    .dr_byte_mask    (dr_byte_mask),
    .dr_data         (dr_data)
  );

  // ==========================================================================
  // Data banks
  // ==========================================================================

  // Drain reads take only free slots
  // The address follows the registered slot owner, so the late drain
  // decision drives only the read enables.
  assign bank_read = lookup_read | {COLUMNS{drain_read}};

  for (genvar column = 0; column < COLUMNS; column++) begin : g_bank

    assign bank_index[column] = read_slot ? lookup_index[column] : drain_ptr[IDX_W-1:0];

    vsq_data_bank #(
      .BANK (column)
    ) u_data_bank (
      .clk          (clk),
      .check_enable (check_enable),
      .wen          (data_write),
      .waddr        (data_alloc_ptr[IDX_W-1:0]),
      .wdata        (store_data[column*COLUMN_W +: COLUMN_W]),
      .ren          (bank_read[column]),
      .raddr        (bank_index[column]),
      .rdata        (bank_data[column]),
      .bist_active  (bist_active),
      .bist_wen     (bist_wen),
      .bist_waddr   (bist_waddr),
      .bist_wdata   (bist_wdata),
      .bist_ren     (bist_ren),
      .bist_raddr   (bist_raddr)
    );

  end

  vsq_mbist u_mbist (
    .clk      (clk),
    .reset    (reset),
    .mbist_en (bist_requested),
    .active   (bist_active),
    .wen      (bist_wen),
    .waddr    (bist_waddr),
    .wdata    (bist_wdata),
    .ren      (bist_ren),
    .raddr    (bist_raddr),
    .rdata    (bank_data),
    .done     (mbist_done),
    .fail     (mbist_fail)
  );

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertion enable
  // A random start can leave the reset stages clear while rst_n is low, so
  // the assertions wait for the release of a reset applied at the pin. These
  // registers feed only assertions, so synthesis removes them, and their
  // initial values hold whatever the start.
  initial begin
    reset_pin_seen = 1'b0;
    check_enable   = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_pin_seen <= 1'b1;
    end
    if (reset_pin_seen && rst_n && !reset) begin
      check_enable <= 1'b1;
    end
  end

  // No transfer while any reset stage is asserted
  assert property (@(posedge clk) disable iff (!check_enable)
    reset_any |-> !(st_addr_valid && st_addr_ready)
               && !(st_data_valid && st_data_ready)
               && !(ld_valid && ld_ready));

  // One reader of the macros at a time
  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    drain_read |-> (lookup_read == '0));

  // No word read at the edge it is written
  for (genvar column = 0; column < COLUMNS; column++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
      (data_write && bank_read[column]) |-> (bank_index[column] != data_alloc_ptr[IDX_W-1:0]));
  end

endmodule
