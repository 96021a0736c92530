// Sorted MMSE QR preprocessor for a 4x4 MIMO detector.
module vercelli_sqrd (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        est_valid,
  output logic        est_ready,
  input  logic [63:0] est_data,
  input  logic        est_first,
  input  logic        est_last,
  input  logic [15:0] est_sigma,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        pwr_sleep_req,
  output logic        pwr_sleep_ack,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [95:0] det_data,
  output logic [7:0]  det_order,
  output logic        det_last,
  output logic        det_eos
);

  // ALWAYS-ON TO DATAPATH
  logic        clk_sw;
  logic        rst_sw_n;
  logic        core_run;
  logic        drain_req;
  logic        ld_avail;
  logic        ld_bank;
  logic [4:0]  ld_tone;
  logic [15:0] ld_sigma;
  logic        ld_eos;
  logic [63:0] ld_rd_data;
  logic        perf_req;
  logic        bist_req;

  // DATAPATH TO ALWAYS-ON, BEFORE THE CLAMPS
  logic        core_drain_ack;
  logic        core_busy;
  logic        core_ld_rd_en;
  logic        core_ld_rd_bank;
  logic [7:0]  core_ld_rd_addr;
  logic        core_ld_take;
  logic        core_perf_ack;
  logic [31:0] core_perf_tones;
  logic [31:0] core_perf_lane_busy;
  logic [31:0] core_perf_stall;
  logic [31:0] core_perf_cycles;
  logic        core_bist_ack;
  logic        core_bist_refused;
  logic        core_bist_fail;
  logic [7:0]  core_bist_fail_map;
  logic [7:0]  core_scan_out;
  logic        core_det_valid;
  logic [95:0] core_det_data;
  logic [7:0]  core_det_order;
  logic        core_det_last;
  logic        core_det_eos;

  sqrd_aon #(
    .LANES       (sqrd_pkg::LANES),
    .TONE_CYCLES (sqrd_pkg::TONE_CYCLES),
    .LOOP_CYCLES (sqrd_pkg::LOOP_CYCLES)
  ) u_aon (
    .clk                 (clk),
    .hclk                (hclk),
    .rst_n               (rst_n),
    .hresetn             (hresetn),
    .est_valid           (est_valid),
    .est_ready           (est_ready),
    .est_data            (est_data),
    .est_first           (est_first),
    .est_last            (est_last),
    .est_sigma           (est_sigma),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .pwr_sleep_req       (pwr_sleep_req),
    .pwr_sleep_ack       (pwr_sleep_ack),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .aon_scan_in         (scan_in[9:8]),
    .scan_out            (scan_out),
    .det_valid           (det_valid),
    .det_ready           (det_ready),
    .det_data            (det_data),
    .det_order           (det_order),
    .det_last            (det_last),
    .det_eos             (det_eos),
    .clk_sw              (clk_sw),
    .rst_sw_n            (rst_sw_n),
    .core_run            (core_run),
    .drain_req           (drain_req),
    .ld_avail            (ld_avail),
    .ld_bank             (ld_bank),
    .ld_tone             (ld_tone),
    .ld_sigma            (ld_sigma),
    .ld_eos              (ld_eos),
    .ld_rd_data          (ld_rd_data),
    .perf_req            (perf_req),
    .bist_req            (bist_req),
    .core_drain_ack      (core_drain_ack),
    .core_busy           (core_busy),
    .core_ld_rd_en       (core_ld_rd_en),
    .core_ld_rd_bank     (core_ld_rd_bank),
    .core_ld_rd_addr     (core_ld_rd_addr),
    .core_ld_take        (core_ld_take),
    .core_perf_ack       (core_perf_ack),
    .core_perf_tones     (core_perf_tones),
    .core_perf_lane_busy (core_perf_lane_busy),
    .core_perf_stall     (core_perf_stall),
    .core_perf_cycles    (core_perf_cycles),
    .core_bist_ack       (core_bist_ack),
    .core_bist_refused   (core_bist_refused),
    .core_bist_fail      (core_bist_fail),
    .core_bist_fail_map  (core_bist_fail_map),
    .core_scan_out       (core_scan_out),
    .core_det_valid      (core_det_valid),
    .core_det_data       (core_det_data),
    .core_det_order      (core_det_order),
    .core_det_last       (core_det_last),
    .core_det_eos        (core_det_eos)
  );

  sqrd_core u_core (
    .clk            (clk_sw),
    .rst_n          (rst_sw_n),
    .core_run       (core_run),
    .drain_req      (drain_req),
    .drain_ack      (core_drain_ack),
    .busy           (core_busy),
    .ld_avail       (ld_avail),
    .ld_bank        (ld_bank),
    .ld_tone        (ld_tone),
    .ld_sigma       (ld_sigma),
    .ld_eos         (ld_eos),
    .ld_rd_en       (core_ld_rd_en),
    .ld_rd_bank     (core_ld_rd_bank),
    .ld_rd_addr     (core_ld_rd_addr),
    .ld_rd_data     (ld_rd_data),
    .ld_take        (core_ld_take),
    .perf_req       (perf_req),
    .perf_ack       (core_perf_ack),
    .perf_tones     (core_perf_tones),
    .perf_lane_busy (core_perf_lane_busy),
    .perf_stall     (core_perf_stall),
    .perf_cycles    (core_perf_cycles),
    .bist_req       (bist_req),
    .bist_ack       (core_bist_ack),
    .bist_refused   (core_bist_refused),
    .bist_fail      (core_bist_fail),
    .bist_fail_map  (core_bist_fail_map),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (core_scan_out),
    .det_valid      (core_det_valid),
    .det_ready      (det_ready),
    .det_data       (core_det_data),
    .det_order      (core_det_order),
    .det_last       (core_det_last),
    .det_eos        (core_det_eos)
  );

endmodule
