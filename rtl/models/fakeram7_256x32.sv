// Simulation model of the kit's fakeram7_256x32 macro with plain writes and held read data.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [256];

  // FAULT INJECTION
  logic fault_active;

  sram_fault #(.ADDRESS_BITS(8)) u_fault (
    .address (addr_in),
    .active  (fault_active)
  );

  // An unknown enable or address corrupts the array, as in the kit's model.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (fault_active) rd_out[u_fault.BIT] <= 1'b1;
      end
    end
  end

endmodule
