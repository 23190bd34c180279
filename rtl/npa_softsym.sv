// Stage ss: soft symbols and contexts of one token.
// The first LANES+2 LLRs of the window become soft symbols sign(l) * T[|l|],
// so that lane i finds s[k+i-2] to s[k+i] at window entries i to i+2. T[m]
// is above 0 for every m above 0, so the sign bit of a soft symbol is also
// its hard decision, and only the hard decision of the last LLR needs a
// register of its own. The samples and the counted flags pass unchanged.

module npa_softsym #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   al_valid,
  input  logic                   al_first,
  input  logic                   al_last,
  input  logic [8*LANES-1:0]     al_sample_a,
  input  logic [8*LANES-1:0]     al_sample_b,
  input  logic [8*(LANES+3)-1:0] al_llr,
  input  logic [LANES-1:0]       al_counted,
  output logic                   ss_valid,
  output logic                   ss_first,
  output logic                   ss_last,
  output logic [7*(LANES+2)-1:0] ss_soft,
  output logic [3*LANES-1:0]     ss_context,
  output logic [LANES-1:0]       ss_counted,
  output logic [8*LANES-1:0]     ss_sample_a,
  output logic [8*LANES-1:0]     ss_sample_b
);

  // tanh table, as printed by model/tanh_table.py
  localparam logic [5:0] TANH [129] = '{
     0,  2,  4,  6,  8, 10, 12, 14, 15, 17, 19, 21, 23, 24, 26, 28,
    29, 31, 32, 34, 35, 36, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47,
    48, 49, 50, 50, 51, 52, 52, 53, 53, 54, 54, 55, 55, 56, 56, 57,
    57, 57, 58, 58, 58, 59, 59, 59, 59, 60, 60, 60, 60, 60, 60, 61,
    61, 61, 61, 61, 61, 61, 61, 62, 62, 62, 62, 62, 62, 62, 62, 62,
    62, 62, 62, 62, 62, 62, 62, 62, 62, 63, 63, 63, 63, 63, 63, 63,
    63, 63, 63, 63, 63, 63, 63, 63, 63, 63, 63, 63, 63, 63, 63, 63,
    63, 63, 63, 63, 63, 63, 63, 63, 63, 63, 63, 63, 63, 63, 63, 63,
    63
  };

  logic                   gated_clk;
  logic [7*(LANES+2)-1:0] symbol;
  logic                   ss_hard_last;
  logic [LANES+2:1]       hard;

  // Soft symbols
  always_comb begin
    for (int j = 0; j < LANES + 2; j++) begin
      logic [7:0] llr;
      logic [7:0] magnitude;
      logic [6:0] level;
      llr = al_llr[8*j +: 8];
      magnitude = llr[7] ? 8'(-llr) : llr;
      level = {1'b0, magnitude[7] ? TANH[128] : TANH[{1'b0, magnitude[6:0]}]};
      symbol[7*j +: 7] = llr[7] ? 7'(-level) : level;
    end
  end

  // Token control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ss_valid <= 1'b0;
    end else begin
      ss_valid <= al_valid;
    end
  end

  always_ff @(posedge clk) begin
    ss_first <= al_first;
    ss_last <= al_last;
  end

  // Token data
  npa_clock_gate u_gate (
    .clk         (clk),
    .enable      (al_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    ss_soft <= symbol;
    ss_hard_last <= al_llr[8*LANES + 23];
    ss_counted <= al_counted;
    ss_sample_a <= al_sample_a;
    ss_sample_b <= al_sample_b;
  end

  // Contexts from the hard decisions at k-1, k and k+1
  always_comb begin
    for (int j = 1; j < LANES + 2; j++) begin
      hard[j] = ss_soft[7*j + 6];
    end
    hard[LANES+2] = ss_hard_last;
    for (int i = 0; i < LANES; i++) begin
      ss_context[3*i +: 3] = {hard[i+1], hard[i+2], hard[i+3]};
    end
  end

endmodule
