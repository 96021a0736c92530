// Isolation clamp that drives one while iso is high.
module iso_clamp_hi (
  input  logic d,
  input  logic iso,
  output logic q
);

  OR2x2_ASAP7_75t_R u_gate (
    .A (d),
    .B (iso),
    .Y (q)
  );

endmodule
