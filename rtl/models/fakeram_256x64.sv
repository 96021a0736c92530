// Simulation model of the kit's fakeram_256x64 macro with plain writes and held read data.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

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
        if (fault_active(addr_in)) rd_out[FAULT_BIT] <= 1'b1;
      end
    end
  end

endmodule
