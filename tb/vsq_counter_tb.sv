// ============================================================================
// vsq_counter_tb.sv
// Unit testbench of the event counter
// ============================================================================

`timescale 1ns / 1ps

module vsq_counter_tb;

  localparam real HALF_PERIOD_NS = 0.5;
  localparam int  ERROR_LIMIT    = 20;

  int unsigned seed = 1;
  int unsigned random_state;

  // ==========================================================================
  // Counter
  // ==========================================================================

  logic        clk      = 1'b0;
  logic        reset    = 1'b1;
  logic        event_in = 1'b0;
  logic [31:0] count;

  vsq_event_counter dut (
    .clk      (clk),
    .reset    (reset),
    .event_in (event_in),
    .count    (count)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // ==========================================================================
  // Model and checks
  // ==========================================================================

  logic [31:0] expected       = '0;
  logic        expected_event = 1'b0;
  logic [31:0] previous       = '0;
  bit          model_valid    = 1'b0;
  bit          previous_valid = 1'b0;
  int          errors         = 0;
  int          edges          = 0;
  int          low_wraps      = 0;
  int          full_wraps     = 0;

  function automatic void error(string message);
    errors++;
    $display("ERROR %0t edge %0d: %s", $time, edges, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $fatal(1);
    end
  endfunction

  // A torn count shows as a difference of 65,536 from the model, which the
  // message states so that the bad case can be told from other faults.
  function automatic void check(input bit clear);
    logic [31:0] difference;

    if (count !== expected) begin
      difference = expected - count;
      if ($isunknown(count))
        error($sformatf("count 0x%08h, expected 0x%08h", count, expected));
      else if (difference[31])
        error($sformatf("count 0x%08h, expected 0x%08h (%0d high)", count, expected, -difference));
      else
        error($sformatf("count 0x%08h, expected 0x%08h (%0d low)", count, expected, difference));
    end

    // Step from the last edge, which wraps only modulo 2^32
    if (previous_valid && !clear && !$isunknown(count)) begin
      difference = count - previous;
      if (difference > 32'd1)
        error($sformatf("count stepped from 0x%08h to 0x%08h", previous, count));
    end
    previous       = count;
    previous_valid = !$isunknown(count);
  endfunction

  // One edge, with the inputs set in the low phase before it and the count
  // checked in the low phase after it
  task automatic step(input bit value, input bit clear = 1'b0);
    bit low_wrap;
    bit full_wrap;

    reset    = clear;
    event_in = value;
    @(posedge clk);
    edges++;

    low_wrap  = 1'b0;
    full_wrap = 1'b0;
    if (clear) begin
      expected       = '0;
      expected_event = 1'b0;
      model_valid    = 1'b1;
    end else if (model_valid) begin
      low_wrap       = expected_event && expected[15:0] == 16'hffff;
      full_wrap      = expected_event && expected == 32'hffff_ffff;
      expected       = expected + {31'd0, expected_event};
      expected_event = value;
    end

    @(negedge clk);
    if (model_valid)
      check(clear);
    if (low_wrap)
      low_wraps++;
    if (full_wrap)
      full_wraps++;
  endtask

  task automatic burst(input int length);
    repeat (length) step(1'b1);
  endtask

  task automatic idle(input int length);
    repeat (length) step(1'b0);
  endtask

  // Written between edges, so the next edge counts on from the new value. A
  // registered event is left as it is and still counts.
  task automatic preload(input logic [31:0] value);
    dut.count_low  = value[15:0];
    dut.count_high = value[31:16];
    expected       = value;
    previous       = value;
    previous_valid = 1'b1;
    #(HALF_PERIOD_NS / 2);
    if (count !== value)
      error($sformatf("preload of 0x%08h did not take, count 0x%08h", value, count));
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int unsigned value;
    int unsigned density;

    void'($value$plusargs("seed=%d", seed));
    random_state = (seed ^ 32'h2545_f491) | 32'd1;

    // Reset, then an event in the first cycle after it
    repeat (3) step(1'b1, 1'b1);
    burst(20);
    idle(2);

    // Every cycle across a low-half wrap
    preload(32'h0001_fff8);
    burst(20);
    idle(2);

    // One event on the wrap edge and none after
    preload(32'h0000_ffff);
    step(1'b1);
    idle(8);

    // Event already registered at the preload
    step(1'b1);
    preload(32'h0005_ffff);
    idle(8);

    // Alternate cycles in both phases
    preload(32'h0002_fff0);
    for (int i = 0; i < 48; i++)
      step(i[0]);
    idle(2);
    preload(32'h0003_fff1);
    for (int i = 0; i < 48; i++)
      step(!i[0]);
    idle(2);

    // Random events near random wraps
    for (int round = 0; round < 12; round++) begin
      value = next_random();
      preload({value[31:16], 12'hfff, value[3:0]});
      density = round % 3 + 1;
      repeat (96) begin
        value = next_random();
        step(value % 4 < density);
      end
      idle(2);
    end

    // Bursts across the wrap
    preload(32'h00a0_fff6);
    burst(8);
    idle(3);
    burst(8);
    idle(3);
    burst(5);
    idle(4);

    // Wrap of all 32 bits, then an event on its edge alone
    preload(32'hffff_fffd);
    burst(8);
    idle(2);
    step(1'b1);
    preload(32'hffff_ffff);
    idle(6);

    // Reset at a wrap edge with an event registered
    step(1'b1);
    preload(32'h0001_ffff);
    step(1'b0, 1'b1);
    idle(4);

    // Reset in mid-traffic with an event at each reset edge
    preload(32'h0007_fffc);
    burst(3);
    step(1'b1, 1'b1);
    step(1'b1, 1'b1);
    idle(4);

    // Event in the first cycle after reset, then across a wrap
    step(1'b1, 1'b1);
    burst(4);
    preload(32'h0009_fffe);
    burst(6);
    idle(4);

    // Verdict
    $display("FIGURE edges_checked %0d", edges);
    $display("FIGURE low_half_wraps %0d", low_wraps);
    $display("FIGURE full_wraps %0d", full_wraps);
    if (low_wraps == 0)
      error("no low-half wrap was checked");
    if (full_wraps == 0)
      error("no wrap of all 32 bits was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
