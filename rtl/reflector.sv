// Householder reflector of one step: pivot choice, inverse root, reciprocal, v and w.
module reflector (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            norm_we,
  input  logic                  norm_init,
  input  logic [1:0]            norm_slot,
  input  logic [3:0][41:0]      norm_value,
  input  logic                  start,
  input  logic [1:0]            start_slot,
  input  logic [1:0]            start_step,
  output logic                  prd_valid,
  output logic [1:0]            prd_slot,
  output logic [2:0]            prd_col,
  output logic [2:0]            prd_row,
  input  logic [63:0]           prd_data,
  output logic                  rkk_valid,
  output logic [1:0]            rkk_slot,
  output logic [2:0]            rkk_col,
  output logic [2:0]            rkk_row,
  output logic [63:0]           rkk_data,
  output logic                  vw_valid,
  output logic [1:0]            vw_slot,
  output logic [3:0][4:0][17:0] v_re,
  output logic [3:0][4:0][17:0] v_im,
  output logic [3:0][4:0][17:0] w_re,
  output logic [3:0][4:0][17:0] w_im,
  output logic [3:0][3:0][1:0]  pivot,
  output logic [3:0][3:0]       neg
);

  // The loop is a fixed pipeline: offset t below is cycle S+t of the loop that started at S.
  // Every stage serves one loop a cycle and loops start at least six cycles apart, so a
  // register written at offset t may be read up to offset t+6.

  // TABLES
  function automatic logic [255:0][11:0] root_table();
    longint target;
    longint root;
    for (int index = 0; index < 256; index++) begin
      root = 0;
      if (index >= 64) begin
        target = (longint'(1) << 31) / (2 * index + 1);
        for (int bit_index = 11; bit_index >= 0; bit_index--) begin
          if ((root + (longint'(1) << bit_index)) * (root + (longint'(1) << bit_index)) <= target) begin
            root = root + (longint'(1) << bit_index);
          end
        end
      end
      root_table[index] = 12'(root);
    end
  endfunction

  function automatic logic [255:0][23:0] square_table(input logic [255:0][11:0] roots);
    for (int index = 0; index < 256; index++) begin
      square_table[index] = 24'(longint'(roots[index]) * longint'(roots[index]));
    end
  endfunction

  function automatic logic [255:0][11:0] reciprocal_table();
    longint quotient;
    for (int index = 0; index < 256; index++) begin
      quotient = 0;
      if (index >= 128) begin
        quotient = (((longint'(1) << 21) / (2 * index + 1)) + 1) >> 1;
      end
      reciprocal_table[index] = 12'(quotient);
    end
  endfunction

  localparam logic [255:0][11:0] ROOT_TABLE        = root_table();          // 1/sqrt, 12 fraction bits
  localparam logic [255:0][23:0] ROOT_SQUARE_TABLE = square_table(ROOT_TABLE);
  localparam logic [255:0][11:0] RECIPROCAL_TABLE  = reciprocal_table();    // 1/x, 12 fraction bits

  // ROUNDING AND SEARCH FUNCTIONS
  function automatic logic [5:0] leading_zeros42(input logic [41:0] value);
    leading_zeros42 = 6'd42;
    for (int bit_index = 0; bit_index < 42; bit_index++) begin
      if (value[bit_index]) begin
        leading_zeros42 = 6'(41 - bit_index);
      end
    end
  endfunction

  // |alpha|^2 is at least 2^39 whenever the norm is not zero, so only the top bits are searched.
  function automatic logic [3:0] leading_zeros48(input logic [47:0] value);
    leading_zeros48 = 4'd15;
    for (int bit_index = 33; bit_index < 48; bit_index++) begin
      if (value[bit_index]) begin
        leading_zeros48 = 4'(47 - bit_index);
      end
    end
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [40:0] value);
    if (value > 41'sd8388607) begin
      saturate24 = 24'sd8388607;
    end else if (value < -41'sd8388608) begin
      saturate24 = -24'sd8388608;
    end else begin
      saturate24 = value[23:0];
    end
  endfunction

  function automatic logic signed [17:0] saturate18(input logic signed [23:0] value);
    if (value > 24'sd131071) begin
      saturate18 = 18'sd131071;
    end else if (value < -24'sd131072) begin
      saturate18 = -18'sd131072;
    end else begin
      saturate18 = value[17:0];
    end
  endfunction

  // Pivot entry at 24 bits: rnd(x, 12 - e) is taken on x * 2^9 as a shift right by 21 - e
  // plus the last bit shifted out, bit 20 - e.
  function automatic logic signed [23:0] scale_entry(input logic signed [31:0] value,
                                                     input logic [4:0] shift,
                                                     input logic [4:0] round_bit);
    logic signed [41:0] wide;
    logic signed [41:0] truncated;
    wide      = {value[31], value, 9'd0};
    truncated = wide >>> shift;
    scale_entry = saturate24(truncated[40:0] + 41'(wide[{1'b0, round_bit}]));
  endfunction

  // LOOP CONTROL
  logic [23:1] live;   // loop at offset t

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= {live[22:1], start};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (live[5:1] == '0)
        else $error("reflector loops started less than six cycles apart");
    end
  end

  // Slot, step and pivot travel with the loop.
  logic [1:0] slot_tag  [1:23];
  logic [1:0] step_tag  [1:9];
  logic [1:0] pivot_tag [1:9];
  logic       zero_tag  [2:23];

  // SLOT STATE
  // The four norms of a slot are compared when they are written, in halves of 21 bits, which
  // leaves the start cycle only the last step of each compare and the choice.
  logic [3:0][3:0][41:0] norm_q;
  logic [3:0][5:0]       upper_less_q;    // for the pairs below
  logic [3:0][5:0]       upper_equal_q;
  logic [3:0][5:0]       lower_not_above_q;
  logic [3:0][3:0]       pivoted;
  logic [3:0][3:0][1:0]  pivot_q;
  logic [3:0][3:0]       neg_q;

  // Pairs (i, j), i < j.
  localparam int PAIR_LOW  [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [6] = '{1, 2, 3, 2, 3, 3};

  logic [3:0][41:0] new_norm;
  logic [5:0]       new_upper_less;
  logic [5:0]       new_upper_equal;
  logic [5:0]       new_lower_not_above;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      new_norm[column] = norm_we[column] ? norm_value[column] : norm_q[norm_slot][column];
    end
    for (int pair = 0; pair < 6; pair++) begin
      new_upper_less[pair]      = new_norm[PAIR_LOW[pair]][41:21] < new_norm[PAIR_HIGH[pair]][41:21];
      new_upper_equal[pair]     = new_norm[PAIR_LOW[pair]][41:21] == new_norm[PAIR_HIGH[pair]][41:21];
      new_lower_not_above[pair] = new_norm[PAIR_LOW[pair]][20:0] <= new_norm[PAIR_HIGH[pair]][20:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (norm_we[column]) begin
        norm_q[norm_slot][column] <= norm_value[column];
      end
    end
    if (norm_we != '0) begin
      upper_less_q[norm_slot]      <= new_upper_less;
      upper_equal_q[norm_slot]     <= new_upper_equal;
      lower_not_above_q[norm_slot] <= new_lower_not_above;
    end
  end

  assign pivot = pivot_q;
  assign neg   = neg_q;

  // OFFSET 0: LEAST NORM
  logic [3:0][41:0] candidate_norm;
  logic [3:0][4:0]  candidate_exponent;   // 21 for a zero norm
  logic [3:0]       candidate;
  logic [5:0]       not_above;
  logic [3:0]       winner;
  logic [1:0]       choice;

  // Ties go to the lowest column.
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      candidate_norm[column]     = norm_q[start_slot][column];
      candidate_exponent[column] = 5'(leading_zeros42(candidate_norm[column]) >> 1);
      candidate[column]          = !pivoted[start_slot][column];
    end

    not_above = upper_less_q[start_slot] | upper_equal_q[start_slot] & lower_not_above_q[start_slot];

    winner = candidate;
    for (int pair = 0; pair < 6; pair++) begin
      if (not_above[pair]) begin
        winner[PAIR_HIGH[pair]] = winner[PAIR_HIGH[pair]] && !candidate[PAIR_LOW[pair]];
      end else begin
        winner[PAIR_LOW[pair]] = winner[PAIR_LOW[pair]] && !candidate[PAIR_HIGH[pair]];
      end
    end

    choice = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (winner[i]) begin
        choice = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivoted <= '0;
    end else begin
      if (norm_init && norm_we != '0) begin
        pivoted[norm_slot] <= '0;
      end
      if (start) begin
        pivoted[start_slot] <= pivoted[start_slot] | winner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pivot_q[start_slot][start_step] <= choice;
    end
  end

  // The winner is one-hot.
  logic [41:0] pivot_norm_next;
  logic [4:0]  exponent_next;
  logic [41:0] pivot_norm;   // offset 1
  logic [4:0]  exponent;

  always_comb begin
    pivot_norm_next = '0;
    exponent_next   = '0;
    for (int column = 0; column < 4; column++) begin
      pivot_norm_next = pivot_norm_next | (candidate_norm[column] & {42{winner[column]}});
      exponent_next   = exponent_next | (candidate_exponent[column] & {5{winner[column]}});
    end
  end

  always_ff @(posedge clk) begin
    pivot_norm <= pivot_norm_next;
    exponent   <= exponent_next;
  end

  // PIVOT COLUMN READS
  // Entry m of step k sits in row k+m while m < 4-k, else in row 4 + p(m-4+k).
  logic [2:0] read_entry;
  logic [1:0] read_step;
  logic [2:0] next_row;

  always_comb begin
    logic [2:0] entry;
    logic [2:0] lower;
    entry = read_entry + 3'd1;
    lower = 3'd4 - {1'b0, read_step};
    if (entry < lower) begin
      next_row = {1'b0, read_step} + entry;
    end else begin
      next_row = {1'b1, pivot_q[prd_slot][2'(entry - lower)]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prd_valid  <= 1'b0;
      prd_slot   <= '0;
      prd_col    <= '0;
      prd_row    <= '0;
      read_entry <= '0;
      read_step  <= '0;
    end else if (start) begin
      prd_valid  <= 1'b1;
      prd_slot   <= start_slot;
      prd_col    <= {1'b0, choice};
      prd_row    <= {1'b0, start_step};
      read_entry <= '0;
      read_step  <= start_step;
    end else if (prd_valid && read_entry != 3'd4) begin
      prd_row    <= next_row;
      read_entry <= read_entry + 3'd1;
    end else begin
      prd_valid  <= 1'b0;
    end
  end

  // OFFSET 1: NORMALIZED NORM AND ROOT SEED
  logic [41:0] normalized;
  logic [7:0]  table_index;

  always_comb begin
    normalized  = pivot_norm << {exponent, 1'b0};
    table_index = normalized[41:34];
  end

  logic [19:0] norm_mantissa;   // offsets 2..5
  logic [11:0] root_seed;       // offsets 2..3
  logic [4:0]  exponent_tag [2:8];
  logic [4:0]  entry_shift;     // offsets 4..8
  logic [4:0]  entry_round;

  always_ff @(posedge clk) begin
    if (live[1]) begin
      norm_mantissa <= normalized[41:22];
      root_seed     <= ROOT_TABLE[table_index];
    end
    exponent_tag[2] <= exponent;
    for (int t = 3; t <= 8; t++) begin
      exponent_tag[t] <= exponent_tag[t-1];
    end
    if (live[3]) begin
      entry_shift <= 5'd21 - exponent_tag[3];
      entry_round <= 5'd20 - exponent_tag[3];
    end
  end

  // TAGS
  always_ff @(posedge clk) begin
    slot_tag[1]  <= start_slot;
    step_tag[1]  <= start_step;
    pivot_tag[1] <= choice;
    zero_tag[2]  <= exponent == 5'd21;
    for (int t = 2; t <= 23; t++) begin
      slot_tag[t] <= slot_tag[t-1];
    end
    for (int t = 2; t <= 9; t++) begin
      step_tag[t]  <= step_tag[t-1];
      pivot_tag[t] <= pivot_tag[t-1];
    end
    for (int t = 3; t <= 23; t++) begin
      zero_tag[t] <= zero_tag[t-1];
    end
  end

  // OFFSETS 4-8: SCALED PIVOT ENTRIES
  // Entry m arrives at offset 3+m and is scaled at offset 4+m; the entries then wait in a
  // delay line for the final scaling at offsets 18+m.
  logic [63:0]              read_data;
  logic signed [23:0]       scaled_re;
  logic signed [23:0]       scaled_im;
  logic signed [12:0][23:0] entry_re;
  logic signed [13:0][23:0] entry_im;

  assign scaled_re = scale_entry(read_data[63:32], entry_shift, entry_round);
  assign scaled_im = scale_entry(read_data[31:0], entry_shift, entry_round);

  always_ff @(posedge clk) begin
    read_data   <= prd_data;
    entry_re[0] <= scaled_re;
    entry_im[0] <= scaled_im;
    for (int t = 1; t < 13; t++) begin
      entry_re[t] <= entry_re[t-1];
    end
    for (int t = 1; t < 14; t++) begin
      entry_im[t] <= entry_im[t-1];
    end
  end

  // ROOT MULTIPLIER (offsets 2-8)
  // One multiplier serves the inverse root and |x_k|^2:
  //   2: xs * r0^2 -> u    4: r0 * u -> r1    5: Re(x_k)^2    6: xs * r1 -> s    7: Im(x_k)^2
  // u = 3 * 2^20 - rnd(xs * r0^2, 22) is taken as (3 * 2^42 + 2^21 - 1 - xs * r0^2) >> 22.
  logic signed [24:0] root_a;
  logic signed [24:0] root_b;
  logic signed [24:0] root_a_next;
  logic signed [24:0] root_b_next;
  logic signed [49:0] root_sum;

  always_comb begin
    root_a_next = '0;
    root_b_next = '0;
    if (live[1]) begin
      root_a_next = root_a_next | {5'd0, normalized[41:22]};
      root_b_next = root_b_next | {1'b0, ROOT_SQUARE_TABLE[table_index]};
    end
    if (live[3]) begin
      root_a_next = root_a_next | {13'd0, root_seed};
      root_b_next = root_b_next | {3'd0, root_sum[43:22]};
    end
    if (live[4]) begin
      root_a_next = root_a_next | {scaled_re[23], scaled_re};
      root_b_next = root_b_next | {scaled_re[23], scaled_re};
    end
    if (live[5]) begin
      root_a_next = root_a_next | {5'd0, norm_mantissa};
      root_b_next = root_b_next | {5'd0, root_sum[32:13]};
    end
    if (live[6]) begin
      root_a_next = root_a_next | {entry_im[1][23], entry_im[1]};
      root_b_next = root_b_next | {entry_im[1][23], entry_im[1]};
    end
  end

  always_ff @(posedge clk) begin
    root_a <= root_a_next;
    root_b <= root_b_next;
  end

  // Second stage controls, set one cycle ahead.
  logic               root_negate;
  logic signed [49:0] root_addend;
  logic [47:0]        first_square;   // offset 7

  always_ff @(posedge clk) begin
    first_square <= root_sum[47:0];
    root_negate <= live[2];
    root_addend <= '0;
    if (live[2]) begin
      root_addend <= (50'sd3 <<< 42) + 50'sd2097151;
    end else if (live[4]) begin
      root_addend <= 50'sd4096;
    end else if (live[6]) begin
      root_addend <= 50'sd131072;
    end else if (live[7]) begin
      root_addend <= {2'd0, first_square};
    end
  end

  refl_mac #(
    .A_WIDTH  (25),
    .B_WIDTH  (25),
    .SUM_WIDTH(50)
  ) u_root_unit (
    .clk    (clk),
    .a0     (root_a),
    .b0     (root_b),
    .a1     ('0),
    .b1     ('0),
    .negate0(root_negate),
    .negate1(1'b0),
    .join1  (1'b0),
    .addend (root_addend),
    .sum    (root_sum),
    .sum1   ()
  );

  logic [19:0] inverse_root;   // offsets 6..8
  logic [20:0] root_value;     // offset 8

  always_ff @(posedge clk) begin
    if (live[5]) begin
      inverse_root <= root_sum[32:13];
    end
    root_value <= root_sum[38:18];
  end

  logic        first_positive;    // offsets 6..11
  logic [23:0] first_magnitude;   // offsets 6..8

  always_ff @(posedge clk) begin
    if (live[5]) begin
      first_positive  <= !entry_re[0][23];
      first_magnitude <= entry_re[0][23] ? 24'(-entry_re[0]) : 24'(entry_re[0]);
    end
  end

  // OFFSET 8: BETA AND ALPHA = X_K - BETA
  logic [33:0]        beta_wide;
  logic [31:0]        beta_magnitude;
  logic [24:0]        alpha_magnitude;
  logic signed [25:0] alpha_conj_re_next;
  logic signed [24:0] alpha_conj_im_next;

  always_comb begin
    beta_wide = ({root_value, 13'd0} >> exponent_tag[8]) + 34'd1;
    beta_wide = beta_wide >> 1;
    if (beta_wide > 34'h7FFFFFFF) begin
      beta_magnitude = 32'h7FFFFFFF;
    end else begin
      beta_magnitude = beta_wide[31:0];
    end
    alpha_magnitude    = {1'b0, first_magnitude} + {4'd0, root_value};
    alpha_conj_re_next = first_positive ? $signed({1'b0, alpha_magnitude}) : -$signed({1'b0, alpha_magnitude});
    alpha_conj_im_next = -$signed({entry_im[3][23], entry_im[3]});
  end

  logic [31:0]        beta_9;
  logic signed [25:0] alpha_conj_re;   // offsets 9..12
  logic signed [24:0] alpha_conj_im;

  always_ff @(posedge clk) begin
    beta_9 <= beta_magnitude;
    if (live[8]) begin
      alpha_conj_re <= alpha_conj_re_next;
      alpha_conj_im <= alpha_conj_im_next;
    end
  end

  // OFFSET 9: R(k,k) AND SIGN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rkk_valid <= 1'b0;
      rkk_slot  <= '0;
      rkk_col   <= '0;
      rkk_row   <= '0;
    end else begin
      rkk_valid <= live[9];
      if (live[9]) begin
        rkk_slot <= slot_tag[9];
        rkk_col  <= {1'b0, pivot_tag[9]};
        rkk_row  <= {1'b0, step_tag[9]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live[9]) begin
      if (zero_tag[9]) begin
        rkk_data <= '0;
      end else if (first_positive) begin
        rkk_data <= {32'(-beta_9), 32'd0};
      end else begin
        rkk_data <= {beta_9, 32'd0};
      end
      neg_q[slot_tag[9]][step_tag[9]] <= !zero_tag[9] && first_positive && beta_9 != '0;
    end
  end

  // ALPHA MULTIPLIER (offsets 8-13)
  // Two multipliers serve |alpha|^2 and tau:
  //   8: s^2 + 2 |Re x_k| s + |x_k|^2 -> |alpha|^2     9: conj(alpha) * r1 -> conj(tau)
  //   11, 12: conj(tau) * conj(alpha)
  // conj(tau) = -rnd(P, 25) for a negative x_k is taken as (2^24 - 1 - P) >> 25.
  logic signed [25:0] alpha_a0;
  logic signed [21:0] alpha_b0;
  logic signed [25:0] alpha_a1;
  logic signed [21:0] alpha_b1;
  logic signed [25:0] alpha_a0_next;
  logic signed [21:0] alpha_b0_next;
  logic signed [25:0] alpha_a1_next;
  logic signed [21:0] alpha_b1_next;
  logic signed [49:0] alpha_addend;
  logic signed [49:0] alpha_sum;
  logic signed [49:0] alpha_sum1;
  logic signed [20:0] tau_conj_re;   // offsets 11..12
  logic signed [20:0] tau_conj_im;

  always_comb begin
    alpha_a0_next = '0;
    alpha_b0_next = '0;
    alpha_a1_next = '0;
    alpha_b1_next = '0;
    if (live[7]) begin
      alpha_a0_next = alpha_a0_next | {5'd0, root_sum[38:18]};
      alpha_b0_next = alpha_b0_next | {1'b0, root_sum[38:18]};
      alpha_a1_next = alpha_a1_next | {1'b0, first_magnitude, 1'b0};
      alpha_b1_next = alpha_b1_next | {1'b0, root_sum[38:18]};
    end
    if (live[8]) begin
      alpha_a0_next = alpha_a0_next | alpha_conj_re_next;
      alpha_b0_next = alpha_b0_next | {2'd0, inverse_root};
      alpha_a1_next = alpha_a1_next | {alpha_conj_im_next[24], alpha_conj_im_next};
      alpha_b1_next = alpha_b1_next | {2'd0, inverse_root};
    end
    if (live[10]) begin
      alpha_a0_next = alpha_a0_next | alpha_conj_re;
      alpha_b0_next = alpha_b0_next | {alpha_sum[45], alpha_sum[45:25]};
      alpha_a1_next = alpha_a1_next | {alpha_conj_im[24], alpha_conj_im};
      alpha_b1_next = alpha_b1_next | {alpha_sum1[45], alpha_sum1[45:25]};
    end
    if (live[11]) begin
      alpha_a0_next = alpha_a0_next | {alpha_conj_im[24], alpha_conj_im};
      alpha_b0_next = alpha_b0_next | {tau_conj_re[20], tau_conj_re};
      alpha_a1_next = alpha_a1_next | alpha_conj_re;
      alpha_b1_next = alpha_b1_next | {tau_conj_im[20], tau_conj_im};
    end
  end

  always_ff @(posedge clk) begin
    alpha_a0 <= alpha_a0_next;
    alpha_b0 <= alpha_b0_next;
    alpha_a1 <= alpha_a1_next;
    alpha_b1 <= alpha_b1_next;
  end

  // Second stage controls, set one cycle ahead; |x_k|^2 comes straight from the root multiplier.
  logic alpha_negate0;
  logic alpha_negate1;
  logic alpha_join;

  always_ff @(posedge clk) begin
    alpha_negate0 <= live[9] && !first_positive;
    alpha_negate1 <= live[9] && !first_positive || live[11];
    alpha_join    <= !live[9];
    if (live[8]) begin
      alpha_addend <= root_sum;
    end else if (live[9]) begin
      alpha_addend <= first_positive ? 50'sd16777216 : 50'sd16777215;
    end else begin
      alpha_addend <= 50'sd16384;
    end
  end

  refl_mac #(
    .A_WIDTH  (26),
    .B_WIDTH  (22),
    .SUM_WIDTH(50),
    .TERMS    (2)
  ) u_alpha_unit (
    .clk    (clk),
    .a0     (alpha_a0),
    .b0     (alpha_b0),
    .a1     (alpha_a1),
    .b1     (alpha_b1),
    .negate0(alpha_negate0),
    .negate1(alpha_negate1),
    .join1  (alpha_join),
    .addend (alpha_addend),
    .sum    (alpha_sum),
    .sum1   (alpha_sum1)
  );

  logic [47:0]        alpha_power;      // offset 10
  logic signed [28:0] tau_alpha_re;     // offsets 13..16
  logic signed [28:0] tau_alpha_im;     // offsets 14..16

  always_ff @(posedge clk) begin
    alpha_power <= alpha_sum[47:0];
    tau_conj_re <= alpha_sum[45:25];
    tau_conj_im <= alpha_sum1[45:25];
    if (live[12]) begin
      tau_alpha_re <= alpha_sum[43:15];
    end
    if (live[13]) begin
      tau_alpha_im <= alpha_sum[43:15];
    end
  end

  // OFFSET 10: NORMALIZED |ALPHA|^2
  logic [3:0]  alpha_zeros;
  logic [47:0] alpha_normalized;

  always_comb begin
    alpha_zeros      = leading_zeros48(alpha_power);
    alpha_normalized = alpha_power << alpha_zeros;
  end

  logic [19:0] alpha_mantissa;     // offset 11
  logic [3:0]  reciprocal_shift;   // offsets 11..16, 47 - msb

  always_ff @(posedge clk) begin
    alpha_mantissa <= alpha_normalized[47:28];
    if (live[10]) begin
      reciprocal_shift <= alpha_zeros;
    end
  end

  // OFFSET 11: W(0)
  logic [3:0][4:1][17:0] v_re_q;
  logic [3:0][4:1][17:0] v_im_q;
  logic [3:0][4:1][17:0] w_re_q;
  logic [3:0][4:1][17:0] w_im_q;
  logic [3:0][17:0]      w_first_re_q;
  logic [3:0][17:0]      w_first_im_q;

  always_ff @(posedge clk) begin
    if (live[11]) begin
      if (zero_tag[11]) begin
        w_first_re_q[slot_tag[11]] <= '0;
        w_first_im_q[slot_tag[11]] <= '0;
      end else begin
        w_first_re_q[slot_tag[11]] <= saturate18(24'(tau_conj_re));
        w_first_im_q[slot_tag[11]] <= saturate18(24'(tau_conj_im));
      end
    end
  end

  // RECIPROCAL MULTIPLIER (offsets 12-15)
  //   12: am * q0 -> u2     14: q0 * u2 -> q1
  // u2 = 2^21 - rnd(am * q0, 11) is taken as (2^32 + 2^10 - 1 - am * q0) >> 11.
  logic signed [21:0] reciprocal_a;
  logic signed [12:0] reciprocal_b;
  logic signed [21:0] reciprocal_a_next;
  logic signed [12:0] reciprocal_b_next;
  logic [11:0]        reciprocal_seed;   // offsets 12..13
  logic signed [34:0] reciprocal_sum;

  always_comb begin
    reciprocal_a_next = '0;
    reciprocal_b_next = '0;
    if (live[11]) begin
      reciprocal_a_next = reciprocal_a_next | {2'd0, alpha_mantissa};
      reciprocal_b_next = reciprocal_b_next | {1'b0, RECIPROCAL_TABLE[alpha_mantissa[19:12]]};
    end
    if (live[13]) begin
      reciprocal_a_next = reciprocal_a_next | {1'b0, reciprocal_sum[31:11]};
      reciprocal_b_next = reciprocal_b_next | {1'b0, reciprocal_seed};
    end
  end

  logic               reciprocal_negate;
  logic signed [34:0] reciprocal_addend;

  always_ff @(posedge clk) begin
    reciprocal_negate <= live[12];
    reciprocal_addend <= live[12] ? (35'sd1 <<< 32) + 35'sd1023 : 35'sd2048;
    reciprocal_a      <= reciprocal_a_next;
    reciprocal_b      <= reciprocal_b_next;
    if (live[11]) begin
      reciprocal_seed <= RECIPROCAL_TABLE[alpha_mantissa[19:12]];
    end
  end

  refl_mac #(
    .A_WIDTH  (22),
    .B_WIDTH  (13),
    .SUM_WIDTH(35)
  ) u_reciprocal_unit (
    .clk    (clk),
    .a0     (reciprocal_a),
    .b0     (reciprocal_b),
    .a1     ('0),
    .b1     ('0),
    .negate0(reciprocal_negate),
    .negate1(1'b0),
    .join1  (1'b0),
    .addend (reciprocal_addend),
    .sum    (reciprocal_sum),
    .sum1   ()
  );

  logic [19:0] reciprocal;   // offset 16

  always_ff @(posedge clk) begin
    reciprocal <= reciprocal_sum[31:12];
  end

  logic signed [25:0] alpha_conj_re_b;   // offsets 13..16
  logic signed [24:0] alpha_conj_im_b;

  always_ff @(posedge clk) begin
    if (live[12]) begin
      alpha_conj_re_b <= alpha_conj_re;
      alpha_conj_im_b <= alpha_conj_im;
    end
  end

  // SCALE MULTIPLIERS (offsets 17-23)
  // Four units of two products each serve the scalars and then v and w:
  //   17: g = rnd(conj(alpha) * q1, msb - 20) and h = rnd(conj(tau) conj(alpha) * q1, msb - 20)
  //   19..22: v and w of entries 1..4 as x * g and x * h
  // msb is the top set bit of |alpha|^2. q1 is shifted left by 47 - msb beforehand, so that g
  // and h are taken at a fixed bit.
  // Unit order: v real, v imaginary, w real, w imaginary.
  logic [27:0]              scaled_reciprocal;
  logic signed [3:0][28:0]  scale_a;        // first product, A
  logic signed [3:0][28:0]  scale_b;        // first product, B: q1 then g or h
  logic signed [3:0][23:0]  scale_b1;       // second product, B: g or h
  logic signed [3:0][51:0]  scale_sum;
  logic signed [3:0][28:0]  scalar_source;  // A of the first product at offset 17
  logic signed [3:0][23:0]  scalar;         // g and h
  logic                     scalar_round;   // second stage of the scalars

  assign scaled_reciprocal = 28'(reciprocal) << reciprocal_shift;

  always_comb begin
    scalar_source[0] = 29'(alpha_conj_re_b);
    scalar_source[1] = 29'(alpha_conj_im_b);
    scalar_source[2] = tau_alpha_re;
    scalar_source[3] = tau_alpha_im;
    for (int unit = 0; unit < 4; unit++) begin
      scalar[unit] = scale_sum[unit][50:27];
    end
  end

  // Entry m is taken from the delay line at offset 17+m. The second product is zero for the
  // scalars.
  always_ff @(posedge clk) begin
    scalar_round <= live[17];
    for (int unit = 0; unit < 4; unit++) begin
      scale_a[unit] <= live[16] ? scalar_source[unit] : 29'($signed(entry_re[12]));
    end
    if (live[16]) begin
      for (int unit = 0; unit < 4; unit++) begin
        scale_b[unit]  <= {1'b0, scaled_reciprocal};
        scale_b1[unit] <= '0;
      end
    end
    if (live[18]) begin
      scale_b[0]  <= 29'($signed(scalar[0]));
      scale_b1[0] <= scalar[1];
      scale_b[1]  <= 29'($signed(scalar[1]));
      scale_b1[1] <= scalar[0];
      scale_b[2]  <= 29'($signed(scalar[2]));
      scale_b1[2] <= scalar[3];
      scale_b[3]  <= 29'($signed(scalar[3]));
      scale_b1[3] <= scalar[2];
    end
  end

  for (genvar unit = 0; unit < 4; unit++) begin : scale_unit
    // v is rounded at bit 24 and w at bit 25; g and h at bit 27.
    localparam logic signed [51:0] ROUND = unit < 2 ? 52'sd8388608 : 52'sd16777216;

    refl_mac #(
      .A_WIDTH  (29),
      .B_WIDTH  (29),
      .SUM_WIDTH(52),
      .TERMS    (2),
      .A1_WIDTH (24),
      .B1_WIDTH (24)
    ) u_scale (
      .clk    (clk),
      .a0     (scale_a[unit]),
      .b0     (scale_b[unit]),
      .a1     (entry_im[13]),
      .b1     (scale_b1[unit]),
      .negate0(1'b0),
      .negate1(unit % 2 == 0),
      .join1  (1'b1),
      .addend (scalar_round ? 52'sd67108864 : ROUND),
      .sum    (scale_sum[unit]),
      .sum1   ()
    );
  end

  // The entry written at offset 20+i is entry 1+i.
  logic [1:0] write_slot;   // offsets 20..23
  logic       write_zero;
  logic [2:0] write_entry;

  always_ff @(posedge clk) begin
    if (live[19]) begin
      write_slot <= slot_tag[19];
      write_zero <= zero_tag[19];
    end
  end

  always_comb begin
    write_entry = 3'd1;
    for (int i = 1; i < 4; i++) begin
      if (live[20+i]) begin
        write_entry = 3'(1 + i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live[20] || live[21] || live[22] || live[23]) begin
      if (write_zero) begin
        v_re_q[write_slot][write_entry] <= '0;
        v_im_q[write_slot][write_entry] <= '0;
        w_re_q[write_slot][write_entry] <= '0;
        w_im_q[write_slot][write_entry] <= '0;
      end else begin
        v_re_q[write_slot][write_entry] <= saturate18(scale_sum[0][47:24]);
        v_im_q[write_slot][write_entry] <= saturate18(scale_sum[1][47:24]);
        w_re_q[write_slot][write_entry] <= saturate18(scale_sum[2][48:25]);
        w_im_q[write_slot][write_entry] <= saturate18(scale_sum[3][48:25]);
      end
    end
  end

  // Entry 0 of v is one in every case.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      v_re[slot] = {v_re_q[slot], 18'd65536};
      v_im[slot] = {v_im_q[slot], 18'd0};
      w_re[slot] = {w_re_q[slot], w_first_re_q[slot]};
      w_im[slot] = {w_im_q[slot], w_first_im_q[slot]};
    end
  end

  // OFFSET 24: HANDOVER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vw_valid <= 1'b0;
      vw_slot  <= '0;
    end else begin
      vw_valid <= live[23];
      if (live[23]) begin
        vw_slot <= slot_tag[23];
      end
    end
  end

endmodule
