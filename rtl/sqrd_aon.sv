// Always-on part: register slave, power sequencer, input buffers, clamps and crossings.
module sqrd_aon #(
  parameter int LANES       = 4,
  parameter int TONE_CYCLES = 72,
  parameter int LOOP_CYCLES = 28
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [63:0]  est_data,
  input  logic         est_first,
  input  logic         est_last,
  input  logic [15:0]  est_sigma,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  input  logic         pwr_sleep_req,
  output logic         pwr_sleep_ack,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   aon_scan_in,
  output logic [9:0]   scan_out,
  output logic         det_valid,
  input  logic         det_ready,
  output logic [95:0]  det_data,
  output logic [7:0]   det_order,
  output logic         det_last,
  output logic         det_eos,
  output logic         clk_sw,
  output logic         rst_sw_n,
  output logic         core_run,
  output logic         drain_req,
  output logic         ld_avail,
  output logic         ld_bank,
  output logic [4:0]   ld_tone,
  output logic [15:0]  ld_sigma,
  output logic         ld_eos,
  output logic [63:0]  ld_rd_data,
  output logic         perf_req,
  output logic         bist_req,
  input  logic         core_drain_ack,
  input  logic         core_busy,
  input  logic         core_ld_rd_en,
  input  logic         core_ld_rd_bank,
  input  logic [7:0]   core_ld_rd_addr,
  input  logic         core_ld_take,
  input  logic         core_perf_ack,
  input  logic [31:0]  core_perf_tones,
  input  logic [31:0]  core_perf_lane_busy,
  input  logic [31:0]  core_perf_stall,
  input  logic [31:0]  core_perf_cycles,
  input  logic         core_bist_ack,
  input  logic         core_bist_refused,
  input  logic         core_bist_fail,
  input  logic [7:0]   core_bist_fail_map,
  input  logic [7:0]   core_scan_out,
  input  logic         core_det_valid,
  input  logic [95:0]  core_det_data,
  input  logic [7:0]   core_det_order,
  input  logic         core_det_last,
  input  logic         core_det_eos
);

  // RESETS
  logic rst_clk_n;
  logic rst_hclk_n;

  rst_sync u_rst_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (rst_clk_n)
  );

  // The detector clamps take their own copy, placed beside them at the east end of the strip,
  // so the reset term of their enable does not cross the die inside the 311 ps port path.
  logic rst_det_n;

  rst_sync u_rst_det (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (rst_det_n)
  );

  rst_sync u_rst_hclk (
    .clk       (hclk),
    .rst_n     (rst_n),
    .rst_n_out (rst_hclk_n)
  );

  // ISOLATION CLAMPS
  localparam int CTRL_WIDTH = 1 + 1 + 1 + 1 + 8 + 1 + 1 + 128 + 1 + 1 + 1 + 8 + 8;
  localparam int DET_WIDTH  = 1 + 96 + 8 + 1 + 1;

  logic         iso_q;
  logic         iso_q_det;
  logic         drain_ack;
  logic         busy;
  logic         ld_rd_en;
  logic         ld_rd_bank;
  logic [7:0]   ld_rd_addr;
  logic         ld_take;
  logic         perf_ack;
  logic [127:0] perf_counters;
  logic         sw_bist_ack;
  logic         sw_bist_refused;
  logic         sw_bist_fail;
  logic [7:0]   sw_bist_fail_map;

  iso_clamps #(
    .CTRL_WIDTH (CTRL_WIDTH),
    .DET_WIDTH  (DET_WIDTH)
  ) u_iso (
    .iso_q     (iso_q),
    .iso_q_det (iso_q_det),
    .rst_n     (rst_clk_n),
    .rst_det_n (rst_det_n),
    .test_mode (test_mode),
    .ctrl_in   ({core_drain_ack, core_busy, core_ld_rd_en, core_ld_rd_bank, core_ld_rd_addr,
                 core_ld_take, core_perf_ack, core_perf_tones, core_perf_lane_busy,
                 core_perf_stall, core_perf_cycles, core_bist_ack, core_bist_refused,
                 core_bist_fail, core_bist_fail_map, core_scan_out}),
    .ctrl_out  ({drain_ack, busy, ld_rd_en, ld_rd_bank, ld_rd_addr,
                 ld_take, perf_ack, perf_counters, sw_bist_ack, sw_bist_refused,
                 sw_bist_fail, sw_bist_fail_map, scan_out[7:0]}),
    .det_in    ({core_det_valid, core_det_data, core_det_order, core_det_last, core_det_eos}),
    .det_out   ({det_valid, det_data, det_order, det_last, det_eos})
  );

  // Chains 8 and 9 are stitched after synthesis.
  assign scan_out[9:8] = 2'b00;

  // REGISTER SLAVE
  logic        ctrl_run;
  logic [19:0] sleep_timeout;
  logic        power_on;
  logic [1:0]  bank_full;
  logic [1:0]  bank_full_hclk;
  logic        busy_hclk;
  logic        drained;
  logic        drop_valid;
  logic [7:0]  drop_amount;
  logic        aon_bist_req;
  logic        aon_bist_ack;
  logic        aon_bist_ack_hclk;
  logic        aon_bist_fail;
  logic [1:0]  aon_bist_fail_map;
  logic        sw_bist_req;
  logic        sw_bist_ack_hclk;
  logic        perf_req_hclk;
  logic        perf_ack_hclk;
  logic        iso_release;

  ahb_slave #(
    .LANES       (LANES),
    .TONE_CYCLES (TONE_CYCLES),
    .LOOP_CYCLES (LOOP_CYCLES)
  ) u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .rst_n             (rst_hclk_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hrdata            (hrdata),
    .hresp             (hresp),
    .ctrl_run          (ctrl_run),
    .sleep_timeout     (sleep_timeout),
    .power_on          (power_on),
    .clamps_open       (iso_release),
    .sleep_ack         (pwr_sleep_ack),
    .bank_full         (bank_full_hclk),
    .busy              (busy_hclk),
    .drained           (drained),
    .drop_valid        (drop_valid),
    .drop_amount       (drop_amount),
    .aon_bist_req      (aon_bist_req),
    .aon_bist_ack      (aon_bist_ack_hclk),
    .aon_bist_fail     (aon_bist_fail),
    .aon_bist_fail_map (aon_bist_fail_map),
    .sw_bist_req       (sw_bist_req),
    .sw_bist_ack       (sw_bist_ack_hclk),
    .sw_bist_refused   (sw_bist_refused),
    .sw_bist_fail      (sw_bist_fail),
    .sw_bist_fail_map  (sw_bist_fail_map),
    .perf_req          (perf_req_hclk),
    .perf_ack          (perf_ack_hclk),
    .perf_tones        (perf_counters[127:96]),
    .perf_lane_busy    (perf_counters[95:64]),
    .perf_stall        (perf_counters[63:32]),
    .perf_cycles       (perf_counters[31:0])
  );

  // POWER SEQUENCER
  logic       clk_enable;
  logic       sw_release;
  logic       power_run;
  logic       drain_req_hclk;
  logic       clk_enabled;
  logic       sw_released;
  logic       drain_ack_hclk;
  logic [7:0] tones_lost;

  power_seq u_power (
    .hclk          (hclk),
    .rst_n         (rst_hclk_n),
    .pwr_sleep_req (pwr_sleep_req),
    .pwr_sleep_ack (pwr_sleep_ack),
    .sleep_timeout (sleep_timeout),
    .clk_enable    (clk_enable),
    .sw_release    (sw_release),
    .iso_release   (iso_release),
    .run           (power_run),
    .drain_req     (drain_req_hclk),
    .clk_enabled   (clk_enabled),
    .sw_released   (sw_released),
    .iso_released  (power_on),
    .drain_ack     (drain_ack_hclk),
    .tones_lost    (tones_lost),
    .drop_valid    (drop_valid),
    .drop_amount   (drop_amount),
    .drained       (drained)
  );

  // FABRIC TO CORE CLOCK
  logic run_hclk;
  logic aon_bist_req_clk;
  logic clk_enable_clk;
  logic sw_release_clk;
  logic iso_release_clk;
  logic drain_req_clk;

  // The two run conditions are joined in a register, so the synchronizer sees one source.
  always_ff @(posedge hclk) begin
    if (!rst_hclk_n) begin
      run_hclk <= 1'b0;
    end else begin
      run_hclk <= power_run && ctrl_run;
    end
  end

  sync_2ff u_sync_run (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (run_hclk),
    .q     (core_run)
  );

  sync_2ff u_sync_clk_enable (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (clk_enable),
    .q     (clk_enable_clk)
  );

  sync_2ff u_sync_sw_release (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (sw_release),
    .q     (sw_release_clk)
  );

  sync_2ff u_sync_iso_release (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (iso_release),
    .q     (iso_release_clk)
  );

  sync_2ff u_sync_drain_req (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (drain_req_hclk),
    .q     (drain_req_clk)
  );

  sync_2ff u_sync_aon_bist_req (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (aon_bist_req),
    .q     (aon_bist_req_clk)
  );

  sync_2ff u_sync_sw_bist_req (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (sw_bist_req),
    .q     (bist_req)
  );

  sync_2ff u_sync_perf_req (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (perf_req_hclk),
    .q     (perf_req)
  );

  // The core sees a drain request only once it has stopped starting tones.
  assign drain_req = drain_req_clk && !core_run;

  // SWITCHED CLOCK, RESET AND ISOLATION
  cg_icg u_clk_gate (
    .clk     (clk),
    .en      (clk_enable_clk),
    .test_en (scan_en),
    .gclk    (clk_sw)
  );

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      rst_sw_n  <= 1'b0;
      iso_q     <= 1'b1;
      iso_q_det <= 1'b1;
    end else begin
      rst_sw_n  <= sw_release_clk;
      iso_q     <= !iso_release_clk;
      iso_q_det <= !iso_release_clk;
    end
  end

  // CORE CLOCK TO FABRIC
  sync_2ff u_sync_clk_enabled (
    .clk   (hclk),
    .rst_n (rst_hclk_n),
    .d     (clk_enable_clk),
    .q     (clk_enabled)
  );

  sync_2ff u_sync_sw_released (
    .clk   (hclk),
    .rst_n (rst_hclk_n),
    .d     (rst_sw_n),
    .q     (sw_released)
  );

  sync_2ff u_sync_iso_released (
    .clk   (hclk),
    .rst_n (rst_hclk_n),
    .d     (!iso_q),
    .q     (power_on)
  );

  sync_2ff u_sync_drain_ack (
    .clk   (hclk),
    .rst_n (rst_hclk_n),
    .d     (drain_ack),
    .q     (drain_ack_hclk)
  );

  sync_2ff u_sync_aon_bist_ack (
    .clk   (hclk),
    .rst_n (rst_hclk_n),
    .d     (aon_bist_ack),
    .q     (aon_bist_ack_hclk)
  );

  sync_2ff u_sync_sw_bist_ack (
    .clk   (hclk),
    .rst_n (rst_hclk_n),
    .d     (sw_bist_ack),
    .q     (sw_bist_ack_hclk)
  );

  sync_2ff u_sync_perf_ack (
    .clk   (hclk),
    .rst_n (rst_hclk_n),
    .d     (perf_ack),
    .q     (perf_ack_hclk)
  );

  sync_2ff u_sync_bank_full0 (
    .clk   (hclk),
    .rst_n (rst_hclk_n),
    .d     (bank_full[0]),
    .q     (bank_full_hclk[0])
  );

  sync_2ff u_sync_bank_full1 (
    .clk   (hclk),
    .rst_n (rst_hclk_n),
    .d     (bank_full[1]),
    .q     (bank_full_hclk[1])
  );

  sync_2ff u_sync_busy (
    .clk   (hclk),
    .rst_n (rst_hclk_n),
    .d     (busy),
    .q     (busy_hclk)
  );

  // INPUT WRITER AND BUFFERS
  logic        tone_out;
  logic        grant_req;
  logic        grant;
  logic [1:0]  buf_ce;
  logic [1:0]  buf_we;
  logic [15:0] buf_addr;
  logic [63:0] buf_wdata;
  logic [63:0] buf_rdata0;
  logic [63:0] buf_rdata1;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;

  // Registered, so det_ready, which arrives late, ends at this flop. Its gate opens in
  // reset, while a last beat waits at the port and while the flop is set, so a shut gate
  // changes nothing; it puts the flop at the tree's mean arrival, where det_ready's hold is
  // met at FF.
  logic tone_clock_en;
  logic tone_clk;

  assign tone_clock_en = !rst_clk_n || (det_valid && det_last) || tone_out;

  cg_icg u_tone_gate (
    .clk     (clk),
    .en      (tone_clock_en),
    .test_en (scan_en),
    .gclk    (tone_clk)
  );

  always_ff @(posedge tone_clk) begin
    if (!rst_clk_n) begin
      tone_out <= 1'b0;
    end else begin
      tone_out <= det_valid && det_ready && det_last;
    end
  end

  in_writer u_writer (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .est_valid  (est_valid),
    .est_ready  (est_ready),
    .est_data   (est_data),
    .est_first  (est_first),
    .est_last   (est_last),
    .est_sigma  (est_sigma),
    .ld_avail   (ld_avail),
    .ld_bank    (ld_bank),
    .ld_tone    (ld_tone),
    .ld_sigma   (ld_sigma),
    .ld_eos     (ld_eos),
    .ld_rd_en   (ld_rd_en),
    .ld_rd_bank (ld_rd_bank),
    .ld_rd_addr (ld_rd_addr),
    .ld_rd_data (ld_rd_data),
    .ld_take    (ld_take),
    .tone_out   (tone_out),
    .iso        (iso_q),
    .tones_lost (tones_lost),
    .bist_req   (grant_req),
    .bist_grant (grant),
    .bank_full  (bank_full),
    .buf_ce     (buf_ce),
    .buf_we     (buf_we),
    .buf_addr   (buf_addr),
    .buf_wdata  (buf_wdata),
    .buf_rdata0 (buf_rdata0),
    .buf_rdata1 (buf_rdata1)
  );

  mbist_aon u_mbist (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .bist_req      (aon_bist_req_clk),
    .bist_ack      (aon_bist_ack),
    .bist_fail     (aon_bist_fail),
    .bist_fail_map (aon_bist_fail_map),
    .grant_req     (grant_req),
    .grant         (grant),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata0        (buf_rdata0),
    .rdata1        (buf_rdata1)
  );

  sram_256x64 u_inbuf0 (
    .clk        (clk),
    .ce         (buf_ce[0]),
    .we         (buf_we[0]),
    .addr       (buf_addr[7:0]),
    .wdata      (buf_wdata),
    .rdata      (buf_rdata0),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x64 u_inbuf1 (
    .clk        (clk),
    .ce         (buf_ce[1]),
    .we         (buf_we[1]),
    .addr       (buf_addr[15:8]),
    .wdata      (buf_wdata),
    .rdata      (buf_rdata1),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

endmodule
