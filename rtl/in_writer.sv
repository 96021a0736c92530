// Estimator link and input ping-pong control with the input SRAM port mux.
module in_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        est_valid,
  output logic        est_ready,
  input  logic [63:0] est_data,
  input  logic        est_first,
  input  logic        est_last,
  input  logic [15:0] est_sigma,
  output logic        ld_avail,
  output logic        ld_bank,
  output logic [4:0]  ld_tone,
  output logic [15:0] ld_sigma,
  output logic        ld_eos,
  input  logic        ld_rd_en,
  input  logic        ld_rd_bank,
  input  logic [7:0]  ld_rd_addr,
  output logic [63:0] ld_rd_data,
  input  logic        ld_take,
  input  logic        tone_out,
  input  logic        iso,
  output logic [7:0]  tones_lost,
  input  logic        bist_req,
  output logic        bist_grant,
  output logic [1:0]  bank_full,
  output logic [1:0]  buf_ce,
  output logic [1:0]  buf_we,
  output logic [15:0] buf_addr,
  output logic [63:0] buf_wdata,
  input  logic [63:0] buf_rdata0,
  input  logic [63:0] buf_rdata1
);

  // BANK STATE
  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    CLOSED
  } bank_state_t;

  bank_state_t bank_state [2];
  logic [4:0]  bank_last_tone [2];
  logic        bank_eos [2];
  logic [15:0] bank_sigma [2];

  // INPUT REGISTER
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic [15:0] beat_sigma;
  logic        accept;

  assign accept = est_valid && est_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= 64'd0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
      beat_sigma <= 16'd0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_data  <= est_data;
        beat_first <= est_first;
        beat_last  <= est_last;
        beat_sigma <= est_sigma;
      end
    end
  end

  // WRITE POSITION
  // After reset, beats are taken and dropped until one carries est_first.
  logic       aligned;
  logic       fill_bank;
  logic [4:0] fill_tone;
  logic [2:0] fill_beat;
  logic       write;
  logic       close;

  assign write = beat_valid && (aligned || beat_first);
  assign close = write && aligned && (fill_beat == 3'd7) && ((fill_tone == 5'd31) || beat_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned   <= 1'b0;
      fill_bank <= 1'b0;
      fill_tone <= 5'd0;
      fill_beat <= 3'd0;
    end else if (write) begin
      aligned   <= 1'b1;
      fill_beat <= fill_beat + 3'd1;
      if (fill_beat == 3'd7) begin
        fill_tone <= fill_tone + 5'd1;
      end
      if (close) begin
        fill_bank <= ~fill_bank;
        fill_tone <= 5'd0;
      end
    end
  end

  // READ POSITION
  logic       read_bank;
  logic [4:0] read_tone;
  logic       read_done;

  assign read_done = ld_take && (read_tone == bank_last_tone[read_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_tone <= 5'd0;
    end else if (ld_take) begin
      read_tone <= read_tone + 5'd1;
      if (read_done) begin
        read_bank <= ~read_bank;
        read_tone <= 5'd0;
      end
    end
  end

  // BANK UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_state[b]     <= EMPTY;
        bank_last_tone[b] <= 5'd0;
        bank_eos[b]       <= 1'b0;
        bank_sigma[b]     <= 16'd0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write && (fill_bank == 1'(b))) begin
          if ((fill_tone == 5'd0) && (fill_beat == 3'd0)) begin
            bank_state[b] <= FILLING;
            bank_sigma[b] <= beat_sigma;
          end
          if (close) begin
            bank_state[b]     <= CLOSED;
            bank_last_tone[b] <= fill_tone;
            bank_eos[b]       <= beat_last;
          end
        end
        if (read_done && (read_bank == 1'(b))) begin
          bank_state[b] <= EMPTY;
        end
      end
    end
  end

  // ESTIMATOR READY
  // Ready is computed for the next cycle from the state that this edge leaves behind.
  // A beat accepted now is written in the next cycle, and the beat after it may already
  // need the other bank, so the other bank's state is looked at when this beat closes one.
  logic        next_aligned;
  logic        next_fill_bank;
  logic [4:0]  next_fill_tone;
  logic [2:0]  next_fill_beat;
  bank_state_t next_state [2];
  logic        accept_closes;
  logic        next_target;
  logic        next_at_boundary;
  logic        next_grant;
  logic        both_empty;

  always_comb begin
    next_aligned   = aligned || write;
    next_fill_bank = close ? ~fill_bank : fill_bank;
    next_fill_tone = fill_tone;
    next_fill_beat = fill_beat;
    if (write) begin
      next_fill_beat = fill_beat + 3'd1;
      if (close) begin
        next_fill_tone = 5'd0;
      end else if (fill_beat == 3'd7) begin
        next_fill_tone = fill_tone + 5'd1;
      end
    end
    for (int b = 0; b < 2; b++) begin
      next_state[b] = bank_state[b];
      if (write && (fill_bank == 1'(b)) && (fill_tone == 5'd0) && (fill_beat == 3'd0)) begin
        next_state[b] = FILLING;
      end
      if (close && (fill_bank == 1'(b))) begin
        next_state[b] = CLOSED;
      end
      if (read_done && (read_bank == 1'(b))) begin
        next_state[b] = EMPTY;
      end
    end
  end

  assign accept_closes = next_aligned && (next_fill_beat == 3'd7) && ((next_fill_tone == 5'd31) || est_last);

  always_comb begin
    if (accept) begin
      next_target      = accept_closes ? ~next_fill_bank : next_fill_bank;
      next_at_boundary = next_aligned ? accept_closes : !est_first;
    end else begin
      next_target      = next_fill_bank;
      next_at_boundary = !next_aligned || ((next_fill_tone == 5'd0) && (next_fill_beat == 3'd0));
    end
  end

  // BIST GRANT
  // The grant waits for a bank boundary and two empty banks, and holds the estimator off.
  assign both_empty = (next_state[0] == EMPTY) && (next_state[1] == EMPTY);
  assign next_grant = bist_req && both_empty && !accept && next_at_boundary;

  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_grant <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      bist_grant <= next_grant;
      ready_q    <= !next_grant && (next_state[next_target] != CLOSED) && !(bist_req && next_at_boundary);
    end
  end

  // The reset asserts without a clock edge, so it also closes the port directly.
  assign est_ready = ready_q && rst_n;

  // LOADER PRESENTATION
  assign ld_avail  = (bank_state[read_bank] == CLOSED);
  assign ld_bank   = read_bank;
  assign ld_tone   = read_tone;
  assign ld_sigma  = bank_sigma[read_bank];
  assign ld_eos    = bank_eos[read_bank] && (read_tone == bank_last_tone[read_bank]);
  // Registered, because the flags cross to hclk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
    end else begin
      bank_full <= {bank_state[1] == CLOSED, bank_state[0] == CLOSED};
    end
  end

  // SRAM PORTS
  // The writer owns the filling bank and the loader the closed one, so the two never meet.
  logic [7:0] write_addr;
  logic       read_bank_q;

  assign write_addr = {fill_tone, fill_beat};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write && (fill_bank == 1'(b))) begin
        buf_ce[b]             = 1'b1;
        buf_we[b]             = 1'b1;
        buf_addr[8 * b +: 8]  = write_addr;
      end else begin
        buf_ce[b]             = ld_rd_en && (ld_rd_bank == 1'(b));
        buf_we[b]             = 1'b0;
        buf_addr[8 * b +: 8]  = ld_rd_addr;
      end
    end
  end

  assign buf_wdata = beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_q <= 1'b0;
    end else if (ld_rd_en) begin
      read_bank_q <= ld_rd_bank;
    end
  end

  assign ld_rd_data = read_bank_q ? buf_rdata1 : buf_rdata0;

  // TONES IN THE DATAPATH
  // Tones taken by the loader and not yet out at the detector port are lost when the
  // datapath is isolated. Their number is kept for the drop counter. tone_out comes one
  // cycle after the detector took the tone, so the capture still subtracts it.
  logic [7:0] in_flight;
  logic       iso_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight  <= 8'd0;
      iso_seen      <= 1'b1;
      tones_lost <= 8'd0;
    end else begin
      iso_seen <= iso;
      if (iso && !iso_seen) begin
        tones_lost <= in_flight - 8'(tone_out);
      end
      if (iso) begin
        in_flight <= 8'd0;
      end else begin
        in_flight <= in_flight + 8'(ld_take) - 8'(tone_out);
      end
    end
  end

endmodule
