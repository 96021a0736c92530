// Power sequencer for the switched datapath, with the sleep handshake to the SoC.
module power_seq (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        pwr_sleep_req,
  output logic        pwr_sleep_ack,
  input  logic [19:0] sleep_timeout,
  output logic        clk_enable,
  output logic        sw_release,
  output logic        iso_release,
  output logic        run,
  output logic        drain_req,
  input  logic        clk_enabled,
  input  logic        sw_released,
  input  logic        iso_released,
  input  logic        drain_ack,
  input  logic [7:0]  tones_lost,
  output logic        drop_valid,
  output logic [7:0]  drop_amount,
  output logic        drained
);

  // Isolation is released this many cycles after the switched reset, so the first
  // outputs of the datapath have settled from reset before they reach the clamps.
  localparam int ISO_HOLD = 4;

  typedef enum logic [3:0] {
    OFF,
    WAKE_START,
    WAKE_CLOCK,
    WAKE_RESET,
    WAKE_HOLD,
    WAKE_ISO,
    ON,
    DRAIN,
    SLEEP_ISO,
    SLEEP_RESET,
    SLEEP_CLOCK
  } state_t;

  state_t      state;
  logic [19:0] timer;
  logic        timed_out;
  logic        sleep_request;

  // SLEEP REQUEST PORT REGISTER
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      sleep_request <= 1'b1;
    end else begin
      sleep_request <= pwr_sleep_req;
    end
  end

  // SEQUENCE
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state         <= OFF;
      pwr_sleep_ack <= 1'b1;
      clk_enable    <= 1'b0;
      sw_release    <= 1'b0;
      iso_release   <= 1'b0;
      run           <= 1'b0;
      drain_req     <= 1'b0;
      timer         <= 20'd0;
      timed_out     <= 1'b0;
      drained       <= 1'b0;
      drop_valid    <= 1'b0;
      drop_amount   <= 8'd0;
    end else begin
      drop_valid <= 1'b0;
      case (state)

        // WAKE-UP
        OFF: begin
          if (!sleep_request) begin
            pwr_sleep_ack <= 1'b0;
            state         <= WAKE_START;
          end
        end
        WAKE_START: begin
          clk_enable <= 1'b1;
          state      <= WAKE_CLOCK;
        end
        WAKE_CLOCK: begin
          if (clk_enabled) begin
            sw_release <= 1'b1;
            state      <= WAKE_RESET;
          end
        end
        WAKE_RESET: begin
          if (sw_released) begin
            timer <= 20'd0;
            state <= WAKE_HOLD;
          end
        end
        WAKE_HOLD: begin
          timer <= timer + 20'd1;
          if (timer == 20'(ISO_HOLD - 1)) begin
            iso_release <= 1'b1;
            state       <= WAKE_ISO;
          end
        end
        WAKE_ISO: begin
          if (iso_released) begin
            run   <= 1'b1;
            state <= ON;
          end
        end

        // A request seen during wake-up is served here, once the datapath is up.
        ON: begin
          if (sleep_request) begin
            run       <= 1'b0;
            drain_req <= 1'b1;
            timer     <= 20'd0;
            state     <= DRAIN;
          end
        end

        // SLEEP ENTRY
        DRAIN: begin
          timer <= timer + 20'd1;
          if (drain_ack || (timer >= sleep_timeout)) begin
            drain_req   <= 1'b0;
            drained     <= drain_ack;
            timed_out   <= !drain_ack;
            iso_release <= 1'b0;
            state       <= SLEEP_ISO;
          end
        end
        SLEEP_ISO: begin
          if (!iso_released) begin
            drop_valid  <= timed_out;
            drop_amount <= tones_lost;
            sw_release  <= 1'b0;
            state       <= SLEEP_RESET;
          end
        end
        SLEEP_RESET: begin
          if (!sw_released) begin
            clk_enable <= 1'b0;
            state      <= SLEEP_CLOCK;
          end
        end
        SLEEP_CLOCK: begin
          if (!clk_enabled) begin
            pwr_sleep_ack <= 1'b1;
            state         <= OFF;
          end
        end
        default: begin
          state <= OFF;
        end
      endcase
    end
  end

endmodule
