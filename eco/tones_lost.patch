diff --git a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
index 55e1981..f3ec2a3 100644
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -210,6 +210,7 @@ module ahb_slave #(
   // READ DATA
   logic [31:0] status_value;
   logic [31:0] bist_value;
+  logic        tones_lost;
   logic        aon_busy;
   logic        sw_busy;
 
@@ -218,7 +219,8 @@ module ahb_slave #(
   assign aon_busy = aon_bist_req || aon_bist_ack;
   assign sw_busy  = sw_bist_req || sw_bist_ack;
 
-  assign status_value = {26'd0, drained, busy, bank_full, sleep_ack, power_on};
+  assign tones_lost   = (drop_count != 16'd0);
+  assign status_value = {25'd0, tones_lost, drained, busy, bank_full, sleep_ack, power_on};
   assign bist_value   = {6'd0, sw_fail_map, aon_fail_map, 8'd0, refused_off, refused_busy,
                          sw_fail, sw_done, sw_busy, aon_fail, aon_done, aon_busy};
 
diff --git a/tb/vercelli_sqrd_tb.sv b/tb/vercelli_sqrd_tb.sv
index 4c24665..c834c21 100644
--- a/tb/vercelli_sqrd_tb.sv
+++ b/tb/vercelli_sqrd_tb.sv
@@ -39,6 +39,7 @@ module vercelli_sqrd_tb;
   localparam int STATUS_BANK1     = 3;
   localparam int STATUS_BUSY      = 4;
   localparam int STATUS_DRAINED   = 5;
+  localparam int STATUS_TONES_LOST = 6;
   localparam int BIST_AON_BUSY    = 0;
   localparam int BIST_AON_DONE    = 1;
   localparam int BIST_AON_FAIL    = 2;
@@ -576,6 +577,22 @@ module vercelli_sqrd_tb;
     hsize = 3'b010;
   endtask
 
+  // A write with a read pipelined behind it, the read's address phase in the write's data phase
+  task automatic ahb_write_read(input logic [11:0] write_address, input logic [31:0] wdata,
+                                input logic [11:0] read_address, output logic [31:0] rdata);
+    hclk_edge();
+    ahb_address(1'b1, write_address);
+    ahb_wait_ready();
+    hclk_edge();
+    hwdata = wdata;
+    ahb_address(1'b0, read_address);
+    ahb_wait_ready();
+    hclk_edge();
+    ahb_idle();
+    ahb_wait_ready();
+    rdata = hrdata;
+  endtask
+
   task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] unused;
     ahb_transfer(1'b1, address, data, unused);
@@ -1378,6 +1395,9 @@ module vercelli_sqrd_tb;
     ahb_write(ADDR_SLEEP_TIMEOUT, 32'h0);
     read_status(status);
     if (!status[STATUS_BUSY]) note_error($sformatf("%s: STATUS %08h, no tone in flight", what, status));
+    if (status[STATUS_TONES_LOST] !== (drops_before != 0)) begin
+      note_error($sformatf("%s: STATUS %08h with DROP_COUNT %0d", what, status, drops_before));
+    end
 
     // The request is raised with the write's data phase, so the sequencer's input register
     // takes it at the edge that ends the data phase, or gap hclk cycles later
@@ -1573,6 +1593,9 @@ module vercelli_sqrd_tb;
     if (drops[15:0] == 0 || int'(drops[15:0]) > outstanding) begin
       note_error($sformatf("DROP_COUNT %0d after a timeout with %0d tones outstanding", drops, outstanding));
     end
+    if (status[STATUS_TONES_LOST] !== (drops[15:0] != 0)) begin
+      note_error($sformatf("STATUS %08h after a timeout, DROP_COUNT %0d", status, drops));
+    end
     for (int i = 0; i < int'(drops[15:0]) && expect_tones.size() > 0; i++) begin
       void'(expect_tones.pop_front());
     end
@@ -1582,6 +1605,10 @@ module vercelli_sqrd_tb;
     cut_allowed = 1'b0;
     ready_percent = 100;
     sleep_exit("wake after a timeout");
+    read_status(status);
+    if (!status[STATUS_TONES_LOST]) begin
+      note_error($sformatf("STATUS %08h after the wake-up from a timeout, DROP_COUNT %0d", status, drops));
+    end
     wait_drained(pending_cycles(), "after the timeout");
 
     phase("rst_n keeps DROP_COUNT, which is then cleared");
@@ -1589,11 +1616,23 @@ module vercelli_sqrd_tb;
     wait_clk(10);
     wait_hclk(4);
     expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, drops, "DROP_COUNT kept through rst_n");
-    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0002, "STATUS in rst_n");
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0042, "STATUS in rst_n");
     core_reset_release();
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0042, "STATUS in the first hclk cycle after rst_n");
     wait_ack(1'b0, 400, "wake-up after rst_n");
     wait_power_on("wake-up after rst_n");
-    ahb_write(ADDR_DROP_COUNT, drops);
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0041, "STATUS after the wake-up");
+
+    // Tones lost follows the count, and a read right behind the clearing write sees it
+    ahb_write_read(ADDR_DROP_COUNT, drops & (drops - 1), ADDR_STATUS, status);
+    if (status !== 32'h0000_0041) begin
+      note_error($sformatf("STATUS %08h right after DROP_COUNT %0d was written back in part", status, drops));
+    end
+    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, drops & ~(drops - 1), "DROP_COUNT written back in part");
+    ahb_write_read(ADDR_DROP_COUNT, drops, ADDR_STATUS, status);
+    if (status !== 32'h0000_0001) begin
+      note_error($sformatf("STATUS %08h right after DROP_COUNT %0d was written back", status, drops));
+    end
     expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT cleared");
     send_symbols(0, 1, 0);
     wait_drained(pending_cycles(), "after the last reset");
@@ -1602,6 +1641,16 @@ module vercelli_sqrd_tb;
     for (int gap = 0; gap < PERF_CUT_GAPS; gap++) begin
       perf_cut_by_sleep(gap);
     end
+
+    // The last sleep timed out, so drained is 0
+    phase("hresetn clears DROP_COUNT and tones lost");
+    wait_clk(20);
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0041, "STATUS with tones lost before hresetn");
+    hreset_pulse();
+    hclk_edge();
+    hresetn = 1'b1;
+    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0001, "STATUS after hresetn");
+    expect_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after hresetn");
   endtask
 
   // RUN: COUNTERS
