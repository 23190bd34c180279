// Stages ds and ac: distribution registers and the 80 context accumulators.
// Every lane's products and per-context match flags are registered at ds,
// and in the next cycle each sum adds the products of the lanes that match
// its context. The accumulate is written as a carry-save compression of the
// masked products and the sum, followed by one carry-propagate adder, so
// that the loop holds a single adder. Each context has its own clock gate.

module npa_accum #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 accum_clear,
  input  logic                 pr_valid,
  input  logic                 pr_first,
  input  logic                 pr_last,
  input  logic [84*LANES-1:0]  pr_product,
  input  logic [35:0]          pr_previous_product,
  input  logic [3*LANES-1:0]   pr_context,
  input  logic [LANES-1:0]     pr_counted,
  output logic [1919:0]        acc_sum,
  output logic [103:0]         acc_count,
  output logic                 acc_first_update,
  output logic                 acc_last_update
);

  localparam int OPERANDS = LANES + 1;
  localparam int ROWS = 3 * OPERANDS - 4;

  // Distribution registers
  logic             distribution_clk;
  logic [11:0]      ds_product [LANES][7];
  logic [11:0]      ds_previous [3];
  logic [7:0]       ds_match [LANES];
  logic             ds_first;
  logic             ds_last;

  npa_clock_gate u_distribution_gate (
    .clk         (clk),
    .enable      (pr_valid),
    .test_enable (scan_en),
    .gated_clk   (distribution_clk)
  );

  always_ff @(posedge distribution_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int p = 0; p < 7; p++) begin
        ds_product[lane][p] <= pr_product[84*lane + 12*p +: 12];
      end
    end
    for (int p = 0; p < 3; p++) begin
      ds_previous[p] <= pr_previous_product[12*p +: 12];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ds_match[lane] <= '0;
      end
      ds_first <= 1'b0;
      ds_last <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < 8; c++) begin
          ds_match[lane][c] <= pr_valid & pr_counted[lane] & (pr_context[3*lane +: 3] == 3'(c));
        end
      end
      ds_first <= pr_valid & pr_first;
      ds_last <= pr_valid & pr_last;
    end
  end

  // Product i of a lane. Products 0 to 2 are products 7 to 9 of the lane
  // before, and lane 0 takes them from the previous token.
  function automatic logic [11:0] product(input int lane, input int i);
    if (i >= 3) begin
      return ds_product[lane][i-3];
    end else if (lane == 0) begin
      return ds_previous[i];
    end else begin
      return ds_product[lane-1][i+4];
    end
  endfunction

  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [22:0] carry;
    sum = a ^ b ^ c;
    carry = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    return {carry, 1'b0, sum};
  endfunction

  // Each masked product enters as twelve bits with its sign bit inverted (a
  // lane that does not match gives 0x800). One constant takes back LANES times
  // 0x800, which keeps the upper twelve bits of the compressor to the sum alone.
  localparam logic [23:0] SIGN_CORRECTION = 24'(-(LANES * 2048));

  // Accumulators
  for (genvar c = 0; c < 8; c++) begin : context_slice
    logic context_enable;
    logic context_clk;

    always_comb begin
      context_enable = accum_clear | !reset_n;
      for (int lane = 0; lane < LANES; lane++) begin
        context_enable = context_enable | ds_match[lane][c];
      end
    end

    npa_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_enable),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    for (genvar i = 0; i < 10; i++) begin : sum_slice
      logic [23:0] ac_sum;
      logic [23:0] row [ROWS];
      logic [23:0] total;

      always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
          row[lane] = {12'd0, ds_match[lane][c] ? product(lane, i) ^ 12'h800 : 12'h800};
        end
        row[0] = row[0] + SIGN_CORRECTION;
        row[LANES] = ac_sum;
        for (int step = 0; step < OPERANDS - 2; step++) begin
          {row[OPERANDS + 2*step + 1], row[OPERANDS + 2*step]} = compress(row[3*step], row[3*step + 1], row[3*step + 2]);
        end
      end

      assign total = row[ROWS-2] + row[ROWS-1];

      always_ff @(posedge context_clk) begin
        if (!reset_n) begin
          ac_sum <= '0;
        end else if (accum_clear) begin
          ac_sum <= '0;
        end else begin
          ac_sum <= total;
        end
      end

      assign acc_sum[(c*10 + i)*24 +: 24] = ac_sum;
    end

    logic [12:0] ac_count;
    logic [12:0] match_count;

    always_comb begin
      match_count = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        match_count = match_count + 13'(ds_match[lane][c]);
      end
    end

    always_ff @(posedge context_clk) begin
      if (!reset_n) begin
        ac_count <= '0;
      end else if (accum_clear) begin
        ac_count <= '0;
      end else begin
        ac_count <= ac_count + match_count;
      end
    end

    assign acc_count[13*c +: 13] = ac_count;
  end

  // Pass markers, high in the cycle whose edge takes the update
  assign acc_first_update = ds_first;
  assign acc_last_update = ds_last;

endmodule
