// Householder reflector of one step: pivot choice, inverse root, reciprocal, v and w.
module reflector
  import sqrd_pkg::*;
(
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
  // Loops start at least eleven cycles apart, so a unit may serve one loop at any offsets
  // within eleven cycles, and a register loaded at offset t holds until offset t+11.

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

  // |alpha|^2 is at least s^2 > 2^39 whenever the norm is not zero, so only the top bits are
  // searched.
  function automatic logic [3:0] leading_zeros48(input logic [47:0] value);
    leading_zeros48 = 4'd8;
    for (int bit_index = 39; bit_index < 48; bit_index++) begin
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

  // Pivot entry at 24 bits: the lanes' 20-bit operand of the word, shifted left by e. The
  // norm is summed from these operands, so the entries must not keep more bits than it saw.
  function automatic logic signed [23:0] scale_entry(input logic signed [31:0] value,
                                                     input logic [4:0] exponent);
    logic signed [20:0] rounded;
    logic signed [19:0] operand;
    logic signed [40:0] shifted;
    rounded = 21'($signed(value[31:12])) + $signed({20'd0, value[11]});
    if (rounded > 21'sd524287) begin
      operand = 20'sd524287;
    end else begin
      operand = rounded[19:0];
    end
    shifted     = 41'(operand) <<< exponent;
    scale_entry = saturate24(shifted);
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
      assert (live[10:1] == '0)
        else $error("reflector loops started less than eleven cycles apart");
    end
  end

  // Slot, step and pivot travel with the loop in two hand-overs: offsets 1..11, then 12..22.
  logic [1:0] loop_slot;     // offsets 1..11
  logic [1:0] loop_step;
  logic [1:0] loop_pivot;
  logic       loop_zero;     // offsets 2..12
  logic [1:0] late_slot;     // offsets 12..22
  logic [1:0] late_set;

  // SLOT STATE
  logic [3:0][41:0]      norm_q;        // the next loop's norms only
  logic [3:0][3:0]       pivoted;
  logic [3:0][3:0][1:0]  pivot_q;
  logic [3:0][3:0]       neg_q;

  // Pairs (i, j), i < j.
  localparam int PAIR_LOW  [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [6] = '{1, 2, 3, 2, 3, 3};

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (norm_we[column]) begin
        norm_q[column] <= norm_value[column];
      end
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
      candidate_norm[column]     = norm_q[column];
      candidate_exponent[column] = 5'(leading_zeros42(candidate_norm[column]) >> 1);
      candidate[column]          = !pivoted[start_slot][column];
    end

    for (int pair = 0; pair < 6; pair++) begin
      not_above[pair] = candidate_norm[PAIR_LOW[pair]] <= candidate_norm[PAIR_HIGH[pair]];
    end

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
    if (start) begin
      pivot_norm <= pivot_norm_next;
      exponent   <= exponent_next;
    end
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

  logic [19:0] norm_mantissa;    // offsets 2..5
  logic [11:0] root_seed;        // offsets 2..3
  logic [4:0]  loop_exponent;    // offsets 2..12
  logic [4:0]  entry_exponent;   // offsets 4..8

  always_ff @(posedge clk) begin
    if (live[1]) begin
      norm_mantissa <= normalized[41:22];
      root_seed     <= ROOT_TABLE[table_index];
      loop_exponent <= exponent;
    end
    if (live[3]) begin
      entry_exponent <= loop_exponent;
    end
  end

  // TAGS
  always_ff @(posedge clk) begin
    if (start) begin
      loop_slot  <= start_slot;
      loop_step  <= start_step;
      loop_pivot <= choice;
    end
    if (live[1]) begin
      loop_zero <= exponent == 5'd21;
    end
    if (live[11]) begin
      late_slot <= loop_slot;
      late_set  <= vw_set(loop_step);
    end
  end

  // OFFSETS 4-8: SCALED PIVOT ENTRIES
  // Entry m arrives at offset 3+m and is scaled at offset 4+m; the entries then wait in a
  // delay line for the final scaling at offsets 17+m. Stage t of the line moves only while
  // an entry passes it, at offsets 4+t to 8+t.
  logic [63:0]              read_data;
  logic signed [23:0]       scaled_re;
  logic signed [23:0]       scaled_im;
  logic signed [11:0][23:0] entry_re;
  logic signed [11:0][23:0] entry_im;

  assign scaled_re = scale_entry(read_data[63:32], entry_exponent);
  assign scaled_im = scale_entry(read_data[31:0], entry_exponent);

  always_ff @(posedge clk) begin
    if (|live[7:3]) begin
      read_data <= prd_data;
    end
    if (|live[8:4]) begin
      entry_re[0] <= scaled_re;
      entry_im[0] <= scaled_im;
    end
    for (int t = 1; t < 12; t++) begin
      if (|live[t+4 +: 5]) begin
        entry_re[t] <= entry_re[t-1];
        entry_im[t] <= entry_im[t-1];
      end
    end
  end

  // FRONT MULTIPLIER (offsets 2-12)
  // One unit of two products serves the inverse root, |alpha|^2 and tau:
  //   2: xs * r0^2 -> u    4: r0 * u -> r1    5: |x_k|^2    6: xs * r1 -> s
  //   8: s^2 + 2 |Re x_k| s + |x_k|^2 -> |alpha|^2    9: conj(alpha) * r1 -> conj(tau)
  //   11, 12: conj(tau) * conj(alpha)
  // u = 3 * 2^20 - rnd(xs * r0^2, 22) is taken as (3 * 2^42 + 2^21 - 1 - xs * r0^2) >> 22, and
  // conj(tau) = -rnd(P, 25) for a negative x_k as (2^24 - 1 - P) >> 25.
  logic signed [25:0] front_a0;
  logic signed [24:0] front_b0;
  logic signed [49:0] front_offset;
  logic signed [25:0] front_a1;
  logic signed [23:0] front_b1;
  logic signed [25:0] front_a0_next;
  logic signed [24:0] front_b0_next;
  logic signed [25:0] front_a1_next;
  logic signed [23:0] front_b1_next;
  logic signed [49:0] front_sum;
  logic signed [49:0] front_sum1;
  logic [47:0]        product_q;     // front_sum a cycle later
  logic               front_load;    // operands taken at offsets 1, 3-5, 7, 8, 10, 11
  logic               front_product; // products taken a cycle later
  logic [19:0]        inverse_root;  // offsets 6..16
  logic               first_positive;    // offsets 6..16
  logic [23:0]        first_magnitude;
  logic signed [25:0] alpha_conj_re;     // offsets 9..19
  logic signed [24:0] alpha_conj_im;
  logic signed [25:0] alpha_conj_re_next;
  logic signed [24:0] alpha_conj_im_next;
  logic signed [20:0] tau_conj_re;       // offset 11
  logic signed [20:0] tau_conj_im;

  // product_q holds |x_k|^2 at offset 7, s at 8, |alpha|^2 at 10 and Re(conj(tau)) at 11.
  assign tau_conj_re = product_q[45:25];

  always_comb begin
    front_a0_next = '0;
    front_b0_next = '0;
    front_a1_next = '0;
    front_b1_next = '0;
    if (live[1]) begin
      front_a0_next = front_a0_next | {6'd0, normalized[41:22]};
      front_b0_next = front_b0_next | {1'b0, ROOT_SQUARE_TABLE[table_index]};
    end
    if (live[3]) begin
      front_a0_next = front_a0_next | {14'd0, root_seed};
      front_b0_next = front_b0_next | {3'd0, front_sum[43:22]};
    end
    if (live[4]) begin
      front_a0_next = front_a0_next | 26'(scaled_re);
      front_b0_next = front_b0_next | 25'(scaled_re);
      front_a1_next = front_a1_next | 26'(scaled_im);
      front_b1_next = front_b1_next | scaled_im;
    end
    if (live[5]) begin
      front_a0_next = front_a0_next | {6'd0, norm_mantissa};
      front_b0_next = front_b0_next | {5'd0, front_sum[32:13]};
    end
    if (live[7]) begin
      front_a0_next = front_a0_next | {5'd0, front_sum[38:18]};
      front_b0_next = front_b0_next | {4'd0, front_sum[38:18]};
      front_a1_next = front_a1_next | {1'b0, first_magnitude, 1'b0};
      front_b1_next = front_b1_next | {3'd0, front_sum[38:18]};
    end
    if (live[8]) begin
      front_a0_next = front_a0_next | alpha_conj_re_next;
      front_b0_next = front_b0_next | {5'd0, inverse_root};
      front_a1_next = front_a1_next | 26'(alpha_conj_im_next);
      front_b1_next = front_b1_next | {4'd0, inverse_root};
    end
    if (live[10]) begin
      front_a0_next = front_a0_next | alpha_conj_re;
      front_b0_next = front_b0_next | 25'($signed(front_sum[45:25]));
      front_a1_next = front_a1_next | 26'(alpha_conj_im);
      front_b1_next = front_b1_next | 24'($signed(front_sum1[45:25]));
    end
    if (live[11]) begin
      front_a0_next = front_a0_next | 26'(alpha_conj_im);
      front_b0_next = front_b0_next | 25'(tau_conj_re);
      front_a1_next = front_a1_next | alpha_conj_re;
      front_b1_next = front_b1_next | 24'(tau_conj_im);
    end
  end

  assign front_load    = live[1] || live[3] || live[4] || live[5] || live[7] || live[8] || live[10] || live[11];
  assign front_product = live[2] || live[4] || live[5] || live[6] || live[8] || live[9] || live[11] || live[12];

  // The offset goes with the operands and takes the sign of the first product with it.
  always_ff @(posedge clk) begin
    if (front_load) begin
      front_a0     <= front_a0_next;
      front_b0     <= front_b0_next;
      front_a1     <= front_a1_next;
      front_b1     <= front_b1_next;
      front_offset <= '0;
      if (live[1]) begin
        front_offset <= -((50'sd3 <<< 42) + 50'sd2097151);
      end else if (live[3]) begin
        front_offset <= 50'sd4096;
      end else if (live[5]) begin
        front_offset <= 50'sd131072;
      end else if (live[7]) begin
        front_offset <= {2'd0, product_q};
      end else if (live[8]) begin
        front_offset <= first_positive ? 50'sd16777216 : -50'sd16777215;
      end else if (live[10] || live[11]) begin
        front_offset <= 50'sd16384;
      end
    end
  end

  // Second stage controls, set one cycle ahead. The imaginary part of conj(tau) is the only
  // use of the second sum.
  logic front_negate0;
  logic front_negate1;
  logic front_join;

  always_ff @(posedge clk) begin
    front_negate0 <= live[2] || live[9] && !first_positive;
    front_negate1 <= live[9] && !first_positive || live[11];
    front_join    <= !live[9];
  end

  refl_mac #(
    .A_WIDTH  (26),
    .B_WIDTH  (25),
    .A1_WIDTH (26),
    .B1_WIDTH (24),
    .SUM_WIDTH(50)
  ) u_front_unit (
    .clk    (clk),
    .load   (front_product),
    .a0     (front_a0),
    .b0     (front_b0),
    .offset0(front_offset),
    .a1     (front_a1),
    .b1     (front_b1),
    .negate0(front_negate0),
    .negate1(front_negate1),
    .join1  (front_join),
    .addend1(50'sd16777216 - 50'(front_negate1)),
    .sum    (front_sum),
    .sum1   (front_sum1)
  );

  always_ff @(posedge clk) begin
    if (live[6] || live[7] || live[9] || live[10]) begin
      product_q <= front_sum[47:0];
    end
    if (live[10]) begin
      tau_conj_im <= front_sum1[45:25];
    end
    if (live[5]) begin
      inverse_root    <= front_sum[32:13];
      first_positive  <= !entry_re[0][23];
      first_magnitude <= entry_re[0][23] ? 24'(-entry_re[0]) : 24'(entry_re[0]);
    end
  end

  // OFFSET 8: BETA AND ALPHA = X_K - BETA
  logic [20:0]        root_value;
  logic [33:0]        beta_wide;
  logic [31:0]        beta_magnitude;
  logic [24:0]        alpha_magnitude;

  always_comb begin
    root_value = product_q[38:18];
    beta_wide  = ({root_value, 13'd0} >> loop_exponent) + 34'd1;
    beta_wide  = beta_wide >> 1;
    if (beta_wide > 34'h7FFFFFFF) begin
      beta_magnitude = 32'h7FFFFFFF;
    end else begin
      beta_magnitude = beta_wide[31:0];
    end
    alpha_magnitude    = {1'b0, first_magnitude} + {4'd0, root_value};
    alpha_conj_re_next = first_positive ? $signed({1'b0, alpha_magnitude}) : -$signed({1'b0, alpha_magnitude});
    alpha_conj_im_next = -$signed({entry_im[3][23], entry_im[3]});
  end

  logic [31:0] beta_9;

  always_ff @(posedge clk) begin
    if (live[8]) begin
      beta_9        <= beta_magnitude;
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
        rkk_slot <= loop_slot;
        rkk_col  <= {1'b0, loop_pivot};
        rkk_row  <= {1'b0, loop_step};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live[9]) begin
      if (loop_zero) begin
        rkk_data <= '0;
      end else if (first_positive) begin
        rkk_data <= {32'(-beta_9), 32'd0};
      end else begin
        rkk_data <= {beta_9, 32'd0};
      end
      neg_q[loop_slot][loop_step] <= !loop_zero && first_positive && beta_9 != '0;
    end
  end

  // OFFSET 10: NORMALIZED |ALPHA|^2
  // The mantissa and its reciprocal seed go to the v unit in the same cycle.
  logic [3:0]  alpha_zeros;
  logic [47:0] alpha_normalized;

  always_comb begin
    alpha_zeros      = leading_zeros48(product_q);
    alpha_normalized = product_q << alpha_zeros;
  end

  logic [3:0]  reciprocal_shift;   // offsets 11..21, 47 - msb

  always_ff @(posedge clk) begin
    if (live[10]) begin
      reciprocal_shift <= alpha_zeros;
    end
  end

  // OFFSET 11: W(0)
  logic [2:0][4:1][17:0] v_re_q;
  logic [2:0][4:1][17:0] v_im_q;
  logic [2:0][4:1][17:0] w_re_q;
  logic [2:0][4:1][17:0] w_im_q;
  logic [2:0][17:0]      w_first_re_q;
  logic [2:0][17:0]      w_first_im_q;

  always_ff @(posedge clk) begin
    if (live[11]) begin
      if (loop_zero) begin
        w_first_re_q[vw_set(loop_step)] <= '0;
        w_first_im_q[vw_set(loop_step)] <= '0;
      end else begin
        w_first_re_q[vw_set(loop_step)] <= saturate18(24'(tau_conj_re));
        w_first_im_q[vw_set(loop_step)] <= saturate18(24'(tau_conj_im));
      end
    end
  end

  // SCALE MULTIPLIERS (offsets 11-21)
  // Two complex units of three products each, one for v and one for w, share their first
  // operands. The v unit also takes the reciprocal. Products that a step does not use get
  // zero operands:
  //   11: am * q0 -> u2 (v unit)     13: q0 * u2 -> q1 (v unit)
  //   15: g = rnd(conj(alpha) * q1, msb - 20) and h = rnd(conj(tau) conj(alpha) * q1, msb - 20)
  //   18..21: v and w of entries 1..4 as x * g and x * h
  // u2 = 2^21 - rnd(am * q0, 11) is taken as (2^32 + 2^10 - 1 + (-am) * q0) >> 11. msb is the top
  // set bit of |alpha|^2; g and h are rounded at bit 27 - (47 - msb) and taken from a window of
  // the sums that is shifted into place at offset 17. The sums of v and w are registered
  // before they are saturated and written.
  logic signed [23:0]  scale_a1;            // -am, u2, q1 or Re(x)
  logic signed [23:0]  scale_a2;            // Im(x)
  logic signed [24:0]  scale_a3;            // q1 or Re(x) + Im(x)
  logic signed [25:0]  v_b1;                // q0, Re(conj(alpha)), Re(g)
  logic signed [23:0]  v_b2;                // Im(g)
  logic signed [24:0]  v_b3;                // Im(conj(alpha)), Re(g) + Im(g)
  logic signed [28:0]  w_b1;                // Re(conj(tau) conj(alpha)), Re(h)
  logic signed [23:0]  w_b2;                // Im(h)
  logic signed [28:0]  w_b3;                // Im(conj(tau) conj(alpha)), Re(h) + Im(h)
  logic                entry_load;
  logic                scale_load;          // operands taken at offsets 10, 12, 14 and 17-20
  logic                v_product;           // products taken a cycle later
  logic                w_product;
  logic signed [50:0]  v_re_sum;
  logic signed [50:0]  v_im_sum;
  logic signed [50:0]  w_re_sum;
  logic signed [50:0]  w_im_sum;
  logic [19:0]         alpha_mantissa;
  logic [31:0]         g_re_window;         // offset 17
  logic [31:0]         g_im_window;
  logic [31:0]         h_re_window;
  logic [31:0]         h_im_window;
  logic [8:0]          window_select;       // one-hot 47 - msb, none for a zero norm
  logic signed [23:0]  g_re;
  logic signed [23:0]  g_im;
  logic signed [23:0]  h_re;
  logic signed [23:0]  h_im;

  function automatic logic signed [23:0] scalar_in_place(input logic [31:0] window,
                                                         input logic [8:0] select);
    scalar_in_place = '0;
    for (int shift = 0; shift < 9; shift++) begin
      scalar_in_place = scalar_in_place | (window[31-shift -: 24] & {24{select[shift]}});
    end
  endfunction

  assign g_re = scalar_in_place(g_re_window, window_select);
  assign g_im = scalar_in_place(g_im_window, window_select);
  assign h_re = scalar_in_place(h_re_window, window_select);
  assign h_im = scalar_in_place(h_im_window, window_select);

  assign alpha_mantissa = alpha_normalized[47:28];

  // The w unit's products at offsets 11 and 13 are never used.
  assign scale_load = live[10] || live[12] || live[14] || entry_load;
  assign v_product  = live[11] || live[13] || live[15] || (|live[21:18]);
  assign w_product  = live[15] || (|live[21:18]);

  // Entry m is taken from the delay line at offset 16+m.
  always_ff @(posedge clk) begin
    if (scale_load) begin
      if (live[10]) begin
        scale_a1 <= -$signed({4'd0, alpha_mantissa});
      end else if (live[12]) begin
        scale_a1 <= {3'd0, v_re_sum[31:11]};
      end else if (live[14]) begin
        scale_a1 <= {4'd0, v_re_sum[31:12]};
      end else begin
        scale_a1 <= entry_re[11];
      end
      scale_a2 <= entry_load ? entry_im[11] : '0;
      if (live[14]) begin
        scale_a3 <= {5'd0, v_re_sum[31:12]};
      end else if (entry_load) begin
        scale_a3 <= 25'($signed(entry_re[11])) + 25'($signed(entry_im[11]));
      end else begin
        scale_a3 <= '0;
      end
    end
    // A zero norm selects no window, so that v and w of entries 1..4 come out zero.
    if (live[12]) begin
      window_select <= loop_zero ? '0 : 9'(1) << reciprocal_shift;
    end
    if (live[16]) begin
      g_re_window <= v_re_sum[50:19];
      g_im_window <= v_im_sum[50:19];
      h_re_window <= w_re_sum[50:19];
      h_im_window <= w_im_sum[50:19];
    end
    if (live[10]) begin
      v_b1 <= {14'd0, RECIPROCAL_TABLE[alpha_mantissa[19:12]]};
      v_b2 <= '0;
    end
    // conj(tau) conj(alpha) goes from the front unit straight to the w unit.
    if (live[12]) begin
      w_b1 <= front_sum[43:15];
    end
    if (live[13]) begin
      w_b3 <= front_sum[43:15];
    end
    if (live[14]) begin
      v_b1 <= alpha_conj_re;
      v_b3 <= alpha_conj_im;
      w_b2 <= '0;
    end
    if (live[17]) begin
      v_b1 <= 26'(g_re);
      v_b2 <= g_im;
      v_b3 <= 25'(g_re) + 25'(g_im);
      w_b1 <= 29'(h_re);
      w_b2 <= h_im;
      w_b3 <= 29'(h_re) + 29'(h_im);
    end
  end

  // Addends, negated and set with the operands; second stage controls, set one cycle ahead.
  // v is rounded at bit 24, w at bit 25.
  logic [1:0]         scale_complex;   // v, w
  logic signed [50:0] v_offset;
  logic signed [50:0] w_offset;
  logic signed [50:0] scalar_offset;   // g and h round at bit 27 - (47 - msb)

  assign scalar_offset = -(51'sd67108864 >>> reciprocal_shift);

  always_ff @(posedge clk) begin
    // Two copies of one flag for fan-out; one is also set in a cycle its unit does not use.
    entry_load       <= live[16] || live[17] || live[18] || live[19];
    scale_complex[0] <= live[12] || live[18] || live[19] || live[20] || live[21];
    scale_complex[1] <= live[18] || live[19] || live[20] || live[21];
    if (scale_load) begin
      if (live[10]) begin
        v_offset <= -((51'sd1 <<< 32) + 51'sd1023);
      end else if (live[12]) begin
        v_offset <= -51'sd2048;
      end else if (live[14]) begin
        v_offset <= scalar_offset;
      end else begin
        v_offset <= -51'sd8388608;
      end
      w_offset <= live[14] ? scalar_offset : -51'sd16777216;
    end
  end

  refl_scale #(
    .A_WIDTH  (24),
    .B_WIDTH  (26),
    .B2_WIDTH (24),
    .A3_WIDTH (25),
    .B3_WIDTH (25),
    .SUM_WIDTH(51)
  ) u_v_unit (
    .clk    (clk),
    .load   (v_product),
    .a1     (scale_a1),
    .b1     (v_b1),
    .a2     (scale_a2),
    .b2     (v_b2),
    .a3     (scale_a3),
    .b3     (v_b3),
    .complex(scale_complex[0]),
    .offset (v_offset),
    .sum_re (v_re_sum),
    .sum_im (v_im_sum)
  );

  refl_scale #(
    .A_WIDTH  (24),
    .B_WIDTH  (29),
    .B2_WIDTH (24),
    .A3_WIDTH (25),
    .B3_WIDTH (29),
    .SUM_WIDTH(51)
  ) u_w_unit (
    .clk    (clk),
    .load   (w_product),
    .a1     (scale_a1),
    .b1     (w_b1),
    .a2     (scale_a2),
    .b2     (w_b2),
    .a3     (scale_a3),
    .b3     (w_b3),
    .complex(scale_complex[1]),
    .offset (w_offset),
    .sum_re (w_re_sum),
    .sum_im (w_im_sum)
  );

  // The entry written at offset 20+i is entry 1+i.
  logic [1:0] write_slot;   // offsets 20..23
  logic [1:0] write_set;
  logic [2:0] write_entry;
  logic [23:0] v_re_result;   // offsets 20..23
  logic [23:0] v_im_result;
  logic [23:0] w_re_result;
  logic [23:0] w_im_result;

  always_ff @(posedge clk) begin
    if (live[19]) begin
      write_slot <= late_slot;
      write_set  <= late_set;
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
    if (|live[22:19]) begin
      v_re_result <= v_re_sum[47:24];
      v_im_result <= v_im_sum[47:24];
      w_re_result <= w_re_sum[48:25];
      w_im_result <= w_im_sum[48:25];
    end
    if (live[20] || live[21] || live[22] || live[23]) begin
      v_re_q[write_set][write_entry] <= saturate18(v_re_result);
      v_im_q[write_set][write_entry] <= saturate18(v_im_result);
      w_re_q[write_set][write_entry] <= saturate18(w_re_result);
      w_im_q[write_set][write_entry] <= saturate18(w_im_result);
    end
  end

  // Entry 0 of v is one in every case.
  always_comb begin
    v_re = '0;
    v_im = '0;
    w_re = '0;
    w_im = '0;
    for (int set = 0; set < 3; set++) begin
      v_re[set] = {v_re_q[set], 18'd65536};
      v_im[set] = {v_im_q[set], 18'd0};
      w_re[set] = {w_re_q[set], w_first_re_q[set]};
      w_im[set] = {w_im_q[set], w_first_im_q[set]};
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
        vw_slot <= write_slot;
      end
    end
  end

endmodule
