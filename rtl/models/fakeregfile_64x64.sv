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
  // Bench only, off unless +sram_fault names this macro's wrapper instance (a list such
  // as u_inbuf1:u_work2): bit FAULT_BIT of word FAULT_ADDRESS then reads as 1, until
  // +sram_fault_until_ns if that is given.
  localparam int FAULT_ADDRESS = 37;
  localparam int FAULT_BIT     = 5;

  bit    fault_listed = 1'b0;
  real   fault_until_ns = -1.0;
  string fault_names;

  function automatic bit fault_names_me(input string names, input string path);
    string name;
    int    start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ":") begin
        name = {names.substr(start, i - 1), "."};
        for (int p = 0; p + name.len() <= path.len(); p++) begin
          if (path.substr(p, p + name.len() - 1) == name) return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    if ($value$plusargs("sram_fault=%s", fault_names)) begin
      fault_listed = fault_names_me(fault_names, $sformatf("%m"));
      void'($value$plusargs("sram_fault_until_ns=%f", fault_until_ns));
      if (fault_listed) $display("%m: bit %0d of word %0d stuck at 1", FAULT_BIT, FAULT_ADDRESS);
    end
  end

  function automatic bit fault_active(input logic [7:0] address);
    return fault_listed && (address == 8'(FAULT_ADDRESS))
           && (fault_until_ns < 0.0 || $realtime < fault_until_ns * 1.0ns);
  endfunction

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= $isunknown(raddr_in) ? 'x : mem[raddr_in];
      if (fault_active({2'b00, raddr_in})) rdata_out[FAULT_BIT] <= 1'b1;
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
