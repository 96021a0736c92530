// Reset synchronizer with asynchronous assertion and synchronous release.
module rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
);

  logic stage;
  logic release_q;

  assign rst_n_out = release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage     <= 1'b0;
      release_q <= 1'b0;
    end else begin
      stage     <= 1'b1;
      release_q <= stage;
    end
  end

endmodule
