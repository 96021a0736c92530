// March C- memory test of the two input SRAMs.
module mbist_aon (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_req,
  output logic        bist_ack,
  output logic        bist_fail,
  output logic [1:0]  bist_fail_map,
  output logic        grant_req,
  input  logic        grant,
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic [63:0] bist_wdata,
  input  logic [63:0] rdata0,
  input  logic [63:0] rdata1
);

  // HANDSHAKE
  typedef enum logic [2:0] {
    IDLE,
    WAIT_GRANT,
    RUN,
    FINISH,
    ACK
  } state_t;

  state_t     state;
  logic       march_done;
  logic       check;
  logic       expect_ones;
  logic [1:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      bist_ack      <= 1'b0;
      bist_fail     <= 1'b0;
      bist_fail_map <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_req) begin
            state         <= WAIT_GRANT;
            bist_fail     <= 1'b0;
            bist_fail_map <= 2'd0;
          end
        end
        WAIT_GRANT: begin
          if (grant) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (march_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!check) begin
            state     <= ACK;
            bist_ack  <= 1'b1;
            bist_fail <= |bist_fail_map;
          end
        end
        ACK: begin
          if (!bist_req) begin
            state    <= IDLE;
            bist_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (check) begin
        bist_fail_map <= bist_fail_map | mismatch;
      end
    end
  end

  // The writer's grant is held from the request to the end of the march.
  assign grant_req = (state == WAIT_GRANT) || (state == RUN);
  assign bist_sel  = (state == RUN);

  // MARCH SEQUENCE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  logic [2:0] element;
  logic       write_phase;
  logic       descending;
  logic       two_ops;
  logic       do_read;
  logic       do_write;
  logic       address_last;
  logic       step_address;

  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign two_ops      = (element != 3'd0) && (element != 3'd5);
  assign do_write     = bist_sel && ((element == 3'd0) || (two_ops && write_phase));
  assign do_read      = bist_sel && (element != 3'd0) && !write_phase;
  assign address_last = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign step_address = !two_ops || write_phase;
  assign march_done   = bist_sel && (element == 3'd5) && address_last;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_sel) begin
      element     <= 3'd0;
      bist_addr   <= 8'd0;
      write_phase <= 1'b0;
    end else begin
      write_phase <= two_ops && !write_phase;
      if (step_address) begin
        if (address_last) begin
          element   <= element + 3'd1;
          bist_addr <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
        end else begin
          bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
        end
      end
    end
  end

  // MACRO PORTS
  assign bist_ce    = do_read || do_write;
  assign bist_we    = do_write;
  assign bist_wdata = {64{(element == 3'd1) || (element == 3'd3)}};

  // READ CHECK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check       <= 1'b0;
      expect_ones <= 1'b0;
    end else begin
      check       <= do_read;
      expect_ones <= (element == 3'd2) || (element == 3'd4);
    end
  end

  assign mismatch[0] = rdata0 != {64{expect_ones}};
  assign mismatch[1] = rdata1 != {64{expect_ones}};

endmodule
