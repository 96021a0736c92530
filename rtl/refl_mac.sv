// Two-stage signed multiplier of two products with signs and offsets chosen per cycle.
module refl_mac #(
  parameter int A_WIDTH   = 24,
  parameter int B_WIDTH   = 24,
  parameter int A1_WIDTH  = A_WIDTH,   // operands of the second product
  parameter int B1_WIDTH  = B_WIDTH,
  parameter int SUM_WIDTH = 48,
  parameter int OUT_ROWS  = 2      // carry-save rows of a product between the stages
) (
  input  logic                        clk,
  input  logic                        load,      // first stage takes the products
  input  logic signed [A_WIDTH-1:0]   a0,
  input  logic signed [B_WIDTH-1:0]   b0,
  input  logic signed [SUM_WIDTH-1:0] offset0,   // added to the first product, with the operands
  input  logic signed [A1_WIDTH-1:0]  a1,
  input  logic signed [B1_WIDTH-1:0]  b1,
  input  logic                        negate0,   // second stage controls
  input  logic                        negate1,
  input  logic                        join1,     // second product goes into sum
  input  logic signed [SUM_WIDTH-1:0] addend1,
  output logic signed [SUM_WIDTH-1:0] sum,       // +-(p0 + offset0) [+- p1], not registered
  output logic signed [SUM_WIDTH-1:0] sum1       // addend1 +- p1, not registered
);

  // The first stage ends with each product in carry-save rows; the second stage adds the
  // rows of both products in one carry chain.

  // FIRST STAGE
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows0;
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows1;
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows0_q;
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows1_q;

  refl_booth #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .WIDTH   (SUM_WIDTH),
    .OUT_ROWS(OUT_ROWS),
    .OFFSET  (1)
  ) u_product0 (
    .a     (a0),
    .b     (b0),
    .offset(offset0),
    .rows  (rows0)
  );

  refl_booth #(
    .A_WIDTH (A1_WIDTH),
    .B_WIDTH (B1_WIDTH),
    .WIDTH   (SUM_WIDTH),
    .OUT_ROWS(OUT_ROWS)
  ) u_product1 (
    .a     (a1),
    .b     (b1),
    .offset('0),
    .rows  (rows1)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      rows0_q <= rows0;
      rows1_q <= rows1;
    end
  end

  // SECOND STAGE
  // A product is negated in carry-save form as its inverted rows plus one per row, so that
  // each output is one adder tree.
  always_comb begin
    logic [SUM_WIDTH-1:0] flip0;
    logic [SUM_WIDTH-1:0] flip1;
    logic [SUM_WIDTH-1:0] take1;
    flip0 = {SUM_WIDTH{negate0}};
    flip1 = {SUM_WIDTH{negate1}};
    take1 = {SUM_WIDTH{join1}};
    sum   = (negate0 ? SUM_WIDTH'(OUT_ROWS) : '0) + (negate1 && join1 ? SUM_WIDTH'(OUT_ROWS) : '0);
    sum1  = addend1 + (negate1 ? SUM_WIDTH'(OUT_ROWS) : '0);
    for (int row = 0; row < OUT_ROWS; row++) begin
      sum  = sum + (rows0_q[row] ^ flip0) + ((rows1_q[row] ^ flip1) & take1);
      sum1 = sum1 + (rows1_q[row] ^ flip1);
    end
  end

endmodule
