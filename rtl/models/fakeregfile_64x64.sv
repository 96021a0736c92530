// Simulation model of the kit's fakeregfile_64x64 macro with plain masked writes.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  // FAULT INJECTION
  logic fault_active;

  sram_fault #(.ADDRESS_BITS(6)) u_fault (
    .address (raddr_in),
    .active  (fault_active)
  );

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= $isunknown(raddr_in) ? 'x : mem[raddr_in];
      if (fault_active) rdata_out[u_fault.BIT] <= 1'b1;
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      if ($isunknown(waddr_in)) begin
        for (int i = 0; i < 64; i++) begin
          mem[i] <= 'x;
        end
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

endmodule
