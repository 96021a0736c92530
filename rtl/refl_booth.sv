// Signed product in carry-save form: radix-4 Booth rows reduced by full adders.
module refl_booth #(
  parameter int A_WIDTH   = 25,
  parameter int B_WIDTH   = 25,
  parameter int WIDTH     = 50,   // rows are exact modulo 2^WIDTH
  parameter int OUT_ROWS  = 2,    // reduction stops at this many rows
  parameter int OFFSET    = 0     // 1: the offset input is added to the product
) (
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic signed [B_WIDTH-1:0]           b,
  input  logic        [WIDTH-1:0]             offset,
  output logic        [OUT_ROWS-1:0][WIDTH-1:0] rows   // sum of rows = a * b [+ offset]
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS   = DIGITS + 2 + OFFSET;   // Booth rows, negation bits, constant, offset

  // Rows left after each level of 3:2 reduction.
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      if (count > OUT_ROWS) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  // Each Booth row is stored with its sign bit inverted, which adds 2^(A_WIDTH+2i); the
  // constant row takes all these back.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * i));
    end
    return total;
  endfunction

  localparam int               LEVELS   = level_count();
  localparam logic [WIDTH-1:0] CONSTANT = sign_constant();

  logic signed [2*DIGITS:0] b_bits;   // b sign-extended, with a zero below bit 0

  assign b_bits = (2 * DIGITS + 1)'($signed({b, 1'b0}));

  always_comb begin
    logic [WIDTH-1:0]   partial [ROWS];
    logic [WIDTH-1:0]   negations;
    logic [A_WIDTH:0]   selected;
    logic               negative;
    logic               single;
    logic               double;
    logic [WIDTH-1:0]   x;
    logic [WIDTH-1:0]   y;
    logic [WIDTH-1:0]   z;
    int                 count;
    int                 next;

    // BOOTH ROWS
    negations = '0;
    for (int i = 0; i < DIGITS; i++) begin
      negative = b_bits[2*i+2] && !(b_bits[2*i+1] && b_bits[2*i]);
      single   = b_bits[2*i+1] ^ b_bits[2*i];
      double   = b_bits[2*i+2] ? !b_bits[2*i+1] && !b_bits[2*i] : b_bits[2*i+1] && b_bits[2*i];
      selected = '0;
      if (single) begin
        selected = {a[A_WIDTH-1], a};
      end else if (double) begin
        selected = {a, 1'b0};
      end
      selected = selected ^ {(A_WIDTH + 1){negative}};
      partial[i] = WIDTH'({!selected[A_WIDTH], selected[A_WIDTH-1:0]}) << (2 * i);
      negations[2*i] = negative;
    end
    partial[DIGITS]     = negations;
    partial[DIGITS + 1] = CONSTANT;
    if (OFFSET != 0) begin
      partial[ROWS - 1] = offset;
    end

    // CARRY-SAVE REDUCTION
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      next = 0;
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        x = partial[3*group];
        y = partial[3*group+1];
        z = partial[3*group+2];
        partial[next]   = x ^ y ^ z;
        partial[next+1] = ((x & y) | (x & z) | (y & z)) << 1;
        next = next + 2;
      end
      for (int rest = 3 * (rows_after(level) / 3); rest < rows_after(level); rest++) begin
        partial[next] = partial[rest];
        next = next + 1;
      end
      count = next;
    end

    for (int row = 0; row < OUT_ROWS; row++) begin
      rows[row] = row < count ? partial[row] : '0;
    end
  end

endmodule
