// Two-stage signed multiplier of one or two products with signs and addend chosen per cycle.
module refl_mac #(
  parameter int A_WIDTH   = 24,
  parameter int B_WIDTH   = 24,
  parameter int SUM_WIDTH = 48,
  parameter int TERMS     = 1,     // products, 1 or 2
  parameter int A1_WIDTH  = A_WIDTH,   // operands of the second product
  parameter int B1_WIDTH  = B_WIDTH,
  parameter int OUT_ROWS  = 2      // carry-save rows of a product between the stages
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a0,
  input  logic signed [B_WIDTH-1:0]   b0,
  input  logic signed [A1_WIDTH-1:0]  a1,
  input  logic signed [B1_WIDTH-1:0]  b1,
  input  logic                        negate0,   // second stage controls
  input  logic                        negate1,
  input  logic                        join1,     // second product goes into sum
  input  logic signed [SUM_WIDTH-1:0] addend,
  output logic signed [SUM_WIDTH-1:0] sum,       // addend +- p0 [+- p1], not registered
  output logic signed [SUM_WIDTH-1:0] sum1       // addend +- p1, not registered
);

  // The first stage ends with each product in carry-save rows; the second stage adds the
  // rows, the other product and the addend in one carry chain.

  // FIRST STAGE
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows0;
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows0_q;
  logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows1_q;
  logic signed [SUM_WIDTH-1:0]        term0;
  logic signed [SUM_WIDTH-1:0]        term1;

  refl_booth #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .WIDTH   (SUM_WIDTH),
    .OUT_ROWS(OUT_ROWS)
  ) u_product0 (
    .a   (a0),
    .b   (b0),
    .rows(rows0)
  );

  always_ff @(posedge clk) begin
    rows0_q <= rows0;
  end

  if (TERMS == 2) begin : second_product
    logic [OUT_ROWS-1:0][SUM_WIDTH-1:0] rows1;

    refl_booth #(
      .A_WIDTH (A1_WIDTH),
      .B_WIDTH (B1_WIDTH),
      .WIDTH   (SUM_WIDTH),
      .OUT_ROWS(OUT_ROWS)
    ) u_product1 (
      .a   (a1),
      .b   (b1),
      .rows(rows1)
    );

    always_ff @(posedge clk) begin
      rows1_q <= rows1;
    end
  end else begin : single_product
    assign rows1_q = '0;
  end

  // SECOND STAGE
  always_comb begin
    term0 = '0;
    term1 = '0;
    for (int row = 0; row < OUT_ROWS; row++) begin
      term0 = term0 + rows0_q[row];
      term1 = term1 + rows1_q[row];
    end
    sum = negate0 ? addend - term0 : addend + term0;
    if (join1) begin
      sum = negate1 ? sum - term1 : sum + term1;
    end
    sum1 = negate1 ? addend - term1 : addend + term1;
  end

endmodule
