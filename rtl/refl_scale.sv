// Two-stage complex multiplier of three real products, also used for real products alone.
module refl_scale #(
  parameter int A_WIDTH   = 29,   // real operands of the first two products
  parameter int B_WIDTH   = 29,
  parameter int B2_WIDTH  = 24,   // second product
  parameter int A3_WIDTH  = 25,   // sums of the third product
  parameter int B3_WIDTH  = 25,
  parameter int SUM_WIDTH = 52,
  parameter int OUT_ROWS  = 2
) (
  input  logic                        clk,
  input  logic                        load,      // first stage takes the products
  input  logic signed [A_WIDTH-1:0]   a1,
  input  logic signed [B_WIDTH-1:0]   b1,
  input  logic signed [A_WIDTH-1:0]   a2,
  input  logic signed [B2_WIDTH-1:0]  b2,
  input  logic signed [A3_WIDTH-1:0]  a3,
  input  logic signed [B3_WIDTH-1:0]  b3,
  input  logic                        complex,   // second stage control
  input  logic signed [SUM_WIDTH-1:0] offset,    // minus the addend, with the operands
  output logic signed [SUM_WIDTH-1:0] sum_re,    // not registered
  output logic signed [SUM_WIDTH-1:0] sum_im
);

  // The outputs are addend + p1 - p2 and addend + p3 - p2, less p1 with complex set. For
  // a1 + j a2 times b1 + j b2 with a3 = a1 + a2 and b3 = b1 + b2 that is the complex product;
  // a real product pair is taken as p1 and p3 with p2 zero. The addend enters the first
  // stage as p2 + offset, so that the second stage adds rows alone.

  // FIRST STAGE
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows1;
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows2;
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows3;
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows1_q;
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows2_q;
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows3_q;

  refl_booth #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .WIDTH   (SUM_WIDTH),
    .OUT_ROWS(OUT_ROWS)
  ) u_product1 (
    .a     (a1),
    .b     (b1),
    .offset('0),
    .rows  (rows1)
  );

  refl_booth #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B2_WIDTH),
    .WIDTH   (SUM_WIDTH),
    .OUT_ROWS(OUT_ROWS),
    .OFFSET  (1)
  ) u_product2 (
    .a     (a2),
    .b     (b2),
    .offset(offset),
    .rows  (rows2)
  );

  refl_booth #(
    .A_WIDTH (A3_WIDTH),
    .B_WIDTH (B3_WIDTH),
    .WIDTH   (SUM_WIDTH),
    .OUT_ROWS(OUT_ROWS)
  ) u_product3 (
    .a     (a3),
    .b     (b3),
    .offset('0),
    .rows  (rows3)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      rows1_q <= rows1;
      rows2_q <= rows2;
      rows3_q <= rows3;
    end
  end

  // SECOND STAGE
  // A product is negated in carry-save form as its inverted rows plus one per row, so that
  // each output is one adder tree.
  always_comb begin
    logic [SUM_WIDTH-1:0] take;
    take   = {SUM_WIDTH{complex}};
    sum_re = SUM_WIDTH'(OUT_ROWS);
    sum_im = SUM_WIDTH'(OUT_ROWS) + (complex ? SUM_WIDTH'(OUT_ROWS) : '0);
    for (int row = 0; row < OUT_ROWS; row++) begin
      sum_re = sum_re + rows1_q[row] + ~rows2_q[row];
      sum_im = sum_im + rows3_q[row] + ~rows2_q[row] + ((~rows1_q[row]) & take);
    end
  end

endmodule
