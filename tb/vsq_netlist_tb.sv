// ============================================================================
// vsq_netlist_tb.sv
// Scan, reset and BIST runs on the netlist
// ============================================================================

`timescale 1ns / 1ps

module vsq_netlist_tb;

  import vsq_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int  CHAINS           = 8;
  localparam real CORE_PERIOD_NS   = 1.176;
  localparam real APB_PERIOD_NS    = 10.0;
  localparam real SHIFT_PERIOD_NS  = 10.0;
  localparam int  BIST_LIMIT       = 2048;
  localparam int  RESET_X_CYCLES   = 400;

  string test_name = "";
  int    seed      = 1;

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
  logic [ADDR_W-1:0]     ld_line_addr = '0;
  logic [LINE_BYTES-1:0] ld_byte_mask = '0;
  logic [PTR_W-1:0]      ld_age_ptr = '0;
  logic [TAG_W-1:0]      ld_tag = '0;

  logic                  cm_valid = 0;
  logic [PTR_W-1:0]      cm_ptr = '0;
  logic                  fl_valid = 0;
  logic [PTR_W-1:0]      fl_ptr = '0;

  logic                  l1_valid = 0;
  logic [LINE_W-1:0]     l1_data = '0;

  logic                  lkr_valid;
  logic [TAG_W-1:0]      lkr_tag;
  logic [LINE_W-1:0]     lkr_line;
  logic                  lkr_replay;

  logic                  dr_valid;
  logic                  dr_ready = 0;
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
  logic [CHAINS-1:0]     scan_in = '0;
  logic [CHAINS-1:0]     scan_out;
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
  // Verdict
  // ==========================================================================

  // One line, read by the make rule, then the end of the run
  task automatic verdict(input string check, input bit passed, input string figure);
    $display("%s %s %s", check, passed ? "PASS" : "FAIL", figure);
    if (!passed)
      $error("%s failed", check);
    $finish;
  endtask

  // ==========================================================================
  // Scan shift
  // ==========================================================================

  // Both clock pins carry the test clock, as the tester drives them in shift.
  task automatic test_scan();
    int          length [CHAINS];
    bit          invert [CHAINS];
    int          longest;
    int          shortest;
    int          cycles;
    bit          pattern [CHAINS][$];
    int          compared;
    int          mismatches;
    int          unknown;
    string       first_miss;
    logic        expected;

    longest  = 0;
    shortest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0)
        verdict("check-scan", 0, $sformatf("no length for chain %0d", chain));
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        verdict("check-scan", 0, $sformatf("no polarity for chain %0d", chain));
      longest  = (length[chain] > longest) ? length[chain] : longest;
      shortest = (shortest == 0 || length[chain] < shortest) ? length[chain] : shortest;
    end

    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;

    // Each chain is compared for as many cycles as the longest one is long,
    // so a chain that is shorter or longer than traced shows mismatches.
    cycles     = 2 * longest + 8;
    compared   = 0;
    mismatches = 0;
    unknown    = 0;
    first_miss = "";
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back($urandom() & 1);
        scan_in[chain] = pattern[chain][cycle];
      end

      #(SHIFT_PERIOD_NS / 2);
      clk     = 1'b1;
      apb_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      clk     = 1'b0;
      apb_clk = 1'b0;

      // After edge k the last flop holds the bit shifted in at edge k - length + 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[chain][cycle - length[chain] + 1] ^ invert[chain];
          compared++;
          if ($isunknown(scan_out[chain]))
            unknown++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (first_miss == "")
              first_miss = $sformatf(", first at chain %0d cycle %0d (%b, expected %b)",
                                     chain, cycle, scan_out[chain], expected);
          end
        end
      end
    end

    verdict("check-scan", compared > 0 && mismatches == 0,
            $sformatf("%0d chains of %0d to %0d flops, %0d bits compared, %0d mismatches, %0d unknown%s",
                      CHAINS, shortest, longest, compared, mismatches, unknown, first_miss));
  endtask

  // ==========================================================================
  // Reset from an unknown state
  // ==========================================================================

  // Control outputs, checked once both resets have acted
  function automatic string unknown_control();
    string names;
    names = "";
    if ($isunknown(st_addr_ready)) names = {names, " st_addr_ready"};
    if ($isunknown(st_data_ready)) names = {names, " st_data_ready"};
    if ($isunknown(st_head_ptr))   names = {names, " st_head_ptr"};
    if ($isunknown(ld_ready))      names = {names, " ld_ready"};
    if ($isunknown(lkr_valid))     names = {names, " lkr_valid"};
    if ($isunknown(lkr_replay))    names = {names, " lkr_replay"};
    if ($isunknown(dr_valid))      names = {names, " dr_valid"};
    if ($isunknown(apb_pready))    names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr))   names = {names, " apb_pslverr"};
    if ($isunknown(mbist_done))    names = {names, " mbist_done"};
    if ($isunknown(mbist_fail))    names = {names, " mbist_fail"};
    return names;
  endfunction

  function automatic logic [PTR_W-1:0] pointer_of(input int count);
    return {1'(count / ENTRIES), IDX_W'(count % ENTRIES)};
  endfunction

  task automatic test_reset_x();
    real    reset_ns;
    real    check_from_ns;
    int     stores;
    int     samples;
    int     unknown;
    int     transfers;
    string  names;
    string  first_unknown;

    stores        = 0;
    samples       = 0;
    unknown       = 0;
    transfers     = 0;
    first_unknown = "";

    reset_ns = 60.0;
    void'($value$plusargs("reset_ns=%f", reset_ns));

    // Resets and traffic start together at time 0.
    rst_n     = reset_ns > 0.0 ? 1'b0 : 1'b1;
    apb_rst_n = reset_ns > 0.0 ? 1'b0 : 1'b1;

    // Four edges of the slower clock inside the reset
    check_from_ns = 4 * APB_PERIOD_NS + 1.0;

    fork
      forever #(CORE_PERIOD_NS / 2) clk = !clk;
      forever #(APB_PERIOD_NS / 2) apb_clk = !apb_clk;
      begin
        #(reset_ns);
        rst_n = 1'b1;
      end
      begin
        #(reset_ns + 3.0);
        apb_rst_n = 1'b1;
      end
    join_none

    // APB writes and reads from the first cycle
    fork
      forever begin
        @(posedge apb_clk);
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= $urandom() & 1;
        apb_paddr   <= 12'(4 * ($urandom() % 10));
        apb_pwdata  <= $urandom();
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        do @(posedge apb_clk); while (apb_pready !== 1'b1);
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        transfers++;
      end
    join_none

    for (int cycle = 0; cycle < RESET_X_CYCLES + int'(reset_ns / CORE_PERIOD_NS); cycle++) begin
      // Stores, lookups, commits and the drain, offered every cycle
      st_addr_valid <= 1'b1;
      st_data_valid <= 1'b1;
      st_line_addr  <= ADDR_W'($urandom() % 8);
      st_byte_mask  <= {$urandom(), $urandom()};
      for (int word = 0; word < LINE_W / 32; word++)
        st_data[32 * word +: 32] <= $urandom();
      ld_valid      <= 1'b1;
      ld_line_addr  <= ADDR_W'($urandom() % 8);
      ld_byte_mask  <= {$urandom(), $urandom()};
      ld_age_ptr    <= pointer_of(stores);
      ld_tag        <= 8'(cycle);
      cm_valid      <= 1'b1;
      cm_ptr        <= pointer_of(stores);
      l1_valid      <= 1'b1;
      for (int word = 0; word < LINE_W / 32; word++)
        l1_data[32 * word +: 32] <= $urandom();
      dr_ready      <= $urandom() & 1;

      @(posedge clk);
      if (st_addr_ready === 1'b1)
        stores++;

      @(negedge clk);
      if ($realtime >= check_from_ns) begin
        samples++;
        names = unknown_control();
        if (names != "") begin
          unknown++;
          if (first_unknown == "")
            first_unknown = $sformatf(", first at %0.1f ns:%s", $realtime, names);
        end
      end
    end

    verdict("check-reset-x", samples > 0 && unknown == 0 && stores > 0,
            $sformatf("%0d of %0d cycles with an unknown control output, %0d stores and %0d APB transfers accepted%s",
                      unknown, samples, stores, transfers, first_unknown));
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  task automatic test_bist();
    bit expect_fail;
    int waited;

    expect_fail = $test$plusargs("expect_fail");

    fork
      forever #(CORE_PERIOD_NS / 2) clk = !clk;
      forever #(APB_PERIOD_NS / 2) apb_clk = !apb_clk;
    join_none

    // Reset held with mbist_en high, then released
    mbist_en = 1'b1;
    repeat (16) @(posedge clk);
    rst_n     <= 1'b1;
    apb_rst_n <= 1'b1;

    waited = 0;
    while (mbist_done !== 1'b1 && waited < BIST_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);

    verdict("check-bist-netlist",
            mbist_done === 1'b1 && mbist_fail === expect_fail,
            $sformatf("mbist_done %b after %0d cycles (limit %0d), mbist_fail %b, expected %b",
                      mbist_done, waited, BIST_LIMIT, mbist_fail, expect_fail));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "scan":    test_scan();
      "reset_x": test_reset_x();
      "bist":    test_bist();
      default:   verdict("check-netlist", 0, $sformatf("unknown test '%s'", test_name));
    endcase
  end

endmodule
