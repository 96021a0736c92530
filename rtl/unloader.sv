// Tone unloader: R and Q words from a working slot to an output bank, with sign fix and rounding.
module unloader
  import sqrd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // one cycle before the first R read of the tone
  input  logic                 start,
  input  logic [1:0]           start_slot,
  input  logic [3:0][1:0]      start_pivot,
  input  logic [3:0]           start_neg,
  input  logic                 start_bank,
  input  logic [4:0]           start_position,

  // working bank reads, one per port
  output logic [3:0]           rd_valid,
  output logic [1:0]           rd_slot,
  output logic [3:0][2:0]      rd_col,
  output logic [3:0][2:0]      rd_row,
  input  logic [3:0][63:0]     rd_data,

  // output banks
  output logic                 r_we,
  output logic                 r_bank,
  output logic [7:0]           r_addr,
  output logic [31:0]          r_wdata,
  output logic                 q_we,
  output logic                 q_bank,
  output logic [7:0]           q_addr,
  output logic [63:0]          q_wdata,
  output logic                 ord_we,
  output logic                 ord_bank,
  output logic [4:0]           ord_pos,
  output logic [7:0]           ord_value,
  output logic                 done
);

  localparam int Q_OFFSET = UNLOAD_Q_AT - UNLOAD_R_AT;
  localparam int LAST     = Q_OFFSET + 6 + UNLOAD_OUT_LAT + 1;

  // TONE CONTEXT
  logic            active;
  logic [6:0]      offset;
  logic [6:0]      next_offset;
  logic            next_active;
  logic [1:0]      slot;
  logic [3:0][1:0] pivot;
  logic [3:0]      neg;
  logic            bank;
  logic [4:0]      position;

  assign next_offset = start ? 7'd0 : offset + 7'd1;
  assign next_active = start || (active && (offset != 7'(LAST)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      offset <= 7'd0;
    end else begin
      active <= next_active;
      offset <= next_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot     <= start_slot;
      pivot    <= start_pivot;
      neg      <= start_neg;
      bank     <= start_bank;
      position <= start_position;
    end
  end

  // READS
  // R rows 0..3 at offsets 0, 3, 6, 7: port j reads column p_j, for j at or below the row.
  // E rows 0..3 at Q_OFFSET + 0, 2, 4, 6: port c reads E column c. The requests are decoded a
  // cycle ahead, so the banks see them straight from registers.
  logic       r_read;
  logic       q_read;
  logic [1:0] r_row;
  logic [1:0] q_row;
  logic [6:0] q_index;

  always_comb begin
    r_read = 1'b0;
    r_row  = 2'd0;
    case (next_offset)
      7'd0: begin
        r_read = 1'b1;
        r_row  = 2'd0;
      end
      7'd3: begin
        r_read = 1'b1;
        r_row  = 2'd1;
      end
      7'd6: begin
        r_read = 1'b1;
        r_row  = 2'd2;
      end
      7'd7: begin
        r_read = 1'b1;
        r_row  = 2'd3;
      end
      default: begin
        r_read = 1'b0;
        r_row  = 2'd0;
      end
    endcase
    q_index = next_offset - 7'(Q_OFFSET);
    q_read  = (next_offset >= 7'(Q_OFFSET)) && (next_offset <= 7'(Q_OFFSET + 6)) && !q_index[0];
    q_row   = q_index[2:1];
  end

  logic [1:0] read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 4'd0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        rd_valid[j] <= next_active && ((r_read && (2'(j) >= r_row)) || q_read);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_active && (r_read || q_read)) begin
      for (int j = 0; j < 4; j++) begin
        rd_col[j] <= q_read ? {1'b1, 2'(j)} : {1'b0, (start ? start_pivot[j] : pivot[j])};
        rd_row[j] <= {1'b0, q_read ? q_row : r_row};
      end
    end
    read_row <= q_read ? q_row : r_row;
  end

  assign rd_slot = slot;

  // SIGN FIX AND ROUNDING
  // The negation is folded into the rounding add: -z + 2^14 equals ~z + 2^14 + 1.
  function automatic logic [15:0] round_word(input logic [31:0] value, input logic negate);
    logic signed [33:0] sum;
    logic signed [33:0] shifted;

    sum     = $signed({{2{value[31]}}, value} ^ {34{negate}}) + 34'sd16384 + 34'(negate);
    shifted = sum >>> 15;
    if (shifted > 34'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -34'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic [3:0]       read_d1;
  logic [3:0]       read_d2;
  logic [1:0]       row_d [1:2];
  logic [3:0][15:0] round_re;
  logic [3:0][15:0] round_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_d1 <= 4'd0;
      read_d2 <= 4'd0;
    end else begin
      read_d1 <= rd_valid;
      read_d2 <= read_d1;
    end
  end

  always_ff @(posedge clk) begin
    row_d[1] <= read_row;
    row_d[2] <= row_d[1];
    for (int j = 0; j < 4; j++) begin
      if (read_d2[j]) begin
        round_re[j] <= round_word(rd_data[j][63:32], neg[row_d[2]]);
        round_im[j] <= round_word(rd_data[j][31:0], neg[row_d[2]]);
      end
    end
  end

  // OUTPUT WORDS
  // Rounded rows are ready at read offset + 3 and are written a cycle later from registers.
  // R words: 0 {R00, R11}, 1 {R22, R33}, 2..7 R01, R02, R03, R12, R13, R23.
  logic [15:0] diagonal_hold;
  logic [2:0]  r_beat;
  logic [31:0] r_word;
  logic [6:0]  q_offset;

  always_ff @(posedge clk) begin
    if (offset == 7'd3) begin
      diagonal_hold <= round_re[0];
    end else if (offset == 7'd9) begin
      diagonal_hold <= round_re[2];
    end
  end

  always_comb begin
    case (offset)
      7'd3: begin
        r_beat = 3'd2;
        r_word = {round_re[1], round_im[1]};
      end
      7'd4: begin
        r_beat = 3'd3;
        r_word = {round_re[2], round_im[2]};
      end
      7'd5: begin
        r_beat = 3'd4;
        r_word = {round_re[3], round_im[3]};
      end
      7'd6: begin
        r_beat = 3'd0;
        r_word = {diagonal_hold, round_re[1]};
      end
      7'd7: begin
        r_beat = 3'd5;
        r_word = {round_re[2], round_im[2]};
      end
      7'd8: begin
        r_beat = 3'd6;
        r_word = {round_re[3], round_im[3]};
      end
      7'd9: begin
        r_beat = 3'd7;
        r_word = {round_re[3], round_im[3]};
      end
      default: begin
        r_beat = 3'd1;
        r_word = {diagonal_hold, round_re[3]};
      end
    endcase
  end

  logic r_write;
  logic q_write;

  assign q_offset = offset - 7'(Q_OFFSET + UNLOAD_OUT_LAT - 1);
  assign r_write  = active && (offset >= 7'd3) && (offset <= 7'd10);
  assign q_write  = active && (offset >= 7'(Q_OFFSET + UNLOAD_OUT_LAT - 1)) && (offset <= 7'(Q_OFFSET + UNLOAD_OUT_LAT + 6));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_we <= 1'b0;
      q_we <= 1'b0;
    end else begin
      r_we <= r_write;
      q_we <= q_write;
    end
  end

  always_ff @(posedge clk) begin
    if (r_write) begin
      r_addr  <= {position, r_beat};
      r_wdata <= r_word;
    end
    if (q_write) begin
      q_addr  <= {position, q_offset[2:0]};
      q_wdata <= q_offset[0] ? {round_re[2], round_im[2], round_re[3], round_im[3]}
                             : {round_re[0], round_im[0], round_re[1], round_im[1]};
    end
  end

  assign r_bank = bank;
  assign q_bank = bank;

  // ORDER AND COMPLETION
  assign ord_we    = active && (offset == 7'd3);
  assign ord_bank  = bank;
  assign ord_pos   = position;
  assign ord_value = {pivot[3], pivot[2], pivot[1], pivot[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= active && (offset == 7'(LAST - 1));
    end
  end

endmodule
