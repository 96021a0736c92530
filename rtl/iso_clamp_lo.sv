// Isolation clamp that drives zero while iso_n is low.
module iso_clamp_lo (
  input  logic d,
  input  logic iso_n,
  output logic q
);

  AND2x2_ASAP7_75t_R u_gate (
    .A (d),
    .B (iso_n),
    .Y (q)
  );

endmodule
