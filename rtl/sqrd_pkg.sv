// Sizes, latencies and the static tone timetable of the switched-domain datapath.
package sqrd_pkg;

  // SIZES
  localparam int LANES       = 4;
  localparam int TONE_CYCLES = 72;
  localparam int LOOP_CYCLES = 28;

  // REFLECTOR LATENCIES (cycles after the loop start S)
  localparam int REFL_PRD_FIRST = 1;
  localparam int REFL_PRD_COUNT = 5;
  localparam int REFL_RKK_AT    = 10;
  localparam int REFL_VW_AT     = 24;
  localparam int REFL_SPACING   = 11;

  // The last pivot word (m = 4, row 4+p_k) is still sigma << 13, because no step before k
  // touches that row of column p_k. The core answers that read itself and leaves the banks
  // free in cycle S+5, which the timetable needs to fit TONE_CYCLES = 72.
  localparam int PIVOT_BANK_READS = 4;

  // BANK LATENCY
  localparam int BANK_RD_LAT = 2;

  // LANE LATENCIES
  // A dot read at t feeds the multiplier at t+4; its last word leaves the dot register from t+8.
  // An update operation at u uses the multiplier at u+1 and writes the bank at u+4.
  // The norm of an H column is at the reflector three cycles after its last write.
  localparam int LANE_DOT_MUL   = 4;
  localparam int LANE_DOT_LAT   = 8;
  localparam int LANE_UPD_MUL   = 1;
  localparam int LANE_WRITE_LAT = 4;
  localparam int LANE_NORM_LAT  = 3;

  // LOADER (positions from the tone start, beats read at 0..7)
  localparam int LOAD_WRITE_AT = 2;
  localparam int LOAD_TAKE_AT  = 8;
  localparam int LOAD_NORM_AT  = 11;

  // STEP TIMETABLE (positions from the tone start, -1 where a step has no such job)
  // Loop 0 starts at 12, after the initial norms at 11. The jobs of step k start with its
  // v and w at LOOP_AT[k] + 24. Its last H write is at H_UPDATE_AT[k] + 8, the norms follow
  // three cycles later and loop k+1 starts a cycle after them, so every loop is exactly
  // LOOP_CYCLES long. The H and E updates start later than their dot products allow (step 0
  // by 13 cycles): these delays set the step lengths (60, 53, 61) that put the four steps,
  // the loader and the unloader on distinct residues modulo TONE_CYCLES for every port, as
  // tb/unit/core_timetable_check.py recomputes. Each step's updates end by the next loop
  // start, so v and w of a slot are stable while a step uses them. A tone takes 245 cycles,
  // within the four slots of 72.
  localparam int LOOP_AT     [4] = '{12, 72, 125, 186};
  localparam int H_DOT_AT    [4] = '{36, 96, 149, -1};
  localparam int E_DOT_AT    [4] = '{-1, 100, 153, 210};
  localparam int H_UPDATE_AT [4] = '{60, 113, 174, -1};
  localparam int E_UPDATE_AT [4] = '{65, 121, 179, 223};
  localparam int E_FIRST_AT      = 64;   // step 0 E dot products from v alone

  // UNLOADER (positions from the tone start)
  localparam int UNLOAD_R_AT    = 202;   // R rows read at +0, +3, +6, +7
  localparam int UNLOAD_Q_AT    = 233;   // E rows read at +0, +2, +4, +6
  localparam int UNLOAD_OUT_LAT = 4;     // read to output macro write
  localparam int TONE_LENGTH    = 245;

  // SET OF V AND W OF STEP k
  // The uses of v and w of steps 1 and 3 of the tones in flight never overlap, so the two
  // steps share a set and three sets hold every step in flight.
  function automatic logic [1:0] vw_set(input logic [1:0] step);
    return (step == 2'd3) ? 2'd1 : step;
  endfunction

  // ROW OF POSITION m IN STEP k
  // Rows k..3 come first, then rows 4+p_0 .. 4+p_k.
  function automatic logic [2:0] step_row(input logic [1:0] step, input logic [2:0] m,
                                          input logic [3:0][1:0] pivots);
    logic [2:0] top_count;
    logic [2:0] index;

    top_count = 3'd4 - {1'b0, step};
    index     = m - top_count;
    if (m < top_count) begin
      return {1'b0, step} + m;
    end
    return {1'b1, pivots[index[1:0]]};
  endfunction

endpackage
