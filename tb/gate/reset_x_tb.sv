// Four-state bench that checks that no control output is unknown after reset.
module reset_x_tb;

  // PORTS AND DESIGN
  `include "dut_ports.svh"

  // CLOCKS
  // Functional periods; hclk starts out of phase with clk.
  always #0.4445 clk = ~clk;
  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // CONTROL OUTPUTS
  // Handshakes and status that the neighbours act on; data buses only count with their valid.
  wire [6:0] control = {est_ready, hreadyout, hresp, pwr_sleep_ack, det_valid, det_last, det_eos};
  int failures = 0;
  int watched = 0;
  bit watching = 1'b0;

  always @(posedge clk) begin
    if (watching) begin
      watched++;
      if ($isunknown(control) && failures < 10) begin
        $error("control outputs unknown at %0t: est_ready %b hreadyout %b hresp %b pwr_sleep_ack %b det_valid %b det_last %b det_eos %b",
          $time, est_ready, hreadyout, hresp, pwr_sleep_ack, det_valid, det_last, det_eos);
        failures++;
      end
      if (det_valid === 1'b1 && $isunknown({det_data, det_order}) && failures < 10) begin
        $error("detector data unknown with det_valid at %0t", $time);
        failures++;
      end
    end
  end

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
    pwr_sleep_req = 1'b0;
    det_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // RESET
    // Both resets held for 20 hclk cycles with both clocks running, then released apart.
    repeat (20) @(posedge hclk);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    watching = 1'b1;

    // WAKE-UP
    // With no sleep request the sequencer powers the datapath up after reset; the outputs
    // are watched through the wake-up and beyond.
    repeat (100) @(posedge hclk);

    if (failures == 0) begin
      $display("RESET X PASS: control outputs known for %0d clk cycles after reset", watched);
    end else begin
      $display("RESET X FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
