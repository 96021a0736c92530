`timescale 1ns/1ps

module vercelli_sqrd_tb;

  // SIZES
  localparam int MAX_BEATS = 65536;
  localparam int MAX_TONES = MAX_BEATS / 8;
  localparam int ERROR_PRINTS = 40;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONFIG         = 12'h004;
  localparam logic [11:0] ADDR_CTRL           = 12'h008;
  localparam logic [11:0] ADDR_STATUS         = 12'h00C;
  localparam logic [11:0] ADDR_SLEEP_TIMEOUT  = 12'h010;
  localparam logic [11:0] ADDR_DROP_COUNT     = 12'h014;
  localparam logic [11:0] ADDR_BIST_CTRL      = 12'h020;
  localparam logic [11:0] ADDR_BIST_STATUS    = 12'h024;
  localparam logic [11:0] ADDR_PERF_CTRL      = 12'h030;
  localparam logic [11:0] ADDR_PERF_TONES     = 12'h034;
  localparam logic [11:0] ADDR_PERF_LANE_BUSY = 12'h038;
  localparam logic [11:0] ADDR_PERF_STALL     = 12'h03C;
  localparam logic [11:0] ADDR_PERF_CYCLES    = 12'h040;

  localparam logic [31:0] ID_VALUE              = 32'h5351_5244;
  localparam logic [31:0] SLEEP_TIMEOUT_DEFAULT = 32'h0000_1000;
  localparam int          LANE_CYCLES_PER_TONE  = 182;

  // A start and its status cross between hclk and clk and back
  localparam int BIST_SETTLE = 16;

  // The workload case is sent twice, for a longer steady state
  localparam int WORKLOAD_PASSES = 2;

  // STATUS AND BIST_STATUS BITS
  localparam int STATUS_POWER_ON  = 0;
  localparam int STATUS_SLEEP_ACK = 1;
  localparam int STATUS_BANK0     = 2;
  localparam int STATUS_BANK1     = 3;
  localparam int STATUS_BUSY      = 4;
  localparam int STATUS_DRAINED   = 5;
  localparam int STATUS_TONES_LOST = 6;
  localparam int BIST_AON_BUSY    = 0;
  localparam int BIST_AON_DONE    = 1;
  localparam int BIST_AON_FAIL    = 2;
  localparam int BIST_SW_BUSY     = 3;
  localparam int BIST_SW_DONE     = 4;
  localparam int BIST_SW_FAIL     = 5;
  localparam int BIST_REFUSED     = 6;
  localparam int BIST_REFUSED_OFF = 7;

  // PORTS
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        est_valid = 1'b0;
  logic        est_ready;
  logic [63:0] est_data = '0;
  logic        est_first = 1'b0;
  logic        est_last = 1'b0;
  logic [15:0] est_sigma = '0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        pwr_sleep_req = 1'b0;
  logic        pwr_sleep_ack;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic        det_valid;
  logic        det_ready = 1'b1;
  logic [95:0] det_data;
  logic [7:0]  det_order;
  logic        det_last;
  logic        det_eos;

  // Single slave on the bus, so the bus ready is the slave's own
  assign hready = hreadyout;

  vercelli_sqrd dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .est_first     (est_first),
    .est_last      (est_last),
    .est_sigma     (est_sigma),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .pwr_sleep_req (pwr_sleep_req),
    .pwr_sleep_ack (pwr_sleep_ack),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .det_order     (det_order),
    .det_last      (det_last),
    .det_eos       (det_eos)
  );

  // CLOCKS
  // Checks and monitors sample 4 ps ahead of each rising edge, where every
  // input and output has settled and an asynchronous reset is already seen.
  real         period_ns = 0.889;
  real         clk_high;
  real         clk_low;
  logic        sample_clk = 1'b0;
  logic        sample_hclk = 1'b0;
  int unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $itor($rtoi(period_ns * 500.0)) / 1000.0;
    clk_low  = period_ns - clk_high;
    forever begin
      #(clk_low - 0.004) sample_clk = 1'b1;
      #0.002 sample_clk = 1'b0;
      #0.002 clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #1.246 sample_hclk = 1'b1;
      #0.002 sample_hclk = 1'b0;
      #0.002 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int unsigned hcycle = 0;

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  // ERRORS
  int errors = 0;

  task automatic note_error(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR at %0t ps, clk cycle %0d: %s", $time, cycle, message);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed with %0d errors", errors);
    end
    $finish;
  endtask

  task automatic abort_run(input string message);
    note_error(message);
    report_state();
    finish_run();
  endtask

  // Watchdog for a hung run
  real watchdog_us = 2000.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    abort_run("watchdog: the run did not finish");
  end

  // RANDOM NUMBERS
  // Own generators, so that a seed gives the same run in every simulator
  int unsigned seed = 1;
  int unsigned rng_est;
  int unsigned rng_det;

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function int unsigned est_random();
    rng_est = xorshift(rng_est);
    return rng_est;
  endfunction

  function int unsigned det_random();
    rng_det = xorshift(rng_det);
    return rng_det;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    rng_est = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    rng_det = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    if (rng_est == 0) rng_est = 1;
    if (rng_det == 0) rng_det = 1;
  end

  // VECTORS
  // Input line {2'b0, first, last, sigma[15:0], data[63:0]}
  // Output line {2'b0, eos, last, order[7:0], data[95:0]}
  logic [83:0]  in_mem  [MAX_BEATS];
  logic [107:0] out_mem [MAX_BEATS];
  logic [31:0]  len_mem [2];
  string        case_dir = "tests/cases";
  int           in_beats;
  int           out_beats;
  int           tone_count;
  int           symbol_count;
  int           symbol_first [$];
  int           symbol_tones [$];
  bit           bank_end [MAX_TONES];
  bit           bank_start [MAX_TONES];

  task automatic file_exists(input string path, output bit found);
    int handle;
    handle = $fopen(path, "r");
    found = (handle != 0);
    if (found) begin
      $fclose(handle);
    end
  endtask

  task automatic load_case(input string name);
    string prefix;
    bit    found;
    int    symbol;
    int    position;
    logic [83:0]  beat;
    logic [107:0] word;

    void'($value$plusargs("cases=%s", case_dir));
    prefix = {case_dir, "/", name};

    file_exists({prefix, "_len.hex"}, found);
    if (!found) abort_run({"missing vector file ", prefix, "_len.hex"});
    file_exists({prefix, "_in.hex"}, found);
    if (!found) abort_run({"missing vector file ", prefix, "_in.hex"});
    file_exists({prefix, "_out.hex"}, found);
    if (!found) abort_run({"missing vector file ", prefix, "_out.hex"});

    len_mem[0] = '0;
    len_mem[1] = '0;
    $readmemh({prefix, "_len.hex"}, len_mem);
    in_beats  = int'(len_mem[0]);
    out_beats = int'(len_mem[1]);
    if (in_beats <= 0 || in_beats > MAX_BEATS || in_beats % 8 != 0 || out_beats != in_beats) begin
      abort_run($sformatf("case %s: bad lengths %0d in, %0d out", name, in_beats, out_beats));
    end
    $readmemh({prefix, "_in.hex"}, in_mem, 0, in_beats - 1);
    $readmemh({prefix, "_out.hex"}, out_mem, 0, out_beats - 1);
    tone_count = in_beats / 8;

    // Symbols and output bank ends, from the first and last flags
    symbol_first.delete();
    symbol_tones.delete();
    symbol = -1;
    position = 0;
    for (int tone = 0; tone < tone_count; tone++) begin
      for (int b = 0; b < 8; b++) begin
        beat = in_mem[tone * 8 + b];
        word = out_mem[tone * 8 + b];
        if ($isunknown(beat) || $isunknown(word)) begin
          abort_run($sformatf("case %s: unreadable line at beat %0d", name, tone * 8 + b));
        end
        if (beat[81] && b != 0) abort_run($sformatf("case %s: est_first on beat %0d", name, tone * 8 + b));
        if (beat[80] && b != 7) abort_run($sformatf("case %s: est_last on beat %0d", name, tone * 8 + b));
        if (word[104] != (b == 7)) abort_run($sformatf("case %s: det_last wrong at beat %0d", name, tone * 8 + b));
      end
      if (in_mem[tone * 8][81]) begin
        symbol++;
        symbol_first.push_back(tone);
        symbol_tones.push_back(0);
        position = 0;
      end
      if (symbol < 0) abort_run($sformatf("case %s: no est_first on the first tone", name));
      symbol_tones[symbol] = symbol_tones[symbol] + 1;
      bank_end[tone] = in_mem[tone * 8 + 7][80] || (position % 32 == 31);
      bank_start[tone] = (position % 32 == 0);
      if (out_mem[tone * 8][105] != in_mem[tone * 8 + 7][80]) begin
        abort_run($sformatf("case %s: det_eos of tone %0d does not follow est_last", name, tone));
      end
      position++;
    end
    symbol_count = symbol + 1;
    if (!in_mem[in_beats - 1][80]) abort_run($sformatf("case %s: the last symbol has no est_last", name));
    $display("case %s: %0d tones in %0d symbols", name, tone_count, symbol_count);
  endtask

  // ESTIMATOR DRIVER
  // Presents beats drive_next .. drive_end - 1, drive_passes times from
  // drive_start, and holds each beat until taken.
  int          drive_start = 0;
  int          drive_next = 0;
  int          drive_end = 0;
  int          drive_passes = 1;
  int          drive_gap = 0;         // percent of idle cycles between beats
  bit          sigma_noise = 1'b0;    // est_sigma random except on the first beat of an input bank
  bit          flag_noise = 1'b0;     // est_first random once aligned, est_last random off beat 7
  bit          drive_aligned = 1'b0;  // an est_first beat has been taken since rst_n
  bit          est_fire = 1'b0;
  int          est_taken = 0;
  int          est_taken_asleep = 0;
  int          est_blocked = 0;       // cycles in a row with a beat offered and not taken
  int          expect_tones [$];      // tones taken by the block and not yet seen at the detector

  always @(posedge sample_clk) begin
    est_fire = (est_valid === 1'b1) && (est_ready === 1'b1);
    if (est_valid === 1'b1 && !est_fire) begin
      est_blocked++;
    end else begin
      est_blocked = 0;
    end
    if (est_fire && pwr_sleep_ack === 1'b1) begin
      est_taken_asleep++;
    end
  end

  always @(posedge clk) begin
    bit holding;

    holding = est_valid && !est_fire;
    if (est_fire) begin
      if (in_mem[drive_next][81]) begin
        drive_aligned = 1'b1;
      end
      if (drive_aligned && drive_next % 8 == 7) begin
        expect_tones.push_back(drive_next / 8);
      end
      drive_next++;
      if (drive_next >= drive_end && drive_passes > 1) begin
        drive_passes--;
        drive_next = drive_start;
      end
      est_taken++;
      est_fire = 1'b0;
    end

    if (!holding) begin
      if (drive_next < drive_end && int'(est_random() % 100) >= drive_gap) begin
        est_valid <= 1'b1;
        est_first <= in_mem[drive_next][81];
        est_last  <= in_mem[drive_next][80];
        if (flag_noise && drive_aligned) begin
          est_first <= est_random() % 2 == 1;
        end
        if (flag_noise && drive_next % 8 != 7) begin
          est_last <= est_random() % 2 == 1;
        end
        if (sigma_noise && !(drive_next % 8 == 0 && bank_start[drive_next / 8])) begin
          est_sigma <= 16'(est_random());
        end else begin
          est_sigma <= in_mem[drive_next][79:64];
        end
        est_data  <= in_mem[drive_next][63:0];
      end else begin
        // Idle beats carry noise, flags included
        est_valid <= 1'b0;
        est_first <= est_random() % 2 == 1;
        est_last  <= est_random() % 2 == 1;
        est_sigma <= 16'(est_random());
        est_data  <= {est_random(), est_random()};
      end
    end
  end

  function automatic bit driver_idle();
    return drive_next >= drive_end && est_valid !== 1'b1;
  endfunction

  // DETECTOR SINK
  int          ready_percent = 100;
  int          monitor_beat = 0;
  int          tones_received = 0;
  int unsigned done_cycle [$];
  int          done_tone [$];
  bit          order_seen [256] = '{default: 1'b0};

  always @(posedge clk) begin
    det_ready <= int'(det_random() % 100) < ready_percent;
  end

  function automatic bit is_permutation(input logic [7:0] order);
    logic [3:0] used;
    used = '0;
    for (int i = 0; i < 4; i++) begin
      used[order[2 * i +: 2]] = 1'b1;
    end
    return used == 4'b1111;
  endfunction

  always @(posedge sample_clk) begin
    int           tone;
    logic [105:0] expected;
    logic [105:0] actual;

    if (det_valid === 1'b1 && det_ready === 1'b1) begin
      actual = {det_eos, det_last, det_order, det_data};
      if (expect_tones.size() == 0) begin
        note_error($sformatf("detector beat with no tone outstanding: last %b eos %b order %h data %h",
                             det_last, det_eos, det_order, det_data));
      end else begin
        tone = expect_tones[0];
        expected = out_mem[tone * 8 + monitor_beat][105:0];
        if (actual !== expected) begin
          note_error($sformatf("tone %0d beat %0d: got eos %b last %b order %h data %h, expected eos %b last %b order %h data %h",
                               tone, monitor_beat, det_eos, det_last, det_order, det_data,
                               expected[105], expected[104], expected[103:96], expected[95:0]));
        end
        if (monitor_beat == 7) begin
          if (!is_permutation(det_order)) begin
            note_error($sformatf("tone %0d: det_order %h is not a permutation", tone, det_order));
          end
          order_seen[det_order] = 1'b1;
          void'(expect_tones.pop_front());
          done_cycle.push_back(cycle);
          done_tone.push_back(tone);
          tones_received++;
        end
      end
      monitor_beat = (monitor_beat + 1) % 8;
    end
  end

  // PROTOCOL CHECKS
  bit armed = 1'b0;        // outputs are judged once the first reset has acted
  bit cut_allowed = 1'b0;  // a sleep timeout may end the detector stream
  bit ack_held_low = 1'b0; // the power state must not move

  assert property (@(posedge sample_clk) disable iff (!armed || !rst_n || cut_allowed)
                   det_valid && !det_ready |=> det_valid)
    else note_error("det_valid fell before its beat was taken");

  assert property (@(posedge sample_clk) disable iff (!armed || !rst_n || cut_allowed)
                   det_valid && !det_ready |=> $stable({det_data, det_order, det_last, det_eos}))
    else note_error("detector beat changed while det_ready was low");

  assert property (@(posedge sample_clk) disable iff (!armed || !rst_n || cut_allowed)
                   det_valid && det_ready && !det_last |=> det_valid || !det_ready)
    else note_error("gap inside a tone with det_ready high");

  assert property (@(posedge sample_clk) disable iff (!armed)
                   !rst_n |-> !est_ready)
    else note_error("est_ready high at a clk edge while rst_n is low");

  assert property (@(posedge sample_clk) disable iff (!armed)
                   !rst_n |-> !det_valid)
    else note_error("det_valid high at a clk edge while rst_n is low");

  assert property (@(posedge sample_clk) disable iff (!armed)
                   pwr_sleep_ack |-> !det_valid)
    else note_error("det_valid high while pwr_sleep_ack is high");

  assert property (@(posedge sample_clk) disable iff (!armed)
                   !$isunknown({est_ready, det_valid, det_data, det_order, det_last, det_eos, scan_out}))
    else note_error("unknown value on a clk-side output");

  assert property (@(posedge sample_hclk) disable iff (!armed)
                   !$isunknown({hreadyout, hrdata, hresp, pwr_sleep_ack}))
    else note_error("unknown value on an hclk-side output");

  assert property (@(posedge sample_hclk) disable iff (!armed)
                   hreadyout && !hresp)
    else note_error("hreadyout low or hresp high");

  assert property (@(posedge sample_hclk) disable iff (!armed || !ack_held_low)
                   !pwr_sleep_ack)
    else note_error("pwr_sleep_ack rose although the power state must not change");

  // Inputs change 10 ps after an edge, clear of the design's own updates
  task automatic hclk_edge();
    @(posedge hclk);
    #0.01;
  endtask

  // AHB MASTER
  task automatic ahb_address(input logic write, input logic [11:0] address);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'b010;
  endtask

  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr  = 12'hFFC;
  endtask

  task automatic ahb_wait_ready();
    int waits;
    waits = 0;
    @(posedge sample_hclk);
    while (hreadyout !== 1'b1) begin
      waits++;
      if (waits > 32) abort_run("hreadyout stuck low");
      @(posedge sample_hclk);
    end
  endtask

  // One transfer, with the bus idle during its data phase
  task automatic ahb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    hclk_edge();
    ahb_address(write, address);
    ahb_wait_ready();
    hclk_edge();
    ahb_idle();
    hwdata = write ? wdata : 32'(det_random());
    ahb_wait_ready();
    rdata = hrdata;
  endtask

  // Address phases that are no transfers: IDLE and BUSY with hsel, NONSEQ without
  task automatic ahb_unselected(input logic [11:0] address, input logic [31:0] data);
    hclk_edge();
    ahb_address(1'b1, address);
    htrans = 2'b00;
    hclk_edge();
    hwdata = data;
    ahb_address(1'b1, address);
    htrans = 2'b01;
    hclk_edge();
    ahb_address(1'b1, address);
    hsel = 1'b0;
    hclk_edge();
    ahb_idle();
    hclk_edge();
  endtask

  task automatic ahb_sized_write(input logic [2:0] size, input logic [11:0] address, input logic [31:0] data);
    hclk_edge();
    ahb_address(1'b1, address);
    hsize = size;
    ahb_wait_ready();
    hclk_edge();
    ahb_idle();
    hwdata = data;
    ahb_wait_ready();
    hclk_edge();
    hsize = 3'b010;
  endtask

  // A write with a read pipelined behind it, the read's address phase in the write's data phase
  task automatic ahb_write_read(input logic [11:0] write_address, input logic [31:0] wdata,
                                input logic [11:0] read_address, output logic [31:0] rdata);
    hclk_edge();
    ahb_address(1'b1, write_address);
    ahb_wait_ready();
    hclk_edge();
    hwdata = wdata;
    ahb_address(1'b0, read_address);
    ahb_wait_ready();
    hclk_edge();
    ahb_idle();
    ahb_wait_ready();
    rdata = hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      note_error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                           what, address, data, value, mask));
    end
  endtask

  // A STATUS read also checks that the ack is never high with the datapath powered
  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_SLEEP_ACK] && status[STATUS_POWER_ON]) begin
      note_error($sformatf("STATUS %08h: sleep ack with the datapath powered", status));
    end
  endtask

  // WAITS
  task automatic phase(input string name);
    $display("-- cycle %0d: %s", cycle, name);
  endtask

  task automatic report_state();
    $display("state: driver %0d of %0d, taken %0d, tones outstanding %0d, received %0d, beat %0d, ack %b, est_ready %b, det_valid %b",
             drive_next, drive_end, est_taken, expect_tones.size(), tones_received, monitor_beat,
             pwr_sleep_ack, est_ready, det_valid);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) hclk_edge();
  endtask

  task automatic wait_received(input int count, input int max_cycles, input string what);
    int waited;
    waited = 0;
    while (tones_received < count) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) abort_run($sformatf("%s: %0d tones received of %0d", what, tones_received, count));
    end
  endtask

  // Everything sent has been taken and every tone taken has left
  task automatic wait_drained(input int max_cycles, input string what);
    int waited;
    waited = 0;
    while (!driver_idle() || expect_tones.size() != 0 || monitor_beat != 0) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) abort_run({what, ": stream did not complete"});
    end
  endtask

  task automatic wait_ack(input logic level, input int max_cycles, input string what);
    int waited;
    waited = 0;
    @(posedge sample_hclk);
    while (pwr_sleep_ack !== level) begin
      waited++;
      if (waited > max_cycles) abort_run($sformatf("%s: pwr_sleep_ack not %b after %0d hclk cycles", what, level, max_cycles));
      @(posedge sample_hclk);
    end
  endtask

  task automatic wait_power_on(input string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    read_status(status);
    while (!status[STATUS_POWER_ON]) begin
      reads++;
      if (reads > 500) abort_run({what, ": datapath not powered after wake-up"});
      read_status(status);
    end
  endtask

  // Generous bound for a stream of tones, with any back-pressure
  function automatic int stream_cycles(input int tones);
    return tones * 400 + 20000;
  endfunction

  // Bound for whatever the driver still has to send and the block to return
  function automatic int pending_cycles();
    return stream_cycles(expect_tones.size() + (drive_end - drive_next) / 8
                         + (drive_passes - 1) * (drive_end - drive_start) / 8);
  endfunction

  // TRAFFIC
  task automatic send_passes(input int first, input int stop, input int gap, input int passes);
    @(negedge clk);
    if (!driver_idle()) abort_run("send while the driver is busy");
    drive_gap    = gap;
    drive_start  = first;
    drive_next   = first;
    drive_end    = stop;
    drive_passes = passes;
  endtask

  task automatic send_beats(input int first, input int stop, input int gap);
    send_passes(first, stop, gap, 1);
  endtask

  // The whole case, several times over
  task automatic send_case(input int gap, input int passes);
    send_passes(0, in_beats, gap, passes);
  endtask

  task automatic send_symbols(input int first, input int count, input int gap);
    int last;
    last = first + count - 1;
    if (first < 0 || last >= symbol_count) abort_run("symbol range outside the case");
    send_beats(symbol_first[first] * 8, (symbol_first[last] + symbol_tones[last]) * 8, gap);
  endtask

  task automatic wait_driver(input int max_cycles, input string what);
    int waited;
    waited = 0;
    while (!driver_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > max_cycles) abort_run({what, ": estimator beats not taken"});
    end
  endtask

  // RESETS AND POWER
  int unsigned core_release_cycle;

  task automatic core_reset_assert();
    // Asserted between clock edges, as an asynchronous reset may be
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    drive_aligned = 1'b0;
    expect_tones.delete();
    monitor_beat = 0;

    // The clamps close and est_ready falls without a clock edge
    #0.05;
    if (est_ready !== 1'b0) note_error("est_ready still high 50 ps after rst_n fell");
    if ({det_valid, det_data, det_order, det_last, det_eos} !== '0) begin
      note_error("detector outputs not clamped 50 ps after rst_n fell");
    end
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(12);
    wait_hclk(4);
    armed = 1'b1;

    // AHB first, with the core still in reset
    hclk_edge();
    hresetn = 1'b1;
    wait_hclk(4);
    if (pwr_sleep_ack !== 1'b1) note_error("pwr_sleep_ack low while rst_n holds the sequencer in reset");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0002, "STATUS in rst_n");
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");

    core_reset_release();
    wake_timed("power-up");
  endtask

  // Back-to-back STATUS reads, one an hclk cycle, until pwr_sleep_ack is at
  // level and STATUS power on at on_level. Gives the hclk cycle in which
  // each was first seen there.
  task automatic watch_status(input logic level, input logic on_level, input int max_hclk,
                              input string what, output int unsigned ack_seen,
                              output int unsigned power_seen);
    bit ack_done;
    bit power_done;
    int waited;
    ack_done = 1'b0;
    power_done = 1'b0;
    waited = 0;
    hclk_edge();
    ahb_address(1'b0, ADDR_STATUS);
    @(posedge sample_hclk);
    if (pwr_sleep_ack === level) begin
      ack_done = 1'b1;
      ack_seen = hcycle;
    end
    while (!ack_done || !power_done) begin
      @(posedge sample_hclk);
      if (!ack_done && pwr_sleep_ack === level) begin
        ack_done = 1'b1;
        ack_seen = hcycle;
      end
      if (!power_done && hrdata[STATUS_POWER_ON] === on_level) begin
        power_done = 1'b1;
        power_seen = hcycle;
      end
      if (hrdata[STATUS_SLEEP_ACK] && hrdata[STATUS_POWER_ON]) begin
        note_error($sformatf("%s: STATUS %08h, sleep ack with the datapath powered", what, hrdata));
      end
      waited++;
      if (waited > max_hclk) abort_run($sformatf("%s: pwr_sleep_ack not %b or power on not %b after %0d hclk cycles",
                                                 what, level, on_level, max_hclk));
    end
    hclk_edge();
    ahb_idle();
    @(posedge sample_hclk);
  endtask

  // Sleep entry: after isolation the switched reset and then the clock stop
  // each wait for the echo of the step before, two hclk flops and the
  // register that takes it
  localparam int SLEEP_MIN_HCLK = 3 + 3;

  task automatic sleep_enter(input int max_hclk, input string what);
    logic [31:0] status;
    int unsigned ack_rise;
    int unsigned power_off;
    hclk_edge();
    pwr_sleep_req = 1'b1;
    watch_status(1'b1, 1'b0, max_hclk, what, ack_rise, power_off);
    $display("%s: ack %0d hclk cycles after isolation", what, ack_rise - power_off);
    if (ack_rise < power_off + SLEEP_MIN_HCLK) begin
      note_error($sformatf("%s: ack %0d hclk cycles after isolation, at least %0d expected",
                           what, ack_rise - power_off, SLEEP_MIN_HCLK));
    end
    if (monitor_beat != 0) begin
      note_error($sformatf("%s: sleep ack with the detector inside a tone (beat %0d)", what, monitor_beat));
    end
    read_status(status);
    if (status[STATUS_POWER_ON] || !status[STATUS_SLEEP_ACK] || status[STATUS_BUSY] || !status[STATUS_DRAINED]) begin
      note_error($sformatf("%s: STATUS %08h after a drained sleep", what, status));
    end
  endtask

  // Wake-up: the ack falls first, then the clock start and the reset
  // release, each taken after an echo through two hclk flops and the
  // register that takes it, four hclk cycles before isolation is released,
  // and the isolation echo through two hclk flops into STATUS
  localparam int WAKE_MIN_HCLK = 1 + 3 + 3 + 4 + 2;

  task automatic wake_timed(input string what);
    int unsigned ack_fall;
    int unsigned power_on;
    int unsigned wake_hclk;
    watch_status(1'b0, 1'b1, 2000, what, ack_fall, power_on);
    wake_hclk = power_on - ack_fall;
    $display("%s: power on seen %0d hclk cycles after the ack fell", what, wake_hclk);
    if (wake_hclk < WAKE_MIN_HCLK) begin
      note_error($sformatf("%s: power on %0d hclk cycles after the ack fell, at least %0d expected",
                           what, wake_hclk, WAKE_MIN_HCLK));
    end
  endtask

  task automatic sleep_exit(input string what);
    hclk_edge();
    pwr_sleep_req = 1'b0;
    wake_timed(what);
  endtask

  // CONFIGURATION
  int lanes;
  int tone_cycles;
  int loop_cycles;

  task automatic read_config();
    logic [31:0] data;
    ahb_read(ADDR_CONFIG, data);
    lanes       = int'(data[3:0]);
    tone_cycles = int'(data[15:8]);
    loop_cycles = int'(data[23:16]);
    $display("CONFIG %08h: lanes %0d, TONE_CYCLES %0d, loop cycles %0d", data, lanes, tone_cycles, loop_cycles);
    if (lanes != 4) note_error($sformatf("CONFIG lanes %0d, 4 specified", lanes));
    if (tone_cycles < 48 || tone_cycles > 80) note_error($sformatf("CONFIG TONE_CYCLES %0d outside 48..80", tone_cycles));
    if (loop_cycles != 28) note_error($sformatf("CONFIG loop cycles %0d, 28 specified", loop_cycles));
  endtask

  // PERFORMANCE COUNTERS
  logic [31:0] perf_tones;
  logic [31:0] perf_lane_busy;
  logic [31:0] perf_stall;
  logic [31:0] perf_cycles;

  task automatic perf_snapshot(input string what);
    logic [31:0] previous;
    int          reads;
    ahb_read(ADDR_PERF_CYCLES, previous);
    ahb_write(ADDR_PERF_CTRL, 32'h1);
    reads = 0;
    ahb_read(ADDR_PERF_CYCLES, perf_cycles);
    while (perf_cycles == previous) begin
      reads++;
      if (reads > 100) begin
        note_error({what, ": PERF snapshot never arrived"});
        break;
      end
      ahb_read(ADDR_PERF_CYCLES, perf_cycles);
    end
    wait_hclk(8);
    ahb_read(ADDR_PERF_TONES, perf_tones);
    ahb_read(ADDR_PERF_LANE_BUSY, perf_lane_busy);
    ahb_read(ADDR_PERF_STALL, perf_stall);
    ahb_read(ADDR_PERF_CYCLES, perf_cycles);
    $display("%s: PERF tones %0d, lane busy %0d, stall %0d, cycles %0d",
             what, perf_tones, perf_lane_busy, perf_stall, perf_cycles);

    // The registers hold the snapshot while the counters run on
    wait_hclk(30);
    expect_register(ADDR_PERF_CYCLES, 32'hFFFF_FFFF, perf_cycles, {what, ": PERF_CYCLES held"});
    expect_register(ADDR_PERF_LANE_BUSY, 32'hFFFF_FFFF, perf_lane_busy, {what, ": PERF_LANE_BUSY held"});
  endtask

  task automatic read_perf(output logic [3:0][31:0] values);
    ahb_read(ADDR_PERF_TONES, values[0]);
    ahb_read(ADDR_PERF_LANE_BUSY, values[1]);
    ahb_read(ADDR_PERF_STALL, values[2]);
    ahb_read(ADDR_PERF_CYCLES, values[3]);
  endtask

  function automatic string perf_text(input logic [3:0][31:0] values);
    return $sformatf("tones %0d, lane busy %0d, stall %0d, cycles %0d",
                     values[0], values[1], values[2], values[3]);
  endfunction

  // BIST
  task automatic bist_run(input logic [31:0] start, input int busy_bit, input int done_bit,
                          input int fail_bit, input string what);
    logic [31:0] status;
    int          reads;
    bit          seen_busy;
    ahb_write(ADDR_BIST_CTRL, start);
    wait_hclk(BIST_SETTLE);
    reads = 0;
    seen_busy = 1'b0;
    ahb_read(ADDR_BIST_STATUS, status);
    while (!seen_busy || status[busy_bit] || !status[done_bit]) begin
      if (status[busy_bit]) seen_busy = 1'b1;
      if (!seen_busy && reads > 20) begin
        note_error($sformatf("%s: not started, BIST_STATUS %08h", what, status));
        return;
      end
      reads++;
      if (reads > 30000) abort_run({what, ": BIST did not finish"});
      ahb_read(ADDR_BIST_STATUS, status);
    end
    if (status[fail_bit] || status[25:16] != 0) begin
      note_error($sformatf("%s: BIST failed, BIST_STATUS %08h", what, status));
    end
    if (start[1] && (status[BIST_REFUSED] || status[BIST_REFUSED_OFF])) begin
      note_error($sformatf("%s: refused bit set after a start that ran, BIST_STATUS %08h", what, status));
    end
    $display("%s: BIST_STATUS %08h after %0d reads", what, status, reads);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int          first_end;
    int          last_end;
    int          tone;
    int unsigned start_cycle;
    int unsigned write_cycle;
    real         matrix_cycles;
    int          tones;

    load_case("workload");
    power_up();
    read_config();

    tones = WORKLOAD_PASSES * tone_count;
    start_cycle = cycle;
    send_case(0, WORKLOAD_PASSES);
    wait_drained(pending_cycles(), "workload");

    // Steady state: from the end of the first output bank after a few
    // tones to the end of the last, whole banks apart
    first_end = -1;
    last_end = -1;
    for (int i = 0; i < done_tone.size(); i++) begin
      tone = done_tone[i];
      if (bank_end[tone]) begin
        if (first_end < 0 && i >= 4) first_end = i;
        last_end = i;
      end
    end
    if (first_end < 0 || last_end - first_end < 64) begin
      abort_run($sformatf("workload: too few tones for a steady-state window (%0d to %0d)", first_end, last_end));
    end
    matrix_cycles = $itor(done_cycle[last_end] - done_cycle[first_end]) / $itor(last_end - first_end);
    $display("workload: %0d tones in steady state between tones %0d and %0d", last_end - first_end, first_end, last_end);
    if (matrix_cycles > 1.01 * $itor(tone_cycles) || matrix_cycles < 0.99 * $itor(tone_cycles)) begin
      note_error($sformatf("%0.2f cycles a tone at the detector, TONE_CYCLES %0d", matrix_cycles, tone_cycles));
    end

    write_cycle = cycle;
    perf_snapshot("workload");
    if (perf_tones != tones) begin
      note_error($sformatf("PERF_TONES %0d, %0d tones started", perf_tones, tones));
    end
    if (perf_lane_busy != LANE_CYCLES_PER_TONE * tones) begin
      note_error($sformatf("PERF_LANE_BUSY %0d, expected %0d lane cycles for %0d tones",
                           perf_lane_busy, LANE_CYCLES_PER_TONE * tones, tones));
    end
    if (perf_cycles < write_cycle - start_cycle || perf_cycles > cycle - core_release_cycle) begin
      note_error($sformatf("PERF_CYCLES %0d outside %0d..%0d", perf_cycles,
                           write_cycle - start_cycle, cycle - core_release_cycle));
    end
    if (perf_stall != 0) note_error($sformatf("PERF_STALL %0d with the detector always ready", perf_stall));

    // The counters run on
    begin
      logic [31:0] first_cycles;
      first_cycles = perf_cycles;
      perf_snapshot("workload again");
      if (perf_cycles <= first_cycles) note_error("PERF_CYCLES did not advance between snapshots");
      if (perf_tones != tones) note_error("PERF_TONES changed without traffic");
    end

    // The registers keep one snapshot through traffic until the next write
    begin
      logic [31:0] held_tones;
      logic [31:0] held_lane_busy;
      logic [31:0] held_cycles;
      int          extra;

      held_tones = perf_tones;
      held_lane_busy = perf_lane_busy;
      held_cycles = perf_cycles;
      extra = symbol_tones[0];
      send_symbols(0, 1, 0);
      for (int i = 0; i < 2; i++) begin
        wait_clk(300);
        expect_register(ADDR_PERF_TONES, 32'hFFFF_FFFF, held_tones, "PERF_TONES held through traffic");
        expect_register(ADDR_PERF_LANE_BUSY, 32'hFFFF_FFFF, held_lane_busy, "PERF_LANE_BUSY held through traffic");
        expect_register(ADDR_PERF_CYCLES, 32'hFFFF_FFFF, held_cycles, "PERF_CYCLES held through traffic");
      end
      wait_drained(pending_cycles(), "workload tail");
      expect_register(ADDR_PERF_TONES, 32'hFFFF_FFFF, held_tones, "PERF_TONES held after traffic");
      perf_snapshot("workload tail");
      if (perf_tones != tones + extra) begin
        note_error($sformatf("PERF_TONES %0d after the tail, %0d tones started", perf_tones, tones + extra));
      end
      if (perf_lane_busy != LANE_CYCLES_PER_TONE * (tones + extra)) begin
        note_error($sformatf("PERF_LANE_BUSY %0d after the tail, expected %0d", perf_lane_busy,
                             LANE_CYCLES_PER_TONE * (tones + extra)));
      end
      if (perf_cycles <= held_cycles) note_error("PERF_CYCLES did not advance over the tail");
    end

    $display("lane busy %0d (%0.1f a tone), stall %0d", perf_lane_busy,
             $itor(perf_lane_busy) / $itor(tones), perf_stall);
    $display("FIGURE matrix_cycles %0.1f", matrix_cycles);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // RUN: STREAMED CASES
  task automatic run_stream(input string name);
    load_case(name);
    power_up();
    send_case(0, 1);
    wait_drained(pending_cycles(), name);
  endtask

  // The monitor looks up expected words by tone number in the loaded case, so the rounding
  // case is loaded only after every degenerate tone has left the detector
  task automatic run_degenerate();
    phase("Case degenerate");
    run_stream("degenerate");

    phase("Case rounding at sigma 0, behind the degenerate stream");
    load_case("rounding");
    send_case(0, 1);
    wait_drained(pending_cycles(), "rounding");
  endtask

  // RUN: SYMBOLS
  // One symbol at a time with the estimator idle behind it: the end of a
  // symbol must bring out its last tones without a next symbol.
  task automatic run_symbols();
    load_case("symbols");
    power_up();
    for (int s = 0; s < symbol_count; s++) begin
      send_symbols(s, 1, 0);
      wait_drained(pending_cycles(), $sformatf("symbol %0d alone", s));
    end
    // Sigma is taken from the first beat of each input bank alone, est_first
    // only for alignment after rst_n, and est_last only on beat 7
    sigma_noise = 1'b1;
    flag_noise = 1'b1;
    send_case(0, 1);
    wait_drained(pending_cycles(), "symbols back to back");
    sigma_noise = 1'b0;
    flag_noise = 1'b0;
  endtask

  // RUN: PIVOTS
  task automatic run_pivots();
    int orders;
    run_stream("pivots");
    orders = 0;
    for (int i = 0; i < 256; i++) begin
      if (order_seen[i] && is_permutation(8'(i))) orders++;
    end
    $display("pivots: %0d layer orders seen", orders);
    if (orders != 24) note_error($sformatf("pivots: %0d of the 24 layer orders seen", orders));
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    bit blocked;
    int started;
    int waited;

    load_case("mixed");
    power_up();

    phase("Random ready, then a long stop that fills every bank");
    ready_percent = 50;
    send_case(30, 4);
    wait_received(3, stream_cycles(3), "backpressure start");
    ready_percent = 0;
    wait_clk(8000);
    blocked = est_blocked > 1000;
    $display("backpressure: estimator blocked %0d cycles at the end of the stop", est_blocked);
    ready_percent = 20;
    wait_clk(3000);
    ready_percent = 70;
    wait_drained(pending_cycles(), "backpressure first pass");

    phase("Run enable off and on while tones flow");
    ready_percent = 90;
    send_case(0, 2);
    wait_received(tones_received + 5, stream_cycles(5), "backpressure second pass");
    ahb_write(ADDR_CTRL, 32'h0);
    wait_clk(1000);

    // No tone starts with run enable off, and every started tone leaves,
    // the partly filled output bank included
    perf_snapshot("run enable off");
    started = perf_tones;
    waited = 0;
    while (tones_received != started) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        note_error($sformatf("run enable off: %0d tones started, %0d left the detector", started, tones_received));
        break;
      end
    end
    wait_clk(500);
    perf_snapshot("run enable still off");
    if (perf_tones != started) note_error("tones started with run enable off");
    ahb_write(ADDR_CTRL, 32'h1);
    wait_drained(pending_cycles(), "backpressure second pass");

    perf_snapshot("backpressure");
    if (perf_tones != 6 * tone_count) begin
      note_error($sformatf("PERF_TONES %0d, %0d tones started", perf_tones, 6 * tone_count));
    end
    if (blocked && perf_stall == 0) note_error("PERF_STALL 0 although the output banks were full");
  endtask

  // AHB WRITES AROUND THE RST_N RELEASE
  // rst_n is held low for ten hclk edges and released between two hclk edges. Edge 0 is the
  // last hclk edge before the release and edge 1 the first after it. Each write is placed by
  // the edge that ends its address phase, so its data phase ends one edge later.
  localparam int RST_LOW_HCLK     = 10;      // hclk edges with rst_n low
  localparam int WRITE_IN_RESET   = -5;      // address phase edge of the write within rst_n
  localparam int BIST_POLL_CYCLES = 20000;

  // rst_n clears the PERF registers, and the core answers a pending snapshot with counters
  // fresh from its reset, so a served request reads the same as a lost one. A second write
  // this many hclk cycles after the ack falls lands after the switched reset release and
  // before isolation opens. A pending request must make the register slave ignore it, while
  // after a lost one it is taken and returns counters that have already run.
  localparam int PERF_PROBE_HCLK   = 9;
  localparam int PERF_FRESH_CYCLES = 2;    // most PERF_CYCLES of a snapshot answered at the release

  // Last fall of the ack
  int unsigned ack_fall_hcycle = 0;
  logic        ack_sampled = 1'b1;

  always @(posedge sample_hclk) begin
    if (ack_sampled === 1'b1 && pwr_sleep_ack === 1'b0) begin
      ack_fall_hcycle = hcycle;
    end
    ack_sampled = pwr_sleep_ack;
  end

  function automatic string edge_text(input int address_edge);
    if (address_edge == WRITE_IN_RESET) return "written within rst_n";
    return $sformatf("address phase ending at edge %0d", address_edge);
  endfunction

  task automatic rst_pulse_write(input int address_edge, input logic [11:0] address,
                                 input logic [31:0] data);
    int last_edge;
    last_edge = (address_edge + 1 > 0) ? address_edge + 1 : 0;
    core_reset_assert();
    for (int e = 1 - RST_LOW_HCLK; e <= last_edge; e++) begin
      hclk_edge();
      if (e == address_edge - 1) begin
        ahb_address(1'b1, address);
      end
      if (e == address_edge) begin
        ahb_idle();
        hwdata = data;
      end
      if (e == 0) begin
        core_reset_release();
      end
    end
  endtask

  task automatic bist_poll_done(input int max_cycles, input string what, output logic [31:0] bist);
    int unsigned start_cycle;
    start_cycle = cycle;
    ahb_read(ADDR_BIST_STATUS, bist);
    while (bist[BIST_AON_BUSY] || !bist[BIST_AON_DONE]) begin
      if (cycle - start_cycle > max_cycles) begin
        note_error($sformatf("%s: input BIST not done %0d clk cycles after the wake-up, BIST_STATUS %08h",
                             what, max_cycles, bist));
        return;
      end
      ahb_read(ADDR_BIST_STATUS, bist);
    end
    $display("%s: BIST_STATUS %08h %0d clk cycles after the wake-up", what, bist, cycle - start_cycle);
  endtask

  task automatic bist_at_release(input int address_edge);
    string       what;
    logic [31:0] bist;
    what = {"BIST_CTRL 3 ", edge_text(address_edge)};
    phase(what);
    rst_pulse_write(address_edge, ADDR_BIST_CTRL, 32'h3);
    wait_ack(1'b0, 400, what);
    wait_power_on(what);
    bist_poll_done(BIST_POLL_CYCLES, what, bist);
    if (bist !== 32'h0000_0082) begin
      note_error($sformatf("%s: BIST_STATUS %08h, expected 00000082 (input test done, switched start refused while isolated)",
                           what, bist));
    end
  endtask

  task automatic perf_at_release(input int address_edge);
    string            what;
    logic [3:0][31:0] values;
    logic [31:0]      status;
    int               wait_hclk_count;
    what = {"PERF_CTRL 1 ", edge_text(address_edge)};
    phase(what);
    rst_pulse_write(address_edge, ADDR_PERF_CTRL, 32'h1);
    wait_ack(1'b0, 400, what);
    hclk_edge();
    wait_hclk_count = int'(ack_fall_hcycle) + PERF_PROBE_HCLK - 3 - int'(hcycle);
    if (wait_hclk_count < 0) abort_run($sformatf("%s: too late for the second write", what));
    wait_hclk(wait_hclk_count);
    ahb_write(ADDR_PERF_CTRL, 32'h1);
    $display("%s: ack fell at hclk %0d, second write's data phase ended at hclk %0d",
             what, ack_fall_hcycle, hcycle + 1);
    read_status(status);
    if (status[STATUS_POWER_ON]) note_error($sformatf("%s: the second write came after isolation opened", what));
    wait_power_on(what);
    wait_hclk(20);
    read_perf(values);
    $display("%s: PERF %s after the wake-up", what, perf_text(values));
    if (values[2:0] != '0 || values[3] > PERF_FRESH_CYCLES) begin
      note_error($sformatf("%s: PERF %s after the wake-up, the snapshot answered at the switched reset release expected",
                           what, perf_text(values)));
    end
    perf_snapshot({what, ", snapshot after the wake-up"});
  endtask

  task automatic release_writes();
    for (int address_edge = 0; address_edge <= 4; address_edge++) begin
      bist_at_release(address_edge);
    end
    bist_at_release(WRITE_IN_RESET);
    for (int address_edge = 0; address_edge <= 2; address_edge++) begin
      perf_at_release(address_edge);
    end
    perf_at_release(WRITE_IN_RESET);

    phase("A stream after the last release");
    send_symbols(0, symbol_count, 0);
    wait_drained(pending_cycles(), "after the last release");
  endtask

  // RUN: RST_N ALONE
  task automatic run_rst_core();
    int          resume;
    int          waited;

    load_case("mixed");
    power_up();
    ahb_write(ADDR_SLEEP_TIMEOUT, 32'h0000_2345);

    phase("Slow estimator, so that tones are in flight everywhere at the reset");
    send_case(90, 4);
    wait_received(3, stream_cycles(3), "rst_n traffic");

    // Results of rst_n's domain, which the reset must clear
    perf_snapshot("before rst_n");
    if (perf_tones == 0) note_error("PERF_TONES 0 with tones started");
    ahb_write(ADDR_BIST_CTRL, 32'h2);
    wait_hclk(BIST_SETTLE);
    expect_register(ADDR_BIST_STATUS, 32'h0000_0040, 32'h0000_0040, "switched BIST refused during traffic");
    waited = 0;
    while (drive_next % 8 != 4 || est_valid !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) abort_run("rst_n: no mid-tone point found");
    end
    core_reset_assert();
    $display("rst_n asserted with beat %0d offered, %0d tones received", drive_next, tones_received);
    wait_clk(6);
    wait_hclk(4);
    if (pwr_sleep_ack !== 1'b1) note_error("pwr_sleep_ack low during rst_n");
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during rst_n");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0002, "STATUS during rst_n");
    expect_register(ADDR_SLEEP_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_2345, "SLEEP_TIMEOUT kept in rst_n");
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL kept in rst_n");
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT in rst_n, lost tones are not counted");
    expect_register(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS cleared by rst_n");
    expect_register(ADDR_PERF_TONES, 32'hFFFF_FFFF, 32'h0, "PERF_TONES cleared by rst_n");
    expect_register(ADDR_PERF_LANE_BUSY, 32'hFFFF_FFFF, 32'h0, "PERF_LANE_BUSY cleared by rst_n");
    expect_register(ADDR_PERF_STALL, 32'hFFFF_FFFF, 32'h0, "PERF_STALL cleared by rst_n");
    expect_register(ADDR_PERF_CYCLES, 32'hFFFF_FFFF, 32'h0, "PERF_CYCLES cleared by rst_n");
    wait_clk(20);

    // The block must drop the beats up to the next est_first
    phase("The estimator goes on from mid-tone");
    core_reset_release();
    resume = drive_next;
    while (resume < drive_end && !in_mem[resume][81]) resume++;
    if (resume >= drive_end && drive_passes > 1) resume = drive_start;
    $display("rst_n released: estimator at beat %0d, next symbol at beat %0d", drive_next, resume);
    if (resume >= drive_end) note_error("rst_n: nothing left to send after the reset point");
    wait_drained(pending_cycles(), "rst_n after release");
    if (tones_received == 0) note_error("rst_n: nothing decoded");
    expect_register(ADDR_SLEEP_TIMEOUT, 32'h000F_FFFF, 32'h0000_2345, "SLEEP_TIMEOUT after rst_n");

    phase("Reset while idle, with a beat offered from the first cycle after the release");
    core_reset_assert();
    wait_clk(20);
    send_case(0, 2);
    core_reset_release();
    @(posedge sample_clk);
    if (est_ready !== 1'b0) note_error("est_ready high in the first cycle after the rst_n release");
    waited = 0;
    while (est_ready !== 1'b1) begin
      @(posedge sample_clk);
      waited++;
      if (waited > 64) begin
        note_error("est_ready still low 64 cycles after the rst_n release");
        break;
      end
    end
    $display("rst_n: est_ready rose %0d cycles after the release", waited + 1);
    wait_drained(pending_cycles(), "beat offered at the rst_n release");

    // Idle from here, with a pulse of its own for each write
    release_writes();
  endtask

  // RUN: HRESETN ALONE
  task automatic hreset_pulse();
    hclk_edge();
    hresetn = 1'b0;
    ahb_idle();
    wait_hclk(6);
  endtask

  task automatic run_rst_ahb();
    logic [31:0] data;
    logic [31:0] bist_kept;
    int          previous;

    load_case("workload");
    power_up();
    ack_held_low = 1'b1;

    // Reset values, unmapped and read-only addresses
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL reset");
    expect_register(ADDR_SLEEP_TIMEOUT, 32'hFFFF_FFFF, SLEEP_TIMEOUT_DEFAULT, "SLEEP_TIMEOUT reset");
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT reset");
    expect_register(ADDR_BIST_CTRL, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL reads 0");
    expect_register(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS reset");
    expect_register(ADDR_PERF_CTRL, 32'hFFFF_FFFF, 32'h0, "PERF_CTRL reads 0");
    expect_register(ADDR_PERF_TONES, 32'hFFFF_FFFF, 32'h0, "PERF_TONES reset");
    expect_register(ADDR_PERF_LANE_BUSY, 32'hFFFF_FFFF, 32'h0, "PERF_LANE_BUSY reset");
    expect_register(ADDR_PERF_STALL, 32'hFFFF_FFFF, 32'h0, "PERF_STALL reset");
    expect_register(ADDR_PERF_CYCLES, 32'hFFFF_FFFF, 32'h0, "PERF_CYCLES reset");
    ahb_read(ADDR_CONFIG, data);
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    ahb_write(ADDR_CONFIG, ~data);
    ahb_write(12'h018, 32'hFFFF_FFFF);
    ahb_write(12'h7FC, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, data, "CONFIG after a write");
    expect_register(12'h018, 32'hFFFF_FFFF, 32'h0, "unmapped 0x018");
    expect_register(12'h028, 32'hFFFF_FFFF, 32'h0, "unmapped 0x028");
    expect_register(12'h044, 32'hFFFF_FFFF, 32'h0, "unmapped 0x044");
    expect_register(12'h7FC, 32'hFFFF_FFFF, 32'h0, "unmapped 0x7FC");
    expect_register(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFFC");
    ahb_write(ADDR_SLEEP_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(ADDR_SLEEP_TIMEOUT, 32'hFFFF_FFFF, 32'h000F_FFFF, "SLEEP_TIMEOUT unused bits");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL unused bits");
    ahb_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after clearing");
    ahb_write(ADDR_SLEEP_TIMEOUT, 32'h0000_ABCD);
    expect_register(ADDR_SLEEP_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_ABCD, "SLEEP_TIMEOUT write");

    // Every transfer reads or writes a whole word, whatever hsize and haddr[1:0]
    ahb_sized_write(3'b000, ADDR_SLEEP_TIMEOUT + 12'h3, 32'h0001_2345);
    expect_register(ADDR_SLEEP_TIMEOUT, 32'hFFFF_FFFF, 32'h0001_2345, "SLEEP_TIMEOUT written with a byte transfer");
    ahb_sized_write(3'b001, ADDR_SLEEP_TIMEOUT + 12'h2, 32'h0006_789A);
    expect_register(ADDR_SLEEP_TIMEOUT + 12'h1, 32'hFFFF_FFFF, 32'h0006_789A, "SLEEP_TIMEOUT written with a halfword transfer");

    // Only hsel with htrans[1] makes a transfer
    ahb_unselected(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after writes that are no transfers");

    ready_percent = 75;
    send_case(0, 1);

    // Run enable is off, which the reset must turn on; a refused BIST start
    // and a snapshot are results of rst_n's domain, which the reset keeps
    phase("First pulse: a read in the first cycle after the release");
    wait_received(10, stream_cycles(10), "hresetn first pulse");
    perf_snapshot("before hresetn");
    ahb_write(ADDR_BIST_CTRL, 32'h2);
    wait_hclk(BIST_SETTLE);
    ahb_read(ADDR_BIST_STATUS, bist_kept);
    if (!bist_kept[BIST_REFUSED]) note_error($sformatf("switched BIST during traffic: BIST_STATUS %08h", bist_kept));
    ahb_write(ADDR_CTRL, 32'h0);
    wait_clk(600);
    previous = tones_received;
    hreset_pulse();
    hclk_edge();
    hresetn = 1'b1;
    ahb_address(1'b0, ADDR_SLEEP_TIMEOUT);
    @(posedge sample_hclk);
    if (hreadyout !== 1'b1) note_error("hreadyout low in the first cycle after hresetn");
    hclk_edge();
    ahb_idle();
    @(posedge sample_hclk);
    if (hrdata !== SLEEP_TIMEOUT_DEFAULT) begin
      note_error($sformatf("read in the first cycle after hresetn: SLEEP_TIMEOUT %08h", hrdata));
    end
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after hresetn");
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after hresetn");
    expect_register(ADDR_BIST_STATUS, 32'hFFFF_FFFF, bist_kept, "BIST_STATUS kept through hresetn");
    expect_register(ADDR_PERF_TONES, 32'hFFFF_FFFF, perf_tones, "PERF_TONES kept through hresetn");
    expect_register(ADDR_PERF_CYCLES, 32'hFFFF_FFFF, perf_cycles, "PERF_CYCLES kept through hresetn");
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after hresetn");

    phase("Second pulse: a write in the first cycle and a read of it pipelined behind");
    wait_received(30, stream_cycles(30), "hresetn second pulse");
    hreset_pulse();
    hclk_edge();
    hresetn = 1'b1;
    ahb_address(1'b1, ADDR_SLEEP_TIMEOUT);
    @(posedge sample_hclk);
    if (hreadyout !== 1'b1) note_error("hreadyout low in the first cycle after hresetn");
    hclk_edge();
    hwdata = 32'h0000_0777;
    ahb_address(1'b0, ADDR_SLEEP_TIMEOUT);
    @(posedge sample_hclk);
    if (hreadyout !== 1'b1) note_error("hreadyout low in the write data phase after hresetn");
    hclk_edge();
    ahb_idle();
    @(posedge sample_hclk);
    if (hrdata !== 32'h0000_0777) begin
      note_error($sformatf("read right behind the write in the first cycle after hresetn: SLEEP_TIMEOUT %08h", hrdata));
    end
    expect_register(ADDR_SLEEP_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_0777, "write in the first cycle after hresetn");

    phase("Third pulse in the middle of a counter snapshot");
    wait_received(50, stream_cycles(50), "hresetn third pulse");
    ahb_write(ADDR_PERF_CTRL, 32'h1);
    hreset_pulse();
    hclk_edge();
    hresetn = 1'b1;

    wait_drained(pending_cycles(), "hresetn");
    if (tones_received == previous) note_error("no tones after hresetn");
    wait_power_on("hresetn");
    perf_snapshot("after hresetn");
    if (perf_tones != tone_count) begin
      note_error($sformatf("PERF_TONES %0d after hresetn, %0d tones started", perf_tones, tone_count));
    end
    ack_held_low = 1'b0;
  endtask

  // PERF SNAPSHOT MET BY A SLEEP
  // With SLEEP_TIMEOUT 0 a request right behind a PERF_CTRL write isolates while the snapshot
  // handshake is in flight. A snapshot not taken by then waits for the wake-up: the registers
  // must never take the clamped counters.
  localparam int PERF_CUT_GAPS    = 6;
  // The core answers a pending snapshot at its reset release, before the clamps open, with
  // PERF_CYCLES counted from that release
  localparam int PERF_WAKE_HCLK   = 4 + 3 + 3;

  task automatic perf_cut_by_sleep(input int gap);
    string              what;
    logic [3:0][31:0]   earlier;
    logic [3:0][31:0]   asleep;
    logic [3:0][31:0]   awake;
    logic [31:0]        status;
    logic [31:0]        drops_before;
    logic [31:0]        drops;
    int                 outstanding;
    int                 reads;
    bit                 pending;
    int                 perf_wake_cycles;

    perf_wake_cycles = $rtoi(PERF_WAKE_HCLK * 2.5 / period_ns);
    what = $sformatf("sleep request %0d hclk cycles after the PERF_CTRL data phase", gap);
    ahb_read(ADDR_DROP_COUNT, drops_before);
    send_case(0, 2);
    wait_received(tones_received + 1, stream_cycles(1), what);
    perf_snapshot({what, ", snapshot before"});
    earlier = {perf_cycles, perf_stall, perf_lane_busy, perf_tones};
    ahb_write(ADDR_SLEEP_TIMEOUT, 32'h0);
    read_status(status);
    if (!status[STATUS_BUSY]) note_error($sformatf("%s: STATUS %08h, no tone in flight", what, status));
    if (status[STATUS_TONES_LOST] !== (drops_before != 0)) begin
      note_error($sformatf("%s: STATUS %08h with DROP_COUNT %0d", what, status, drops_before));
    end

    // The request is raised with the write's data phase, so the sequencer's input register
    // takes it at the edge that ends the data phase, or gap hclk cycles later
    cut_allowed = 1'b1;
    ahb_write(ADDR_PERF_CTRL, 32'h1);
    repeat (gap) hclk_edge();
    pwr_sleep_req = 1'b1;
    wait_ack(1'b1, 40, what);
    read_perf(asleep);
    pending = (asleep == earlier);
    $display("%s: PERF %s while asleep, snapshot %0s", what, perf_text(asleep), pending ? "pending" : "taken");
    if (gap == 0 && !pending) begin
      note_error($sformatf("%s: PERF %s while asleep, the snapshot before read %s",
                           what, perf_text(asleep), perf_text(earlier)));
    end
    if (!pending && !(asleep[3] > earlier[3] && asleep[0] >= earlier[0] &&
                      asleep[1] >= earlier[1] && asleep[2] >= earlier[2])) begin
      note_error($sformatf("%s: PERF %s while asleep is no later snapshot than %s",
                           what, perf_text(asleep), perf_text(earlier)));
    end

    // Tones cut by the timeout
    outstanding = expect_tones.size();
    ahb_read(ADDR_DROP_COUNT, drops);
    drops = drops - drops_before;
    if (drops == 0 || int'(drops) > outstanding) begin
      note_error($sformatf("%s: %0d tones discarded with %0d outstanding", what, drops, outstanding));
    end
    for (int i = 0; i < int'(drops) && expect_tones.size() > 0; i++) begin
      void'(expect_tones.pop_front());
    end
    monitor_beat = 0;
    ahb_write(ADDR_SLEEP_TIMEOUT, SLEEP_TIMEOUT_DEFAULT);
    wait_clk(4);
    cut_allowed = 1'b0;
    sleep_exit(what);

    // A pending snapshot is answered by the core fresh from its reset, before the clamps open
    read_perf(awake);
    reads = 0;
    while (pending && awake[3] == earlier[3] && reads < 100) begin
      ahb_read(ADDR_PERF_CYCLES, awake[3]);
      reads++;
    end
    if (pending) begin
      read_perf(awake);
      $display("%s: PERF %s after wake-up", what, perf_text(awake));
      if (awake[2:0] != '0 || awake[3] > perf_wake_cycles) begin
        note_error($sformatf("%s: PERF %s after wake-up, the snapshot of a core fresh from reset expected",
                             what, perf_text(awake)));
      end
    end else if (awake != asleep) begin
      note_error($sformatf("%s: PERF %s after wake-up, %s expected", what, perf_text(awake), perf_text(asleep)));
    end

    // The handshake is free again
    perf_snapshot({what, ", snapshot after wake-up"});
    wait_drained(pending_cycles(), what);
  endtask

  // RUN: SLEEP AND WAKE
  task automatic run_sleep();
    logic [31:0] status;
    logic [31:0] drops;
    int          base;
    int          outstanding;
    int          waited;
    int          last_symbol;

    load_case("mixed");
    power_up();
    last_symbol = symbol_count - 1;

    phase("Between symbols, with the estimator writing while asleep");
    send_symbols(0, 1, 0);
    wait_drained(pending_cycles(), "before the first sleep");
    perf_snapshot("before sleep");
    sleep_enter(20000, "sleep between symbols");
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after a drained sleep");
    ahb_write(ADDR_PERF_CTRL, 32'h1);
    wait_hclk(50);
    expect_register(ADDR_PERF_TONES, 32'hFFFF_FFFF, perf_tones, "PERF_TONES after a snapshot while isolated");
    expect_register(ADDR_PERF_CYCLES, 32'hFFFF_FFFF, perf_cycles, "PERF_CYCLES after a snapshot while isolated");
    est_taken_asleep = 0;
    send_symbols(last_symbol, 1, 0);
    wait_clk(600);
    if (est_taken_asleep == 0) note_error("no estimator beat taken while asleep");
    if (tones_received != symbol_tones[0]) note_error("tones left the detector while asleep");
    sleep_exit("wake between symbols");

    phase("A second sleep right after the wake-up, with tones in the input banks");
    sleep_enter(20000, "sleep right after a wake-up");
    sleep_exit("second wake in a row");
    wait_drained(pending_cycles(), "after the first wake");

    phase("Inside banks, twice, with random ready");
    ready_percent = 60;
    send_case(0, 4);
    base = tones_received;
    wait_received(base + 5, stream_cycles(5), "second sleep");
    sleep_enter(20000, "sleep inside a bank");
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after a drained sleep");
    wait_clk(300);
    sleep_exit("wake inside a bank");
    wait_received(base + 21, stream_cycles(16), "third sleep");
    wait_clk(37);
    sleep_enter(20000, "second sleep inside a bank");
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after a drained sleep");
    wait_hclk(50);
    sleep_exit("second wake inside a bank");

    phase("A request withdrawn before the ack");
    wait_received(base + 30, stream_cycles(9), "withdrawn request");
    hclk_edge();
    pwr_sleep_req = 1'b1;
    hclk_edge();
    pwr_sleep_req = 1'b0;
    wait_ack(1'b1, 20000, "withdrawn request");
    read_status(status);
    if (!status[STATUS_DRAINED]) note_error($sformatf("STATUS %08h after a drained sleep entry", status));
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after a withdrawn request");
    wait_ack(1'b0, 400, "wake after a withdrawn request");
    wait_power_on("withdrawn request");
    wait_drained(pending_cycles(), "sleeps inside banks");
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after drained sleeps");

    phase("Sleep request during the wake-up that follows rst_n");
    core_reset_assert();
    wait_clk(10);
    wait_hclk(4);
    if (pwr_sleep_ack !== 1'b1) note_error("pwr_sleep_ack low during rst_n");
    send_symbols(0, 1, 0);
    core_reset_release();
    wait_ack(1'b0, 400, "wake-up after rst_n");
    hclk_edge();
    pwr_sleep_req = 1'b1;
    waited = 0;
    while (pwr_sleep_ack !== 1'b1) begin
      read_status(status);
      waited++;
      if (waited > 10000) abort_run("request during wake-up: no sleep ack");
    end
    read_status(status);
    if (!status[STATUS_DRAINED]) note_error($sformatf("STATUS %08h after the sleep that followed wake-up", status));
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after a request during wake-up");
    sleep_exit("wake after a request during wake-up");
    wait_drained(pending_cycles(), "request during wake-up");

    phase("rst_n while asleep with the request held: it stays asleep");
    sleep_enter(20000, "sleep before rst_n");
    core_reset_assert();
    wait_clk(20);
    core_reset_release();
    for (int i = 0; i < 300; i++) begin
      @(posedge sample_hclk);
      if (pwr_sleep_ack !== 1'b1) begin
        note_error("pwr_sleep_ack fell after rst_n with pwr_sleep_req high");
        break;
      end
    end
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0002, "STATUS asleep after rst_n");
    sleep_exit("wake after rst_n asleep");
    send_symbols(0, symbol_count, 0);
    wait_drained(pending_cycles(), "after the last wake");

    phase("Idle datapath, then a timeout with the detector stalled");
    wait_clk(20);
    read_status(status);
    if (status[STATUS_BUSY]) note_error($sformatf("STATUS %08h: busy with nothing in flight", status));
    ahb_write(ADDR_SLEEP_TIMEOUT, 32'h000F_FFFF);
    ready_percent = 0;
    send_case(0, 3);
    wait_clk(3000);
    read_status(status);
    if (!status[STATUS_BUSY]) note_error($sformatf("STATUS %08h: not busy with the detector stalled", status));

    // The timeout is read live: a long one holds the drain, and a value
    // already passed ends it at once
    cut_allowed = 1'b1;
    hclk_edge();
    pwr_sleep_req = 1'b1;
    wait_hclk(200);
    if (pwr_sleep_ack !== 1'b0) note_error("sleep ack with the detector stalled before the timeout");
    ahb_write(ADDR_SLEEP_TIMEOUT, 32'd20);
    wait_ack(1'b1, 40, "timeout shortened during the drain");
    read_status(status);
    if (status[STATUS_POWER_ON] || status[STATUS_BUSY] || status[STATUS_DRAINED]) begin
      note_error($sformatf("STATUS %08h after a sleep timeout", status));
    end
    outstanding = expect_tones.size();
    ahb_read(ADDR_DROP_COUNT, drops);
    $display("sleep timeout: %0d tones discarded of %0d taken and not delivered", drops, outstanding);
    if (drops[15:0] == 0 || int'(drops[15:0]) > outstanding) begin
      note_error($sformatf("DROP_COUNT %0d after a timeout with %0d tones outstanding", drops, outstanding));
    end
    if (status[STATUS_TONES_LOST] !== (drops[15:0] != 0)) begin
      note_error($sformatf("STATUS %08h after a timeout, DROP_COUNT %0d", status, drops));
    end
    for (int i = 0; i < int'(drops[15:0]) && expect_tones.size() > 0; i++) begin
      void'(expect_tones.pop_front());
    end
    monitor_beat = 0;
    ahb_write(ADDR_SLEEP_TIMEOUT, SLEEP_TIMEOUT_DEFAULT);
    wait_clk(4);
    cut_allowed = 1'b0;
    ready_percent = 100;
    sleep_exit("wake after a timeout");
    read_status(status);
    if (!status[STATUS_TONES_LOST]) begin
      note_error($sformatf("STATUS %08h after the wake-up from a timeout, DROP_COUNT %0d", status, drops));
    end
    wait_drained(pending_cycles(), "after the timeout");

    phase("rst_n keeps DROP_COUNT, which is then cleared");
    core_reset_assert();
    wait_clk(10);
    wait_hclk(4);
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, drops, "DROP_COUNT kept through rst_n");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0042, "STATUS in rst_n");
    core_reset_release();
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0042, "STATUS in the first hclk cycle after rst_n");
    wait_ack(1'b0, 400, "wake-up after rst_n");
    wait_power_on("wake-up after rst_n");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0041, "STATUS after the wake-up");

    // Tones lost follows the count, and a read right behind the clearing write sees it
    ahb_write_read(ADDR_DROP_COUNT, drops & (drops - 1), ADDR_STATUS, status);
    if (status !== 32'h0000_0041) begin
      note_error($sformatf("STATUS %08h right after DROP_COUNT %0d was written back in part", status, drops));
    end
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, drops & ~(drops - 1), "DROP_COUNT written back in part");
    ahb_write_read(ADDR_DROP_COUNT, drops, ADDR_STATUS, status);
    if (status !== 32'h0000_0001) begin
      note_error($sformatf("STATUS %08h right after DROP_COUNT %0d was written back", status, drops));
    end
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT cleared");
    send_symbols(0, 1, 0);
    wait_drained(pending_cycles(), "after the last reset");

    phase("PERF_CTRL write met by a sleep with a zero timeout");
    for (int gap = 0; gap < PERF_CUT_GAPS; gap++) begin
      perf_cut_by_sleep(gap);
    end

    // The last sleep timed out, so drained is 0
    phase("hresetn clears DROP_COUNT and tones lost");
    wait_clk(20);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0041, "STATUS with tones lost before hresetn");
    hreset_pulse();
    hclk_edge();
    hresetn = 1'b1;
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0001, "STATUS after hresetn");
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after hresetn");
  endtask

  // SHORT SYMBOLS AND THE STALL COUNT
  // Rewrites the flags of tones first .. first + leading + trailing - 1 so that they form a
  // symbol of leading tones and one of trailing tones behind it. The tones must share one
  // est_sigma, so that the model's words stay valid.
  task automatic split_symbols(input int first, input int leading, input int trailing);
    int last;
    last = first + leading + trailing - 1;
    if (last >= tone_count) abort_run("split_symbols: tones outside the case");
    for (int tone = first; tone <= last; tone++) begin
      for (int b = 0; b < 8; b++) begin
        if (in_mem[tone * 8 + b][79:64] != in_mem[first * 8][79:64]) begin
          abort_run($sformatf("split_symbols: tone %0d has another est_sigma", tone));
        end
        in_mem[tone * 8 + b][81] = 1'b0;
        in_mem[tone * 8 + b][80] = 1'b0;
        out_mem[tone * 8 + b][105] = (tone == first + leading - 1) || (tone == last);
      end
    end
    in_mem[first * 8][81] = 1'b1;
    in_mem[(first + leading) * 8][81] = 1'b1;
    in_mem[(first + leading - 1) * 8 + 7][80] = 1'b1;
    in_mem[last * 8 + 7][80] = 1'b1;
  endtask

  task automatic stall_count_rounds();
    int          first;
    logic [31:0] stall_before;
    logic [31:0] tones_before;

    first = 0;
    for (int trailing = 1; trailing <= 3; trailing++) begin
      phase($sformatf("A symbol of 2 tones with one of %0d right behind it", trailing));
      split_symbols(first, 2, trailing);
      wait_drained(pending_cycles(), "before the symbols");
      perf_snapshot($sformatf("before 2 + %0d tones", trailing));
      stall_before = perf_stall;
      tones_before = perf_tones;
      send_beats(first * 8, (first + 2 + trailing) * 8, 0);
      wait_drained(pending_cycles(), "symbols of 2 and 1 to 3 tones");
      perf_snapshot($sformatf("after 2 + %0d tones", trailing));
      if (perf_tones - tones_before != 2 + trailing) begin
        note_error($sformatf("2 + %0d tones: PERF_TONES grew by %0d", trailing, perf_tones - tones_before));
      end
      if (perf_stall != stall_before) begin
        note_error($sformatf("2 + %0d tones with the detector always ready: PERF_STALL grew by %0d, expected 0",
                             trailing, perf_stall - stall_before));
      end
      first += 2 + trailing;
    end
  endtask

  // RUN: COUNTERS
  // The workload eight times over, which takes PERF_LANE_BUSY past bit 17. Tones start on a
  // grid of TONE_CYCLES counted from the switched reset, as PERF_CYCLES is, so in steady state
  // two snapshots a whole number of grid periods apart differ by exactly that many tones and
  // 182 lane cycles a tone, wherever in the period they were taken.
  localparam int COUNTER_PASSES = 8;
  localparam int COUNTER_PAIRS  = 100;

  task automatic run_counters();
    logic [31:0] first_cycles [256];
    logic [31:0] first_tones [256];
    logic [31:0] first_lane_busy [256];
    bit          seen [256];
    logic [31:0] previous;
    logic [31:0] cycles;
    logic [31:0] tones;
    logic [31:0] lane_busy;
    int          residue;
    int          periods;
    int          snapshots;
    int          pairs;
    int          reads;
    int          total;

    load_case("workload");
    power_up();
    read_config();
    seen = '{default: 1'b0};
    total = COUNTER_PASSES * tone_count;
    send_case(0, COUNTER_PASSES);

    phase("Snapshots through the steady state");
    snapshots = 0;
    pairs = 0;
    ahb_read(ADDR_PERF_CYCLES, previous);
    while (drive_passes > 1) begin
      ahb_write(ADDR_PERF_CTRL, 32'h1);
      reads = 0;
      ahb_read(ADDR_PERF_CYCLES, cycles);
      while (cycles == previous) begin
        reads++;
        if (reads > 100) abort_run("counters: PERF snapshot never arrived");
        ahb_read(ADDR_PERF_CYCLES, cycles);
      end
      previous = cycles;
      ahb_read(ADDR_PERF_TONES, tones);
      ahb_read(ADDR_PERF_LANE_BUSY, lane_busy);
      snapshots++;
      if (tones >= 8) begin
        residue = int'(cycles % tone_cycles);
        if (!seen[residue]) begin
          seen[residue] = 1'b1;
          first_cycles[residue] = cycles;
          first_tones[residue] = tones;
          first_lane_busy[residue] = lane_busy;
        end else begin
          periods = int'((cycles - first_cycles[residue]) / tone_cycles);
          pairs++;
          if (tones - first_tones[residue] != periods
              || lane_busy - first_lane_busy[residue] != LANE_CYCLES_PER_TONE * periods) begin
            note_error($sformatf("snapshots %0d periods apart: PERF_TONES %0d to %0d, PERF_LANE_BUSY %0d to %0d",
                                 periods, first_tones[residue], tones, first_lane_busy[residue], lane_busy));
          end
        end
      end
      wait_hclk(8 + int'(det_random() % 8));
    end
    $display("counters: %0d snapshots, %0d pairs a whole number of grid periods apart", snapshots, pairs);
    if (pairs < COUNTER_PAIRS) note_error($sformatf("counters: %0d snapshot pairs, at least %0d expected", pairs, COUNTER_PAIRS));
    wait_drained(pending_cycles(), "counters");

    perf_snapshot("counters");
    if (perf_tones != total) note_error($sformatf("PERF_TONES %0d, %0d tones started", perf_tones, total));
    if (perf_lane_busy != LANE_CYCLES_PER_TONE * total) begin
      note_error($sformatf("PERF_LANE_BUSY %0d, expected %0d lane cycles for %0d tones",
                           perf_lane_busy, LANE_CYCLES_PER_TONE * total, total));
    end
    if (perf_stall != 0) note_error($sformatf("PERF_STALL %0d with the detector always ready", perf_stall));

    // The short symbols add tones and rewrite the case's flags, so they follow the totals
    stall_count_rounds();
  endtask

  // RUN: MEMORY BIST
  task automatic bist_wait_done(input int busy_bit, input int done_bit, input int max_reads,
                                input string what, output logic [31:0] bist);
    int reads;
    reads = 0;
    ahb_read(ADDR_BIST_STATUS, bist);
    while (bist[busy_bit] || !bist[done_bit]) begin
      reads++;
      if (reads > max_reads) abort_run($sformatf("%s: BIST did not finish, BIST_STATUS %08h", what, bist));
      ahb_read(ADDR_BIST_STATUS, bist);
    end
    $display("%s: BIST_STATUS %08h after %0d reads", what, bist, reads);
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] bist;
    int          reads;
    int          short_symbol;
    int          held_base;
    bit          seen_busy;

    load_case("mixed");
    power_up();

    phase("Idle: the input test, with the estimator offering beats while it runs");
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    wait_hclk(BIST_SETTLE);
    reads = 0;
    seen_busy = 1'b0;
    ahb_read(ADDR_BIST_STATUS, bist);
    while (!seen_busy || bist[BIST_AON_BUSY] || !bist[BIST_AON_DONE]) begin
      if (bist[BIST_AON_BUSY] && !seen_busy) begin
        seen_busy = 1'b1;
        send_symbols(0, 1, 0);
        wait_clk(4);
        if (est_ready !== 1'b0) note_error("est_ready high during the input SRAM test");
      end
      if (!seen_busy && reads > 20) abort_run($sformatf("idle input BIST not started: %08h", bist));
      reads++;
      if (reads > 30000) abort_run("idle input BIST did not finish");
      ahb_read(ADDR_BIST_STATUS, bist);
    end
    $display("idle input BIST: BIST_STATUS %08h after %0d reads", bist, reads);
    if (bist[BIST_AON_FAIL] || bist[25:16] != 0) note_error($sformatf("idle input BIST failed: %08h", bist));
    wait_drained(pending_cycles(), "after the idle input BIST");

    phase("Idle: the switched test alone, then both in one write");
    bist_run(32'h2, BIST_SW_BUSY, BIST_SW_DONE, BIST_SW_FAIL, "idle switched BIST");
    ahb_write(ADDR_BIST_CTRL, 32'h3);
    wait_hclk(BIST_SETTLE);
    ahb_read(ADDR_BIST_STATUS, bist);
    if (!bist[BIST_AON_BUSY] || !bist[BIST_SW_BUSY] || bist[BIST_AON_DONE] || bist[BIST_SW_DONE]) begin
      note_error($sformatf("both tests started in one write: BIST_STATUS %08h", bist));
    end
    reads = 0;
    while (bist[BIST_AON_BUSY] || bist[BIST_SW_BUSY] || !bist[BIST_AON_DONE] || !bist[BIST_SW_DONE]) begin
      reads++;
      if (reads > 30000) abort_run("idle BIST of all macros did not finish");
      ahb_read(ADDR_BIST_STATUS, bist);
    end
    $display("idle BIST of all macros: BIST_STATUS %08h after %0d reads", bist, reads);
    if (bist[BIST_AON_FAIL] || bist[BIST_SW_FAIL] || bist[25:16] != 0 || bist[BIST_REFUSED] || bist[BIST_REFUSED_OFF]) begin
      note_error($sformatf("idle BIST of all macros: %08h", bist));
    end
    send_symbols(0, 1, 0);
    wait_drained(pending_cycles(), "after the idle BIST");

    phase("Traffic: the switched test refused, the input test waits for empty banks");
    send_case(0, 3);
    wait_received(tones_received + 3, stream_cycles(3), "BIST during traffic");
    ahb_write(ADDR_BIST_CTRL, 32'h2);
    wait_hclk(BIST_SETTLE);
    ahb_read(ADDR_BIST_STATUS, bist);
    if (!bist[BIST_REFUSED] || bist[BIST_SW_BUSY] || bist[BIST_SW_DONE]) begin
      note_error($sformatf("switched BIST during traffic: BIST_STATUS %08h", bist));
    end
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    wait_hclk(BIST_SETTLE);
    ahb_read(ADDR_BIST_STATUS, bist);
    if (!bist[BIST_AON_BUSY] || bist[BIST_AON_DONE]) begin
      note_error($sformatf("input BIST requested during traffic: BIST_STATUS %08h", bist));
    end
    bist_wait_done(BIST_AON_BUSY, BIST_AON_DONE, 30000, "input BIST during traffic", bist);
    if (bist[BIST_AON_FAIL] || bist[17:16] != 0) note_error($sformatf("input BIST during traffic failed: %08h", bist));
    wait_drained(pending_cycles(), "BIST during traffic");

    phase("Asleep: the switched test refused at once, the input test runs, a second start is ignored");
    sleep_enter(20000, "sleep for BIST");
    ahb_write(ADDR_BIST_CTRL, 32'h2);
    wait_hclk(BIST_SETTLE);
    ahb_read(ADDR_BIST_STATUS, bist);
    if (!bist[BIST_REFUSED_OFF] || bist[BIST_REFUSED] || bist[BIST_SW_BUSY] || bist[BIST_SW_DONE]) begin
      note_error($sformatf("switched BIST while isolated: BIST_STATUS %08h", bist));
    end
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    wait_hclk(BIST_SETTLE);
    ahb_read(ADDR_BIST_STATUS, bist);
    if (!bist[BIST_AON_BUSY] || bist[BIST_AON_DONE]) note_error($sformatf("input BIST during sleep not started: %08h", bist));
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    bist_wait_done(BIST_AON_BUSY, BIST_AON_DONE, 30000, "input BIST during sleep", bist);
    if (bist[BIST_AON_FAIL] || bist[17:16] != 0) note_error($sformatf("input BIST during sleep failed: %08h", bist));
    wait_hclk(50);
    ahb_read(ADDR_BIST_STATUS, bist);
    if (bist[BIST_AON_BUSY] || !bist[BIST_AON_DONE]) begin
      note_error($sformatf("a start while the input test ran was not ignored: BIST_STATUS %08h", bist));
    end

    // A second start after a finished test runs it again from a clean result
    phase("Asleep: the input test started again after it finished");
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    wait_hclk(BIST_SETTLE);
    expect_register(ADDR_BIST_STATUS, 32'h0003_0007, 32'h0000_0001, "input BIST started again");
    bist_wait_done(BIST_AON_BUSY, BIST_AON_DONE, 30000, "input BIST started again", bist);
    if (bist[BIST_AON_FAIL] || bist[17:16] != 0) begin
      note_error($sformatf("input BIST started again: BIST_STATUS %08h", bist));
    end
    sleep_exit("wake after BIST");

    phase("Input test requested while an input bank holds tones");
    short_symbol = 0;
    for (int s = symbol_count - 1; s >= 0; s--) begin
      if (symbol_tones[s] >= 2 && symbol_tones[s] <= 32) short_symbol = s;
    end
    ahb_write(ADDR_CTRL, 32'h0);
    wait_hclk(20);
    held_base = tones_received;
    send_symbols(short_symbol, 1, 0);
    wait_driver(stream_cycles(symbol_tones[short_symbol]), "held tones");
    wait_clk(200);
    read_status(status);
    if (!status[STATUS_BANK0] && !status[STATUS_BANK1]) begin
      note_error($sformatf("no full input bank with run enable off: STATUS %08h", status));
    end
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    wait_hclk(BIST_SETTLE);
    if (est_ready !== 1'b0) note_error("est_ready high with the input test requested");
    for (int i = 0; i < 40; i++) begin
      ahb_read(ADDR_BIST_STATUS, bist);
      if (!bist[BIST_AON_BUSY] || bist[BIST_AON_DONE]) begin
        note_error($sformatf("input BIST with tones in an input bank: BIST_STATUS %08h", bist));
        break;
      end
    end
    if (tones_received != held_base) note_error("tones left the detector with run enable off");
    ahb_write(ADDR_CTRL, 32'h1);
    bist_wait_done(BIST_AON_BUSY, BIST_AON_DONE, 30000, "input BIST after the banks emptied", bist);
    if (bist[BIST_AON_FAIL] || bist[17:16] != 0) note_error($sformatf("input BIST after the banks emptied failed: %08h", bist));
    wait_drained(pending_cycles(), "held tones");
    send_symbols(0, symbol_count, 0);
    wait_drained(pending_cycles(), "after the input BIST");

    phase("Sleep request during the switched test: reset, and run again after wake-up");
    ahb_write(ADDR_BIST_CTRL, 32'h2);
    wait_hclk(BIST_SETTLE);
    ahb_read(ADDR_BIST_STATUS, bist);
    if (!bist[BIST_SW_BUSY] || bist[BIST_SW_DONE] || bist[BIST_REFUSED] || bist[BIST_REFUSED_OFF]) begin
      note_error($sformatf("switched BIST when idle: BIST_STATUS %08h", bist));
    end
    sleep_enter(20000, "sleep during the switched test");
    ahb_read(ADDR_BIST_STATUS, bist);
    if (!bist[BIST_SW_BUSY] || bist[BIST_SW_DONE]) begin
      note_error($sformatf("switched BIST request lost in sleep: BIST_STATUS %08h", bist));
    end
    sleep_exit("wake during the switched test");
    bist_wait_done(BIST_SW_BUSY, BIST_SW_DONE, 30000, "switched BIST after wake-up", bist);
    if (bist[BIST_SW_FAIL] || bist[25:18] != 0) note_error($sformatf("switched BIST after wake-up failed: %08h", bist));
    send_symbols(0, symbol_count, 0);
    wait_drained(pending_cycles(), "after the last BIST");
  endtask

  // RUN: MEMORY BIST WITH FAULTY MACROS
  // +sram_fault names the faulty macros, which the SRAM models read with a stuck bit, and
  // +sram_fault_until_ns the end of the fault. Each test must report exactly those macros,
  // and a test started after the fault has gone must report none.
  localparam string AON_MACROS [2] = '{"u_inbuf0", "u_inbuf1"};
  localparam string SW_MACROS [8]  = '{"u_work0", "u_work1", "u_work2", "u_work3",
                                       "u_rbuf0", "u_rbuf1", "u_qbuf0", "u_qbuf1"};

  function automatic bit name_listed(input string names, input string name);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ":") begin
        if (names.substr(start, i - 1) == name) return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  task automatic bist_both(input logic [1:0] aon_map, input logic [7:0] sw_map, input string what);
    logic [31:0] bist;
    logic [31:0] expected;
    int          reads;
    ahb_write(ADDR_BIST_CTRL, 32'h3);
    wait_hclk(BIST_SETTLE);
    reads = 0;
    ahb_read(ADDR_BIST_STATUS, bist);
    while (bist[BIST_AON_BUSY] || bist[BIST_SW_BUSY] || !bist[BIST_AON_DONE] || !bist[BIST_SW_DONE]) begin
      reads++;
      if (reads > 30000) abort_run($sformatf("%s: BIST did not finish, BIST_STATUS %08h", what, bist));
      ahb_read(ADDR_BIST_STATUS, bist);
    end
    expected = 32'h0000_0012;
    expected[BIST_AON_FAIL] = aon_map != 0;
    expected[BIST_SW_FAIL] = sw_map != 0;
    expected[17:16] = aon_map;
    expected[25:18] = sw_map;
    $display("%s: BIST_STATUS %08h after %0d reads", what, bist, reads);
    if (bist !== expected) note_error($sformatf("%s: BIST_STATUS %08h, expected %08h", what, bist, expected));
  endtask

  task automatic run_bist_fault();
    string      names;
    real        until_ns;
    logic [1:0] aon_map;
    logic [7:0] sw_map;

    if (!$value$plusargs("sram_fault=%s", names)) abort_run("bist_fault: no +sram_fault");
    until_ns = -1.0;
    void'($value$plusargs("sram_fault_until_ns=%f", until_ns));
    for (int i = 0; i < 2; i++) aon_map[i] = name_listed(names, AON_MACROS[i]);
    for (int i = 0; i < 8; i++) sw_map[i] = name_listed(names, SW_MACROS[i]);
    if (aon_map == 0 || sw_map == 0) abort_run({"bist_fault: +sram_fault=", names, " has no input or no switched macro"});

    load_case("mixed");
    power_up();
    phase({"Both tests with faults in ", names});
    bist_both(aon_map, sw_map, "BIST with faulty macros");
    if (until_ns < 0.0) return;
    if ($realtime >= until_ns) note_error("bist_fault: the fault ended before the test did");

    phase("Both tests again once the fault has gone");
    while ($realtime < until_ns) wait_clk(1);
    bist_both(2'b00, 8'h00, "BIST after the fault");
    send_symbols(0, symbol_count, 0);
    wait_drained(pending_cycles(), "after the faulty BIST");
  endtask

  // TEST SELECTION
  initial begin : main
    string test;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("test %s, clk period %0.3f ns, seed %0d", test, period_ns, seed);
    wait_clk(1);
    case (test)
      "workload":     run_workload();
      "degenerate":   run_degenerate();
      "symbols":      run_symbols();
      "fullscale":    run_stream("fullscale");
      "pivots":       run_pivots();
      "backpressure": run_backpressure();
      "rst_core":     run_rst_core();
      "rst_ahb":      run_rst_ahb();
      "sleep":        run_sleep();
      "bist":         run_bist();
      "counters":     run_counters();
      "bist_fault":   run_bist_fault();
      default:        abort_run({"unknown test ", test});
    endcase

    // Nothing more may leave
    wait_clk(300);
    if (expect_tones.size() != 0 || monitor_beat != 0) note_error("tones outstanding at the end");
    $display("%0d tones received, %0d estimator beats taken", tones_received, est_taken);
    finish_run();
  end

endmodule
