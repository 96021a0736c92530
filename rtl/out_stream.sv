// Detector stream from the output ping-pong banks through the port registers.
module out_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [1:0]  ob_ready,
  input  logic [11:0] ob_count,
  input  logic [1:0]  ob_eos,
  output logic [1:0]  ob_free,
  input  logic        ord_we,
  input  logic        ord_bank,
  input  logic [4:0]  ord_pos,
  input  logic [7:0]  ord_value,
  output logic        rd_ce,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rdata_r,
  input  logic [63:0] rdata_q,
  output logic [1:0]  streaming,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [95:0] det_data,
  output logic [7:0]  det_order,
  output logic        det_last,
  output logic        det_eos,
  output logic        idle
);

  // ORDER TABLE
  logic [5:0] order_table [2][32];   // p0..p2, p3 follows

  always_ff @(posedge clk) begin
    if (ord_we) begin
      order_table[ord_bank][ord_pos] <= ord_value[5:0];
    end
  end

  // BANK WALK
  logic       active;
  logic       bank;
  logic       next_bank;
  logic [4:0] tone;
  logic [2:0] beat;
  logic [4:0] last_tone;
  logic       bank_eos;
  logic       launch;
  logic       start;
  logic       walk_done;

  logic [5:0] start_count;

  assign start_count = next_bank ? ob_count[11:6] : ob_count[5:0];
  assign start       = !active && !rd_ce && ob_ready[next_bank];
  assign walk_done   = (tone == last_tone) && (beat == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      bank      <= 1'b0;
      next_bank <= 1'b0;
      tone      <= 5'd0;
      beat      <= 3'd0;
      last_tone <= 5'd0;
      bank_eos  <= 1'b0;
    end else if (start) begin
      active    <= 1'b1;
      bank      <= next_bank;
      tone      <= 5'd0;
      beat      <= 3'd0;
      last_tone <= 5'(start_count - 6'd1);
      bank_eos  <= ob_eos[next_bank];
    end else if (launch) begin
      beat <= beat + 3'd1;
      if (beat == 3'd7) begin
        tone <= tone + 5'd1;
      end
      if (walk_done) begin
        active    <= 1'b0;
        next_bank <= ~bank;
      end
    end
  end

  // CREDIT
  // det_ready arrives late in the cycle, so the launch counts every held word, the one leaving
  // included, and the skid has room for one more.
  localparam int CAPACITY = 4;

  logic       arrive_valid;
  logic [1:0] skid_count;
  logic [2:0] held;

  assign held   = 3'(rd_ce) + 3'(arrive_valid) + 3'(skid_count) + 3'(det_valid);
  assign launch = active && (held < 3'(CAPACITY));

  // READ LAUNCH
  typedef struct packed {
    logic [5:0] order;
    logic       last;
    logic       eos;
  } tag_t;

  tag_t read_tag;
  tag_t arrive_tag;
  logic read_bank_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ce          <= 1'b0;
      rd_addr        <= 8'd0;
      read_tag       <= '0;
      read_bank_last <= 1'b0;
      arrive_valid   <= 1'b0;
      arrive_tag     <= '0;
    end else begin
      rd_ce          <= launch;
      read_bank_last <= launch && walk_done;
      if (launch) begin
        rd_addr        <= {tone, beat};
        read_tag.order <= order_table[bank][tone];
        read_tag.last  <= beat == 3'd7;
        read_tag.eos   <= bank_eos && (tone == last_tone);
      end
      arrive_valid <= rd_ce;
      if (rd_ce) begin
        arrive_tag <= read_tag;
      end
    end
  end

  // BANK RELEASE
  // A bank is released once its last read is in the macro, the data then lives in the skid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_free <= 2'b00;
    end else begin
      ob_free[0] <= read_bank_last && !bank;
      ob_free[1] <= read_bank_last && bank;
    end
  end

  assign streaming[0] = (active || rd_ce) && !bank;
  assign streaming[1] = (active || rd_ce) && bank;

  // SKID AND PORT REGISTERS
  // The skid is a ring, so det_ready only moves its pointers and enables the port registers.
  typedef struct packed {
    logic [95:0] data;
    tag_t        tag;
  } beat_t;

  beat_t      arrive_beat;
  beat_t      skid_0;
  beat_t      skid_1;
  beat_t      skid_2;
  beat_t      skid_head;
  beat_t      next_beat;
  logic [1:0] skid_write;
  logic [1:0] skid_read;
  logic       port_free;
  logic       skid_pop;
  logic       push;

  assign arrive_beat.data = {rdata_r, rdata_q};
  assign arrive_beat.tag  = arrive_tag;

  assign port_free = !det_valid || det_ready;
  assign skid_pop  = port_free && (skid_count != 2'd0);
  assign push      = arrive_valid && ((skid_count != 2'd0) || !port_free);
  assign next_beat = (skid_count != 2'd0) ? skid_head : arrive_beat;

  // PORT REGISTER CLOCK
  // det_ready comes too late for a gate's enable, so the gate of the port registers and the
  // skid's pointers opens in every cycle in which they may load: in reset, or with a beat
  // held or arriving. With the gate shut they hold anyway, since det_valid is low, the skid
  // is empty and no beat arrives. The gate puts them at the tree's mean arrival with the
  // other gated registers at every corner; behind clock buffers alone they stood 44 to 47 ps
  // after it at FF, and det_ready's hold missed.
  logic port_clock_en;
  logic port_clk;

  assign port_clock_en = !rst_n || det_valid || (skid_count != 2'd0) || arrive_valid;

  cg_icg u_port_gate (
    .clk     (clk),
    .en      (port_clock_en),
    .test_en (test_en),
    .gclk    (port_clk)
  );

  always_comb begin
    case (skid_read)
      2'd0:    skid_head = skid_0;
      2'd1:    skid_head = skid_1;
      default: skid_head = skid_2;
    endcase
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 2'd0;
      skid_read  <= 2'd0;
    end else begin
      skid_count <= skid_count + 2'(push) - 2'(skid_pop);
      if (push) begin
        skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      end
    end
  end

  // Every arriving beat is written at the write pointer, pushed or not, so that det_ready
  // reaches only the pointers and the port registers. The credit keeps at most two beats in
  // the skid while one arrives, so that entry is always free, and it stays uncounted when the
  // beat goes straight to the port.
  always_ff @(posedge clk) begin
    if (arrive_valid && (skid_write == 2'd0)) begin
      skid_0 <= arrive_beat;
    end
    if (arrive_valid && (skid_write == 2'd1)) begin
      skid_1 <= arrive_beat;
    end
    if (arrive_valid && (skid_write == 2'd2)) begin
      skid_2 <= arrive_beat;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_data  <= 96'd0;
      det_order <= 8'd0;
      det_last  <= 1'b0;
      det_eos   <= 1'b0;
    end else if (port_free) begin
      det_valid <= (skid_count != 2'd0) || arrive_valid;
      if ((skid_count != 2'd0) || arrive_valid) begin
        det_data  <= next_beat.data;
        det_order <= {next_beat.tag.order[5:4] ^ next_beat.tag.order[3:2] ^ next_beat.tag.order[1:0],
                      next_beat.tag.order};
        det_last  <= next_beat.tag.last;
        det_eos   <= next_beat.tag.eos;
      end
    end
  end

  assign idle = !active && !rd_ce && !arrive_valid && (skid_count == 2'd0) && !det_valid && !(|ob_ready);

endmodule
