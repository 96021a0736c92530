// Bench-only stuck read bit for the SRAM models, off unless +sram_fault names the wrapper.
module sram_fault #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic [ADDRESS_BITS-1:0] address,
  output logic                    active
);

  localparam int ADDRESS = 37;
  localparam int BIT     = 5;

  bit    listed   = 1'b0;
  bit    expired  = 1'b0;
  real   until_ns = -1.0;
  string names;
  string model;

  // NAME MATCH
  // A name in the colon-separated list matches any instance above the model.
  function automatic bit names_model(input string list, input string path);
    string name;
    int    start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ":") begin
        name = {list.substr(start, i - 1), "."};
        for (int p = 0; p + name.len() <= path.len(); p++) begin
          if (path.substr(p, p + name.len() - 1) == name) return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string parent(input string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  // SETUP
  // The fault ends by a timed event, as a continuous assignment can't compare the time at
  // each read. A read at exactly the end time still sees it gone, because the timer wakes in
  // the same step as the bench's clock and ahead of the processes of the edge.
  initial begin
    model = parent($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", names)) begin
      listed = names_model(names, model);
      void'($value$plusargs("sram_fault_until_ns=%f", until_ns));
      if (listed) $display("%s: bit %0d of word %0d stuck at 1", model, BIT, ADDRESS);
    end
    if (listed && until_ns >= 0.0) begin
      if (until_ns > 0.0) #(until_ns * 1.0ns);
      expired = 1'b1;
    end
  end

  assign active = listed && !expired && (address == ADDRESS_BITS'(ADDRESS));

endmodule
