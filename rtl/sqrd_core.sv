// Switched-domain datapath: loader, scheduler, lanes, reflector, working banks and output banks.
module sqrd_core
  import sqrd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_run,
  input  logic        drain_req,
  output logic        drain_ack,
  output logic        busy,

  // input buffer
  input  logic        ld_avail,
  input  logic        ld_bank,
  input  logic [4:0]  ld_tone,
  input  logic [15:0] ld_sigma,
  input  logic        ld_eos,
  output logic        ld_rd_en,
  output logic        ld_rd_bank,
  output logic [7:0]  ld_rd_addr,
  input  logic [63:0] ld_rd_data,
  output logic        ld_take,

  // counters
  input  logic        perf_req,
  output logic        perf_ack,
  output logic [31:0] perf_tones,
  output logic [31:0] perf_lane_busy,
  output logic [31:0] perf_stall,
  output logic [31:0] perf_cycles,

  // memory test
  input  logic        bist_req,
  output logic        bist_ack,
  output logic        bist_refused,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_map,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // detector
  output logic        det_valid,
  input  logic        det_ready,
  output logic [95:0] det_data,
  output logic [7:0]  det_order,
  output logic        det_last,
  output logic        det_eos
);

  // The flow stitches the chains.
  assign scan_out = 8'd0;

  // LOADER
  logic                load_start;
  logic [1:0]          load_slot;
  logic [3:0]          load_wr_valid;
  logic [1:0]          load_wr_slot;
  logic [3:0][2:0]     load_wr_row;
  logic [3:0][63:0]    load_wr_data;
  logic [3:0]          load_norm_we;
  logic                load_norm_init;
  logic [1:0]          load_norm_slot;
  logic [3:0][41:0]    load_norm_value;
  logic                square_we;
  logic [33:0]         square_value;
  logic [15:0]         load_sigma;

  loader u_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (load_start),
    .start_slot   (load_slot),
    .ld_bank      (ld_bank),
    .ld_tone      (ld_tone),
    .ld_sigma     (ld_sigma),
    .ld_rd_en     (ld_rd_en),
    .ld_rd_bank   (ld_rd_bank),
    .ld_rd_addr   (ld_rd_addr),
    .ld_rd_data   (ld_rd_data),
    .ld_take      (ld_take),
    .wr_valid     (load_wr_valid),
    .wr_slot      (load_wr_slot),
    .wr_row       (load_wr_row),
    .wr_data      (load_wr_data),
    .norm_we      (load_norm_we),
    .norm_init    (load_norm_init),
    .norm_slot    (load_norm_slot),
    .norm_value   (load_norm_value),
    .square_we    (square_we),
    .sigma_square (square_value),
    .sigma        (load_sigma)
  );

  // UNLOADER PORTS
  logic [3:0]          unload_rd_valid;
  logic [1:0]          unload_rd_slot;
  logic [3:0][2:0]     unload_rd_col;
  logic [3:0][2:0]     unload_rd_row;
  logic                unload_r_we;
  logic                unload_r_bank;
  logic [7:0]          unload_r_addr;
  logic [31:0]         unload_r_wdata;
  logic                unload_q_we;
  logic                unload_q_bank;
  logic [7:0]          unload_q_addr;
  logic [63:0]         unload_q_wdata;
  logic                ord_we;
  logic                ord_bank;
  logic [4:0]          ord_pos;
  logic [7:0]          ord_value;

  // SCHEDULER
  logic                  idle;
  logic                  bist_active;
  logic                  stream_idle;
  logic [3:0][33:0]      sigma_square;
  logic [3:0][15:0]      slot_sigma;
  logic                  loop_start;
  logic [1:0]            loop_slot;
  logic [1:0]            loop_step;
  logic [3:0][4:0][17:0] v_re;
  logic [3:0][4:0][17:0] v_im;
  logic [3:0][4:0][17:0] w_re;
  logic [3:0][4:0][17:0] w_im;
  logic [3:0][3:0][1:0]  pivot;
  logic [3:0][3:0]       neg;
  logic                  dot_op;
  logic [3:0]            dot_enable;
  logic                  dot_kind;
  logic [1:0]            dot_m;
  logic [1:0]            dot_slot;
  logic [2:0]            dot_row;
  logic signed [17:0]    dot_coef_a;
  logic signed [18:0]    dot_coef_ab;
  logic signed [18:0]    dot_coef_ba;
  logic                  upd_op;
  logic [3:0]            upd_enable;
  logic                  upd_kind;
  logic [2:0]            upd_m;
  logic [1:0]            upd_slot;
  logic [2:0]            upd_row;
  logic                  upd_first_step;
  logic                  dot_keep;
  logic                  upd_reread;
  logic signed [17:0]    upd_coef_a;
  logic signed [18:0]    upd_coef_ab;
  logic signed [18:0]    upd_coef_ba;
  logic                  first_load;
  logic [1:0]            first_slot;
  logic [3:0][17:0]      first_v_re;
  logic [3:0][17:0]      first_v_im;
  logic                  unload_start;
  logic [1:0]            unload_slot;
  logic [3:0][1:0]       unload_pivot;
  logic [3:0]            unload_neg;
  logic                  unload_bank;
  logic [4:0]            unload_position;
  logic                  unload_done;
  logic [1:0]            ob_ready;
  logic [11:0]           ob_count;
  logic [1:0]            ob_eos;
  logic [1:0]            ob_free;

  scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_run         (core_run),
    .drain_req        (drain_req),
    .drain_ack        (drain_ack),
    .busy             (busy),
    .idle             (idle),
    .bist_active      (bist_active),
    .stream_idle      (stream_idle),
    .ld_avail         (ld_avail),
    .ld_eos           (ld_eos),
    .ld_take          (ld_take),
    .load_start       (load_start),
    .load_slot        (load_slot),
    .square_we        (square_we),
    .square_slot      (load_norm_slot),
    .square_value     (square_value),
    .square_sigma     (load_sigma),
    .sigma_square     (sigma_square),
    .slot_sigma       (slot_sigma),
    .loop_start       (loop_start),
    .loop_slot        (loop_slot),
    .loop_step        (loop_step),
    .v_re             (v_re),
    .v_im             (v_im),
    .w_re             (w_re),
    .w_im             (w_im),
    .pivot            (pivot),
    .neg              (neg),
    .dot_op           (dot_op),
    .dot_enable       (dot_enable),
    .dot_kind         (dot_kind),
    .dot_m            (dot_m),
    .dot_slot         (dot_slot),
    .dot_row          (dot_row),
    .dot_coef_a       (dot_coef_a),
    .dot_coef_ab      (dot_coef_ab),
    .dot_coef_ba      (dot_coef_ba),
    .upd_op           (upd_op),
    .upd_enable       (upd_enable),
    .upd_kind         (upd_kind),
    .upd_m            (upd_m),
    .upd_slot         (upd_slot),
    .upd_row          (upd_row),
    .upd_first_step   (upd_first_step),
    .dot_keep         (dot_keep),
    .upd_reread       (upd_reread),
    .upd_coef_a       (upd_coef_a),
    .upd_coef_ab      (upd_coef_ab),
    .upd_coef_ba      (upd_coef_ba),
    .first_load       (first_load),
    .first_slot       (first_slot),
    .first_v_re       (first_v_re),
    .first_v_im       (first_v_im),
    .unload_start     (unload_start),
    .unload_slot      (unload_slot),
    .unload_pivot     (unload_pivot),
    .unload_neg       (unload_neg),
    .unload_bank      (unload_bank),
    .unload_position  (unload_position),
    .unload_done      (unload_done),
    .unload_done_bank (unload_r_bank),
    .ob_ready         (ob_ready),
    .ob_count         (ob_count),
    .ob_eos           (ob_eos),
    .ob_free          (ob_free),
    .perf_req         (perf_req),
    .perf_ack         (perf_ack),
    .perf_tones       (perf_tones),
    .perf_lane_busy   (perf_lane_busy),
    .perf_stall       (perf_stall),
    .perf_cycles      (perf_cycles)
  );

  // LANES
  logic [3:0]          lane_rd_valid;
  logic [3:0][1:0]     lane_rd_slot;
  logic [3:0][2:0]     lane_rd_col;
  logic [3:0][2:0]     lane_rd_row;
  logic [3:0]          lane_wr_valid;
  logic [3:0][1:0]     lane_wr_slot;
  logic [3:0][2:0]     lane_wr_col;
  logic [3:0][2:0]     lane_wr_row;
  logic [3:0][63:0]    lane_wr_data;
  logic [3:0]          lane_norm_we;
  logic [3:0][1:0]     lane_norm_slot;
  logic [3:0][41:0]    lane_norm_value;
  logic [4:0][63:0]    xbar_rd_data;

  lane #(
    .INDEX (0)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .dot_op         (dot_op),
    .dot_enable     (dot_enable[0]),
    .dot_kind       (dot_kind),
    .dot_m          (dot_m),
    .dot_slot       (dot_slot),
    .dot_row        (dot_row),
    .dot_coef_a     (dot_coef_a),
    .dot_coef_ab    (dot_coef_ab),
    .dot_coef_ba    (dot_coef_ba),
    .upd_op         (upd_op),
    .upd_enable     (upd_enable[0]),
    .upd_kind       (upd_kind),
    .upd_m          (upd_m),
    .upd_slot       (upd_slot),
    .upd_row        (upd_row),
    .upd_first_step (upd_first_step),
    .dot_keep       (dot_keep),
    .upd_reread     (upd_reread),
    .upd_coef_a     (upd_coef_a),
    .upd_coef_ab    (upd_coef_ab),
    .upd_coef_ba    (upd_coef_ba),
    .first_load     (first_load),
    .first_slot     (first_slot),
    .first_v_re     (first_v_re[0]),
    .first_v_im     (first_v_im[0]),
    .sigma_square   (sigma_square),
    .rd_valid       (lane_rd_valid[0]),
    .rd_slot        (lane_rd_slot[0]),
    .rd_col         (lane_rd_col[0]),
    .rd_row         (lane_rd_row[0]),
    .rd_data        (xbar_rd_data[0]),
    .wr_valid       (lane_wr_valid[0]),
    .wr_slot        (lane_wr_slot[0]),
    .wr_col         (lane_wr_col[0]),
    .wr_row         (lane_wr_row[0]),
    .wr_data        (lane_wr_data[0]),
    .norm_we        (lane_norm_we[0]),
    .norm_slot      (lane_norm_slot[0]),
    .norm_value     (lane_norm_value[0])
  );

  lane #(
    .INDEX (1)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .dot_op         (dot_op),
    .dot_enable     (dot_enable[1]),
    .dot_kind       (dot_kind),
    .dot_m          (dot_m),
    .dot_slot       (dot_slot),
    .dot_row        (dot_row),
    .dot_coef_a     (dot_coef_a),
    .dot_coef_ab    (dot_coef_ab),
    .dot_coef_ba    (dot_coef_ba),
    .upd_op         (upd_op),
    .upd_enable     (upd_enable[1]),
    .upd_kind       (upd_kind),
    .upd_m          (upd_m),
    .upd_slot       (upd_slot),
    .upd_row        (upd_row),
    .upd_first_step (upd_first_step),
    .dot_keep       (dot_keep),
    .upd_reread     (upd_reread),
    .upd_coef_a     (upd_coef_a),
    .upd_coef_ab    (upd_coef_ab),
    .upd_coef_ba    (upd_coef_ba),
    .first_load     (first_load),
    .first_slot     (first_slot),
    .first_v_re     (first_v_re[1]),
    .first_v_im     (first_v_im[1]),
    .sigma_square   (sigma_square),
    .rd_valid       (lane_rd_valid[1]),
    .rd_slot        (lane_rd_slot[1]),
    .rd_col         (lane_rd_col[1]),
    .rd_row         (lane_rd_row[1]),
    .rd_data        (xbar_rd_data[1]),
    .wr_valid       (lane_wr_valid[1]),
    .wr_slot        (lane_wr_slot[1]),
    .wr_col         (lane_wr_col[1]),
    .wr_row         (lane_wr_row[1]),
    .wr_data        (lane_wr_data[1]),
    .norm_we        (lane_norm_we[1]),
    .norm_slot      (lane_norm_slot[1]),
    .norm_value     (lane_norm_value[1])
  );

  lane #(
    .INDEX (2)
  ) u_lane2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .dot_op         (dot_op),
    .dot_enable     (dot_enable[2]),
    .dot_kind       (dot_kind),
    .dot_m          (dot_m),
    .dot_slot       (dot_slot),
    .dot_row        (dot_row),
    .dot_coef_a     (dot_coef_a),
    .dot_coef_ab    (dot_coef_ab),
    .dot_coef_ba    (dot_coef_ba),
    .upd_op         (upd_op),
    .upd_enable     (upd_enable[2]),
    .upd_kind       (upd_kind),
    .upd_m          (upd_m),
    .upd_slot       (upd_slot),
    .upd_row        (upd_row),
    .upd_first_step (upd_first_step),
    .dot_keep       (dot_keep),
    .upd_reread     (upd_reread),
    .upd_coef_a     (upd_coef_a),
    .upd_coef_ab    (upd_coef_ab),
    .upd_coef_ba    (upd_coef_ba),
    .first_load     (first_load),
    .first_slot     (first_slot),
    .first_v_re     (first_v_re[2]),
    .first_v_im     (first_v_im[2]),
    .sigma_square   (sigma_square),
    .rd_valid       (lane_rd_valid[2]),
    .rd_slot        (lane_rd_slot[2]),
    .rd_col         (lane_rd_col[2]),
    .rd_row         (lane_rd_row[2]),
    .rd_data        (xbar_rd_data[2]),
    .wr_valid       (lane_wr_valid[2]),
    .wr_slot        (lane_wr_slot[2]),
    .wr_col         (lane_wr_col[2]),
    .wr_row         (lane_wr_row[2]),
    .wr_data        (lane_wr_data[2]),
    .norm_we        (lane_norm_we[2]),
    .norm_slot      (lane_norm_slot[2]),
    .norm_value     (lane_norm_value[2])
  );

  lane #(
    .INDEX (3)
  ) u_lane3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .dot_op         (dot_op),
    .dot_enable     (dot_enable[3]),
    .dot_kind       (dot_kind),
    .dot_m          (dot_m),
    .dot_slot       (dot_slot),
    .dot_row        (dot_row),
    .dot_coef_a     (dot_coef_a),
    .dot_coef_ab    (dot_coef_ab),
    .dot_coef_ba    (dot_coef_ba),
    .upd_op         (upd_op),
    .upd_enable     (upd_enable[3]),
    .upd_kind       (upd_kind),
    .upd_m          (upd_m),
    .upd_slot       (upd_slot),
    .upd_row        (upd_row),
    .upd_first_step (upd_first_step),
    .dot_keep       (dot_keep),
    .upd_reread     (upd_reread),
    .upd_coef_a     (upd_coef_a),
    .upd_coef_ab    (upd_coef_ab),
    .upd_coef_ba    (upd_coef_ba),
    .first_load     (first_load),
    .first_slot     (first_slot),
    .first_v_re     (first_v_re[3]),
    .first_v_im     (first_v_im[3]),
    .sigma_square   (sigma_square),
    .rd_valid       (lane_rd_valid[3]),
    .rd_slot        (lane_rd_slot[3]),
    .rd_col         (lane_rd_col[3]),
    .rd_row         (lane_rd_row[3]),
    .rd_data        (xbar_rd_data[3]),
    .wr_valid       (lane_wr_valid[3]),
    .wr_slot        (lane_wr_slot[3]),
    .wr_col         (lane_wr_col[3]),
    .wr_row         (lane_wr_row[3]),
    .wr_data        (lane_wr_data[3]),
    .norm_we        (lane_norm_we[3]),
    .norm_slot      (lane_norm_slot[3]),
    .norm_value     (lane_norm_value[3])
  );

  // REFLECTOR
  logic                prd_valid;
  logic [1:0]          prd_slot;
  logic [2:0]          prd_col;
  logic [2:0]          prd_row;
  logic                rkk_valid;
  logic [1:0]          rkk_slot;
  logic [2:0]          rkk_col;
  logic [2:0]          rkk_row;
  logic [63:0]         rkk_data;
  logic                norm_init;
  logic [3:0]          norm_we;
  logic [1:0]          norm_slot;
  logic [3:0][41:0]    norm_value;
  logic [63:0]         prd_data;
  logic                vw_valid;
  logic [1:0]          vw_slot;
  logic                prd_sigma;
  logic [1:2]          prd_sigma_d;
  logic [1:0]          prd_slot_d [1:2];

  // The loader's and the lanes' norms never meet: the timetable keeps them on separate cycles.
  always_comb begin
    norm_we    = load_norm_we | lane_norm_we;
    norm_init  = load_norm_init;
    norm_slot  = load_norm_init ? load_norm_slot : 2'd0;
    norm_value = load_norm_init ? load_norm_value : lane_norm_value;
    for (int l = 0; l < LANES; l++) begin
      if (lane_norm_we[l]) begin
        norm_slot = norm_slot | lane_norm_slot[l];
      end
    end
  end

  // PIVOT SIGMA WORD
  // The read of row 4+p_k of column p_k never reaches the banks: that word is still sigma << 13.
  assign prd_sigma = prd_valid && (prd_row == {1'b1, prd_col[1:0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prd_sigma_d <= '0;
    end else begin
      prd_sigma_d <= {prd_sigma, prd_sigma_d[1]};
    end
    prd_slot_d[1] <= prd_slot;
    prd_slot_d[2] <= prd_slot_d[1];
  end

  assign prd_data = prd_sigma_d[2] ? {3'd0, slot_sigma[prd_slot_d[2]], 13'd0, 32'd0} : xbar_rd_data[4];

  reflector u_reflector (
    .clk        (clk),
    .rst_n      (rst_n),
    .norm_we    (norm_we),
    .norm_init  (norm_init),
    .norm_slot  (norm_slot),
    .norm_value (norm_value),
    .start      (loop_start),
    .start_slot (loop_slot),
    .start_step (loop_step),
    .prd_valid  (prd_valid),
    .prd_slot   (prd_slot),
    .prd_col    (prd_col),
    .prd_row    (prd_row),
    .prd_data   (prd_data),
    .rkk_valid  (rkk_valid),
    .rkk_slot   (rkk_slot),
    .rkk_col    (rkk_col),
    .rkk_row    (rkk_row),
    .rkk_data   (rkk_data),
    .vw_valid   (vw_valid),
    .vw_slot    (vw_slot),
    .v_re       (v_re),
    .v_im       (v_im),
    .w_re       (w_re),
    .w_im       (w_im),
    .pivot      (pivot),
    .neg        (neg)
  );

  // UNLOADER

  unloader u_unloader (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (unload_start),
    .start_slot     (unload_slot),
    .start_pivot    (unload_pivot),
    .start_neg      (unload_neg),
    .start_bank     (unload_bank),
    .start_position (unload_position),
    .rd_valid       (unload_rd_valid),
    .rd_slot        (unload_rd_slot),
    .rd_col         (unload_rd_col),
    .rd_row         (unload_rd_row),
    .rd_data        (xbar_rd_data[3:0]),
    .r_we           (unload_r_we),
    .r_bank         (unload_r_bank),
    .r_addr         (unload_r_addr),
    .r_wdata        (unload_r_wdata),
    .q_we           (unload_q_we),
    .q_bank         (unload_q_bank),
    .q_addr         (unload_q_addr),
    .q_wdata        (unload_q_wdata),
    .ord_we         (ord_we),
    .ord_bank       (ord_bank),
    .ord_pos        (ord_pos),
    .ord_value      (ord_value),
    .done           (unload_done)
  );

  // BANK PORTS
  // Lane port l also carries the loader's writes and the unloader's reads, which the
  // timetable puts in cycles where lane l is idle.
  logic [4:0]          xbar_rd_valid;
  logic [4:0][1:0]     xbar_rd_slot;
  logic [4:0][2:0]     xbar_rd_col;
  logic [4:0][2:0]     xbar_rd_row;
  logic [4:0]          xbar_wr_valid;
  logic [4:0][1:0]     xbar_wr_slot;
  logic [4:0][2:0]     xbar_wr_col;
  logic [4:0][2:0]     xbar_wr_row;
  logic [4:0][63:0]    xbar_wr_data;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      xbar_rd_valid[l] = lane_rd_valid[l] || unload_rd_valid[l];
      xbar_rd_slot[l]  = unload_rd_valid[l] ? unload_rd_slot : lane_rd_slot[l];
      xbar_rd_col[l]   = unload_rd_valid[l] ? unload_rd_col[l] : lane_rd_col[l];
      xbar_rd_row[l]   = unload_rd_valid[l] ? unload_rd_row[l] : lane_rd_row[l];
      xbar_wr_valid[l] = lane_wr_valid[l] || load_wr_valid[l];
      xbar_wr_slot[l]  = load_wr_valid[l] ? load_wr_slot : lane_wr_slot[l];
      xbar_wr_col[l]   = load_wr_valid[l] ? 3'(l) : lane_wr_col[l];
      xbar_wr_row[l]   = load_wr_valid[l] ? load_wr_row[l] : lane_wr_row[l];
      xbar_wr_data[l]  = load_wr_valid[l] ? load_wr_data[l] : lane_wr_data[l];
    end
    xbar_rd_valid[4] = prd_valid && !prd_sigma;
    xbar_rd_slot[4]  = prd_slot;
    xbar_rd_col[4]   = prd_col;
    xbar_rd_row[4]   = prd_row;
    xbar_wr_valid[4] = rkk_valid;
    xbar_wr_slot[4]  = rkk_slot;
    xbar_wr_col[4]   = rkk_col;
    xbar_wr_row[4]   = rkk_row;
    xbar_wr_data[4]  = rkk_data;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(lane_rd_valid & unload_rd_valid))) else $error("lane and unloader read on one port");
      assert (!(|(lane_wr_valid & load_wr_valid))) else $error("lane and loader write on one port");
      assert (!(load_norm_init && (|lane_norm_we))) else $error("loader and lane norms in one cycle");
      assert (!vw_valid || (dot_op && (dot_m == 2'd0) && (dot_slot == vw_slot)))
        else $error("v and w of slot %0d arrive off the first job of a step", vw_slot);
    end
  end
`endif

  logic [3:0]          bank_ren;
  logic [3:0][5:0]     bank_raddr;
  logic [3:0][63:0]    bank_rdata;
  logic [3:0]          bank_wen;
  logic [3:0][5:0]     bank_waddr;
  logic [3:0][63:0]    bank_wdata;

  bank_xbar #(
    .READERS (5),
    .WRITERS (5)
  ) u_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_valid   (xbar_rd_valid),
    .rd_slot    (xbar_rd_slot),
    .rd_col     (xbar_rd_col),
    .rd_row     (xbar_rd_row),
    .rd_data    (xbar_rd_data),
    .wr_valid   (xbar_wr_valid),
    .wr_slot    (xbar_wr_slot),
    .wr_col     (xbar_wr_col),
    .wr_row     (xbar_wr_row),
    .wr_data    (xbar_wr_data),
    .bank_ren   (bank_ren),
    .bank_raddr (bank_raddr),
    .bank_rdata (bank_rdata),
    .bank_wen   (bank_wen),
    .bank_waddr (bank_waddr),
    .bank_wdata (bank_wdata)
  );

  // MEMORY TEST
  logic [3:0]          bist_work_ren;
  logic [5:0]          bist_work_raddr;
  logic [3:0]          bist_work_wen;
  logic [5:0]          bist_work_waddr;
  logic [63:0]         bist_work_wdata;
  logic [1:0]          bist_rbuf_ce;
  logic [1:0]          bist_rbuf_we;
  logic [7:0]          bist_rbuf_addr;
  logic [31:0]         bist_rbuf_wdata;
  logic [1:0]          bist_qbuf_ce;
  logic [1:0]          bist_qbuf_we;
  logic [7:0]          bist_qbuf_addr;
  logic [63:0]         bist_qbuf_wdata;
  logic [1:0][31:0]    rbuf_rdata;
  logic [1:0][63:0]    qbuf_rdata;

  mbist_sw u_mbist_sw (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_req      (bist_req),
    .bist_ack      (bist_ack),
    .bist_refused  (bist_refused),
    .bist_fail     (bist_fail),
    .bist_fail_map (bist_fail_map),
    .idle          (idle),
    .bist_active   (bist_active),
    .work_ren      (bist_work_ren),
    .work_raddr    (bist_work_raddr),
    .work_wen      (bist_work_wen),
    .work_waddr    (bist_work_waddr),
    .work_wdata    (bist_work_wdata),
    .work_rdata    (bank_rdata),
    .rbuf_ce       (bist_rbuf_ce),
    .rbuf_we       (bist_rbuf_we),
    .rbuf_addr     (bist_rbuf_addr),
    .rbuf_wdata    (bist_rbuf_wdata),
    .rbuf_rdata    (rbuf_rdata),
    .qbuf_ce       (bist_qbuf_ce),
    .qbuf_we       (bist_qbuf_we),
    .qbuf_addr     (bist_qbuf_addr),
    .qbuf_wdata    (bist_qbuf_wdata),
    .qbuf_rdata    (qbuf_rdata)
  );

  // WORKING BANKS
  sram_rf64x64 u_work0 (
    .clk        (clk),
    .test_en    (scan_en),
    .ren        (bank_ren[0]),
    .raddr      (bank_raddr[0]),
    .rdata      (bank_rdata[0]),
    .wen        (bank_wen[0]),
    .waddr      (bank_waddr[0]),
    .wdata      (bank_wdata[0]),
    .bist_sel   (bist_active),
    .bist_ren   (bist_work_ren[0]),
    .bist_raddr (bist_work_raddr),
    .bist_wen   (bist_work_wen[0]),
    .bist_waddr (bist_work_waddr),
    .bist_wdata (bist_work_wdata)
  );

  sram_rf64x64 u_work1 (
    .clk        (clk),
    .test_en    (scan_en),
    .ren        (bank_ren[1]),
    .raddr      (bank_raddr[1]),
    .rdata      (bank_rdata[1]),
    .wen        (bank_wen[1]),
    .waddr      (bank_waddr[1]),
    .wdata      (bank_wdata[1]),
    .bist_sel   (bist_active),
    .bist_ren   (bist_work_ren[1]),
    .bist_raddr (bist_work_raddr),
    .bist_wen   (bist_work_wen[1]),
    .bist_waddr (bist_work_waddr),
    .bist_wdata (bist_work_wdata)
  );

  sram_rf64x64 u_work2 (
    .clk        (clk),
    .test_en    (scan_en),
    .ren        (bank_ren[2]),
    .raddr      (bank_raddr[2]),
    .rdata      (bank_rdata[2]),
    .wen        (bank_wen[2]),
    .waddr      (bank_waddr[2]),
    .wdata      (bank_wdata[2]),
    .bist_sel   (bist_active),
    .bist_ren   (bist_work_ren[2]),
    .bist_raddr (bist_work_raddr),
    .bist_wen   (bist_work_wen[2]),
    .bist_waddr (bist_work_waddr),
    .bist_wdata (bist_work_wdata)
  );

  sram_rf64x64 u_work3 (
    .clk        (clk),
    .test_en    (scan_en),
    .ren        (bank_ren[3]),
    .raddr      (bank_raddr[3]),
    .rdata      (bank_rdata[3]),
    .wen        (bank_wen[3]),
    .waddr      (bank_waddr[3]),
    .wdata      (bank_wdata[3]),
    .bist_sel   (bist_active),
    .bist_ren   (bist_work_ren[3]),
    .bist_raddr (bist_work_raddr),
    .bist_wen   (bist_work_wen[3]),
    .bist_waddr (bist_work_waddr),
    .bist_wdata (bist_work_wdata)
  );

  // OUTPUT BANKS
  // out_stream reads the bank that it streams and the unloader writes the other one.
  logic [1:0]          streaming;
  logic                stream_rd_ce;
  logic [7:0]          stream_rd_addr;
  logic                stream_bank;
  logic [1:0]          rbuf_ce;
  logic [1:0]          rbuf_we;
  logic [1:0][7:0]     rbuf_addr;
  logic [1:0]          qbuf_ce;
  logic [1:0]          qbuf_we;
  logic [1:0][7:0]     qbuf_addr;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rbuf_we[b]   = !streaming[b] && unload_r_we && (unload_r_bank == b[0]);
      rbuf_ce[b]   = streaming[b] ? stream_rd_ce : rbuf_we[b];
      rbuf_addr[b] = streaming[b] ? stream_rd_addr : unload_r_addr;
      qbuf_we[b]   = !streaming[b] && unload_q_we && (unload_q_bank == b[0]);
      qbuf_ce[b]   = streaming[b] ? stream_rd_ce : qbuf_we[b];
      qbuf_addr[b] = streaming[b] ? stream_rd_addr : unload_q_addr;
    end
  end

  // Read data returns a cycle after the read, when the stream may have let go of the bank.
  always_ff @(posedge clk) begin
    if (stream_rd_ce) begin
      stream_bank <= streaming[1];
    end
  end

  sram_256x32 u_rbuf0 (
    .clk        (clk),
    .ce         (rbuf_ce[0]),
    .we         (rbuf_we[0]),
    .addr       (rbuf_addr[0]),
    .wdata      (unload_r_wdata),
    .rdata      (rbuf_rdata[0]),
    .bist_sel   (bist_active),
    .bist_ce    (bist_rbuf_ce[0]),
    .bist_we    (bist_rbuf_we[0]),
    .bist_addr  (bist_rbuf_addr),
    .bist_wdata (bist_rbuf_wdata)
  );

  sram_256x32 u_rbuf1 (
    .clk        (clk),
    .ce         (rbuf_ce[1]),
    .we         (rbuf_we[1]),
    .addr       (rbuf_addr[1]),
    .wdata      (unload_r_wdata),
    .rdata      (rbuf_rdata[1]),
    .bist_sel   (bist_active),
    .bist_ce    (bist_rbuf_ce[1]),
    .bist_we    (bist_rbuf_we[1]),
    .bist_addr  (bist_rbuf_addr),
    .bist_wdata (bist_rbuf_wdata)
  );

  sram_256x64 u_qbuf0 (
    .clk        (clk),
    .ce         (qbuf_ce[0]),
    .we         (qbuf_we[0]),
    .addr       (qbuf_addr[0]),
    .wdata      (unload_q_wdata),
    .rdata      (qbuf_rdata[0]),
    .bist_sel   (bist_active),
    .bist_ce    (bist_qbuf_ce[0]),
    .bist_we    (bist_qbuf_we[0]),
    .bist_addr  (bist_qbuf_addr),
    .bist_wdata (bist_qbuf_wdata)
  );

  sram_256x64 u_qbuf1 (
    .clk        (clk),
    .ce         (qbuf_ce[1]),
    .we         (qbuf_we[1]),
    .addr       (qbuf_addr[1]),
    .wdata      (unload_q_wdata),
    .rdata      (qbuf_rdata[1]),
    .bist_sel   (bist_active),
    .bist_ce    (bist_qbuf_ce[1]),
    .bist_we    (bist_qbuf_we[1]),
    .bist_addr  (bist_qbuf_addr),
    .bist_wdata (bist_qbuf_wdata)
  );

  // DETECTOR STREAM
  out_stream u_out_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .ob_ready  (ob_ready),
    .ob_count  (ob_count),
    .ob_eos    (ob_eos),
    .ob_free   (ob_free),
    .ord_we    (ord_we),
    .ord_bank  (ord_bank),
    .ord_pos   (ord_pos),
    .ord_value (ord_value),
    .rd_ce     (stream_rd_ce),
    .rd_addr   (stream_rd_addr),
    .rdata_r   (rbuf_rdata[stream_bank]),
    .rdata_q   (qbuf_rdata[stream_bank]),
    .streaming (streaming),
    .det_valid (det_valid),
    .det_ready (det_ready),
    .det_data  (det_data),
    .det_order (det_order),
    .det_last  (det_last),
    .det_eos   (det_eos),
    .idle      (stream_idle)
  );

endmodule
