// ============================================================================
// vsq_counter_read_tb.sv
// Counter and ERROR reads across a core reset
// ============================================================================

`timescale 1ns / 1ps

module vsq_counter_read_tb;

  import vsq_pkg::*;

  localparam int          APB_LIMIT    = 32;
  localparam int          READS        = 6;
  localparam int          ERROR_LIMIT  = 25;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_ERROR    = 12'h00C;
  localparam logic [11:0] REG_LOOKUPS  = 12'h014;

  // The APB clock runs slightly below 100 MHz so that its edges drift across
  // the core clock edges from one access to the next. At exactly ten core
  // cycles per APB cycle every crossing would take the same number of core
  // edges, and a fault that depends on that count would never show.
  localparam real         APB_PERIOD_NS = 10.3;

  real period_ns = 1.0;
  int  errors    = 0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                  clk = 0;
  logic                  rst_n = 0;

  logic                  st_addr_valid = 0;
  logic                  st_addr_ready;
  logic [ADDR_W-1:0]     st_line_addr = '0;
  logic [LINE_BYTES-1:0] st_byte_mask = '0;
  logic                  st_data_valid = 0;
  logic                  st_data_ready;
  logic [LINE_W-1:0]     st_data = '0;
  logic [PTR_W-1:0]      st_head_ptr;

  logic                  ld_valid = 0;
  logic                  ld_ready;
  logic [ADDR_W-1:0]     ld_line_addr = 46'h0abc_def0_123;
  logic [LINE_BYTES-1:0] ld_byte_mask = '1;
  logic [PTR_W-1:0]      ld_age_ptr = '0;
  logic [TAG_W-1:0]      ld_tag = '0;

  logic                  cm_valid = 0;
  logic [PTR_W-1:0]      cm_ptr = '0;
  logic                  fl_valid = 0;
  logic [PTR_W-1:0]      fl_ptr = '0;

  logic                  l1_valid = 1;
  logic [LINE_W-1:0]     l1_data = '0;

  logic                  lkr_valid;
  logic [TAG_W-1:0]      lkr_tag;
  logic [LINE_W-1:0]     lkr_line;
  logic                  lkr_replay;

  logic                  dr_valid;
  logic                  dr_ready = 1;
  logic [ADDR_W-1:0]     dr_line_addr;
  logic [LINE_BYTES-1:0] dr_byte_mask;
  logic [LINE_W-1:0]     dr_data;

  logic                  apb_clk = 0;
  logic                  apb_rst_n = 0;
  logic                  apb_psel = 0;
  logic                  apb_penable = 0;
  logic                  apb_pwrite = 0;
  logic [11:0]           apb_paddr = '0;
  logic [31:0]           apb_pwdata = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;

  logic                  test_mode = 0;
  logic                  scan_en = 0;
  logic [7:0]            scan_in = '0;
  logic [7:0]            scan_out;
  logic                  mbist_en = 0;
  logic                  mbist_done;
  logic                  mbist_fail;

  vsq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .st_addr_valid (st_addr_valid),
    .st_addr_ready (st_addr_ready),
    .st_line_addr  (st_line_addr),
    .st_byte_mask  (st_byte_mask),
    .st_data_valid (st_data_valid),
    .st_data_ready (st_data_ready),
    .st_data       (st_data),
    .st_head_ptr   (st_head_ptr),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_line_addr  (ld_line_addr),
    .ld_byte_mask  (ld_byte_mask),
    .ld_age_ptr    (ld_age_ptr),
    .ld_tag        (ld_tag),
    .cm_valid      (cm_valid),
    .cm_ptr        (cm_ptr),
    .fl_valid      (fl_valid),
    .fl_ptr        (fl_ptr),
    .l1_valid      (l1_valid),
    .l1_data       (l1_data),
    .lkr_valid     (lkr_valid),
    .lkr_tag       (lkr_tag),
    .lkr_line      (lkr_line),
    .lkr_replay    (lkr_replay),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready),
    .dr_line_addr  (dr_line_addr),
    .dr_byte_mask  (dr_byte_mask),
    .dr_data       (dr_data),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $fatal(1);
    end
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Inputs change between APB edges and outputs are sampled at the falling
  // edge before the one that completes the transfer.
  int         reads_checked = 0;
  logic [3:0] phases_seen   = '0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_data, output logic error);
    int  edges;
    real phase;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = value;
    @(posedge apb_clk);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    edges = 1;
    while (apb_pready !== 1'b1 && edges < APB_LIMIT) begin
      @(negedge apb_clk);
      edges++;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("%s of %h not complete within %0d APB cycles", write ? "write" : "read", address, APB_LIMIT));
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(posedge apb_clk);

    // Phase of the completing edge within the core clock period
    phase = $realtime / period_ns;
    phase = phase - $floor(phase);
    phases_seen[int'($floor(phase * 4.0)) % 4] = 1'b1;

    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(string when, input logic [11:0] address, input logic [31:0] expected,
                             input logic expected_error);
    logic [31:0] value;
    logic        error;

    apb_access(1'b0, address, '0, value, error);
    reads_checked++;
    if (value !== expected || error !== expected_error)
      fail($sformatf("%s: read of %h gives %h with pslverr %b, expected %h with pslverr %b",
                     when, address, value, error, expected, expected_error));
  endtask

  task automatic expect_core_registers(string when, input int lookups, input logic [2:0] error_flags,
                                       input logic expected_error);
    repeat (READS) begin
      expect_read(when, REG_LOOKUPS, expected_error ? '0 : 32'(lookups), expected_error);
      expect_read(when, REG_ERROR, expected_error ? '0 : {29'd0, error_flags}, expected_error);
    end
  endtask

  // ==========================================================================
  // Core traffic
  // ==========================================================================

  // Inputs change at the falling clk edge, and the handshake is judged there
  // from the ready that the next rising edge samples.
  int results = 0;

  always @(negedge clk) begin
    if (lkr_valid === 1'b1)
      results++;
  end

  task automatic wait_readies();
    int waited;

    waited = 0;
    while ((st_addr_ready & st_data_ready & ld_ready) !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail("store and lookup readies not high after the core reset");
  endtask

  // Age pointer 0 at an empty queue searches no store, so every lookup takes
  // its line from the L1 and neither forwards nor replays.
  task automatic send_lookups(input int count);
    int accepted;
    int results_before;

    results_before = results;
    accepted = 0;
    while (accepted < count) begin
      @(negedge clk);
      ld_valid = 1'b1;
      ld_tag   = TAG_W'(accepted);
      if (ld_ready === 1'b1)
        accepted++;
    end
    @(negedge clk);
    ld_valid = 1'b0;
    repeat (8) @(negedge clk);
    if (results - results_before != count)
      fail($sformatf("%0d results for %0d lookups", results - results_before, count));
  endtask

  // A pointer one place behind the retire head is a commit back
  task automatic commit_back();
    @(negedge clk);
    cm_valid = 1'b1;
    cm_ptr   = {1'b1, IDX_W'(ENTRIES - 1)};
    @(negedge clk);
    cm_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on();
    #(APB_PERIOD_NS * 3.3);
    apb_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Waits for STATUS.CORE_IN_RESET, so that every later access lies inside
  // the reset
  task automatic core_reset_start(input real phase);
    logic [31:0] status;
    logic        error;
    int          polls;

    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    polls = 0;
    do begin
      apb_access(1'b0, REG_STATUS, '0, status, error);
      polls++;
      if (error !== 1'b0)
        fail($sformatf("STATUS read during a core reset gives pslverr %b", error));
    end while (status[2] !== 1'b1 && polls < 8);
    if (status[2] !== 1'b1)
      fail("STATUS.CORE_IN_RESET not set during a core reset");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int lookups;

    void'($value$plusargs("period_ns=%f", period_ns));

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(APB_PERIOD_NS * 0.37);
        forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
      end
      begin
        #(period_ns * 40000);
        $display("ERROR watchdog expired");
        $display("BENCH FAIL (watchdog)");
        $fatal(1);
      end
    join_none

    $display("INFO period %0.3f ns, APB period %0.3f ns", period_ns, APB_PERIOD_NS);
    power_on();
    wait_readies();
    expect_core_registers("after power-on", 0, 3'b000, 1'b0);

    // Counts and an error flag to be cleared by the reset
    lookups = 23;
    send_lookups(lookups);
    commit_back();
    expect_core_registers("before the core reset", lookups, 3'b001, 1'b0);

    for (int round = 0; round < 2; round++) begin
      logic [31:0] value;
      logic        error;

      core_reset_start(0.3 + 0.2 * round);
      expect_core_registers("during the core reset", 0, 3'b000, 1'b1);

      @(posedge clk);
      #(period_ns * (0.4 + 0.3 * round));
      rst_n = 1'b1;

      // A read from the first APB edge after the rise of rst_n overlaps the
      // end of the reset, where either outcome is allowed. One started
      // after the fourth clk edge, which is edge s+2 at the latest, reads
      // as usual.
      if (round == 0) begin
        apb_access(1'b0, REG_LOOKUPS, '0, value, error);
        reads_checked++;
        if (value !== '0 || $isunknown(error))
          fail($sformatf("LOOKUPS read over the end of a core reset gives %h with pslverr %b", value, error));
        $display("INFO read over the end of the core reset gave pslverr %b", error);
      end else begin
        repeat (4) @(posedge clk);
        #(period_ns * 0.05);
        expect_read("first APB cycle after the core reset", REG_LOOKUPS, '0, 1'b0);
        expect_read("second access after the core reset", REG_ERROR, '0, 1'b0);
      end

      wait_readies();
      expect_core_registers("after the core reset", 0, 3'b000, 1'b0);
      lookups = 11 + 5 * round;
      send_lookups(lookups);
      expect_core_registers("after lookups", lookups, 3'b000, 1'b0);
    end

    // Verdict
    $display("FIGURE reads_checked %0d", reads_checked);
    $display("FIGURE apb_phases %b", phases_seen);
    if (phases_seen != 4'b1111)
      fail($sformatf("APB edges met only the core clock phases %b", phases_seen));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
