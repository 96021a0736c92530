// Four-state bench that forces the switched domain unknown under isolation.
module iso_tb;

  // PORTS AND DESIGN
  `include "dut_ports.svh"

  // Forces of every switched cell output and the outputs of every always-on flop, written
  // for this netlist by the make rule.
  `include "iso_nets.svh"

  // CLOCKS
  always #0.4445 clk = ~clk;
  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // AHB TRANSFERS
  `include "ahb_tasks.svh"

  // WATCH
  // Once isolation holds the switched domain, an output or always-on flop that has been
  // known must stay known.
  wire [152:0] outputs = {est_ready, hreadyout, hrdata, hresp, pwr_sleep_ack, scan_out, det_valid, det_data, det_order, det_last, det_eos};
  bit [152:0] output_known;

  function automatic string output_name(input int bit_index);
    if (bit_index == 0) return "det_eos";
    if (bit_index == 1) return "det_last";
    if (bit_index < 10) return $sformatf("det_order[%0d]", bit_index - 2);
    if (bit_index < 106) return $sformatf("det_data[%0d]", bit_index - 10);
    if (bit_index == 106) return "det_valid";
    if (bit_index < 117) return $sformatf("scan_out[%0d]", bit_index - 107);
    if (bit_index == 117) return "pwr_sleep_ack";
    if (bit_index == 118) return "hresp";
    if (bit_index < 151) return $sformatf("hrdata[%0d]", bit_index - 119);
    if (bit_index == 151) return "hreadyout";
    return "est_ready";
  endfunction
  bit [AON_FLOPS-1:0] flop_known;
  bit watching = 1'b0;
  int failures = 0;

  always @(posedge clk or posedge hclk) begin
    if (watching) begin
      for (int bit_index = 0; bit_index < 153; bit_index++) begin
        if ($isunknown(outputs[bit_index])) begin
          if (output_known[bit_index] && failures < 20) begin
            $error("output %s went unknown at %0t", output_name(bit_index), $time);
            failures++;
          end
        end else begin
          output_known[bit_index] = 1'b1;
        end
      end
      for (int flop = 0; flop < AON_FLOPS; flop++) begin
        if ($isunknown(aon_q[flop])) begin
          if (flop_known[flop] && failures < 20) begin
            $error("always-on flop %s went unknown at %0t", aon_names[flop], $time);
            failures++;
          end
        end else begin
          flop_known[flop] = 1'b1;
        end
      end
    end
  end

  initial begin
    logic [31:0] data;
    int unknown_at_force;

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
    ahb_read(12'h00C, data);
    if (data[0] !== 1'b1) begin
      $error("datapath not powered after wake-up: STATUS %h", data);
      failures++;
    end

    // SLEEP
    pwr_sleep_req = 1'b1;
    fork
      wait (pwr_sleep_ack === 1'b1);
      begin
        repeat (20000) @(posedge hclk);
        $error("no sleep acknowledge");
        failures++;
      end
    join_any
    disable fork;
    ahb_read(12'h00C, data);
    if (data[0] !== 1'b0) begin
      $error("datapath not isolated in sleep: STATUS %h", data);
      failures++;
    end

    // SWITCHED DOMAIN UNKNOWN
    force_core();
    unknown_at_force = 0;
    for (int flop = 0; flop < AON_FLOPS; flop++) begin
      flop_known[flop] = !$isunknown(aon_q[flop]);
      unknown_at_force += $isunknown(aon_q[flop]);
    end
    for (int bit_index = 0; bit_index < 153; bit_index++) begin
      output_known[bit_index] = !$isunknown(outputs[bit_index]);
    end
    watching = 1'b1;
    $display("forced %0d switched cell outputs; %0d of %0d always-on flops unknown before", CORE_NETS, unknown_at_force, AON_FLOPS);

    // TRAFFIC UNDER ISOLATION
    // Every register is read and written, a symbol of beats arrives, and both BIST starts
    // and a counter snapshot are asked for.
    for (int address = 0; address <= 'h40; address += 4) begin
      ahb_read(12'(address), data);
    end
    ahb_write(12'h008, 32'h0);
    ahb_write(12'h010, 32'h40);
    ahb_write(12'h014, 32'hFFFF);
    ahb_write(12'h030, 32'h1);
    ahb_write(12'h020, 32'h2);
    for (int beat = 0; beat < 64; beat++) begin
      @(negedge clk);
      est_valid = 1'b1;
      est_first = (beat == 0);
      est_last = (beat == 63);
      est_sigma = 16'd300;
      est_data = {$urandom, $urandom};
    end
    @(negedge clk);
    est_valid = 1'b0;
    repeat (200) @(posedge hclk);
    for (int address = 0; address <= 'h40; address += 4) begin
      ahb_read(12'(address), data);
    end
    ahb_read(12'h024, data);
    if (data[7] !== 1'b1) begin
      $error("switched BIST start while powered off was not refused: BIST_STATUS %h", data);
      failures++;
    end

    if (failures == 0) begin
      $display("ISO PASS: no port or always-on flop went unknown");
    end else begin
      $display("ISO FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
