// ============================================================================
// vsq_mbist.sv
// March C- controller for the eight data macros
// ============================================================================

module vsq_mbist (
  input  logic             clk,
  input  logic             reset,
  input  logic             mbist_en,

  // Macro ports
  output logic             active,
  output logic             wen,
  output logic [5:0]       waddr,
  output logic [63:0]      wdata,
  output logic             ren,
  output logic [5:0]       raddr,
  input  logic [7:0][63:0] rdata,

  // Result
  output logic             done,
  output logic             fail
);

  // March elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] LAST_ELEMENT  = 3'd5;

  logic [2:0] element;
  logic [5:0] step;
  logic       write_phase;
  logic       descending;
  logic       expected;
  logic       mismatch;

  // Sequence
  always_ff @(posedge clk) begin
    if (reset || !mbist_en) begin
      active      <= 1'b0;
      done        <= 1'b0;
      element     <= FIRST_ELEMENT;
      step        <= '0;
      write_phase <= 1'b0;
    end else if (!active && !done) begin
      active      <= 1'b1;
    end else if (active) begin
      write_phase <= !write_phase;
      if (write_phase) begin
        step <= step + 6'd1;
        if (&step) begin
          element <= element + 3'd1;
          if (element == LAST_ELEMENT) begin
            active <= 1'b0;
            done   <= 1'b1;
          end
        end
      end
    end
  end

  // Address and data
  assign descending = element == 3'd3 || element == 3'd4;
  assign raddr      = step ^ {6{descending}};
  assign waddr      = raddr;
  assign wdata      = {64{element[0]}};

  // Macro enables
  assign ren        = active && !write_phase && element != FIRST_ELEMENT;
  assign wen        = active && write_phase && element != LAST_ELEMENT;

  // Compare after each read
  assign expected   = !element[0];
  assign mismatch   = |(rdata ^ {8{{64{expected}}}});

  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= 1'b0;
    end else if (active && write_phase && element != FIRST_ELEMENT && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
