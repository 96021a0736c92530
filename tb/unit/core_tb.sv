// Unit bench of sqrd_core: tones from a file, every detector beat checked against the model.
module core_tb;

  localparam int MAX_TONES = 4096;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #445ps clk = !clk;

  // STIMULUS FILES
  string  vector_dir;
  int     tone_count;
  int     ready_percent;
  logic   tone_eos [MAX_TONES];
  logic [15:0] tone_sigma [MAX_TONES];
  logic [63:0] tone_beat [MAX_TONES][8];
  logic [95:0] expect_data [MAX_TONES * 8];
  logic [7:0]  expect_order [MAX_TONES * 8];
  logic        expect_last [MAX_TONES * 8];
  logic        expect_eos [MAX_TONES * 8];

  initial begin
    int fd;
    int eos;
    int sigma;
    int count;
    logic [63:0] beat [8];
    logic [95:0] data;
    int order;
    int last;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/core/vec1";
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    fd = $fopen({vector_dir, "/core_tones.hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "no tone file in %s", vector_dir);
    end
    tone_count = 0;
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h\n", eos, sigma,
                      beat[0], beat[1], beat[2], beat[3], beat[4], beat[5], beat[6], beat[7]);
      if (count == 10) begin
        tone_eos[tone_count]   = eos[0];
        tone_sigma[tone_count] = sigma[15:0];
        for (int b = 0; b < 8; b++) begin
          tone_beat[tone_count][b] = beat[b];
        end
        tone_count++;
      end
    end
    $fclose(fd);
    fd = $fopen({vector_dir, "/core_expect.hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "no expected file in %s", vector_dir);
    end
    for (int i = 0; i < tone_count * 8; i++) begin
      count = $fscanf(fd, "%h %h %h %h\n", data, order, last, eos);
      if (count != 4) begin
        $fatal(1, "expected file ends at beat %0d", i);
      end
      expect_data[i]  = data;
      expect_order[i] = order[7:0];
      expect_last[i]  = last[0];
      expect_eos[i]   = eos[0];
    end
    $fclose(fd);
    $display("core_tb: %0d tones from %s, detector ready %0d%%", tone_count, vector_dir, ready_percent);
  end

  // DUT
  logic        core_run;
  logic        drain_req;
  logic        drain_ack;
  logic        busy;
  logic        ld_avail;
  logic        ld_bank;
  logic [4:0]  ld_tone;
  logic [15:0] ld_sigma;
  logic        ld_eos;
  logic        ld_rd_en;
  logic        ld_rd_bank;
  logic [7:0]  ld_rd_addr;
  logic [63:0] ld_rd_data;
  logic        ld_take;
  logic        perf_req;
  logic        bist_req;
  logic        perf_ack;
  logic [31:0] perf_tones;
  logic [31:0] perf_lane_busy;
  logic [31:0] perf_stall;
  logic [31:0] perf_cycles;
  logic        bist_ack;
  logic        bist_refused;
  logic        bist_fail;
  logic [7:0]  bist_fail_map;
  logic [7:0]  scan_out;
  logic        det_valid;
  logic        det_ready;
  logic [95:0] det_data;
  logic [7:0]  det_order;
  logic        det_last;
  logic        det_eos;

  sqrd_core u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_run       (core_run),
    .drain_req      (drain_req),
    .drain_ack      (drain_ack),
    .busy           (busy),
    .ld_avail       (ld_avail),
    .ld_bank        (ld_bank),
    .ld_tone        (ld_tone),
    .ld_sigma       (ld_sigma),
    .ld_eos         (ld_eos),
    .ld_rd_en       (ld_rd_en),
    .ld_rd_bank     (ld_rd_bank),
    .ld_rd_addr     (ld_rd_addr),
    .ld_rd_data     (ld_rd_data),
    .ld_take        (ld_take),
    .perf_req       (perf_req),
    .perf_ack       (perf_ack),
    .perf_tones     (perf_tones),
    .perf_lane_busy (perf_lane_busy),
    .perf_stall     (perf_stall),
    .perf_cycles    (perf_cycles),
    .bist_req       (bist_req),
    .bist_ack       (bist_ack),
    .bist_refused   (bist_refused),
    .bist_fail      (bist_fail),
    .bist_fail_map  (bist_fail_map),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .det_order      (det_order),
    .det_last       (det_last),
    .det_eos        (det_eos)
  );

  // INPUT WRITER MODEL
  // Tone i sits in input bank i/32 mod 2 at tone i mod 32; its reads answer one cycle later.
  int next_tone = 0;
  int errors = 0;
  int input_errors = 0;
  int beat_errors = 0;

  assign ld_avail = rst_n && (next_tone < tone_count);
  assign ld_bank  = next_tone[5];
  assign ld_tone  = next_tone[4:0];
  assign ld_sigma = tone_sigma[next_tone];
  assign ld_eos   = tone_eos[next_tone];

  always_ff @(posedge clk) begin
    if (ld_rd_en) begin
      if ((ld_rd_bank != ld_bank) || (ld_rd_addr[7:3] != ld_tone) || !ld_avail) begin
        $error("input read of bank %0d tone %0d while tone %0d is offered", ld_rd_bank, ld_rd_addr[7:3], next_tone);
        input_errors++;
      end
      ld_rd_data <= tone_beat[next_tone][ld_rd_addr[2:0]];
    end else begin
      ld_rd_data <= 'x;
    end
    if (ld_take) begin
      next_tone <= next_tone + 1;
    end
  end

  // DETECTOR MODEL
  int beat_index = 0;
  int tones_out = 0;
  longint cycle = 0;
  longint last_cycle [MAX_TONES];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    det_ready <= ($urandom_range(99) < ready_percent);
  end

  always_ff @(posedge clk) begin
    if (rst_n && det_valid && det_ready) begin
      if (beat_index >= tone_count * 8) begin
        $error("extra detector beat");
        beat_errors++;
      end else if ((det_data !== expect_data[beat_index]) || (det_order !== expect_order[beat_index])
                   || (det_last !== expect_last[beat_index]) || (det_eos !== expect_eos[beat_index])) begin
        if (beat_errors < 20) begin
          $error("tone %0d beat %0d: got %h %h %b %b expected %h %h %b %b", beat_index / 8, beat_index % 8,
                 det_data, det_order, det_last, det_eos, expect_data[beat_index], expect_order[beat_index],
                 expect_last[beat_index], expect_eos[beat_index]);
        end
        beat_errors++;
      end
      if (det_last) begin
        last_cycle[tones_out] <= cycle;
        tones_out <= tones_out + 1;
      end
      beat_index <= beat_index + 1;
    end
  end

  // RUN ENABLE
  // With +pauses, core_run drops now and then, which closes partly filled output banks.
  bit pauses;
  bit traffic_done;

  initial begin
    pauses = $test$plusargs("pauses");
    traffic_done = 1'b0;
    core_run = 1'b1;
    if (pauses) begin
      while (!traffic_done) begin
        repeat ($urandom_range(3000, 300)) @(posedge clk);
        core_run = 1'b0;
        repeat ($urandom_range(400, 1)) @(posedge clk);
        core_run = 1'b1;
      end
    end
  end

  // SEQUENCE
  initial begin
    longint span;
    int first;
    int last;

    drain_req = 1'b0;
    bist_req  = 1'b0;
    perf_req  = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    fork
      begin
        wait (tones_out == tone_count);
      end
      begin
        repeat (400 * tone_count + 2000) @(posedge clk);
        $error("timeout with %0d of %0d tones out", tones_out, tone_count);
        errors++;
      end
    join_any
    disable fork;
    traffic_done = 1'b1;
    wait (core_run);

    // DRAIN
    @(posedge clk);
    drain_req = 1'b1;
    fork
      begin
        wait (drain_ack);
      end
      begin
        repeat (2000) @(posedge clk);
        $error("no drain acknowledge");
        errors++;
      end
    join_any
    disable fork;
    if (busy) begin
      $error("busy after drain");
      errors++;
    end
    drain_req = 1'b0;

    // COUNTERS
    @(posedge clk);
    perf_req = 1'b1;
    wait (perf_ack);
    @(posedge clk);
    $display("core_tb: counters tones %0d lane busy %0d stall %0d cycles %0d", perf_tones, perf_lane_busy,
             perf_stall, perf_cycles);
    if (perf_tones != tone_count) begin
      $error("tone counter %0d, expected %0d", perf_tones, tone_count);
      errors++;
    end
    perf_req = 1'b0;
    wait (!perf_ack);

    // MEMORY TEST
    @(posedge clk);
    bist_req = 1'b1;
    fork
      begin
        wait (bist_ack);
      end
      begin
        repeat (20000) @(posedge clk);
        $error("no memory test acknowledge");
        errors++;
      end
    join_any
    disable fork;
    if (bist_refused || bist_fail || (bist_fail_map != 8'd0)) begin
      $error("memory test: refused %b fail %b map %b", bist_refused, bist_fail, bist_fail_map);
      errors++;
    end
    bist_req = 1'b0;
    wait (!bist_ack);

    // THROUGHPUT
    // Whole output banks from the third on, so that bank bursts do not bias the mean.
    if (tone_count >= 128) begin
      first = 63;
      last  = first + 32 * ((tone_count - 1 - first) / 32);
      span  = last_cycle[last] - last_cycle[first];
      $display("core_tb: FIGURE matrix_cycles %0.2f (tones %0d to %0d)", real'(span) / real'(last - first), first, last);
    end

    errors = errors + input_errors + beat_errors;
    if (errors != 0) begin
      $fatal(1, "core_tb: FAIL, %0d errors", errors);
    end
    $display("core_tb: PASS, %0d tones, %0d beats", tone_count, beat_index);
    $finish;
  end

endmodule
