// Bench that runs the memory BIST of all ten macros through AHB on a netlist.
module mbist_tb;

  // PORTS AND DESIGN
  `include "dut_ports.svh"

  // CLOCKS
  always #0.4445 clk = ~clk;
  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // REGISTERS
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] BIST_CTRL = 12'h020;
  localparam logic [11:0] BIST_STATUS = 12'h024;

  // AHB TRANSFERS
  `include "ahb_tasks.svh"

  int failures = 0;

  // One BIST: start it, poll until done and no longer busy, then read the result.
  task automatic run_bist(input int start_bit, input int busy_bit, input int done_bit, input int fail_bit,
                          input logic [31:0] map_mask, input string name);
    logic [31:0] status;
    int polls;
    ahb_write(BIST_CTRL, 32'(1) << start_bit);
    polls = 0;
    do begin
      repeat (50) @(posedge hclk);
      ahb_read(BIST_STATUS, status);
      polls++;
    end while ((status[busy_bit] !== 1'b0 || status[done_bit] !== 1'b1) && polls < 400);
    $display("%s BIST: BIST_STATUS %h after %0d polls", name, status, polls);
    if ($isunknown(status)) begin
      $error("%s BIST: status unknown", name);
      failures++;
    end else if (status[done_bit] !== 1'b1) begin
      $error("%s BIST: not done", name);
      failures++;
    end else if (status[fail_bit] !== 1'b0 || (status & map_mask) !== 0 || status[7:6] !== 2'b00) begin
      $error("%s BIST: failed or refused, fail map %h", name, (status & map_mask) >> 16);
      failures++;
    end
  endtask

  initial begin
    logic [31:0] data;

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
    pwr_sleep_req = 1'b0;
    det_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // RESET AND WAKE-UP
    repeat (20) @(posedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge hclk);
    ahb_read(STATUS, data);
    if (data[0] !== 1'b1) begin
      $error("datapath not powered after wake-up: STATUS %h", data);
      failures++;
    end

    // BOTH SETS
    // The input SRAMs are tested first, then the eight switched macros.
    run_bist(0, 0, 1, 2, 32'h0003_0000, "input SRAM");
    run_bist(1, 3, 4, 5, 32'h03FC_0000, "switched");

    if (failures == 0) begin
      $display("MBIST PASS: all ten macros");
    end else begin
      $display("MBIST FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
