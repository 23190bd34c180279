// One lane of the datapath, stages id to pr, for bit position k of a token.
// The lane filters the soft symbols with both readers' taps, subtracts the
// ideal signal from the samples and forms products 3 to 9 from its own noise
// and the noise of position k-1, which the lane before it (or, for lane 0,
// the last lane of the previous token) supplies during the raw product
// cycle. Products 0 to 2 are not formed here because they equal products 7
// to 9 of position k-1.

module npa_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ss_valid,
  input  logic        id_partial_valid,
  input  logic        id_ideal_valid,
  input  logic        nz_valid,
  input  logic        pr_raw_valid,
  input  logic [23:0] tap_a,
  input  logic [23:0] tap_b,
  input  logic [20:0] ss_soft,
  input  logic [7:0]  ss_sample_a,
  input  logic [7:0]  ss_sample_b,
  input  logic [2:0]  ss_context,
  input  logic        ss_counted,
  input  logic [7:0]  previous_noise_a,
  input  logic [7:0]  previous_noise_b,
  output logic [7:0]  nz_noise_a,
  output logic [7:0]  nz_noise_b,
  output logic [2:0]  pr_context,
  output logic        pr_counted,
  output logic [83:0] pr_product
);

  logic partial_clk;
  logic ideal_clk;
  logic noise_clk;
  logic raw_clk;
  logic product_clk;

  // Stage clock gates
  npa_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (ss_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  npa_clock_gate u_ideal_gate (
    .clk         (clk),
    .enable      (id_partial_valid),
    .test_enable (scan_en),
    .gated_clk   (ideal_clk)
  );

  npa_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (id_ideal_valid),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  npa_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (nz_valid),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  npa_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (pr_raw_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Target partial products, tap j times s[k-j]
  logic signed [13:0] id_partial_a [3];
  logic signed [13:0] id_partial_b [3];
  logic        [7:0]  id_partial_sample_a;
  logic        [7:0]  id_partial_sample_b;
  logic        [2:0]  id_partial_context;
  logic               id_partial_counted;

  always_ff @(posedge partial_clk) begin
    for (int j = 0; j < 3; j++) begin
      id_partial_a[j] <= signed'(tap_a[8*j +: 8]) * signed'(ss_soft[7*(2-j) +: 7]);
      id_partial_b[j] <= signed'(tap_b[8*j +: 8]) * signed'(ss_soft[7*(2-j) +: 7]);
    end
    id_partial_sample_a <= ss_sample_a;
    id_partial_sample_b <= ss_sample_b;
    id_partial_context <= ss_context;
    id_partial_counted <= ss_counted;
  end

  // Ideal signal, rounded
  logic signed [15:0] target_a;
  logic signed [15:0] target_b;
  logic signed [9:0]  ideal_a;
  logic signed [9:0]  ideal_b;

  assign target_a = 16'(id_partial_a[0]) + 16'(id_partial_a[1]) + 16'(id_partial_a[2]) + 16'sd32;
  assign target_b = 16'(id_partial_b[0]) + 16'(id_partial_b[1]) + 16'(id_partial_b[2]) + 16'sd32;
  assign ideal_a = 10'(target_a >>> 6);
  assign ideal_b = 10'(target_b >>> 6);

  logic signed [9:0] id_ideal_a;
  logic signed [9:0] id_ideal_b;
  logic        [7:0] id_ideal_sample_a;
  logic        [7:0] id_ideal_sample_b;
  logic        [2:0] id_ideal_context;
  logic              id_ideal_counted;

  always_ff @(posedge ideal_clk) begin
    id_ideal_a <= ideal_a;
    id_ideal_b <= ideal_b;
    id_ideal_sample_a <= id_partial_sample_a;
    id_ideal_sample_b <= id_partial_sample_b;
    id_ideal_context <= id_partial_context;
    id_ideal_counted <= id_partial_counted;
  end

  // Noise, saturated to 8 bits
  logic signed [10:0] error_a;
  logic signed [10:0] error_b;

  assign error_a = 11'(signed'(id_ideal_sample_a)) - 11'(id_ideal_a);
  assign error_b = 11'(signed'(id_ideal_sample_b)) - 11'(id_ideal_b);

  function automatic logic [7:0] saturate(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'h7f;
    end else if (value < -11'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

  logic [2:0] nz_context;
  logic       nz_counted;

  always_ff @(posedge noise_clk) begin
    nz_noise_a <= saturate(error_a);
    nz_noise_b <= saturate(error_b);
    nz_context <= id_ideal_context;
    nz_counted <= id_ideal_counted;
  end

  // Raw products 3 to 9
  logic signed [7:0] noise_a;
  logic signed [7:0] noise_b;
  logic signed [7:0] before_a;
  logic signed [7:0] before_b;
  logic signed [15:0] raw [7];

  assign noise_a = nz_noise_a;
  assign noise_b = nz_noise_b;
  assign before_a = previous_noise_a;
  assign before_b = previous_noise_b;

  assign raw[0] = noise_a * before_a;
  assign raw[1] = noise_a * before_b;
  assign raw[2] = noise_b * before_a;
  assign raw[3] = noise_b * before_b;
  assign raw[4] = noise_a * noise_a;
  assign raw[5] = noise_a * noise_b;
  assign raw[6] = noise_b * noise_b;

  // Keep bits 15:3 only. The rounding adds 8 and drops four bits, so the
  // three low bits can never carry into the result.
  logic signed [12:0] pr_raw_product [7];
  logic        [2:0]  pr_raw_context;
  logic               pr_raw_counted;

  always_ff @(posedge raw_clk) begin
    for (int p = 0; p < 7; p++) begin
      pr_raw_product[p] <= raw[p][15:3];
    end
    pr_raw_context <= nz_context;
    pr_raw_counted <= nz_counted;
  end

  // Rounded products, (u*v + 8) >>> 4
  logic signed [12:0] rounded [7];

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      rounded[p] = pr_raw_product[p] + 13'sd1;
    end
  end

  always_ff @(posedge product_clk) begin
    for (int p = 0; p < 7; p++) begin
      pr_product[12*p +: 12] <= rounded[p][12:1];
    end
    pr_context <= pr_raw_context;
    pr_counted <= pr_raw_counted;
  end

endmodule
