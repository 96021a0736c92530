`timescale 1ns/1ps

module iso_crossing_check (
  input logic clk,
  input logic rst_n,
  input logic iso_q,
  input logic iso_release,
  input logic clamps_open,
  input logic release_q,
  input logic drain_ack,
  input logic busy,
  input logic perf_ack,
  input logic bist_ack,
  input logic perf_req,
  input logic perf_req_hclk,
  input logic drained
);

  // SAMPLES
  // Taken at the falling edge of clk, half a cycle clear of every register update, so a
  // change between two samples happened at the rising edge between them.
  logic iso_last      = 1'bx;
  logic release_last  = 1'bx;
  logic clamps_last   = 1'bx;
  logic perf_req_last = 1'bx;

  function automatic string levels();
    return $sformatf("drain ack %b, busy %b, PERF ack %b, switched BIST ack %b, PERF request %b, hclk release %b",
                     drain_ack, busy, perf_ack, bist_ack, perf_req, clamps_open);
  endfunction

  // ISO_RESET_CHANGE_IDLE
  // A reset assertion is left out: it resets both ends of every handshake at once. Three
  // changes with a level high are allowed, all steps of the sequencer: busy when isolation
  // closes after a drain that timed out, the PERF acknowledge when isolation closes after the
  // sequencer's hclk isolation release fell, and the PERF acknowledge when isolation opens on
  // a snapshot requested while isolated, whose data open with it. The register slave takes no
  // snapshot while that hclk release is low, which the second exception relies on, so a PERF
  // request that ends then is a fault too. clk is faster than hclk, so the release sampled at
  // the last falling clk edge is its level before any hclk edge since.
  always @(negedge clk) begin
    bit    iso_changed;
    bit    release_changed;
    bit    snapshot_taken;
    string fault;

    iso_changed     = !$isunknown({iso_last, iso_q}) && (iso_q != iso_last);
    snapshot_taken  = perf_req_last === 1'b1 && perf_req_hclk === 1'b0;
    release_changed = !$isunknown({release_last, release_q}) && (release_q != release_last);
    fault = "";
    if (rst_n === 1'b1 && snapshot_taken && clamps_last !== 1'b1) begin
      fault = "PERF snapshot taken with the sequencer's isolation release low";
    end else if (rst_n === 1'b1 && (iso_changed || release_changed)) begin
      if (release_changed && !release_q) begin
        fault = "clk reset release fell without rst_n";
      end else if (release_changed && !iso_q) begin
        fault = "clk reset release rose with isolation open";
      end else if (iso_changed) begin
        if (drain_ack !== 1'b0 || bist_ack !== 1'b0) begin
          fault = "isolation changed with a drain or switched BIST acknowledge high";
        end else if (busy !== 1'b0 && !(iso_q && iso_release === 1'b0 && drained === 1'b0)) begin
          fault = "isolation changed with busy high, not after a drain timeout";
        end else if (perf_ack !== 1'b0 && !(iso_q && clamps_open === 1'b0) &&
                     !(!iso_q && iso_release === 1'b1 && perf_req === 1'b1)) begin
          fault = "isolation changed with the PERF acknowledge high, neither closing after the release fell nor opening on a pending snapshot";
        end
      end
    end
    iso_reset_change_idle: assert (fault == "")
      else $error("iso_reset_change_idle: %s (isolation %b to %b, release %b to %b; %s)",
                  fault, iso_last, iso_q, release_last, release_q, levels());
    iso_last      = iso_q;
    release_last  = release_q;
    clamps_last   = clamps_open;
    perf_req_last = perf_req_hclk;
  end

  // WRONG SEQUENCE ON REQUEST
  // +crossing_fault closes the clamps for eight clk cycles while a tone is in flight, as a
  // sequencer would that isolates before the drain acknowledge.
  initial begin
    if ($test$plusargs("crossing_fault")) begin
      @(negedge clk);
      while (!(rst_n === 1'b1 && iso_q === 1'b0 && busy === 1'b1)) begin
        @(negedge clk);
      end
      $display("crossing_fault: isolation forced at %0t ps", $realtime);
      force sqrd_aon.iso_q = 1'b1;
      repeat (8) @(negedge clk);
      release sqrd_aon.iso_q;
    end
  end

endmodule

bind sqrd_aon iso_crossing_check u_iso_crossing_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .iso_q         (iso_q),
  .iso_release   (iso_release_clk),
  .clamps_open   (iso_release),
  .release_q     (rst_clk_n),
  .drain_ack     (core_drain_ack),
  .busy          (core_busy),
  .perf_ack      (core_perf_ack),
  .bist_ack      (core_bist_ack),
  .perf_req      (perf_req),
  .perf_req_hclk (perf_req_hclk),
  .drained       (drained)
);
