// Shift bench that passes a random pattern through every scan chain of a netlist.
module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MAX_LENGTH = 4000;
  localparam int SHIFTS = MAX_LENGTH + 400;
  localparam real HALF_PERIOD = 5.0;

  // PORTS AND DESIGN
  `include "dut_ports.svh"

  // SHIFT CLOCKS
  // Both clocks run at the shift period and in phase, as a tester drives them.
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) hclk = ~hclk;

  // PATTERN AND RESPONSE
  logic [CHAINS-1:0] sent [SHIFTS];
  logic [CHAINS-1:0] seen [SHIFTS];
  int failures = 0;
  int total_flops = 0;
  int expected_flops;

  // CHAIN LENGTH
  // A chain of n flops returns bit t-n at shift t, inverted when n is odd, because each
  // scan flop passes its scan input on inverted.
  function automatic int chain_length(input int chain, output logic inverted);
    for (int length = 1; length <= MAX_LENGTH; length++) begin
      logic polarity;
      logic agrees;
      polarity = seen[length][chain] ^ sent[0][chain];
      agrees = 1'b1;
      for (int shift = length; shift < SHIFTS; shift++) begin
        if ($isunknown(seen[shift][chain]) || (seen[shift][chain] !== (sent[shift - length][chain] ^ polarity))) begin
          agrees = 1'b0;
          break;
        end
      end
      if (agrees) begin
        inverted = polarity;
        return length;
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    est_valid = 1'b0;
    est_data = '0;
    est_first = 1'b0;
    est_last = 1'b0;
    est_sigma = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hready = 1'b1;
    pwr_sleep_req = 1'b1;
    det_ready = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("scan_flops=%d", expected_flops)) begin
      expected_flops = -1;
    end

    // SHIFT
    // Inputs change on the falling edge; scan outputs are sampled just before the rising edge.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      sent[shift] = CHAINS'($urandom);
      scan_in = sent[shift];
      #(HALF_PERIOD - 0.5);
      seen[shift] = scan_out;
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic inverted;
      int length;
      length = chain_length(chain, inverted);
      if (length == 0) begin
        $error("chain %0d: scan_out does not return the pattern sent to scan_in", chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops%s", chain, length, inverted ? ", inverting" : "");
        total_flops += length;
      end
    end
    if (expected_flops >= 0 && total_flops != expected_flops) begin
      $error("chains hold %0d flops, the netlist has %0d scan flops", total_flops, expected_flops);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, total_flops);
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains failed", failures);
    end
    $finish;
  end

endmodule
