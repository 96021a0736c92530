// Two-port 64x64 register file with a BIST port and gated port clocks.
module sram_rf64x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_sel,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        read_clk;
  logic        write_clk;

  // PORT SELECT
  assign macro_ren   = bist_sel ? bist_ren   : ren;
  assign macro_raddr = bist_sel ? bist_raddr : raddr;
  assign macro_wen   = bist_sel ? bist_wen   : wen;
  assign macro_waddr = bist_sel ? bist_waddr : waddr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  // PORT CLOCK GATES
  // Each port clock runs only in cycles that use the port, which sets the macro's power.
  cg_icg u_read_gate (
    .clk     (clk),
    .en      (macro_ren),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  cg_icg u_write_gate (
    .clk     (clk),
    .en      (macro_wen),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
