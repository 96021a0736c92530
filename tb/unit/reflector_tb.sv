// Unit bench of the reflector against loop vectors of the reference model.
`timescale 1ns / 1ps

module reflector_tb;

  localparam int MAX_LOOPS = 8192;
  localparam int BANK_LATENCY = 2;

  // DUT
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [3:0]            norm_we;
  logic                  norm_init;
  logic [1:0]            norm_slot;
  logic [3:0][41:0]      norm_value;
  logic                  start;
  logic [1:0]            start_slot;
  logic [1:0]            start_step;
  logic                  prd_valid;
  logic [1:0]            prd_slot;
  logic [2:0]            prd_col;
  logic [2:0]            prd_row;
  logic [63:0]           prd_data;
  logic                  rkk_valid;
  logic [1:0]            rkk_slot;
  logic [2:0]            rkk_col;
  logic [2:0]            rkk_row;
  logic [63:0]           rkk_data;
  logic                  vw_valid;
  logic [1:0]            vw_slot;
  logic [3:0][4:0][17:0] v_re;
  logic [3:0][4:0][17:0] v_im;
  logic [3:0][4:0][17:0] w_re;
  logic [3:0][4:0][17:0] w_im;
  logic [3:0][3:0][1:0]  pivot;
  logic [3:0][3:0]       neg;

  reflector dut (.*);

  always #0.5 clk = !clk;

  // VECTORS
  int          loop_count;
  int          loop_start   [MAX_LOOPS];
  int          loop_slot    [MAX_LOOPS];
  int          loop_step    [MAX_LOOPS];
  int          loop_init    [MAX_LOOPS];
  int          loop_write   [MAX_LOOPS][2];   // cycle of each norm write, -1 for none
  logic [3:0]  loop_mask    [MAX_LOOPS][2];
  logic [41:0] loop_norm    [MAX_LOOPS][4];
  int          loop_pivot   [MAX_LOOPS];
  int          loop_row     [MAX_LOOPS][5];
  logic [31:0] loop_x_re    [MAX_LOOPS][5];
  logic [31:0] loop_x_im    [MAX_LOOPS][5];
  logic [31:0] loop_rkk     [MAX_LOOPS];
  int          loop_neg     [MAX_LOOPS];
  logic [17:0] loop_v_re    [MAX_LOOPS][5];
  logic [17:0] loop_v_im    [MAX_LOOPS][5];
  logic [17:0] loop_w_re    [MAX_LOOPS][5];
  logic [17:0] loop_w_im    [MAX_LOOPS][5];

  task automatic read_vectors(input string path);
    int handle;
    int fields;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open vectors %s", path);
    end
    loop_count = 0;
    while (!$feof(handle) && loop_count < MAX_LOOPS) begin
      int i;
      i = loop_count;
      fields = $fscanf(handle, "%d %d %d %d %d %d %d %d",
                       loop_start[i], loop_slot[i], loop_step[i], loop_init[i],
                       loop_write[i][0], loop_mask[i][0], loop_write[i][1], loop_mask[i][1]);
      if (fields != 8) begin
        break;
      end
      fields = $fscanf(handle, "%h %h %h %h %d %d %d %d %d %d",
                       loop_norm[i][0], loop_norm[i][1], loop_norm[i][2], loop_norm[i][3],
                       loop_pivot[i], loop_row[i][0], loop_row[i][1], loop_row[i][2],
                       loop_row[i][3], loop_row[i][4]);
      for (int m = 0; m < 5; m++) begin
        fields = $fscanf(handle, "%h %h", loop_x_re[i][m], loop_x_im[i][m]);
      end
      fields = $fscanf(handle, "%h %d", loop_rkk[i], loop_neg[i]);
      for (int m = 0; m < 5; m++) begin
        fields = $fscanf(handle, "%h %h", loop_v_re[i][m], loop_v_im[i][m]);
      end
      for (int m = 0; m < 5; m++) begin
        fields = $fscanf(handle, "%h %h", loop_w_re[i][m], loop_w_im[i][m]);
      end
      if (fields != 2) begin
        $fatal(1, "vector line %0d is short", i + 1);
      end
      loop_count++;
    end
    $fclose(handle);
    if (loop_count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // EVENTS BY CYCLE
  int cycles;
  int start_at [];
  int write_at [];   // loop * 2 + write
  int read_at  [];   // loop * 8 + entry
  int rkk_at   [];
  int vw_at    [];

  task automatic build_events();
    cycles = loop_start[loop_count-1] + 40;
    start_at = new[cycles];
    write_at = new[cycles];
    read_at  = new[cycles];
    rkk_at   = new[cycles];
    vw_at    = new[cycles];
    for (int c = 0; c < cycles; c++) begin
      start_at[c] = -1;
      write_at[c] = -1;
      read_at[c]  = -1;
      rkk_at[c]   = -1;
      vw_at[c]    = -1;
    end
    for (int i = 0; i < loop_count; i++) begin
      start_at[loop_start[i]] = i;
      for (int k = 0; k < 2; k++) begin
        if (loop_write[i][k] >= 0) begin
          write_at[loop_write[i][k]] = i * 2 + k;
        end
      end
      for (int m = 0; m < 5; m++) begin
        read_at[loop_start[i] + 1 + m] = i * 8 + m;
      end
      rkk_at[loop_start[i] + 10] = i;
      vw_at[loop_start[i] + 24] = i;
    end

    // The reflector keeps one set of norms, so no other loop may write between a loop's
    // norms and its start.
    for (int i = 0; i < loop_count; i++) begin
      for (int k = 0; k < 2; k++) begin
        for (int c = loop_write[i][k] + 1; loop_write[i][k] >= 0 && c < loop_start[i]; c++) begin
          if (write_at[c] >= 0 && write_at[c] / 2 != i) begin
            $fatal(1, "norms of loop %0d written between those of loop %0d and its start", write_at[c] / 2, i);
          end
        end
      end
    end
  endtask

  // BANK
  // Pivot words sit at their rows; every other word holds noise.
  logic [63:0] bank [4][8][8];
  logic [63:0] response [];   // by cycle

  task automatic fill_bank();
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 8; c++) begin
        for (int r = 0; r < 8; r++) begin
          bank[s][c][r] = {$urandom, $urandom};
        end
      end
    end
  endtask

  // CHECKS
  int errors = 0;

  // Last handed-over loop of each v and w set, and the last pivot and sign of each slot and
  // step. A set is rewritten from the start of the next loop whose step maps to it, and a
  // slot's pivots from the start of its next loop, so either is left out while such a loop is
  // in flight.
  int held_loop   [4] = '{-1, -1, -1, -1};
  int set_writers [4];
  int set_checks  [4];
  bit in_flight   [4];
  int held_pivot [4][4];
  int held_neg   [4][4];
  bit held_step  [4][4];

  task automatic expect_equal(input string what, input int cycle, input logic [63:0] seen,
                              input logic [63:0] wanted);
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("cycle %0d: %s is %h, expected %h", cycle, what, seen, wanted);
      end
    end
  endtask

  task automatic check_cycle(input int c);
    int i;
    int m;

    if (start_at[c] >= 0) begin
      in_flight[loop_slot[start_at[c]]] = 1'b1;
      set_writers[sqrd_pkg::vw_set(2'(loop_step[start_at[c]]))]++;
    end

    // reads
    if (read_at[c] >= 0) begin
      i = read_at[c] / 8;
      m = read_at[c] % 8;
      expect_equal("prd_valid", c, 64'(prd_valid), 64'd1);
      expect_equal("prd_slot", c, 64'(prd_slot), 64'(loop_slot[i]));
      expect_equal("prd_col", c, 64'(prd_col), 64'(loop_pivot[i]));
      expect_equal($sformatf("prd_row of entry %0d", m), c, 64'(prd_row), 64'(loop_row[i][m]));
      if (m == 0) begin
        expect_equal("pivot", c, 64'(pivot[loop_slot[i]][loop_step[i]]), 64'(loop_pivot[i]));
      end
    end else begin
      expect_equal("prd_valid", c, 64'(prd_valid), 64'd0);
    end

    // R(k,k)
    if (rkk_at[c] >= 0) begin
      i = rkk_at[c];
      expect_equal("rkk_valid", c, 64'(rkk_valid), 64'd1);
      expect_equal("rkk_slot", c, 64'(rkk_slot), 64'(loop_slot[i]));
      expect_equal("rkk_col", c, 64'(rkk_col), 64'(loop_pivot[i]));
      expect_equal("rkk_row", c, 64'(rkk_row), 64'(loop_step[i]));
      expect_equal("rkk_data", c, rkk_data, {loop_rkk[i], 32'd0});
      expect_equal("neg", c, 64'(neg[loop_slot[i]][loop_step[i]]), 64'(loop_neg[i]));
    end else begin
      expect_equal("rkk_valid", c, 64'(rkk_valid), 64'd0);
    end

    // v and w, then every set's v and w and every slot's pivots and signs still hold
    if (vw_at[c] >= 0) begin
      i = vw_at[c];
      expect_equal("vw_valid", c, 64'(vw_valid), 64'd1);
      expect_equal("vw_slot", c, 64'(vw_slot), 64'(loop_slot[i]));
      held_loop[sqrd_pkg::vw_set(2'(loop_step[i]))] = i;
      set_writers[sqrd_pkg::vw_set(2'(loop_step[i]))]--;
      in_flight[loop_slot[i]] = 1'b0;
      held_pivot[loop_slot[i]][loop_step[i]] = loop_pivot[i];
      held_neg[loop_slot[i]][loop_step[i]] = loop_neg[i];
      held_step[loop_slot[i]][loop_step[i]] = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (held_loop[s] >= 0 && set_writers[s] == 0) begin
          check_set(c, s, held_loop[s]);
        end
      end
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 4; k++) begin
          if (held_step[s][k] && !in_flight[s]) begin
            expect_equal($sformatf("pivot[%0d][%0d]", s, k), c, 64'(pivot[s][k]), 64'(held_pivot[s][k]));
            expect_equal($sformatf("neg[%0d][%0d]", s, k), c, 64'(neg[s][k]), 64'(held_neg[s][k]));
          end
        end
      end
    end else begin
      expect_equal("vw_valid", c, 64'(vw_valid), 64'd0);
    end
  endtask

  task automatic check_set(input int c, input int s, input int i);
    set_checks[s]++;
    for (int e = 0; e < 5; e++) begin
      expect_equal($sformatf("v_re[%0d][%0d] of loop %0d", s, e, i), c, 64'(v_re[s][e]), 64'(loop_v_re[i][e]));
      expect_equal($sformatf("v_im[%0d][%0d] of loop %0d", s, e, i), c, 64'(v_im[s][e]), 64'(loop_v_im[i][e]));
      expect_equal($sformatf("w_re[%0d][%0d] of loop %0d", s, e, i), c, 64'(w_re[s][e]), 64'(loop_w_re[i][e]));
      expect_equal($sformatf("w_im[%0d][%0d] of loop %0d", s, e, i), c, 64'(w_im[s][e]), 64'(loop_w_im[i][e]));
    end
  endtask

  // STIMULUS
  task automatic drive_cycle(input int c);
    int i;
    int k;

    // idle values carry noise
    norm_we    = '0;
    norm_init  = 1'($urandom_range(1));
    norm_slot  = 2'($urandom);
    norm_value = 168'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    start      = 1'b0;
    start_slot = 2'($urandom);
    start_step = 2'($urandom);

    // The first write of a step-0 loop starts a new tone in the slot.
    if (write_at[c] >= 0) begin
      i = write_at[c] / 2;
      k = write_at[c] % 2;
      norm_we   = loop_mask[i][k];
      norm_init = loop_init[i] != 0 && k == 0;
      norm_slot = 2'(loop_slot[i]);
      for (int col = 0; col < 4; col++) begin
        if (loop_mask[i][k][col]) begin
          norm_value[col] = loop_norm[i][col];
        end
      end
      for (int m = 0; m < 5; m++) begin
        bank[loop_slot[i]][loop_pivot[i]][loop_row[i][m]] = {loop_x_re[i][m], loop_x_im[i][m]};
      end
    end

    if (start_at[c] >= 0) begin
      i = start_at[c];
      start      = 1'b1;
      start_slot = 2'(loop_slot[i]);
      start_step = 2'(loop_step[i]);
    end

    // Read data returns BANK_LATENCY cycles after the request and is unknown otherwise.
    response[c] = prd_valid ? bank[prd_slot][prd_col][prd_row] : 'x;
    prd_data = c >= BANK_LATENCY ? response[c-BANK_LATENCY] : 'x;
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/reflector/reflector_vectors.txt";
    end
    read_vectors(path);
    build_events();
    fill_bank();
    response = new[cycles];

    norm_we    = '0;
    norm_init  = 1'b0;
    norm_slot  = '0;
    norm_value = '0;
    start      = 1'b0;
    start_slot = '0;
    start_step = '0;
    prd_data   = 'x;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // Cycle c begins at a rising edge: outputs are read and inputs set just after it.
    for (int c = 0; c < cycles; c++) begin
      check_cycle(c);
      drive_cycle(c);
      @(posedge clk);
      #0.1;
    end

    for (int s = 0; s < 4; s++) begin
      if (held_loop[s] >= 0 && set_checks[s] == 0) begin
        $fatal(1, "FAIL: v and w set %0d was written but never checked", s);
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches over %0d loops", errors, loop_count);
    end
    $display("PASS: %0d loops, %0d cycles, v and w checked %0d, %0d, %0d, %0d times by set", loop_count,
             cycles, set_checks[0], set_checks[1], set_checks[2], set_checks[3]);
    $finish;
  end

endmodule
