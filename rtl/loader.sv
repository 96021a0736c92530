// Tone loader: input beats to the H columns of a working slot and their initial norms.
module loader
  import sqrd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // one cycle before position 0 of the tone
  input  logic                 start,
  input  logic [1:0]           start_slot,

  // input buffer
  input  logic                 ld_bank,
  input  logic [4:0]           ld_tone,
  input  logic [15:0]          ld_sigma,
  output logic                 ld_rd_en,
  output logic                 ld_rd_bank,
  output logic [7:0]           ld_rd_addr,
  input  logic [63:0]          ld_rd_data,
  output logic                 ld_take,

  // working bank writes, port c writes H column c
  output logic [3:0]           wr_valid,
  output logic [1:0]           wr_slot,
  output logic [3:0][2:0]      wr_row,
  output logic [3:0][63:0]     wr_data,

  // norms and sigma
  output logic [3:0]           norm_we,
  output logic                 norm_init,
  output logic [1:0]           norm_slot,
  output logic [3:0][41:0]     norm_value,
  output logic                 square_we,
  output logic [33:0]          sigma_square,
  output logic [15:0]          sigma
);

  // POSITION COUNTER
  logic       active;
  logic [3:0] position;
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      position <= 4'd0;
    end else if (start) begin
      active   <= 1'b1;
      position <= 4'd0;
    end else if (active) begin
      position <= position + 4'd1;
      if (position == 4'(LOAD_NORM_AT)) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
    end
  end

  // INPUT READS
  logic [2:0] read_beat;

  assign read_beat  = position[2:0];
  assign ld_rd_en   = active && !position[3];
  assign ld_rd_bank = ld_bank;
  assign ld_rd_addr = {ld_tone, read_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_take <= 1'b0;
    end else begin
      ld_take <= active && (position == 4'(LOAD_TAKE_AT - 1));
    end
  end

  // SIGMA SQUARE
  logic [23:0] sigma_low;
  logic [23:0] sigma_high;
  logic [31:0] square_of_sigma;   // sigma^2, so the low two bits of (2 sigma)^2 are not stored

  always_ff @(posedge clk) begin
    if (start) begin
      sigma <= ld_sigma;
    end
    sigma_low    <= sigma * sigma[7:0];
    sigma_high   <= sigma * sigma[15:8];
    square_of_sigma <= 32'((32'(sigma_high) << 8) + 32'(sigma_low));
  end

  assign sigma_square = {square_of_sigma, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_we <= 1'b0;
    end else begin
      square_we <= active && (position == 4'(LOAD_WRITE_AT));
    end
  end

  // BEAT REGISTER
  logic        ld_rd_en_late;
  logic [2:0]  read_beat_late;
  logic [63:0] beat_data;
  logic        beat_valid;
  logic [2:0]  beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_rd_en_late <= 1'b0;
      beat_valid    <= 1'b0;
    end else begin
      ld_rd_en_late <= ld_rd_en;
      beat_valid    <= ld_rd_en_late;
    end
  end

  always_ff @(posedge clk) begin
    read_beat_late <= read_beat;
    beat           <= read_beat_late;
    beat_data      <= ld_rd_data;
  end

  // COLUMN WRITES
  // Beat b holds row b/2 of columns 2(b%2) and 2(b%2)+1. The sigma rows of the other two
  // columns go out with beats 0 and 1 on the idle ports.
  function automatic logic [63:0] working_word(input logic [31:0] entry);
    return {{3{entry[31]}}, entry[31:16], 13'd0, {3{entry[15]}}, entry[15:0], 13'd0};
  endfunction

  logic [63:0] sigma_word;

  assign sigma_word = {3'd0, sigma, 13'd0, 32'd0};

  always_comb begin
    wr_slot = slot;
    for (int c = 0; c < 4; c++) begin
      wr_valid[c] = 1'b0;
      wr_row[c]   = {1'b0, beat[2:1]};
      wr_data[c]  = '0;
      if (beat_valid && (beat[0] == c[1])) begin
        wr_valid[c] = 1'b1;
        wr_data[c]  = c[0] ? working_word(beat_data[31:0]) : working_word(beat_data[63:32]);
      end else if (beat_valid && (beat[2:1] == 2'd0)) begin
        wr_valid[c] = 1'b1;
        wr_row[c]   = 3'(4 + c);
        wr_data[c]  = sigma_word;
      end
    end
  end

  // INITIAL NORMS
  // The rounded operand of h << 13 is exactly 2h, so each entry adds 4 |h|^2.
  logic signed [23:0] square_low [4];
  logic signed [23:0] square_high [4];
  logic               square_valid;
  logic               square_odd;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      square_low[i]  <= $signed(beat_data[63 - 16 * i -: 16]) * $signed({1'b0, beat_data[55 - 16 * i -: 8]});
      square_high[i] <= $signed(beat_data[63 - 16 * i -: 16]) * $signed(beat_data[63 - 16 * i -: 8]);
    end
    square_odd <= beat[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= beat_valid;
    end
  end

  logic [41:0] entry_square [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_square[e] = 42'(((44'(square_high[2 * e]) + 44'(square_high[2 * e + 1])) <<< 8)
                          + 44'(square_low[2 * e]) + 44'(square_low[2 * e + 1])) << 2;
    end
  end

  logic norm_clear;

  // An initial norm is below 2^35 + 2^34, so the sums are kept in 36 bits.
  logic [3:0][35:0] norm_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_clear <= 1'b0;
    end else begin
      norm_clear <= active && (position == 4'(LOAD_WRITE_AT));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (norm_clear || (square_valid && (square_odd == c[1]))) begin
        norm_sum[c] <= (norm_clear ? 36'(sigma_square) : norm_sum[c])
                     + ((square_valid && (square_odd == c[1])) ? 36'(entry_square[c[0]]) : 36'd0);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      norm_value[c] = 42'(norm_sum[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_we   <= 4'd0;
      norm_init <= 1'b0;
    end else begin
      norm_we   <= {4{active && (position == 4'(LOAD_NORM_AT - 1))}};
      norm_init <= active && (position == 4'(LOAD_NORM_AT - 1));
    end
  end

  assign norm_slot = slot;

endmodule
