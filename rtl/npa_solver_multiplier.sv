// Pipelined signed multiplier with addend for the solver
//
// The product is addend + a * b, or addend - a * b with negate set, modulo
// 2^PRODUCT_WIDTH. The operands are registered here with b already in radix-4
// Booth digits, and the Booth rows, the sign constant and the addend are
// compressed to a sum and a carry row, which are registered. The last stage
// adds them together with a second pair of rows, so that two multipliers can
// deliver one sum of two products, and the tree is built for ten Booth digits
// (B_WIDTH of 20).

module npa_solver_multiplier #(
  parameter int A_WIDTH       = 34,
  parameter int B_WIDTH       = 20,
  parameter int PRODUCT_WIDTH = 52
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       operand_enable,
  input  logic                       partial_enable,
  input  logic                       product_enable,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  input  logic                       negate,
  input  logic [PRODUCT_WIDTH-1:0]   addend,
  input  logic [PRODUCT_WIDTH-1:0]   merge_sum,
  input  logic [PRODUCT_WIDTH-1:0]   merge_carry,
  output logic [PRODUCT_WIDTH-1:0]   partial_sum,
  output logic [PRODUCT_WIDTH-1:0]   partial_carry,
  output logic [PRODUCT_WIDTH-1:0]   product
);

  localparam int DIGITS    = B_WIDTH / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int ROWS      = DIGITS + 2;
  localparam int W         = PRODUCT_WIDTH;

  // Constant that undoes the inverted sign bit of every Booth row
  function automatic logic [W-1:0] sign_constant();
    logic [W-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (ROW_WIDTH - 1 + 2 * i < W)
        total = total - (W'(1) << (ROW_WIDTH - 1 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [W-1:0] SIGN_CONSTANT = sign_constant();

  // Stage clocks
  logic operand_clk;
  logic partial_clk;
  logic product_clk;

  npa_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  npa_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  npa_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Booth digits are encoded ahead of the operand registers
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] row_negative;

  always_comb begin
    logic low;
    for (int i = 0; i < DIGITS; i++) begin
      low = (i == 0) ? 1'b0 : b[2 * i - 1];
      one[i] = b[2 * i] ^ low;
      two[i] = (b[2 * i + 1] & ~b[2 * i] & ~low) | (~b[2 * i + 1] & b[2 * i] & low);
      row_negative[i] = b[2 * i + 1] ^ negate;
    end
  end

  logic [A_WIDTH-1:0] a_q;
  logic [DIGITS-1:0]  one_q;
  logic [DIGITS-1:0]  two_q;
  logic [DIGITS-1:0]  negative_q;

  always_ff @(posedge operand_clk) begin
    a_q        <= a;
    one_q      <= one;
    two_q      <= two;
    negative_q <= row_negative;
  end

  // Booth rows
  logic [ROW_WIDTH-1:0] a_single;
  logic [ROW_WIDTH-1:0] a_double;
  logic [W-1:0]         rows [ROWS];

  assign a_single = {a_q[A_WIDTH-1], a_q};
  assign a_double = {a_q, 1'b0};

  always_comb begin
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] partial;
    logic [W-1:0]         row;
    for (int i = 0; i < DIGITS; i++) begin
      magnitude = one_q[i] ? a_single : (two_q[i] ? a_double : '0);
      partial = magnitude ^ {ROW_WIDTH{negative_q[i]}};
      row = W'({~partial[ROW_WIDTH-1], partial[ROW_WIDTH-2:0]}) << (2 * i);
      if (i > 0)
        row[2 * i - 2] = negative_q[i - 1];
      rows[i] = row;
    end
    rows[DIGITS] = SIGN_CONSTANT;
    rows[DIGITS][2 * DIGITS - 2] = negative_q[DIGITS - 1];
    rows[DIGITS + 1] = addend;
  end

  // Carry-save levels down to two rows
  function automatic logic [2*W-1:0] compress(logic [W-1:0] x, logic [W-1:0] y, logic [W-1:0] z);
    logic [W-1:0] sum;
    logic [W-1:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [W-1:0] level1 [8];
  logic [W-1:0] level2 [6];
  logic [W-1:0] level3 [4];
  logic [W-1:0] level4 [3];
  logic [W-1:0] level5 [2];

  always_comb begin
    for (int g = 0; g < 4; g++)
      {level1[2 * g + 1], level1[2 * g]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    for (int g = 0; g < 2; g++)
      {level2[2 * g + 1], level2[2 * g]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int g = 0; g < 2; g++)
      {level3[2 * g + 1], level3[2 * g]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge partial_clk) begin
    partial_sum   <= level5[0];
    partial_carry <= level5[1];
  end

  // Merge and final add
  logic [W-1:0] merge1 [3];
  logic [W-1:0] merge2 [2];

  always_comb begin
    {merge1[1], merge1[0]} = compress(partial_sum, partial_carry, merge_sum);
    merge1[2] = merge_carry;
    {merge2[1], merge2[0]} = compress(merge1[0], merge1[1], merge1[2]);
  end

  always_ff @(posedge product_clk) begin
    product <= merge2[0] + merge2[1];
  end

endmodule
