// ============================================================================
// vsq_data_bank.sv
// One data column macro with its BIST multiplexer
// ============================================================================

module vsq_data_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        check_enable,

  // Functional ports
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  // BIST ports
  input  logic        bist_active,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr
);

  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [5:0]  read_address;

  // BIST multiplexer
  assign write_enable  = bist_active ? bist_wen   : wen;
  assign write_address = bist_active ? bist_waddr : waddr;
  assign write_data    = bist_active ? bist_wdata : wdata;
  assign read_enable   = bist_active ? bist_ren   : ren;
  assign read_address  = bist_active ? bist_raddr : raddr;

  // Every mask bit is set, because word k belongs to entry k alone and the
  // data half may arrive before the byte mask.
  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

  // Read and write of one word
  assert property (@(posedge clk) disable iff (!check_enable)
    read_enable && write_enable |-> read_address != write_address)
    else $error("bank %0d reads and writes word %0d at one edge", BANK, read_address);

endmodule
