// Unit bench for the always-on part with a behavioural datapath on its core side.
module aon_top_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // PORTS
  logic         rst_n;
  logic         hresetn;
  logic         est_valid;
  logic         est_ready;
  logic [63:0]  est_data;
  logic         est_first;
  logic         est_last;
  logic [15:0]  est_sigma;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         pwr_sleep_req;
  logic         pwr_sleep_ack;
  logic         scan_en;
  logic         test_mode;
  logic [1:0]   aon_scan_in;
  logic [9:0]   scan_out;
  logic         det_valid;
  logic         det_ready;
  logic [95:0]  det_data;
  logic [7:0]   det_order;
  logic         det_last;
  logic         det_eos;
  logic         clk_sw;
  logic         rst_sw_n;
  logic         core_run;
  logic         drain_req;
  logic         ld_avail;
  logic         ld_bank;
  logic [4:0]   ld_tone;
  logic [15:0]  ld_sigma;
  logic         ld_eos;
  logic [63:0]  ld_rd_data;
  logic         perf_req;
  logic         bist_req;
  logic         core_drain_ack;
  logic         core_busy;
  logic         core_ld_rd_en;
  logic         core_ld_rd_bank;
  logic [7:0]   core_ld_rd_addr;
  logic         core_ld_take;
  logic         core_perf_ack;
  logic [31:0]  core_perf_tones;
  logic [31:0]  core_perf_lane_busy;
  logic [31:0]  core_perf_stall;
  logic [31:0]  core_perf_cycles;
  logic         core_bist_ack;
  logic         core_bist_refused;
  logic         core_bist_fail;
  logic [7:0]   core_bist_fail_map;
  logic [7:0]   core_scan_out;
  logic         core_det_valid;
  logic [95:0]  core_det_data;
  logic [7:0]   core_det_order;
  logic         core_det_last;
  logic         core_det_eos;

  sqrd_aon u_dut (.*);

  int errors = 0;

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  // AHB MASTER
  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge hclk);
    #0.1;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = addr;
    @(posedge hclk);
    #0.1;
    ahb_idle();
    hwdata = data;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge hclk);
    #0.1;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr  = addr;
    @(posedge hclk);
    #0.1;
    ahb_idle();
    @(posedge hclk);
    data = hrdata;
    if (!hreadyout || hresp) begin
      fail("AHB response not OKAY with zero wait states");
    end
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== want) begin
      fail($sformatf("%s: read %h at %h, want %h under mask %h", what, data, addr, want, mask));
    end
  endtask

  // ESTIMATOR
  typedef struct {
    logic [63:0] words [8];
    logic [15:0] sigma;
    logic        eos;
  } tone_t;

  tone_t expected [$];
  int    symbol_serial = 0;

  function automatic logic [63:0] beat_word(input int symbol, input int tone, input int beat);
    return {16'(symbol), 16'(tone), 16'(beat), 16'hBEEF ^ 16'(symbol * 37 + tone)};
  endfunction

  task automatic send_beat(input logic [63:0] data, input logic first, input logic last, input logic [15:0] sigma);
    @(negedge clk);
    est_valid = 1'b1;
    est_data  = data;
    est_first = first;
    est_last  = last;
    est_sigma = sigma;
    @(posedge clk);
    while (!est_ready) begin
      @(posedge clk);
    end
    #0.1;
    est_valid = 1'b0;
    est_first = 1'b0;
    est_last  = 1'b0;
  endtask

  // A symbol whose tones the writer is expected to keep, from est_first to est_last.
  task automatic send_symbol(input int tones);
    int          symbol;
    logic [15:0] sigma;
    symbol = symbol_serial++;
    sigma  = 16'(1000 + symbol);
    for (int t = 0; t < tones; t++) begin
      tone_t tone;
      for (int b = 0; b < 8; b++) begin
        tone.words[b] = beat_word(symbol, t, b);
      end
      tone.sigma = sigma;
      tone.eos   = (t == tones - 1);
      expected.push_back(tone);
      for (int b = 0; b < 8; b++) begin
        send_beat(tone.words[b], (t == 0) && (b == 0), (t == tones - 1) && (b == 7), sigma);
      end
    end
  endtask

  // DATAPATH MODEL
  logic        hold_output = 1'b0;
  logic        withhold_drain = 1'b0;
  logic        loading;
  int          load_beat;
  int          capture_beat;
  logic        load_bank;
  logic [4:0]  load_tone;
  logic [15:0] load_sigma;
  logic        load_eos;
  logic        read_q;
  logic [63:0] load_words [8];
  logic [63:0] out_queue [$];
  int          in_flight;
  int          model_taken;
  int          model_out;
  int          out_beat;
  int          tones_loaded = 0;
  int          tones_streamed = 0;

  assign in_flight          = model_taken - model_out;
  assign core_busy          = loading || (in_flight != 0);
  assign core_scan_out      = 8'd0;
  assign core_perf_tones     = 32'd11;
  assign core_perf_lane_busy = 32'd22;
  assign core_perf_stall     = 32'd33;
  assign core_perf_cycles    = 32'd44;
  assign core_bist_fail      = 1'b0;
  assign core_bist_fail_map  = 8'd0;

  always @(posedge clk_sw) begin
    if (!rst_sw_n) begin
      loading         <= 1'b0;
      load_beat       <= 0;
      capture_beat    <= 0;
      read_q          <= 1'b0;
      core_ld_rd_en   <= 1'b0;
      core_ld_rd_bank <= 1'b0;
      core_ld_rd_addr <= 8'd0;
      core_ld_take    <= 1'b0;
      core_drain_ack  <= 1'b0;
      core_perf_ack   <= 1'b0;
      core_bist_ack   <= 1'b0;
      core_bist_refused <= 1'b0;
      model_taken     <= 0;
      out_queue.delete();
    end else begin
      core_ld_take  <= 1'b0;
      core_ld_rd_en <= 1'b0;
      read_q        <= core_ld_rd_en;

      // Loader: eight reads, then take
      if (!loading && !core_ld_take && core_run && ld_avail) begin
        loading      <= 1'b1;
        load_beat    <= 0;
        capture_beat <= 0;
        load_bank    <= ld_bank;
        load_tone    <= ld_tone;
        load_sigma   <= ld_sigma;
        load_eos     <= ld_eos;
      end
      if (loading && (load_beat < 8)) begin
        core_ld_rd_en   <= 1'b1;
        core_ld_rd_bank <= load_bank;
        core_ld_rd_addr <= {load_tone, 3'(load_beat)};
        load_beat       <= load_beat + 1;
      end
      if (read_q) begin
        load_words[capture_beat] = ld_rd_data;
        capture_beat <= capture_beat + 1;
        if (capture_beat == 7) begin
          check_tone();
          loading      <= 1'b0;
          core_ld_take <= 1'b1;
          model_taken  <= model_taken + 1;
          out_queue.push_back(load_words[0]);
        end
      end

      // Handshakes
      core_drain_ack <= drain_req && !withhold_drain && !core_busy;
      core_perf_ack  <= perf_req;
      if (bist_req && !core_bist_ack) begin
        core_bist_refused <= core_busy;
      end
      core_bist_ack <= bist_req;
    end
  end

  task automatic check_tone();
    tone_t want;
    tones_loaded++;
    if (expected.size() == 0) begin
      fail("loader got a tone that was never sent");
      return;
    end
    want = expected.pop_front();
    for (int b = 0; b < 8; b++) begin
      if (load_words[b] !== want.words[b]) begin
        fail($sformatf("tone %0d beat %0d: got %h, want %h", tones_loaded, b, load_words[b], want.words[b]));
      end
    end
    if ((load_sigma !== want.sigma) || (load_eos !== want.eos)) begin
      fail($sformatf("tone %0d: sigma %h eos %b, want %h %b", tones_loaded, load_sigma, load_eos, want.sigma, want.eos));
    end
  endtask

  // Output stream: eight beats a tone
  always @(posedge clk_sw) begin
    if (!rst_sw_n) begin
      core_det_valid <= 1'b0;
      core_det_data  <= 96'd0;
      core_det_order <= 8'd0;
      core_det_last  <= 1'b0;
      core_det_eos   <= 1'b0;
      out_beat       <= 0;
      model_out      <= 0;
    end else begin
      if (core_det_valid && det_ready) begin
        core_det_valid <= 1'b0;
        if (core_det_last) begin
          void'(out_queue.pop_front());
          model_out <= model_out + 1;
          tones_streamed++;
        end
      end
      if ((!core_det_valid || det_ready) && !hold_output && (out_queue.size() > 0)) begin
        core_det_valid <= 1'b1;
        core_det_data  <= {32'(out_beat), out_queue[0]};
        core_det_last  <= (out_beat % 8) == 7;
        out_beat       <= out_beat + 1;
      end
    end
  end

  // DETECTOR
  always @(negedge clk) begin
    det_ready = $urandom_range(0, 3) != 0;
  end

  // ISOLATION RULES
  always @(posedge clk) begin
    if (pwr_sleep_ack && (u_dut.u_iso.ctrl_iso_n !== 1'b0 || u_dut.u_iso.det_iso_n !== 1'b0)) begin
      fail("sleep acknowledge high without isolation");
    end
    if (u_dut.iso_q && (det_valid !== 1'b0)) begin
      fail("det_valid not clamped under isolation");
    end
    if (!rst_n && (est_ready !== 1'b0)) begin
      fail("est_ready high during rst_n");
    end
  end

  // First clk_sw edge of a wake-up must come after the acknowledge fell.
  logic asleep = 1'b1;
  always @(posedge clk_sw) begin
    if (asleep && pwr_sleep_ack) begin
      fail("clk_sw running before pwr_sleep_ack fell");
    end
  end

  // SEQUENCE LOG
  int hclk_count = 0;
  always @(posedge hclk) begin
    hclk_count++;
  end

  always @(pwr_sleep_req or pwr_sleep_ack or u_dut.power_on or core_run or u_dut.iso_q or rst_sw_n
           or u_dut.clk_enable_clk or drain_req or core_drain_ack) begin
    if (rst_n) begin
      $display("hclk %0d: req %b ack %b drain %b%b clk_en %b rst_sw_n %b iso_q %b power_on %b core_run %b",
               hclk_count, pwr_sleep_req, pwr_sleep_ack, drain_req, core_drain_ack,
               u_dut.clk_enable_clk, rst_sw_n, u_dut.iso_q, u_dut.power_on, core_run);
    end
  end

  // WAITS
  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_power_on();
    int guard = 0;
    while (u_dut.power_on !== 1'b1) begin
      @(posedge hclk);
      guard++;
      if (guard > 500) begin
        fail("wake-up did not finish");
        break;
      end
    end
    asleep = 1'b0;
  endtask

  task automatic wait_ack(input logic value);
    int guard = 0;
    while (pwr_sleep_ack !== value) begin
      @(posedge hclk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("pwr_sleep_ack never went %b", value));
        break;
      end
    end
  endtask

  task automatic wait_loaded();
    int guard = 0;
    while ((expected.size() != 0) || loading) begin
      @(posedge clk);
      guard++;
      if (guard > 50000) begin
        fail($sformatf("%0d tones never reached the loader", expected.size()));
        break;
      end
    end
  endtask

  task automatic wait_streamed();
    int guard = 0;
    while (in_flight != 0) begin
      @(posedge clk);
      guard++;
      if (guard > 50000) begin
        fail("tones never left the detector port");
        break;
      end
    end
  endtask

  task automatic sleep_and_check(input logic want_drained, input int want_drop);
    pwr_sleep_req = 1'b1;
    wait_ack(1'b1);
    asleep = 1'b1;
    wait_hclk(4);
    ahb_expect(12'h00C, 32'h23, {26'd0, want_drained, 3'd0, 2'b10}, "STATUS after sleep");
    ahb_expect(12'h014, 32'hFFFF, 32'(want_drop), "DROP_COUNT after sleep");
    if (core_run !== 1'b0 || rst_sw_n !== 1'b0) begin
      fail("datapath still running or out of reset while asleep");
    end
  endtask

  task automatic wake();
    pwr_sleep_req = 1'b0;
    wait_ack(1'b0);
    wait_power_on();
  endtask

  // SEQUENCE
  logic [31:0] data;

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    est_valid = 1'b0;
    est_data = 64'd0;
    est_first = 1'b0;
    est_last = 1'b0;
    est_sigma = 16'd0;
    ahb_idle();
    haddr = 12'd0;
    hsize = 3'b010;
    hwdata = 32'd0;
    hready = 1'b1;
    pwr_sleep_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    aon_scan_in = 2'b00;
    wait_hclk(5);

    // Transfer in the first cycle after hresetn
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 12'h010;
    @(posedge hclk);
    #0.1;
    ahb_idle();
    hwdata = 32'h0000_0ABC;
    ahb_expect(12'h010, 32'hFFFF_FFFF, 32'h0000_0ABC, "write in the first cycle after hresetn");

    // Register map
    ahb_expect(12'h000, 32'hFFFF_FFFF, 32'h5351_5244, "ID");
    ahb_expect(12'h004, 32'hFFFF_FFFF, 32'h001C_4804, "CONFIG");
    ahb_expect(12'h008, 32'hFFFF_FFFF, 32'h0000_0001, "CTRL reset value");
    ahb_write(12'h000, 32'hFFFF_FFFF);
    ahb_expect(12'h000, 32'hFFFF_FFFF, 32'h5351_5244, "ID after a write");
    ahb_expect(12'h3FC, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    ahb_expect(12'h020, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL reads 0");
    ahb_write(12'h010, 32'hFFFF_FFFF);
    ahb_expect(12'h010, 32'hFFFF_FFFF, 32'h000F_FFFF, "SLEEP_TIMEOUT width");

    // Read in the first cycle after hresetn, then defaults
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = 12'h010;
    @(posedge hclk);
    #0.1;
    ahb_idle();
    @(posedge hclk);
    if (hrdata !== 32'h0000_1000) begin
      fail($sformatf("read in the first cycle after hresetn: %h", hrdata));
    end

    // Power-up from rst_n
    wait_hclk(2);
    if (pwr_sleep_ack !== 1'b1) begin
      fail("pwr_sleep_ack low in reset");
    end
    rst_n = 1'b1;
    wake();
    ahb_expect(12'h00C, 32'h3, 32'h1, "STATUS powered");

    // Realignment: beats before est_first are dropped
    send_beat(64'hDEAD_0001, 1'b0, 1'b0, 16'h7);
    send_beat(64'hDEAD_0002, 1'b0, 1'b0, 16'h7);
    send_beat(64'hDEAD_0003, 1'b0, 1'b1, 16'h7);
    send_symbol(40);
    send_symbol(5);
    wait_loaded();
    wait_streamed();

    // Sleep with a clean drain, then wake
    sleep_and_check(1'b1, 0);
    ahb_write(12'h020, 32'h2);
    ahb_expect(12'h024, 32'hFF, 32'h80, "switched BIST refused while off");
    wake();

    // Estimator writes while both banks are full and the datapath is held
    ahb_write(12'h008, 32'h0);
    wait_hclk(4);
    fork
      send_symbol(70);
    join_none
    wait_hclk(400);
    ahb_expect(12'h00C, 32'hC, 32'hC, "both input banks full");
    if (est_ready !== 1'b0) begin
      fail("est_ready high with both banks full");
    end
    if (tones_loaded != 45) begin
      fail($sformatf("tones started while CTRL.run is 0: %0d", tones_loaded));
    end
    ahb_write(12'h008, 32'h1);
    wait fork;
    wait_loaded();
    wait_streamed();

    // Timeout with tones held in the datapath
    ahb_write(12'h010, 32'd300);
    hold_output = 1'b1;
    send_symbol(3);
    wait_loaded();
    sleep_and_check(1'b0, 3);
    hold_output = 1'b0;
    ahb_write(12'h014, 32'h1);
    ahb_expect(12'h014, 32'hFFFF, 32'd2, "DROP_COUNT after clearing bit 0");
    ahb_write(12'h014, 32'hFFFF);
    ahb_expect(12'h014, 32'hFFFF, 32'd0, "DROP_COUNT cleared");

    // Sleep request during wake-up is served after the wake-up
    pwr_sleep_req = 1'b0;
    wait_ack(1'b0);
    pwr_sleep_req = 1'b1;
    wait_power_on();
    wait_ack(1'b1);
    asleep = 1'b1;
    ahb_expect(12'h00C, 32'h23, 32'h22, "STATUS after a request during wake-up");
    wake();

    // Input BIST: pass, then a stuck bit in inbuf1
    ahb_write(12'h020, 32'h1);
    wait_bist(0);
    ahb_expect(12'h024, 32'h0003_0007, 32'h0000_0002, "input BIST pass");
    force u_dut.u_inbuf1.u_macro.rd_out[9] = 1'b1;
    ahb_write(12'h020, 32'h1);
    wait_bist(0);
    release u_dut.u_inbuf1.u_macro.rd_out[9];
    ahb_expect(12'h024, 32'h0003_0007, 32'h0002_0006, "input BIST fail in inbuf1");

    // Input BIST requested during traffic waits for empty banks
    fork
      send_symbol(20);
    join_none
    wait_hclk(10);
    ahb_write(12'h020, 32'h1);
    wait fork;
    wait_bist(0);
    ahb_expect(12'h024, 32'h0003_0007, 32'h0000_0002, "input BIST during traffic");
    wait_loaded();
    wait_streamed();

    // Switched BIST start and counter snapshot through the handshakes
    ahb_write(12'h020, 32'h2);
    wait_bist(3);
    ahb_expect(12'h024, 32'hF8, 32'h10, "switched BIST done");
    ahb_write(12'h030, 32'h1);
    wait_hclk(20);
    ahb_expect(12'h034, 32'hFFFF_FFFF, 32'd11, "PERF_TONES");
    ahb_expect(12'h040, 32'hFFFF_FFFF, 32'd44, "PERF_CYCLES");

    // hresetn alone in mid-traffic leaves the stream alone
    fork
      send_symbol(12);
    join_none
    wait_hclk(30);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    wait_hclk(3);
    #0.1;
    hresetn = 1'b1;
    wait fork;
    wait_loaded();
    wait_streamed();
    ahb_expect(12'h00C, 32'h1, 32'h1, "power kept through hresetn");

    // rst_n alone in mid-traffic, then realignment on the next est_first
    fork
      send_symbol(10);
    join_none
    repeat (30) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    disable fork;
    est_valid = 1'b0;
    expected.delete();
    repeat (10) @(posedge clk);
    asleep = 1'b1;
    if (pwr_sleep_ack !== 1'b1) begin
      fail("pwr_sleep_ack low during rst_n");
    end
    ahb_expect(12'h000, 32'hFFFF_FFFF, 32'h5351_5244, "register read during rst_n");
    rst_n = 1'b1;
    send_beat(64'hDEAD_0004, 1'b0, 1'b0, 16'h7);
    send_beat(64'hDEAD_0005, 1'b0, 1'b0, 16'h7);
    wake();
    send_symbol(33);
    wait_loaded();
    wait_streamed();

    if (errors == 0) begin
      $display("PASS aon_top_tb: %0d tones loaded, %0d streamed", tones_loaded, tones_streamed);
    end else begin
      $error("FAIL aon_top_tb: %0d errors", errors);
    end
    $finish;
  end

  task automatic wait_bist(input int busy_bit);
    int guard = 0;
    wait_hclk(4);
    do begin
      ahb_read(12'h024, data);
      guard++;
      if (guard > 2000) begin
        fail("BIST never finished");
        break;
      end
    end while (data[busy_bit]);
  endtask

  initial begin
    #2_000_000;
    $error("FAIL aon_top_tb: time limit");
    $finish;
  end

endmodule
