// ============================================================================
// vsq_status_tb.sv
// Order of the BIST bits in STATUS
// ============================================================================

`timescale 1ns / 1ps

module vsq_status_tb;

  localparam real         APB_PERIOD_NS = 10.0;
  localparam int          PHASES        = 40;
  localparam int          FALL_CYCLES   = 100;
  localparam int          APB_LIMIT     = 32;
  localparam int          ERROR_LIMIT   = 25;
  localparam logic [11:0] REG_STATUS    = 12'h008;

  // Coupling fault in one bank: a write that takes a bit of word 0 from 1 to
  // 0 sets the same bit of word 63. Element 4 of March C- ends with that
  // write and element 5 ends with the read of word 63, so only the last read
  // of the BIST finds it, and done and fail rise at one clk edge.
  localparam int          FAULT_BANK    = 5;
  localparam int          FAULT_BIT     = 33;

  real period_ns = 1.176;
  int  errors    = 0;

  // ==========================================================================
  // Clocks, resets and BIST request
  // ==========================================================================

  logic   clk       = 1'b0;
  logic   reset     = 1'b1;
  logic   mbist_en  = 1'b0;
  logic   apb_clk   = 1'b0;
  logic   apb_reset = 1'b1;
  longint cycle     = 0;

  always @(posedge clk)
    cycle++;

  // ==========================================================================
  // BIST, macros and the fault
  // ==========================================================================

  logic             bist_active;
  logic             bist_wen;
  logic [5:0]       bist_waddr;
  logic [63:0]      bist_wdata;
  logic             bist_ren;
  logic [5:0]       bist_raddr;
  logic [7:0][63:0] macro_data;
  logic [7:0][63:0] bank_data;
  logic             bist_done;
  logic             bist_fail;

  vsq_mbist u_mbist (
    .clk      (clk),
    .reset    (reset),
    .mbist_en (mbist_en),
    .active   (bist_active),
    .wen      (bist_wen),
    .waddr    (bist_waddr),
    .wdata    (bist_wdata),
    .ren      (bist_ren),
    .raddr    (bist_raddr),
    .rdata    (bank_data),
    .done     (bist_done),
    .fail     (bist_fail)
  );

  for (genvar column = 0; column < 8; column++) begin : g_column
    fakeregfile_64x64 u_macro (
      .rdata_out (macro_data[column]),
      .wdata_in  (bist_wdata),
      .raddr_in  (bist_raddr),
      .waddr_in  (bist_waddr),
      .wmask_in  ({64{1'b1}}),
      .wen_in    (bist_wen),
      .ren_in    (bist_ren),
      .wclk      (clk),
      .rclk      (clk)
    );
  end

  // The victim holds its forced 1 until word 63 is written again
  logic aggressor_bit = 1'b0;
  logic victim_set    = 1'b0;
  logic victim_read   = 1'b0;

  always @(posedge clk) begin
    if (bist_wen && bist_waddr == 6'd0) begin
      aggressor_bit <= bist_wdata[FAULT_BIT];
      if (aggressor_bit === 1'b1 && bist_wdata[FAULT_BIT] === 1'b0)
        victim_set <= 1'b1;
    end
    if (bist_wen && bist_waddr == 6'd63)
      victim_set <= 1'b0;
    if (bist_ren)
      victim_read <= bist_raddr == 6'd63 && victim_set;
  end

  always_comb begin
    bank_data                        = macro_data;
    bank_data[FAULT_BANK][FAULT_BIT] = macro_data[FAULT_BANK][FAULT_BIT] | victim_read;
  end

  // ==========================================================================
  // Crossing
  // ==========================================================================

  // Each bit reaches the synchronizer after its own delay, within the
  // crossing's maximum delay of one clk period. The later bit is the one that
  // STATUS must not run ahead of: fail as it rises, done as it falls.
  real  done_delay = 0.0;
  real  fail_delay = 0.0;
  logic done_crossing;
  logic fail_crossing;

  always @(bist_done)
    done_crossing <= #(done_delay) bist_done;

  always @(bist_fail)
    fail_crossing <= #(fail_delay) bist_fail;

  // ==========================================================================
  // Register block
  // ==========================================================================

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  vsq_apb_regs u_regs (
    .apb_clk             (apb_clk),
    .apb_reset           (apb_reset),
    .apb_reset_any       (apb_reset),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (1'b0),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (32'd0),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .reset               (reset),
    .cfg_gate_open       (),
    .cfg_starve          (),
    .cfg_loaded          (),
    .ev_drain            (1'b0),
    .ev_lookup           (1'b0),
    .ev_forward          (1'b0),
    .ev_replay           (1'b0),
    .ev_guard            (1'b0),
    .err_commit_back     (1'b0),
    .err_flush_committed (1'b0),
    .err_age_range       (1'b0),
    .mbist_done          (done_crossing),
    .mbist_fail          (fail_crossing)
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
  // APB clock
  // ==========================================================================

  // A new phase stretches one low phase of apb_clk, so that its next rising
  // edge comes the given time after a falling clk edge. A longer APB cycle is
  // legal, and the clocks stay free of any edge in common.
  bit     apb_hold     = 0;
  bit     apb_parked   = 0;
  longint anchor_cycle = 0;

  initial begin
    #(APB_PERIOD_NS * 0.37);
    forever begin
      #(APB_PERIOD_NS / 2.0);
      if (apb_hold) begin
        apb_parked = 1;
        wait (!apb_hold);
        apb_parked = 0;
      end
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
    end
  end

  task automatic set_apb_phase(input real phase);
    apb_hold = 1;
    wait (apb_parked);
    @(negedge clk);
    anchor_cycle = cycle;
    #(phase);
    apb_hold = 0;
  endtask

  // ==========================================================================
  // Split arrivals
  // ==========================================================================

  // APB edges that find done at the synchronizer without fail, which only
  // the delay between the two bits gives. Without the order kept, the read
  // whose setup edge comes two edges later shows done alone.
  bit     rising   = 0;
  longint apb_edge = 0;
  longint split_edge[2];
  int     splits[2];
  int     split_reads[2];

  always @(posedge apb_clk) begin
    apb_edge++;
    if (done_crossing === 1'b1 && fail_crossing === 1'b0) begin
      splits[rising]++;
      split_edge[rising] = apb_edge;
    end
  end

  // ==========================================================================
  // STATUS polling
  // ==========================================================================

  // Reads follow each other with no idle cycle, so STATUS is sampled at every
  // second APB edge, and parity 1 starts one cycle later to sample the others.
  // A read returns STATUS as it stood at its setup edge.
  bit    polling       = 0;
  bit    cleared_stage = 0;
  string point;
  int    reads_checked = 0;
  int    done_and_fail;
  int    cleared;

  task automatic poll_status(input int parity);
    logic [31:0] value;
    logic        error;
    int          edges;
    string       direction;

    @(negedge apb_clk);
    repeat (parity) @(negedge apb_clk);
    while (polling) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_paddr   = REG_STATUS;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      foreach (split_edge[stage])
        if (split_edge[stage] >= 0 && apb_edge == split_edge[stage] + 2)
          split_reads[stage]++;
      edges = 1;
      while (apb_pready !== 1'b1 && edges < APB_LIMIT) begin
        @(negedge apb_clk);
        edges++;
      end
      if (apb_pready !== 1'b1)
        fail($sformatf("%s: STATUS read not complete within %0d APB cycles", point, APB_LIMIT));
      value = apb_prdata;
      error = apb_pslverr;
      @(negedge apb_clk);
      reads_checked++;
      if (cleared_stage)
        direction = "falling";
      else
        direction = "rising";
      if (error !== 1'b0 || $isunknown(value[1:0]))
        fail($sformatf("%s: STATUS read gives %h with pslverr %b", point, value, error));
      if (value[0] === 1'b1 && value[1] !== 1'b1)
        fail($sformatf("%s, bits %s: STATUS %h shows MBIST_DONE 1 with MBIST_FAIL 0", point, direction, value));
      if (value[1:0] == 2'b11)
        done_and_fail++;
      if (cleared_stage && value[1:0] == 2'b00)
        cleared++;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // One BIST run
  // ==========================================================================

  // Edges at which done and fail rose and fell, judged between clk edges
  longint done_rise   = -1;
  longint fail_rise   = -1;
  longint done_fall   = -1;
  longint fail_fall   = -1;
  logic   done_before = 1'b0;
  logic   fail_before = 1'b0;

  always @(negedge clk) begin
    if (bist_done === 1'b1 && done_before !== 1'b1 && done_rise < 0)
      done_rise = cycle;
    if (bist_fail === 1'b1 && fail_before !== 1'b1 && fail_rise < 0)
      fail_rise = cycle;
    if (bist_done === 1'b0 && done_before === 1'b1)
      done_fall = cycle;
    if (bist_fail === 1'b0 && fail_before === 1'b1)
      fail_fall = cycle;
    done_before = bist_done;
    fail_before = bist_fail;
  end

  // The BIST is requested in a core reset and runs from its release. A core
  // reset then clears done and fail at one edge.
  task automatic run_point(input real phase, input int parity);
    point = $sformatf("APB phase %0.3f ns, parity %0d", phase, parity);
    foreach (split_edge[stage])
      split_edge[stage] = -1;
    @(negedge clk);
    reset    = 1'b1;
    mbist_en = 1'b1;
    repeat (4) @(negedge clk);

    // Fail late as the bits rise
    rising        = 1;
    done_delay    = 0.0;
    fail_delay    = period_ns;
    done_and_fail = 0;
    cleared       = 0;
    cleared_stage = 0;
    done_rise     = -1;
    fail_rise     = -1;
    done_fall     = -1;
    fail_fall     = -1;
    set_apb_phase(phase);
    polling = 1;

    fork
      poll_status(parity);
      begin
        while (cycle < anchor_cycle + 16)
          @(negedge clk);
        reset = 1'b0;
        while (done_rise < 0 && cycle < anchor_cycle + 4000)
          @(negedge clk);
        if (done_rise < 0 || fail_rise != done_rise)
          fail($sformatf("%s: mbist_done rose at edge %0d and mbist_fail at edge %0d, expected one edge", point,
                         done_rise, fail_rise));

        // Done late as the bits fall
        repeat (2) @(negedge clk);
        rising     = 0;
        done_delay = period_ns;
        fail_delay = 0.0;
        while (cycle < done_rise + FALL_CYCLES)
          @(negedge clk);
        reset         = 1'b1;
        cleared_stage = 1;
        repeat (4) @(negedge clk);
        mbist_en = 1'b0;
        repeat (12) @(posedge apb_clk);
        polling = 0;
      end
    join

    if (done_fall < 0 || fail_fall != done_fall)
      fail($sformatf("%s: mbist_done fell at edge %0d and mbist_fail at edge %0d, expected one edge", point,
                     done_fall, fail_fall));
    if (done_and_fail == 0)
      fail($sformatf("%s: no STATUS read showed MBIST_DONE and MBIST_FAIL after the BIST", point));
    if (cleared == 0)
      fail($sformatf("%s: no STATUS read showed MBIST_DONE and MBIST_FAIL clear after the core reset", point));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * 300000);
        $display("ERROR watchdog expired");
        $display("BENCH FAIL (watchdog)");
        $fatal(1);
      end
    join_none

    $display("INFO period %0.3f ns, APB period %0.3f ns, %0d APB phases", period_ns, APB_PERIOD_NS, PHASES);
    repeat (4) @(negedge apb_clk);
    apb_reset = 1'b0;

    // Phases in steps of a quarter nanosecond across the APB period. The odd
    // picosecond keeps every APB edge off the clk edges and off the arrivals.
    for (int parity = 0; parity < 2; parity++)
      for (int index = 0; index < PHASES; index++)
        run_point(0.101 + index * APB_PERIOD_NS / PHASES, parity);

    // Verdict
    $display("FIGURE reads_checked %0d", reads_checked);
    $display("FIGURE split_edges %0d rising %0d falling", splits[1], splits[0]);
    $display("FIGURE split_reads %0d rising %0d falling", split_reads[1], split_reads[0]);
    if (split_reads[1] == 0)
      fail("no read sampled STATUS two APB edges after done arrived alone as the bits rose");
    if (split_reads[0] == 0)
      fail("no read sampled STATUS two APB edges after fail fell alone as the bits fell");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
