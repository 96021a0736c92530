// Isolation clamps on every net that leaves the switched datapath.
module iso_clamps #(
  parameter int CTRL_WIDTH = 1,
  parameter int DET_WIDTH  = 1
) (
  input  logic                  iso_q,
  input  logic                  iso_q_det,
  input  logic                  rst_n,
  input  logic                  rst_det_n,
  input  logic                  test_mode,
  input  logic [CTRL_WIDTH-1:0] ctrl_in,
  output logic [CTRL_WIDTH-1:0] ctrl_out,
  input  logic [DET_WIDTH-1:0]  det_in,
  output logic [DET_WIDTH-1:0]  det_out
);

  // The clamps close as soon as the reset asserts, before the isolation registers see a
  // clock edge. Scan shift runs with the clamps open, whatever the isolation registers hold.
  logic ctrl_iso_n;
  logic det_iso_n;

  assign ctrl_iso_n = !((iso_q || !rst_n) && !test_mode);
  assign det_iso_n  = !((iso_q_det || !rst_det_n) && !test_mode);

  // CONTROL AND STATUS GROUP
  for (genvar i = 0; i < CTRL_WIDTH; i++) begin : g_ctrl
    iso_clamp_lo u_clamp (
      .d     (ctrl_in[i]),
      .iso_n (ctrl_iso_n),
      .q     (ctrl_out[i])
    );
  end

  // DETECTOR GROUP
  for (genvar i = 0; i < DET_WIDTH; i++) begin : g_det
    iso_clamp_lo u_clamp (
      .d     (det_in[i]),
      .iso_n (det_iso_n),
      .q     (det_out[i])
    );
  end

endmodule
