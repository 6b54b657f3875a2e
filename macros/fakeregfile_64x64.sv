// ============================================================================
// fakeregfile_64x64.sv
// Behavioral model of the 64x64 register file macro
// ============================================================================

// Simulation only: synthesis and the layout take the macro from its LEF and
// Liberty views. The pins are those of both views, less the supply pins,
// which the Liberty view and every netlist leave out.
//
// A stuck-at fault can be injected with +mbist_stuck=BANK:WORD:BIT:VALUE
// (decimal fields). The model's bank is the last decimal number in its own
// hierarchical name, so every bank instance, or the generate scope around
// it, must carry its column number (g_column[3].u_bank.u_macro is bank 3).

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [64];

  // Fault setting
  string       setting;
  int          fields;
  int          bank;
  logic        stuck_enable;
  logic [5:0]  stuck_word;
  logic [5:0]  stuck_bit;
  logic        stuck_value;

  // Own bank from the hierarchical name
  function automatic int own_bank(input string path);
    int last;
    int first;
    last = path.len() - 1;
    while (last >= 0 && (path[last] < "0" || path[last] > "9")) begin
      last = last - 1;
    end
    first = last;
    while (first > 0 && path[first - 1] >= "0" && path[first - 1] <= "9") begin
      first = first - 1;
    end
    return (last < 0) ? -1 : path.substr(first, last).atoi();
  endfunction

  // The block declares nothing, so that its scope adds no name to the path
  initial begin
    fields       = 0;
    bank         = -1;
    stuck_word   = '0;
    stuck_bit    = '0;
    stuck_value  = 1'b0;
    if ($value$plusargs("mbist_stuck=%s", setting)) begin
      fields = $sscanf(setting, "%d:%d:%d:%d", bank, stuck_word, stuck_bit, stuck_value);
    end
    stuck_enable = fields == 4 && bank == own_bank($sformatf("%m"));
  end

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read
  // A read of the word written at the same edge returns undefined data in
  // the macro. The model returns the stored word inverted, so that such a
  // collision shows in a two-state simulation too.
  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= ~memory[raddr_in];
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (stuck_enable && raddr_in == stuck_word) begin
        rdata_out[stuck_bit] <= stuck_value;
      end
    end
  end

endmodule
