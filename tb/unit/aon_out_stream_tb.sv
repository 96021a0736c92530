// Unit bench for the detector stream with random detector backpressure.
module aon_out_stream_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic        rst_n;
  logic        test_en;
  logic [1:0]  ob_ready;
  logic [11:0] ob_count;
  logic [1:0]  ob_eos;
  logic [1:0]  ob_free;
  logic        ord_we;
  logic        ord_bank;
  logic [4:0]  ord_pos;
  logic [7:0]  ord_value;
  logic        rd_ce;
  logic [7:0]  rd_addr;
  logic [31:0] rdata_r;
  logic [63:0] rdata_q;
  logic [1:0]  streaming;
  logic        det_valid;
  logic        det_ready;
  logic [95:0] det_data;
  logic [7:0]  det_order;
  logic        det_last;
  logic        det_eos;
  logic        idle;

  out_stream u_dut (.*);

  // OUTPUT BANKS
  logic        fill_ce [2];
  logic [7:0]  fill_addr [2];
  logic [31:0] fill_r [2];
  logic [63:0] fill_q [2];
  logic [31:0] bank_rdata_r [2];
  logic [63:0] bank_rdata_q [2];
  logic        stream_bank_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x32 u_rbuf (
      .clk        (clk),
      .ce         (streaming[b] ? rd_ce : fill_ce[b]),
      .we         (!streaming[b]),
      .addr       (streaming[b] ? rd_addr : fill_addr[b]),
      .wdata      (fill_r[b]),
      .rdata      (bank_rdata_r[b]),
      .bist_sel   (1'b0),
      .bist_ce    (1'b0),
      .bist_we    (1'b0),
      .bist_addr  (8'd0),
      .bist_wdata (32'd0)
    );
    sram_256x64 u_qbuf (
      .clk        (clk),
      .ce         (streaming[b] ? rd_ce : fill_ce[b]),
      .we         (!streaming[b]),
      .addr       (streaming[b] ? rd_addr : fill_addr[b]),
      .wdata      (fill_q[b]),
      .rdata      (bank_rdata_q[b]),
      .bist_sel   (1'b0),
      .bist_ce    (1'b0),
      .bist_we    (1'b0),
      .bist_addr  (8'd0),
      .bist_wdata (64'd0)
    );
  end

  // The core registers which bank each read went to.
  always_ff @(posedge clk) begin
    if (rd_ce) begin
      stream_bank_q <= streaming[1];
    end
  end

  assign rdata_r = bank_rdata_r[stream_bank_q];
  assign rdata_q = bank_rdata_q[stream_bank_q];

  // EXPECTED STREAM
  typedef struct packed {
    logic [95:0] data;
    logic [7:0]  order;
    logic        last;
    logic        eos;
  } beat_t;

  beat_t expected [$];
  int    errors = 0;
  int    beats_seen = 0;

  function automatic logic [95:0] word(input int round, input int tone, input int beat);
    return {8'(round), 8'(tone), 8'(beat), 8'hA5, 32'(round * 1000 + tone * 8 + beat), 32'h1234_0000 + 32'(tone)};
  endfunction

  // Layer orders are permutations of 0..3, p0 in the low bits, as the unloader writes them.
  // The stream keeps p0..p2 only and forms p3 from them.
  function automatic logic [7:0] order_of(input int index);
    int         left [$] = '{0, 1, 2, 3};
    int         rest;
    int         place;
    logic [7:0] order;
    rest = index % 24;
    for (int i = 0; i < 4; i++) begin
      place = rest % (4 - i);
      rest  = rest / (4 - i);
      order[2 * i +: 2] = 2'(left[place]);
      left.delete(place);
    end
    return order;
  endfunction

  // Fill one bank through the functional port, then offer it.
  task automatic fill_bank(input int b, input int round, input int count, input logic eos);
    for (int t = 0; t < count; t++) begin
      for (int s = 0; s < 8; s++) begin
        @(negedge clk);
        fill_ce[b]   = 1'b1;
        fill_addr[b] = {5'(t), 3'(s)};
        {fill_r[b], fill_q[b]} = word(round, t, s);
        expected.push_back('{word(round, t, s), order_of(round * 7 + t), s == 7, eos && (t == count - 1)});
      end
      @(negedge clk);
      fill_ce[b] = 1'b0;
      ord_we    = 1'b1;
      ord_bank  = 1'(b);
      ord_pos   = 5'(t);
      ord_value = order_of(round * 7 + t);
      @(negedge clk);
      ord_we = 1'b0;
    end
    ob_count[6 * b +: 6] = 6'(count);
    ob_eos[b]   = eos;
    ob_ready[b] = 1'b1;
  endtask

  // CORE SIDE
  localparam int ROUNDS = 12;

  initial begin
    rst_n = 1'b0;
    test_en = 1'b0;
    ob_ready = 2'b00;
    ob_count = 12'd0;
    ob_eos = 2'b00;
    ord_we = 1'b0;
    ord_bank = 1'b0;
    ord_pos = 5'd0;
    ord_value = 8'd0;
    for (int b = 0; b < 2; b++) begin
      fill_ce[b] = 1'b0;
      fill_addr[b] = 8'd0;
      fill_r[b] = 32'd0;
      fill_q[b] = 64'd0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      int b;
      b = round % 2;
      while (ob_ready[b]) begin
        @(negedge clk);
      end
      fill_bank(b, round, (round == 3) ? 32 : 1 + $urandom_range(0, 31), $urandom_range(0, 1));
    end
  end

  // Banks are released by a one-cycle pulse from the stream.
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (ob_free[b]) begin
        if (!ob_ready[b]) begin
          $error("free of bank %0d that was not offered", b);
          errors++;
        end
        ob_ready[b] <= 1'b0;
      end
    end
  end

  // DETECTOR SIDE
  logic  held_valid;
  beat_t held_beat;

  always @(negedge clk) begin
    det_ready = rst_n && ($urandom_range(0, 99) < 60);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !det_valid) begin
        $error("det_valid dropped before the beat was taken");
        errors++;
      end
      if (held_valid && det_valid && ({det_data, det_order, det_last, det_eos} != held_beat)) begin
        $error("beat changed while waiting for ready");
        errors++;
      end
      if (det_valid && det_ready) begin
        beat_t want;
        if (expected.size() == 0) begin
          $error("beat with nothing expected");
          errors++;
        end else begin
          want = expected.pop_front();
          if ({det_data, det_order, det_last, det_eos} != want) begin
            $error("beat %0d: got %h %h %b %b, want %h %h %b %b", beats_seen, det_data,
                   det_order, det_last, det_eos, want.data, want.order, want.last, want.eos);
            errors++;
          end
        end
        beats_seen++;
      end
      held_valid <= det_valid && !det_ready;
      held_beat  <= {det_data, det_order, det_last, det_eos};
    end else begin
      held_valid <= 1'b0;
    end
  end

  // Full rate with the detector always ready
  int streak = 0;
  int best_streak = 0;

  always @(posedge clk) begin
    if (det_valid && det_ready) begin
      streak++;
      best_streak = (streak > best_streak) ? streak : best_streak;
    end else if (det_ready) begin
      streak = 0;
    end
  end

  initial begin
    #20000;
    if (expected.size() != 0) begin
      $error("%0d beats never arrived", expected.size());
      errors++;
    end
    if (!idle) begin
      $error("stream not idle at the end");
      errors++;
    end
    if (best_streak < 8) begin
      $error("no full-rate tone seen, best run %0d", best_streak);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS aon_out_stream_tb: %0d beats", beats_seen);
    end else begin
      $error("FAIL aon_out_stream_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
