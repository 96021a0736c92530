// Unit bench for the switched-domain March test on the eight macro wrappers.
module aon_mbist_sw_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic             rst_n;
  logic             bist_req;
  logic             bist_ack;
  logic             bist_refused;
  logic             bist_fail;
  logic [7:0]       bist_fail_map;
  logic             idle;
  logic             bist_active;
  logic [3:0]       work_ren;
  logic [5:0]       work_raddr;
  logic [3:0]       work_wen;
  logic [5:0]       work_waddr;
  logic [63:0]      work_wdata;
  logic [3:0][63:0] work_rdata;
  logic [1:0]       rbuf_ce;
  logic [1:0]       rbuf_we;
  logic [7:0]       rbuf_addr;
  logic [31:0]      rbuf_wdata;
  logic [1:0][31:0] rbuf_rdata;
  logic [1:0]       qbuf_ce;
  logic [1:0]       qbuf_we;
  logic [7:0]       qbuf_addr;
  logic [63:0]      qbuf_wdata;
  logic [1:0][63:0] qbuf_rdata;

  mbist_sw u_dut (.*);

  // MACROS
  for (genvar i = 0; i < 4; i++) begin : g_work
    sram_rf64x64 u_work (
      .clk        (clk),
      .test_en    (1'b0),
      .ren        (1'b0),
      .raddr      (6'd0),
      .rdata      (work_rdata[i]),
      .wen        (1'b0),
      .waddr      (6'd0),
      .wdata      (64'd0),
      .bist_sel   (bist_active),
      .bist_ren   (work_ren[i]),
      .bist_raddr (work_raddr),
      .bist_wen   (work_wen[i]),
      .bist_waddr (work_waddr),
      .bist_wdata (work_wdata)
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_out
    sram_256x32 u_rbuf (
      .clk        (clk),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (8'd0),
      .wdata      (32'd0),
      .rdata      (rbuf_rdata[i]),
      .bist_sel   (bist_active),
      .bist_ce    (rbuf_ce[i]),
      .bist_we    (rbuf_we[i]),
      .bist_addr  (rbuf_addr),
      .bist_wdata (rbuf_wdata)
    );
    sram_256x64 u_qbuf (
      .clk        (clk),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (8'd0),
      .wdata      (64'd0),
      .rdata      (qbuf_rdata[i]),
      .bist_sel   (bist_active),
      .bist_ce    (qbuf_ce[i]),
      .bist_we    (qbuf_we[i]),
      .bist_addr  (qbuf_addr),
      .bist_wdata (qbuf_wdata)
    );
  end

  int errors = 0;
  int cycles;

  task automatic run_bist(output int length);
    length = 0;
    @(negedge clk);
    bist_req = 1'b1;
    while (!bist_ack) begin
      @(negedge clk);
      length++;
      if (length > 5000) begin
        $error("no acknowledge");
        errors++;
        break;
      end
    end
    bist_req = 1'b0;
    while (bist_ack) begin
      @(negedge clk);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    bist_req = 1'b0;
    idle = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Clean pass
    run_bist(cycles);
    $display("march took %0d cycles", cycles);
    if (bist_fail || bist_refused || (bist_fail_map != 8'd0) || (cycles < 10 * 256)) begin
      $error("clean run: fail %b refused %b map %b cycles %0d", bist_fail, bist_refused, bist_fail_map, cycles);
      errors++;
    end

    // Refused while the datapath is busy
    idle = 1'b0;
    run_bist(cycles);
    if (!bist_refused || bist_fail || (cycles > 4)) begin
      $error("busy run: refused %b fail %b cycles %0d", bist_refused, bist_fail, cycles);
      errors++;
    end
    idle = 1'b1;

    // A stuck bit in work2 and in qbuf1
    force g_work[2].u_work.u_macro.rdata_out[17] = 1'b0;
    force g_out[1].u_qbuf.u_macro.rd_out[40] = 1'b1;
    run_bist(cycles);
    release g_work[2].u_work.u_macro.rdata_out[17];
    release g_out[1].u_qbuf.u_macro.rd_out[40];
    if (!bist_fail || (bist_fail_map != 8'b1000_0100)) begin
      $error("faulty run: fail %b map %b", bist_fail, bist_fail_map);
      errors++;
    end

    // A stuck write data bit in rbuf0
    force g_out[0].u_rbuf.macro_wdata[5] = 1'b1;
    run_bist(cycles);
    release g_out[0].u_rbuf.macro_wdata[5];
    if (!bist_fail || (bist_fail_map != 8'b0001_0000)) begin
      $error("faulty write run: fail %b map %b", bist_fail, bist_fail_map);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS aon_mbist_sw_tb");
    end else begin
      $error("FAIL aon_mbist_sw_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
