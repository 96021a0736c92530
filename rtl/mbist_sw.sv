// March C- memory test of the eight switched-domain macros.
module mbist_sw (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_req,
  output logic             bist_ack,
  output logic             bist_refused,
  output logic             bist_fail,
  output logic [7:0]       bist_fail_map,
  input  logic             idle,
  output logic             bist_active,
  output logic [3:0]       work_ren,
  output logic [5:0]       work_raddr,
  output logic [3:0]       work_wen,
  output logic [5:0]       work_waddr,
  output logic [63:0]      work_wdata,
  input  logic [3:0][63:0] work_rdata,
  output logic [1:0]       rbuf_ce,
  output logic [1:0]       rbuf_we,
  output logic [7:0]       rbuf_addr,
  output logic [31:0]      rbuf_wdata,
  input  logic [1:0][31:0] rbuf_rdata,
  output logic [1:0]       qbuf_ce,
  output logic [1:0]       qbuf_we,
  output logic [7:0]       qbuf_addr,
  output logic [63:0]      qbuf_wdata,
  input  logic [1:0][63:0] qbuf_rdata
);

  // All eight macros run the same element at the same address. The register files hold
  // 64 words, so they take part only while the address is below 64.

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH,
    ACK
  } state_t;

  state_t state;
  logic   march_done;
  logic   check;
  logic   check_work;
  logic   expect_ones;
  logic   [7:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      bist_ack      <= 1'b0;
      bist_refused  <= 1'b0;
      bist_fail     <= 1'b0;
      bist_fail_map <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_req) begin
            bist_fail     <= 1'b0;
            bist_fail_map <= 8'd0;
            bist_refused  <= !idle;
            if (idle) begin
              state <= RUN;
            end else begin
              state    <= ACK;
              bist_ack <= 1'b1;
            end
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

  assign bist_active = (state == RUN);

  // MARCH SEQUENCE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;
  logic       descending;
  logic       two_ops;
  logic       do_read;
  logic       do_write;
  logic       write_ones;
  logic       read_ones;
  logic       address_last;
  logic       step_address;

  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign two_ops      = (element != 3'd0) && (element != 3'd5);
  assign do_write     = bist_active && ((element == 3'd0) || (two_ops && write_phase));
  assign do_read      = bist_active && (element != 3'd0) && !write_phase;
  assign write_ones   = (element == 3'd1) || (element == 3'd3);
  assign read_ones    = (element == 3'd2) || (element == 3'd4);
  assign address_last = descending ? (address == 8'd0) : (address == 8'd255);
  assign step_address = !two_ops || write_phase;
  assign march_done   = bist_active && (element == 3'd5) && address_last;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_active) begin
      element     <= 3'd0;
      address     <= 8'd0;
      write_phase <= 1'b0;
    end else begin
      write_phase <= two_ops && !write_phase;
      if (step_address) begin
        if (address_last) begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
        end else begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // MACRO PORTS
  logic work_range;

  assign work_range = (address[7:6] == 2'b00);
  assign work_ren   = {4{do_read && work_range}};
  assign work_wen   = {4{do_write && work_range}};
  assign work_raddr = address[5:0];
  assign work_waddr = address[5:0];
  assign work_wdata = {64{write_ones}};
  assign rbuf_ce    = {2{do_read || do_write}};
  assign rbuf_we    = {2{do_write}};
  assign rbuf_addr  = address;
  assign rbuf_wdata = {32{write_ones}};
  assign qbuf_ce    = {2{do_read || do_write}};
  assign qbuf_we    = {2{do_write}};
  assign qbuf_addr  = address;
  assign qbuf_wdata = {64{write_ones}};

  // READ CHECK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check       <= 1'b0;
      check_work  <= 1'b0;
      expect_ones <= 1'b0;
    end else begin
      check       <= do_read;
      check_work  <= do_read && work_range;
      expect_ones <= read_ones;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mismatch[i] = check_work && (work_rdata[i] != {64{expect_ones}});
    end
    for (int i = 0; i < 2; i++) begin
      mismatch[4 + i] = rbuf_rdata[i] != {32{expect_ones}};
      mismatch[6 + i] = qbuf_rdata[i] != {64{expect_ones}};
    end
  end

endmodule
