// Tone scheduler: start grid, tone slots, timetable decode, output bank accounting and counters.
module scheduler
  import sqrd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // control
  input  logic                    core_run,
  input  logic                    drain_req,
  output logic                    drain_ack,
  output logic                    busy,
  output logic                    idle,
  input  logic                    bist_active,
  input  logic                    stream_idle,

  // input tone
  input  logic                    ld_avail,
  input  logic                    ld_eos,
  input  logic                    ld_take,
  output logic                    load_start,
  output logic [1:0]              load_slot,
  input  logic                    square_we,
  input  logic [1:0]              square_slot,
  input  logic [33:0]             square_value,
  input  logic [15:0]             square_sigma,
  output logic [3:0][33:0]        sigma_square,
  output logic [3:0][15:0]        slot_sigma,

  // reflector
  output logic                    loop_start,
  output logic [1:0]              loop_slot,
  output logic [1:0]              loop_step,
  input  logic [3:0][4:0][17:0]   v_re,
  input  logic [3:0][4:0][17:0]   v_im,
  input  logic [3:0][4:0][17:0]   w_re,
  input  logic [3:0][4:0][17:0]   w_im,
  input  logic [3:0][3:0][1:0]    pivot,
  input  logic [3:0][3:0]         neg,

  // lanes, dot operations
  output logic                    dot_op,
  output logic [3:0]              dot_enable,
  output logic                    dot_kind,
  output logic [1:0]              dot_m,
  output logic [1:0]              dot_slot,
  output logic [2:0]              dot_row,
  output logic signed [17:0]      dot_coef_a,
  output logic signed [18:0]      dot_coef_ab,
  output logic signed [18:0]      dot_coef_ba,

  // lanes, update operations
  output logic                    upd_op,
  output logic [3:0]              upd_enable,
  output logic                    upd_kind,
  output logic [2:0]              upd_m,
  output logic [1:0]              upd_slot,
  output logic [2:0]              upd_row,
  output logic                    upd_first_step,
  output logic                    dot_keep,
  output logic                    upd_reread,
  output logic signed [17:0]      upd_coef_a,
  output logic signed [18:0]      upd_coef_ab,
  output logic signed [18:0]      upd_coef_ba,
  output logic                    first_load,
  output logic [1:0]              first_slot,
  output logic [3:0][17:0]        first_v_re,
  output logic [3:0][17:0]        first_v_im,

  // unloader
  output logic                    unload_start,
  output logic [1:0]              unload_slot,
  output logic [3:0][1:0]         unload_pivot,
  output logic [3:0]              unload_neg,
  output logic                    unload_bank,
  output logic [4:0]              unload_position,
  input  logic                    unload_done,
  input  logic                    unload_done_bank,

  // output banks
  output logic [1:0]              ob_ready,
  output logic [11:0]             ob_count,
  output logic [1:0]              ob_eos,
  input  logic [1:0]              ob_free,

  // counters
  input  logic                    perf_req,
  output logic                    perf_ack,
  output logic [31:0]             perf_tones,
  output logic [31:0]             perf_lane_busy,
  output logic [31:0]             perf_stall,
  output logic [31:0]             perf_cycles
);

  // START GRID
  // Tones start only on a grid of TONE_CYCLES, so that every pair of tones in flight is a
  // multiple of TONE_CYCLES apart and the modulo timetable holds.
  logic [6:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 7'd0;
    end else if (phase == 7'(TONE_CYCLES - 1)) begin
      phase <= 7'd0;
    end else begin
      phase <= phase + 7'd1;
    end
  end

  // OUTPUT BANKS
  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_OPEN,
    BANK_CLOSED
  } bank_state_t;

  bank_state_t [1:0]      bank_state;
  logic [1:0][5:0]        bank_count;
  logic [1:0][5:0]        bank_unloaded;
  logic [1:0]             bank_eos;
  logic                   fill_bank;
  logic                   space;
  logic                   start_now;
  logic                   close_now;
  logic [1:0]             next_slot;
  logic [3:0]             slot_active;

  // The start decision takes its inputs from registers: a tone is offered for dozens of
  // cycles before the grid reaches it, so the extra cycle costs nothing.
  logic run_q;
  logic avail_q;
  logic eos_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q   <= 1'b0;
      avail_q <= 1'b0;
      eos_q   <= 1'b0;
    end else begin
      run_q   <= core_run;
      avail_q <= ld_avail;
      eos_q   <= ld_eos;
    end
  end

  assign space     = (bank_state[fill_bank] != BANK_CLOSED);
  assign start_now = (phase == 7'(TONE_CYCLES - 1)) && avail_q && run_q && space
                     && !bist_active && !slot_active[next_slot];
  assign close_now = start_now ? ((bank_count[fill_bank] == 6'd31) || eos_q)
                               : (!run_q && (bank_state[fill_bank] == BANK_OPEN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_state    <= {BANK_FREE, BANK_FREE};
      bank_count    <= '0;
      bank_unloaded <= '0;
      bank_eos      <= '0;
      fill_bank     <= 1'b0;
    end else begin
      if (start_now) begin
        bank_count[fill_bank] <= bank_count[fill_bank] + 6'd1;
        bank_state[fill_bank] <= BANK_OPEN;
      end
      if (close_now) begin
        bank_state[fill_bank] <= BANK_CLOSED;
        bank_eos[fill_bank]   <= start_now && eos_q;
        fill_bank             <= !fill_bank;
      end
      if (unload_done) begin
        bank_unloaded[unload_done_bank] <= bank_unloaded[unload_done_bank] + 6'd1;
      end
      for (int b = 0; b < 2; b++) begin
        if (ob_free[b]) begin
          bank_state[b]    <= BANK_FREE;
          bank_count[b]    <= 6'd0;
          bank_unloaded[b] <= 6'd0;
          bank_eos[b]      <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ob_ready[b] = (bank_state[b] == BANK_CLOSED) && (bank_unloaded[b] == bank_count[b]);
    end
  end

  assign ob_count = {bank_count[1], bank_count[0]};
  assign ob_eos   = bank_eos;

  // TONE SLOTS
  logic [3:0][1:0] age;   // whole tone periods since the start
  logic [3:0]      slot_bank;
  logic [3:0][4:0] slot_place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot   <= 2'd0;
      slot_active <= 4'd0;
      age         <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (slot_active[s]) begin
          if (phase == 7'(TONE_CYCLES - 1)) begin
            age[s] <= age[s] + 2'd1;
          end
          if ((age[s] == 2'((TONE_LENGTH - 1) / TONE_CYCLES)) && (phase == 7'((TONE_LENGTH - 1) % TONE_CYCLES))) begin
            slot_active[s] <= 1'b0;
          end
        end
      end
      if (start_now) begin
        slot_active[next_slot] <= 1'b1;
        age[next_slot]         <= 2'd0;
        next_slot              <= next_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      slot_bank[next_slot]  <= fill_bank;
      slot_place[next_slot] <= bank_count[fill_bank][4:0];
    end
  end

  assign load_start = start_now;
  assign load_slot  = next_slot;

  // The low two bits of (2 sigma)^2 are always zero.
  logic [3:0][31:0] slot_square;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sigma_square[s] = {slot_square[s], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (square_we) begin
      slot_square[square_slot]  <= square_value[33:2];
      slot_sigma[square_slot]   <= square_sigma;
    end
  end

  // TIMETABLE DECODE
  typedef struct packed {
    logic       loop;
    logic [1:0] loop_step;
    logic       dot;
    logic       dot_kind;
    logic [1:0] dot_m;
    logic [1:0] dot_step;
    logic       upd;
    logic       upd_kind;
    logic [2:0] upd_m;
    logic [1:0] upd_step;
    logic       first;
    logic       unload;
  } event_t;

  function automatic event_t decode(input logic [8:0] at);
    event_t e;

    e = '0;
    for (int k = 0; k < 4; k++) begin
      if (at == 9'(LOOP_AT[k])) begin
        e.loop      = 1'b1;
        e.loop_step = 2'(k);
      end
      if ((H_DOT_AT[k] >= 0) && (at >= 9'(H_DOT_AT[k])) && (at < 9'(H_DOT_AT[k] + 4))) begin
        e.dot      = 1'b1;
        e.dot_kind = 1'b0;
        e.dot_m    = 2'(at - 9'(H_DOT_AT[k]));
        e.dot_step = 2'(k);
      end
      if ((E_DOT_AT[k] >= 0) && (at >= 9'(E_DOT_AT[k])) && (at < 9'(E_DOT_AT[k] + 4))) begin
        e.dot      = 1'b1;
        e.dot_kind = 1'b1;
        e.dot_m    = 2'(at - 9'(E_DOT_AT[k]));
        e.dot_step = 2'(k);
      end
      if ((H_UPDATE_AT[k] >= 0) && (at >= 9'(H_UPDATE_AT[k])) && (at < 9'(H_UPDATE_AT[k] + 5))) begin
        e.upd      = 1'b1;
        e.upd_kind = 1'b0;
        e.upd_m    = 3'(at - 9'(H_UPDATE_AT[k]));
        e.upd_step = 2'(k);
      end
      if ((E_UPDATE_AT[k] >= 0) && (at >= 9'(E_UPDATE_AT[k])) && (at < 9'(E_UPDATE_AT[k] + 5))) begin
        e.upd      = 1'b1;
        e.upd_kind = 1'b1;
        e.upd_m    = 3'(at - 9'(E_UPDATE_AT[k]));
        e.upd_step = 2'(k);
      end
    end
    e.first  = (at == 9'(E_FIRST_AT));
    e.unload = (at == 9'(UNLOAD_R_AT - 1));
    return e;
  endfunction

  // Events are decoded two cycles ahead: one cycle to decode, one to look up rows and v, w.
  event_t     ahead;
  logic [1:0] ahead_loop_slot;
  logic [1:0] ahead_dot_slot;
  logic [1:0] ahead_upd_slot;
  logic [1:0] ahead_upd_set;
  logic [1:0] ahead_first_slot;
  logic [1:0] ahead_unload_slot;

  // Tones start only at phase TONE_CYCLES - 1, so a tone's position is phase plus
  // TONE_CYCLES times its age. The events are decoded once for each age and picked by slot.
  event_t [3:0] age_event;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      age_event[a] = decode(9'(phase) + 9'(TONE_CYCLES * a + 2));
    end
  end

  always_ff @(posedge clk) begin
    event_t e;
    event_t any;

    any = '0;
    ahead_loop_slot   <= 2'd0;
    ahead_dot_slot    <= 2'd0;
    ahead_upd_slot    <= 2'd0;
    ahead_upd_set     <= 2'd0;
    ahead_first_slot  <= 2'd0;
    ahead_unload_slot <= 2'd0;
    for (int s = 0; s < 4; s++) begin
      e = slot_active[s] ? age_event[age[s]] : '0;
      any = any | e;
      if (e.loop) begin
        ahead_loop_slot <= 2'(s);
      end
      if (e.dot) begin
        ahead_dot_slot <= 2'(s);
      end
      if (e.upd) begin
        ahead_upd_slot <= 2'(s);
        ahead_upd_set  <= vw_set(e.upd_step);
      end
      if (e.first) begin
        ahead_first_slot <= 2'(s);
      end
      if (e.unload) begin
        ahead_unload_slot <= 2'(s);
      end
    end
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      ahead <= any;
    end
  end

  // OPERATIONS
  function automatic logic [3:0] active_columns(input logic [3:0][1:0] pivots, input logic [1:0] step);
    logic [3:0] columns;

    columns = 4'b1111;
    for (int j = 0; j < 4; j++) begin
      if (2'(j) <= step) begin
        columns[pivots[j]] = 1'b0;
      end
    end
    return columns;
  endfunction

  function automatic logic [17:0] entry(input logic [4:0][17:0] values, input logic [2:0] m);
    case (m)
      3'd0:    return values[0];
      3'd1:    return values[1];
      3'd2:    return values[2];
      3'd3:    return values[3];
      default: return values[4];
    endcase
  endfunction

  logic signed [17:0] w_pick_re;
  logic signed [17:0] w_pick_im;

  assign w_pick_re = $signed(entry(w_re[ahead_upd_set], ahead.upd_m));
  assign w_pick_im = $signed(entry(w_im[ahead_upd_set], ahead.upd_m));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_start   <= 1'b0;
      dot_op       <= 1'b0;
      upd_op       <= 1'b0;
      first_load   <= 1'b0;
      unload_start <= 1'b0;
    end else begin
      loop_start   <= ahead.loop;
      dot_op       <= ahead.dot;
      upd_op       <= ahead.upd;
      first_load   <= ahead.first;
      unload_start <= ahead.unload;
    end
  end

  logic [1:0] dot_step;
  logic [1:0] upd_step;

  always_ff @(posedge clk) begin
    loop_slot      <= ahead_loop_slot;
    loop_step      <= ahead.loop_step;

    dot_kind       <= ahead.dot_kind;
    dot_m          <= ahead.dot_m;
    dot_step       <= ahead.dot_step;
    dot_slot       <= ahead_dot_slot;
    dot_row        <= step_row(ahead.dot_step, {1'b0, ahead.dot_m}, pivot[ahead_dot_slot]);
    dot_enable     <= ahead.dot_kind ? 4'b1111 : active_columns(pivot[ahead_dot_slot], ahead.dot_step);

    upd_kind       <= ahead.upd_kind;
    upd_m          <= ahead.upd_m;
    upd_step       <= ahead.upd_step;
    upd_slot       <= ahead_upd_slot;
    upd_row        <= step_row(ahead.upd_step, ahead.upd_m, pivot[ahead_upd_slot]);
    upd_enable     <= ahead.upd_kind ? 4'b1111 : active_columns(pivot[ahead_upd_slot], ahead.upd_step);
    upd_first_step <= ahead.upd_kind && (ahead.upd_step == 2'd0);
    dot_keep       <= !(ahead.dot_kind && (ahead.dot_step == 2'd1));
    upd_reread     <= ahead.upd_kind && (ahead.upd_step == 2'd1);
    upd_coef_a     <= w_pick_re;
    upd_coef_ab    <= 19'(w_pick_re) + 19'(w_pick_im);
    upd_coef_ba    <= 19'(w_pick_im) - 19'(w_pick_re);

    first_slot <= ahead_first_slot;
    for (int j = 0; j < 4; j++) begin
      first_v_re[j] <= v_re[0][j];
      first_v_im[j] <= v_im[0][j];
    end

    unload_slot     <= ahead_unload_slot;
    unload_pivot    <= pivot[ahead_unload_slot];
    unload_neg      <= neg[ahead_unload_slot];
    unload_bank     <= slot_bank[ahead_unload_slot];
    unload_position <= slot_place[ahead_unload_slot];
  end

  // DOT COEFFICIENTS
  // The lane multiplies a dot word three cycles after its read, so v follows the operation.
  logic [1:0] dot_slot_d [1:2];
  logic [1:0] dot_m_d [1:2];
  logic [1:0] dot_step_d [1:2];

  always_ff @(posedge clk) begin
    dot_slot_d[1] <= dot_slot;
    dot_slot_d[2] <= dot_slot_d[1];
    dot_m_d[1]    <= dot_m;
    dot_m_d[2]    <= dot_m_d[1];
    dot_step_d[1] <= dot_step;
    dot_step_d[2] <= dot_step_d[1];
  end

  logic signed [17:0] v_pick_re;
  logic signed [17:0] v_pick_im;

  assign v_pick_re = $signed(v_re[vw_set(dot_step_d[2])][dot_m_d[2]]);
  assign v_pick_im = $signed(v_im[vw_set(dot_step_d[2])][dot_m_d[2]]);

  always_ff @(posedge clk) begin
    dot_coef_a  <= v_pick_re;
    dot_coef_ab <= 19'(v_pick_re) - 19'(v_pick_im);
    dot_coef_ba <= -19'(v_pick_im) - 19'(v_pick_re);
  end

  // DRAIN AND STATUS
  assign idle = (slot_active == 4'd0) && (bank_state[0] == BANK_FREE) && (bank_state[1] == BANK_FREE)
                && stream_idle && !load_start;
  // Registered, because the flag crosses to hclk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= !idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ack <= 1'b0;
    end else begin
      drain_ack <= drain_req && idle;
    end
  end

  // COUNTERS
  // A started tone is still offered until the input buffer has seen the loader take it,
  // which avail_q shows two cycles after ld_take. It is not waiting for output space then.
  logic take_q;
  logic offer_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q        <= 1'b0;
      offer_started <= 1'b0;
    end else begin
      take_q <= ld_take;
      if (start_now) begin
        offer_started <= 1'b1;
      end else if (take_q) begin
        offer_started <= 1'b0;
      end
    end
  end

  logic [31:0] count_tones;
  logic [31:0] count_lane_busy;
  logic [31:0] count_stall;
  logic [31:0] count_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_tones     <= 32'd0;
      count_lane_busy <= 32'd0;
      count_stall     <= 32'd0;
      count_cycles    <= 32'd0;
    end else begin
      count_tones     <= count_tones + 32'(start_now);
      count_lane_busy <= count_lane_busy + 32'($countones(dot_op ? dot_enable : 4'd0))
                                         + 32'($countones(upd_op ? upd_enable : 4'd0));
      count_stall     <= count_stall + 32'(avail_q && run_q && !space && !offer_started);
      count_cycles    <= count_cycles + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perf_ack       <= 1'b0;
      perf_tones     <= 32'd0;
      perf_lane_busy <= 32'd0;
      perf_stall     <= 32'd0;
      perf_cycles    <= 32'd0;
    end else if (perf_req && !perf_ack) begin
      perf_ack       <= 1'b1;
      perf_tones     <= count_tones;
      perf_lane_busy <= count_lane_busy;
      perf_stall     <= count_stall;
      perf_cycles    <= count_cycles;
    end else if (!perf_req) begin
      perf_ack <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // LOOP CHECK
  // Each slot times the cycles from its last H write of a step to the first job of the next.
  logic [3:0][1:0] last_h_slot;
  logic [3:0]      last_h_write;
  logic [3:0][5:0] loop_timer;
  logic [3:0]      loop_running;
  logic            first_job;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_h_write <= 4'd0;
    end else begin
      last_h_write <= {last_h_write[2:0], upd_op && !upd_kind && (upd_m == 3'd4) && (upd_step != 2'd3)};
    end
    last_h_slot <= {last_h_slot[2:0], upd_slot};
  end

  assign first_job = dot_op && (dot_m == 2'd0) && (!dot_kind || (dot_step == 2'd3)) && (dot_step != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_running <= 4'd0;
      loop_timer   <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (loop_running[s]) begin
          loop_timer[s] <= loop_timer[s] + 6'd1;
        end
        if (first_job && (dot_slot == 2'(s))) begin
          loop_running[s] <= 1'b0;
          assert (loop_running[s] && (loop_timer[s] < 6'(LOOP_CYCLES)))
            else $error("slot %0d: loop longer than %0d cycles", s, LOOP_CYCLES);
        end
        if (last_h_write[3] && (last_h_slot[3] == 2'(s))) begin
          loop_running[s] <= 1'b1;
          loop_timer[s]   <= 6'd0;
        end
      end
    end
  end

  // SLOT CHECK
  always_ff @(posedge clk) begin
    if (rst_n && start_now) begin
      assert (!slot_active[next_slot]) else $error("tone start on a busy slot");
    end
  end
`endif

endmodule
