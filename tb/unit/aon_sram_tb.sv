// Unit bench for the three SRAM wrappers and their macro models.
module aon_sram_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // SINGLE-PORT WRAPPER
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;

  sram_256x64 u_sp (
    .clk        (clk),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  logic [31:0] rdata_narrow;

  sram_256x32 u_narrow (
    .clk        (clk),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata[31:0]),
    .rdata      (rdata_narrow),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[31:0])
  );

  // REGISTER FILE WRAPPER
  logic        ren;
  logic [5:0]  raddr;
  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] rf_rdata;

  sram_rf64x64 u_rf (
    .clk        (clk),
    .test_en    (1'b0),
    .ren        (ren),
    .raddr      (raddr),
    .rdata      (rf_rdata),
    .wen        (wen),
    .waddr      (waddr),
    .wdata      (wdata),
    .bist_sel   (bist_sel),
    .bist_ren   (bist_ce),
    .bist_raddr (bist_addr[5:0]),
    .bist_wen   (bist_we),
    .bist_waddr (bist_addr[5:0]),
    .bist_wdata (bist_wdata)
  );

  int errors = 0;

  function automatic logic [63:0] pattern(input int a);
    return {32'hA5A5_0000 + 32'(a), 32'h0F0F_0000 ^ 32'(a * 7)};
  endfunction

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $error("%s: got %h, want %h", what, got, want);
      errors++;
    end
  endtask

  initial begin
    ce = 0;
    we = 0;
    addr = 0;
    wdata = 0;
    ren = 0;
    wen = 0;
    raddr = 0;
    waddr = 0;
    bist_sel = 0;
    bist_ce = 0;
    bist_we = 0;
    bist_addr = 0;
    bist_wdata = 0;
    @(negedge clk);

    // Writes overwrite (the kit's model ORs them)
    for (int a = 0; a < 256; a++) begin
      ce = 1;
      we = 1;
      addr = 8'(a);
      wdata = 64'hFFFF_FFFF_FFFF_FFFF;
      wen = a < 64;
      waddr = 6'(a);
      @(negedge clk);
      wdata = pattern(a);
      @(negedge clk);
    end
    ce = 0;
    we = 0;
    wen = 0;

    // One-cycle read latency, data held afterwards
    for (int a = 255; a >= 0; a--) begin
      ce = 1;
      addr = 8'(a);
      ren = a < 64;
      raddr = 6'(a);
      @(negedge clk);
      ce = 0;
      ren = 0;
      addr = 8'(a + 1);
      raddr = 6'(a + 1);
      check("sp read", rdata, pattern(a));
      check("narrow read", {32'd0, rdata_narrow}, {32'd0, pattern(a)[31:0]});
      if (a < 64) begin
        check("rf read", rf_rdata, pattern(a));
      end
      repeat (2) @(negedge clk);
      check("sp hold", rdata, pattern(a));
      if (a < 64) begin
        check("rf hold", rf_rdata, pattern(a));
      end
    end

    // A write does not disturb the read data
    ce = 1;
    we = 1;
    addr = 8'd9;
    wdata = 64'h1234;
    @(negedge clk);
    ce = 0;
    we = 0;
    check("sp hold over write", rdata, pattern(0));

    // Register file read and write of one address return the old word
    ren = 1;
    wen = 1;
    raddr = 6'd5;
    waddr = 6'd5;
    wdata = 64'hDEAD_BEEF;
    @(negedge clk);
    ren = 0;
    wen = 0;
    check("rf read during write", rf_rdata, pattern(5));
    ren = 1;
    @(negedge clk);
    ren = 0;
    check("rf read after write", rf_rdata, 64'hDEAD_BEEF);

    // BIST port takes over
    bist_sel = 1;
    bist_ce = 1;
    bist_we = 1;
    bist_addr = 8'd3;
    bist_wdata = 64'h5555;
    ce = 1;
    we = 1;
    addr = 8'd3;
    wdata = 64'hAAAA;
    @(negedge clk);
    bist_we = 0;
    ce = 0;
    we = 0;
    @(negedge clk);
    bist_ce = 0;
    check("bist port", rdata, 64'h5555);
    check("bist port rf", rf_rdata, 64'h5555);

    if (errors == 0) begin
      $display("PASS aon_sram_tb");
    end else begin
      $error("FAIL aon_sram_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
