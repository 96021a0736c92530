// AHB-Lite register slave with the fabric side of the BIST and counter handshakes.
module ahb_slave #(
  parameter int LANES       = 4,
  parameter int TONE_CYCLES = 72,
  parameter int LOOP_CYCLES = 28
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        ctrl_run,
  output logic [19:0] sleep_timeout,
  input  logic        power_on,
  input  logic        clamps_open,
  input  logic        sleep_ack,
  input  logic [1:0]  bank_full,
  input  logic        busy,
  input  logic        drained,
  input  logic        drop_valid,
  input  logic [7:0]  drop_amount,
  output logic        aon_bist_req,
  input  logic        aon_bist_ack,
  input  logic        aon_bist_fail,
  input  logic [1:0]  aon_bist_fail_map,
  output logic        sw_bist_req,
  input  logic        sw_bist_ack,
  input  logic        sw_bist_refused,
  input  logic        sw_bist_fail,
  input  logic [7:0]  sw_bist_fail_map,
  output logic        perf_req,
  input  logic        perf_ack,
  input  logic [31:0] perf_tones,
  input  logic [31:0] perf_lane_busy,
  input  logic [31:0] perf_stall,
  input  logic [31:0] perf_cycles
);

  // REGISTER ADDRESSES
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CONFIG         = 10'h001;
  localparam logic [9:0] ADDR_CTRL           = 10'h002;
  localparam logic [9:0] ADDR_STATUS         = 10'h003;
  localparam logic [9:0] ADDR_SLEEP_TIMEOUT  = 10'h004;
  localparam logic [9:0] ADDR_DROP_COUNT     = 10'h005;
  localparam logic [9:0] ADDR_BIST_CTRL      = 10'h008;
  localparam logic [9:0] ADDR_BIST_STATUS    = 10'h009;
  localparam logic [9:0] ADDR_PERF_CTRL      = 10'h00C;
  localparam logic [9:0] ADDR_PERF_TONES     = 10'h00D;
  localparam logic [9:0] ADDR_PERF_LANE_BUSY = 10'h00E;
  localparam logic [9:0] ADDR_PERF_STALL     = 10'h00F;
  localparam logic [9:0] ADDR_PERF_CYCLES    = 10'h010;

  localparam logic [31:0] ID_VALUE     = 32'h5351_5244;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(LOOP_CYCLES), 8'(TONE_CYCLES), 4'd0, 4'(LANES)};

  // ADDRESS PHASE
  // hresetn is released synchronously by the fabric, so a transfer in the first cycle
  // after its release is already taken here.
  logic       data_phase;
  logic       data_write;
  logic [9:0] data_addr;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_addr  <= 10'd0;
    end else if (hready) begin
      data_phase <= hsel && htrans[1];
      data_write <= hwrite;
      data_addr  <= haddr[11:2];
    end
  end

  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // WRITE STROBES
  logic write_ctrl;
  logic write_timeout;
  logic write_drop;
  logic write_bist;
  logic write_perf;

  assign write_ctrl    = data_phase && data_write && (data_addr == ADDR_CTRL);
  assign write_timeout = data_phase && data_write && (data_addr == ADDR_SLEEP_TIMEOUT);
  assign write_drop    = data_phase && data_write && (data_addr == ADDR_DROP_COUNT);
  assign write_bist    = data_phase && data_write && (data_addr == ADDR_BIST_CTRL);
  assign write_perf    = data_phase && data_write && (data_addr == ADDR_PERF_CTRL);

  // CONTROL REGISTERS
  logic [15:0] drop_count;
  logic [16:0] drop_sum;
  logic [15:0] drop_kept;

  assign drop_kept = write_drop ? (drop_count & ~hwdata[15:0]) : drop_count;
  assign drop_sum  = {1'b0, drop_kept} + (drop_valid ? 17'(drop_amount) : 17'd0);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_run      <= 1'b1;
      sleep_timeout <= 20'h01000;
      drop_count    <= 16'd0;
    end else begin
      if (write_ctrl) begin
        ctrl_run <= hwdata[0];
      end
      if (write_timeout) begin
        sleep_timeout <= hwdata[19:0];
      end
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

  // HANDSHAKES
  // These follow rst_n like their far ends in the core clock domain, so that a reset
  // of the fabric alone never leaves a request half done.
  logic       aon_done;
  logic       aon_fail;
  logic [1:0] aon_fail_map;
  logic       sw_done;
  logic       sw_fail;
  logic [7:0] sw_fail_map;
  logic       refused_busy;
  logic       refused_off;
  logic       start_aon;
  logic       start_sw;
  logic       start_perf;

  // A start written while the core reset holds the handshakes is kept, and taken in the
  // first cycle after that reset ends, since the fabric may start a test in its next
  // transfer after releasing rst_n.
  logic held_aon;
  logic held_sw;
  logic held_perf;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      held_aon  <= 1'b0;
      held_sw   <= 1'b0;
      held_perf <= 1'b0;
    end else if (!rst_n) begin
      held_aon  <= held_aon || (write_bist && hwdata[0]);
      held_sw   <= held_sw || (write_bist && hwdata[1]);
      held_perf <= held_perf || (write_perf && hwdata[0]);
    end else begin
      held_aon  <= 1'b0;
      held_sw   <= 1'b0;
      held_perf <= 1'b0;
    end
  end

  assign start_aon  = ((write_bist && hwdata[0]) || held_aon) && !aon_bist_req && !aon_bist_ack;
  assign start_sw   = ((write_bist && hwdata[1]) || held_sw) && !sw_bist_req && !sw_bist_ack;
  assign start_perf = ((write_perf && hwdata[0]) || held_perf) && !perf_req && !perf_ack;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      aon_bist_req <= 1'b0;
      aon_done     <= 1'b0;
      aon_fail     <= 1'b0;
      aon_fail_map <= 2'd0;
    end else if (start_aon) begin
      aon_bist_req <= 1'b1;
      aon_done     <= 1'b0;
      aon_fail     <= 1'b0;
      aon_fail_map <= 2'd0;
    end else if (aon_bist_req && aon_bist_ack) begin
      aon_bist_req <= 1'b0;
      aon_done     <= 1'b1;
      aon_fail     <= aon_bist_fail;
      aon_fail_map <= aon_bist_fail_map;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      sw_bist_req  <= 1'b0;
      sw_done      <= 1'b0;
      sw_fail      <= 1'b0;
      sw_fail_map  <= 8'd0;
      refused_busy <= 1'b0;
      refused_off  <= 1'b0;
    end else if (start_sw) begin
      sw_bist_req  <= power_on;
      sw_done      <= 1'b0;
      sw_fail      <= 1'b0;
      sw_fail_map  <= 8'd0;
      refused_busy <= 1'b0;
      refused_off  <= !power_on;
    end else if (sw_bist_req && sw_bist_ack) begin
      sw_bist_req  <= 1'b0;
      sw_done      <= !sw_bist_refused;
      sw_fail      <= sw_bist_fail;
      sw_fail_map  <= sw_bist_fail_map;
      refused_busy <= sw_bist_refused;
    end
  end

  logic [31:0] snap_tones;
  logic [31:0] snap_lane_busy;
  logic [31:0] snap_stall;
  logic [31:0] snap_cycles;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      perf_req       <= 1'b0;
      snap_tones     <= 32'd0;
      snap_lane_busy <= 32'd0;
      snap_stall     <= 32'd0;
      snap_cycles    <= 32'd0;
    end else if (start_perf) begin
      perf_req <= 1'b1;
    // Once the sequencer has decided to isolate, the counters may reach the clamps before
    // their acknowledge has passed the synchronizer, so the request waits for the wake-up.
    end else if (perf_req && perf_ack && clamps_open) begin
      perf_req       <= 1'b0;
      snap_tones     <= perf_tones;
      snap_lane_busy <= perf_lane_busy;
      snap_stall     <= perf_stall;
      snap_cycles    <= perf_cycles;
    end
  end

  // READ DATA
  logic [31:0] status_value;
  logic [31:0] bist_value;
  logic        tones_lost;
  logic        aon_busy;
  logic        sw_busy;

  // Busy stays up until the far end has lowered its acknowledge, since a start is
  // taken only then.
  assign aon_busy = held_aon || aon_bist_req || aon_bist_ack;
  assign sw_busy  = held_sw || sw_bist_req || sw_bist_ack;

  assign tones_lost   = (drop_count != 16'd0);
  assign status_value = {25'd0, tones_lost, drained, busy, bank_full, sleep_ack, power_on};
  assign bist_value   = {6'd0, sw_fail_map, aon_fail_map, 8'd0, refused_off, refused_busy,
                         sw_fail, sw_done, sw_busy, aon_fail, aon_done, aon_busy};

  always_comb begin
    hrdata = 32'd0;
    if (data_phase && !data_write) begin
      case (data_addr)
        ADDR_ID:             hrdata = ID_VALUE;
        ADDR_CONFIG:         hrdata = CONFIG_VALUE;
        ADDR_CTRL:           hrdata = {31'd0, ctrl_run};
        ADDR_STATUS:         hrdata = status_value;
        ADDR_SLEEP_TIMEOUT:  hrdata = {12'd0, sleep_timeout};
        ADDR_DROP_COUNT:     hrdata = {16'd0, drop_count};
        ADDR_BIST_STATUS:    hrdata = bist_value;
        ADDR_PERF_TONES:     hrdata = snap_tones;
        ADDR_PERF_LANE_BUSY: hrdata = snap_lane_busy;
        ADDR_PERF_STALL:     hrdata = snap_stall;
        ADDR_PERF_CYCLES:    hrdata = snap_cycles;
        default:             hrdata = 32'd0;
      endcase
    end
  end

endmodule
