// Complex multiply-accumulate lane: dot product and rank-one update of one column.
module lane #(
  parameter int INDEX = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // dot operation: one word read this cycle
  input  logic                    dot_op,
  input  logic                    dot_enable,
  input  logic                    dot_kind,      // 0 H column, 1 E column
  input  logic [1:0]              dot_m,
  input  logic [1:0]              dot_slot,
  input  logic [2:0]              dot_row,
  input  logic signed [17:0]      dot_coef_a,    // Re v, three cycles after the operation
  input  logic signed [18:0]      dot_coef_ab,   // Re v - Im v
  input  logic signed [18:0]      dot_coef_ba,   // -Im v - Re v

  // update operation: one word written four cycles later
  input  logic                    upd_op,
  input  logic                    upd_enable,
  input  logic                    upd_kind,
  input  logic [2:0]              upd_m,
  input  logic [1:0]              upd_slot,
  input  logic [2:0]              upd_row,
  input  logic                    upd_first_step,  // step 0 E column, taken from the identity
  input  logic                    dot_keep,        // dot word kept for its update
  input  logic                    upd_reread,      // step 1 E column, read again from its bank
  input  logic signed [17:0]      upd_coef_a,      // Re w
  input  logic signed [18:0]      upd_coef_ab,     // Re w + Im w
  input  logic signed [18:0]      upd_coef_ba,     // Im w - Re w

  // step 0 E dot product
  input  logic                    first_load,
  input  logic [1:0]              first_slot,
  input  logic signed [17:0]      first_v_re,
  input  logic signed [17:0]      first_v_im,

  input  logic [3:0][33:0]        sigma_square,    // (2 sigma)^2 of each slot

  // bank ports
  output logic                    rd_valid,
  output logic [1:0]              rd_slot,
  output logic [2:0]              rd_col,
  output logic [2:0]              rd_row,
  input  logic [63:0]             rd_data,
  output logic                    wr_valid,
  output logic [1:0]              wr_slot,
  output logic [2:0]              wr_col,
  output logic [2:0]              wr_row,
  output logic [63:0]             wr_data,

  // norm to the reflector
  output logic                    norm_we,
  output logic [1:0]              norm_slot,
  output logic [41:0]             norm_value
);

  localparam logic [1:0] COLUMN = 2'(INDEX);

  // DOT CONTROL PIPELINE
  logic [7:1] dot_live;
  logic [5:1] dot_on;
  logic [7:1] dot_kind_d;
  logic [1:0] dot_m_d [7:1];
  logic [7:1] dot_parity_d;     // slot parity, selects the buffer and dot register set
  logic [2:1] dot_keep_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_live <= '0;
      dot_on   <= '0;
    end else begin
      dot_live <= {dot_live[6:1], dot_op};
      dot_on   <= {dot_on[4:1], dot_op && dot_enable};
    end
  end

  always_ff @(posedge clk) begin
    dot_kind_d   <= {dot_kind_d[6:1], dot_kind};
    dot_parity_d <= {dot_parity_d[6:1], dot_slot[0]};
    dot_keep_d   <= {dot_keep_d[1], dot_keep};
    dot_m_d[1]   <= dot_m;
    for (int i = 2; i <= 7; i++) begin
      dot_m_d[i] <= dot_m_d[i - 1];
    end
  end

  // COLUMN BUFFERS
  // A column waits here from its dot read to its update. The H jobs of the next tone can start
  // in between, so H columns have a set per slot parity; the timetable keeps tones of equal
  // parity apart. One E set serves steps 2 and 3, and the step 1 E column is read again.
  logic [63:0] h_buffer [2][4];
  logic [63:0] e_buffer [4];

  always_ff @(posedge clk) begin
    if (dot_on[2] && dot_keep_d[2]) begin
      if (dot_kind_d[2]) begin
        e_buffer[dot_m_d[2]] <= rd_data;
      end else begin
        h_buffer[dot_parity_d[2]][dot_m_d[2]] <= rd_data;
      end
    end
  end

  // OPERAND ROUNDING
  function automatic logic signed [19:0] operand(input logic signed [31:0] word);
    logic signed [32:0] rounded;

    rounded = (33'(word) + 33'sd2048) >>> 12;
    if (rounded > 33'sd524287) begin
      return 20'sd524287;
    end
    if (rounded < -33'sd524288) begin
      return -20'sd524288;
    end
    return rounded[19:0];
  endfunction

  logic signed [19:0] a_re;
  logic signed [19:0] a_im;

  always_ff @(posedge clk) begin
    if (dot_on[2]) begin
      a_re <= operand(rd_data[63:32]);
      a_im <= operand(rd_data[31:0]);
    end
  end

  // DOT PRE-ADD
  logic signed [19:0] b_re;
  logic signed [19:0] b_im;
  logic signed [20:0] b_sum;
  logic signed [17:0] b_coef_a;
  logic signed [18:0] b_coef_ab;
  logic signed [18:0] b_coef_ba;

  always_ff @(posedge clk) begin
    if (dot_on[3]) begin
      b_re      <= a_re;
      b_im      <= a_im;
      b_sum     <= 21'(a_re) + 21'(a_im);
      b_coef_a  <= dot_coef_a;
      b_coef_ab <= dot_coef_ab;
      b_coef_ba <= dot_coef_ba;
    end
  end

  // DOT PRODUCTS
  // Each real product is split at bit 9 of the coefficient, so a stage holds a 21 x 10 product.
  logic signed [30:0] dot_k1_low;
  logic signed [30:0] dot_k1_high;
  logic signed [29:0] dot_k2_low;
  logic signed [29:0] dot_k2_high;
  logic signed [29:0] dot_k3_low;
  logic signed [29:0] dot_k3_high;

  always_ff @(posedge clk) begin
    if (dot_on[4]) begin
      dot_k1_low  <= b_sum * $signed({1'b0, b_coef_a[8:0]});
      dot_k1_high <= b_sum * $signed(b_coef_a[17:9]);
      dot_k2_low  <= b_im * $signed({1'b0, b_coef_ab[8:0]});
      dot_k2_high <= b_im * $signed(b_coef_ab[18:9]);
      dot_k3_low  <= b_re * $signed({1'b0, b_coef_ba[8:0]});
      dot_k3_high <= b_re * $signed(b_coef_ba[18:9]);
    end
  end

  // PRODUCT
  logic signed [39:0] term_re;
  logic signed [39:0] term_im;

  always_ff @(posedge clk) begin
    if (dot_on[5]) begin
      term_re <= ((40'(dot_k1_high) - 40'(dot_k2_high)) <<< 9) + 40'(dot_k1_low) - 40'(dot_k2_low);
      term_im <= ((40'(dot_k1_high) + 40'(dot_k3_high)) <<< 9) + 40'(dot_k1_low) + 40'(dot_k3_low);
    end
  end

  // ACCUMULATE
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;

  always_ff @(posedge clk) begin
    if (dot_live[6]) begin
      acc_re <= ((dot_m_d[6] == 2'd0) ? 40'sd0 : acc_re) + term_re;
      acc_im <= ((dot_m_d[6] == 2'd0) ? 40'sd0 : acc_im) + term_im;
    end
  end

  // DOT REGISTERS
  function automatic logic signed [20:0] dot_round(input logic signed [39:0] sum);
    logic signed [40:0] rounded;

    rounded = (41'(sum) + 41'sd32768) >>> 16;
    if (rounded > 41'sd524287) begin
      return 21'sd524287;
    end
    if (rounded < -41'sd524288) begin
      return -21'sd524288;
    end
    return rounded[20:0];
  endfunction

  // Step 0 E dot products are conj(v_j) << 2 without saturation, so they need 21 bits.
  // The dot registers are kept per kind; an update takes its dot product at m = 0.
  logic signed [20:0] dot_re [2];
  logic signed [20:0] dot_im [2];

  logic dot_done;

  assign dot_done = dot_live[7] && (dot_m_d[7] == 2'd3);

  always_ff @(posedge clk) begin
    if (dot_done) begin
      dot_re[dot_kind_d[7]] <= dot_round(acc_re);
      dot_im[dot_kind_d[7]] <= dot_round(acc_im);
    end
    if (first_load) begin
      dot_re[1] <= 21'(first_v_re) <<< 2;
      dot_im[1] <= -(21'(first_v_im) <<< 2);
    end
  end

  // UPDATE CONTROL PIPELINE
  logic [6:1] upd_on;
  logic [4:1] upd_kind_d;
  logic [3:1] upd_first_d;
  logic [3:1] upd_reread_d;
  logic [3:1] upd_parity_d;
  logic [2:0] upd_m_d [6:1];
  logic [1:0] upd_slot_d [6:1];
  logic [2:0] upd_row_d [4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_on <= '0;
    end else begin
      upd_on <= {upd_on[5:1], upd_op && upd_enable};
    end
  end

  always_ff @(posedge clk) begin
    upd_kind_d   <= {upd_kind_d[3:1], upd_kind};
    upd_first_d  <= {upd_first_d[2:1], upd_first_step};
    upd_reread_d <= {upd_reread_d[2:1], upd_reread};
    upd_parity_d <= {upd_parity_d[2:1], upd_slot[0]};
    upd_m_d[1]   <= upd_m;
    upd_slot_d[1] <= upd_slot;
    upd_row_d[1] <= upd_row;
    for (int i = 2; i <= 6; i++) begin
      upd_m_d[i]    <= upd_m_d[i - 1];
      upd_slot_d[i] <= upd_slot_d[i - 1];
    end
    for (int i = 2; i <= 4; i++) begin
      upd_row_d[i] <= upd_row_d[i - 1];
    end
  end

  // READ REQUEST
  // A step 1 E update reads its column again, in cycles that no other read uses, so that
  // one E buffer serves the other steps.
  logic       reread;

  assign reread   = upd_on[1] && upd_reread_d[1] && (upd_m_d[1] != 3'd4);
  assign rd_valid = (dot_op && dot_enable) || reread;
  assign rd_slot  = reread ? upd_slot_d[1] : dot_slot;
  assign rd_col   = reread ? {1'b1, COLUMN} : {dot_kind, COLUMN};
  assign rd_row   = reread ? upd_row_d[1] : dot_row;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(reread && dot_op && dot_enable)) else $error("lane %0d: E re-read meets a dot read", INDEX);
    end
  end
`endif

  // UPDATE OPERANDS
  logic signed [20:0] o_re;
  logic signed [20:0] o_im;
  logic signed [21:0] o_sum;
  logic signed [17:0] o_coef_a;
  logic signed [18:0] o_coef_ab;
  logic signed [18:0] o_coef_ba;

  always_ff @(posedge clk) begin
    if (upd_op && upd_enable && (upd_m == 3'd0)) begin
      o_re      <= dot_re[upd_kind];
      o_im      <= dot_im[upd_kind];
      o_sum     <= 22'(dot_re[upd_kind]) + 22'(dot_im[upd_kind]);
    end
    if (upd_op && upd_enable) begin
      o_coef_a  <= upd_coef_a;
      o_coef_ab <= upd_coef_ab;
      o_coef_ba <= upd_coef_ba;
    end
  end

  // UPDATE PRODUCTS
  logic signed [31:0] upd_k1_low;
  logic signed [31:0] upd_k1_high;
  logic signed [30:0] upd_k2_low;
  logic signed [30:0] upd_k2_high;
  logic signed [30:0] upd_k3_low;
  logic signed [30:0] upd_k3_high;

  always_ff @(posedge clk) begin
    if (upd_on[1]) begin
      upd_k1_low  <= o_sum * $signed({1'b0, o_coef_a[8:0]});
      upd_k1_high <= o_sum * $signed(o_coef_a[17:9]);
      upd_k2_low  <= o_im * $signed({1'b0, o_coef_ab[8:0]});
      upd_k2_high <= o_im * $signed(o_coef_ab[18:9]);
      upd_k3_low  <= o_re * $signed({1'b0, o_coef_ba[8:0]});
      upd_k3_high <= o_re * $signed(o_coef_ba[18:9]);
    end
  end

  // PRODUCT SUM
  logic signed [41:0] prod_re;
  logic signed [41:0] prod_im;

  always_ff @(posedge clk) begin
    if (upd_on[2]) begin
      prod_re <= ((42'(upd_k1_high) - 42'(upd_k2_high)) <<< 9) + 42'(upd_k1_low) - 42'(upd_k2_low) + 42'sd4;
      prod_im <= ((42'(upd_k1_high) + 42'(upd_k3_high)) <<< 9) + 42'(upd_k1_low) + 42'(upd_k3_low) + 42'sd4;
    end
  end

  // COLUMN WORD
  logic [63:0] column_word;

  always_comb begin
    column_word = 64'd0;
    if (upd_first_d[3]) begin
      if (upd_m_d[3] == 3'(INDEX)) begin
        column_word = {32'sd1073741824, 32'd0};
      end
    end else if (upd_m_d[3] != 3'd4) begin
      if (upd_reread_d[3]) begin
        column_word = rd_data;
      end else if (upd_kind_d[3]) begin
        column_word = e_buffer[upd_m_d[3][1:0]];
      end else begin
        column_word = h_buffer[upd_parity_d[3]][upd_m_d[3][1:0]];
      end
    end
  end

  // NEW WORD
  function automatic logic [31:0] difference(input logic signed [31:0] word, input logic signed [41:0] product);
    logic signed [42:0] value;

    value = 43'(word) - 43'(product >>> 3);
    if (value > 43'sd2147483647) begin
      return 32'h7fffffff;
    end
    if (value < -43'sd2147483648) begin
      return 32'h80000000;
    end
    return value[31:0];
  endfunction

  logic [31:0] out_re;
  logic [31:0] out_im;

  always_ff @(posedge clk) begin
    if (upd_on[3]) begin
      out_re <= difference(column_word[63:32], prod_re);
      out_im <= difference(column_word[31:0], prod_im);
    end
  end

  // WRITE REQUEST
  assign wr_valid = upd_on[4];
  assign wr_slot  = upd_slot_d[4];
  assign wr_col   = {upd_kind_d[4], COLUMN};
  assign wr_row   = upd_row_d[4];
  assign wr_data  = {out_re, out_im};

  // NORM PIPELINE
  // The norm of an H column sums the rounded squares of positions 1 to 4 and (2 sigma)^2.
  logic [6:5]         upd_kind_late;
  logic signed [19:0] n_re;
  logic signed [19:0] n_im;

  always_ff @(posedge clk) begin
    if (upd_on[4] && !upd_kind_d[4]) begin
      n_re <= operand(out_re);
      n_im <= operand(out_im);
    end
  end

  logic signed [29:0] sq_re_low;
  logic signed [29:0] sq_re_high;
  logic signed [29:0] sq_im_low;
  logic signed [29:0] sq_im_high;

  always_ff @(posedge clk) begin
    if (upd_on[5] && !upd_kind_late[5]) begin
      sq_re_low  <= n_re * $signed({1'b0, n_re[9:0]});
      sq_re_high <= n_re * $signed(n_re[19:10]);
      sq_im_low  <= n_im * $signed({1'b0, n_im[9:0]});
      sq_im_high <= n_im * $signed(n_im[19:10]);
    end
  end

  logic [41:0] norm_sum;
  logic        norm_take;

  always_ff @(posedge clk) begin
    upd_kind_late <= {upd_kind_late[5], upd_kind_d[4]};
  end

  assign norm_take = upd_on[6] && !upd_kind_late[6] && (upd_m_d[6] != 3'd0);

  always_ff @(posedge clk) begin
    if (norm_take) begin
      norm_sum <= ((upd_m_d[6] == 3'd1) ? 42'(sigma_square[upd_slot_d[6]]) : norm_sum)
                + 42'(((44'(sq_re_high) + 44'(sq_im_high)) <<< 10) + 44'(sq_re_low) + 44'(sq_im_low));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_we <= 1'b0;
    end else begin
      norm_we <= norm_take && (upd_m_d[6] == 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    norm_slot <= upd_slot_d[6];
  end

  assign norm_value = norm_sum;

endmodule
