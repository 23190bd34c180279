// Datapath from the aligned token (stage al) to the context accumulators.
// A token carries LANES consecutive bit positions through the soft symbols,
// LANES lanes and the accumulators, with valid, first and last travelling
// alongside. Two seam registers hand the last lane's noise and products 7 to
// 9 to lane 0 of the next token, which needs them as position k-1.

module npa_datapath #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_in_n,
  input  logic                   scan_en,
  input  logic                   accum_clear,
  input  logic                   al_valid,
  input  logic                   al_first,
  input  logic                   al_last,
  input  logic [8*LANES-1:0]     al_sample_a,
  input  logic [8*LANES-1:0]     al_sample_b,
  input  logic [8*(LANES+3)-1:0] al_llr,
  input  logic [LANES-1:0]       al_counted,
  input  logic [23:0]            shadow_tap_a,
  input  logic [23:0]            shadow_tap_b,
  output logic [1919:0]          acc_sum,
  output logic [103:0]           acc_count,
  output logic                   acc_first_update,
  output logic                   acc_last_update
);

  logic reset_n;

  npa_reset_reg u_reset_reg (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .reset_n    (reset_n)
  );

  // Stage ss
  logic                   ss_valid;
  logic                   ss_first;
  logic                   ss_last;
  logic [7*(LANES+2)-1:0] ss_soft;
  logic [3*LANES-1:0]     ss_context;
  logic [LANES-1:0]       ss_counted;
  logic [8*LANES-1:0]     ss_sample_a;
  logic [8*LANES-1:0]     ss_sample_b;

  npa_softsym #(
    .LANES (LANES)
  ) u_softsym (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .al_valid    (al_valid),
    .al_first    (al_first),
    .al_last     (al_last),
    .al_sample_a (al_sample_a),
    .al_sample_b (al_sample_b),
    .al_llr      (al_llr),
    .al_counted  (al_counted),
    .ss_valid    (ss_valid),
    .ss_first    (ss_first),
    .ss_last     (ss_last),
    .ss_soft     (ss_soft),
    .ss_context  (ss_context),
    .ss_counted  (ss_counted),
    .ss_sample_a (ss_sample_a),
    .ss_sample_b (ss_sample_b)
  );

  // Token control, stages id to pr
  logic id_partial_valid;
  logic id_ideal_valid;
  logic nz_valid;
  logic pr_raw_valid;
  logic pr_valid;
  logic id_partial_first;
  logic id_ideal_first;
  logic nz_first;
  logic pr_raw_first;
  logic pr_first;
  logic id_partial_last;
  logic id_ideal_last;
  logic nz_last;
  logic pr_raw_last;
  logic pr_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      id_partial_valid <= 1'b0;
      id_ideal_valid <= 1'b0;
      nz_valid <= 1'b0;
      pr_raw_valid <= 1'b0;
      pr_valid <= 1'b0;
    end else begin
      id_partial_valid <= ss_valid;
      id_ideal_valid <= id_partial_valid;
      nz_valid <= id_ideal_valid;
      pr_raw_valid <= nz_valid;
      pr_valid <= pr_raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    id_partial_first <= ss_first;
    id_ideal_first <= id_partial_first;
    nz_first <= id_ideal_first;
    pr_raw_first <= nz_first;
    pr_first <= pr_raw_first;
    id_partial_last <= ss_last;
    id_ideal_last <= id_partial_last;
    nz_last <= id_ideal_last;
    pr_raw_last <= nz_last;
    pr_last <= pr_raw_last;
  end

  // Lanes
  logic [8*LANES-1:0]  nz_noise_a;
  logic [8*LANES-1:0]  nz_noise_b;
  logic [8*LANES-1:0]  previous_noise_a;
  logic [8*LANES-1:0]  previous_noise_b;
  logic [3*LANES-1:0]  pr_context;
  logic [LANES-1:0]    pr_counted;
  logic [84*LANES-1:0] pr_product;
  logic [7:0]          pr_previous_noise_a;
  logic [7:0]          pr_previous_noise_b;

  assign previous_noise_a = {nz_noise_a[8*LANES-9:0], pr_previous_noise_a};
  assign previous_noise_b = {nz_noise_b[8*LANES-9:0], pr_previous_noise_b};

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    npa_lane u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .ss_valid         (ss_valid),
      .id_partial_valid (id_partial_valid),
      .id_ideal_valid   (id_ideal_valid),
      .nz_valid         (nz_valid),
      .pr_raw_valid     (pr_raw_valid),
      .tap_a            (shadow_tap_a),
      .tap_b            (shadow_tap_b),
      .ss_soft          (ss_soft[7*lane +: 21]),
      .ss_sample_a      (ss_sample_a[8*lane +: 8]),
      .ss_sample_b      (ss_sample_b[8*lane +: 8]),
      .ss_context       (ss_context[3*lane +: 3]),
      .ss_counted       (ss_counted[lane]),
      .previous_noise_a (previous_noise_a[8*lane +: 8]),
      .previous_noise_b (previous_noise_b[8*lane +: 8]),
      .nz_noise_a       (nz_noise_a[8*lane +: 8]),
      .nz_noise_b       (nz_noise_b[8*lane +: 8]),
      .pr_context       (pr_context[3*lane +: 3]),
      .pr_counted       (pr_counted[lane]),
      .pr_product       (pr_product[84*lane +: 84])
    );
  end

  // Seam to the next token. The noise is taken as the last lane's token
  // leaves nz and the products as it leaves the raw product stage, so lane 0
  // of the next valid token finds them in place, whatever gap lies between.
  logic       seam_noise_clk;
  logic       seam_product_clk;
  logic [35:0] pr_previous_product;

  npa_clock_gate u_seam_noise_gate (
    .clk         (clk),
    .enable      (nz_valid),
    .test_enable (scan_en),
    .gated_clk   (seam_noise_clk)
  );

  npa_clock_gate u_seam_product_gate (
    .clk         (clk),
    .enable      (pr_raw_valid),
    .test_enable (scan_en),
    .gated_clk   (seam_product_clk)
  );

  always_ff @(posedge seam_noise_clk) begin
    pr_previous_noise_a <= nz_noise_a[8*LANES-8 +: 8];
    pr_previous_noise_b <= nz_noise_b[8*LANES-8 +: 8];
  end

  always_ff @(posedge seam_product_clk) begin
    pr_previous_product <= pr_product[84*LANES-36 +: 36];
  end

  // Stages ds and ac
  npa_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .accum_clear         (accum_clear),
    .pr_valid            (pr_valid),
    .pr_first            (pr_first),
    .pr_last             (pr_last),
    .pr_product          (pr_product),
    .pr_previous_product (pr_previous_product),
    .pr_context          (pr_context),
    .pr_counted          (pr_counted),
    .acc_sum             (acc_sum),
    .acc_count           (acc_count),
    .acc_first_update    (acc_first_update),
    .acc_last_update     (acc_last_update)
  );

endmodule
