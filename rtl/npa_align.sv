// Sample aligner of one reader.
// Drives the reader's even and odd bank pins from the capture write and the
// pass read, registers both bank outputs at mq, and at al picks the LANES
// samples x[k+d .. k+d+LANES-1] out of the two words by the group's shift.

module npa_align #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               capture_write,
  input  logic               capture_odd,
  input  logic [7:0]         capture_address,
  input  logic [63:0]        capture_data,

  input  logic               read_enable,
  input  logic [7:0]         read_address_even,
  input  logic [7:0]         read_address_odd,
  input  logic               rd_return_valid,
  input  logic               mq_valid,
  input  logic [2:0]         mq_shift,
  input  logic               mq_swap,

  output logic               even_enable,
  output logic               even_write,
  output logic [7:0]         even_address,
  output logic [63:0]        even_write_data,
  input  logic [63:0]        even_read_data,
  output logic               odd_enable,
  output logic               odd_write,
  output logic [7:0]         odd_address,
  output logic [63:0]        odd_write_data,
  input  logic [63:0]        odd_read_data,

  output logic [8*LANES-1:0] al_sample
);

  logic          clk_mq;
  logic          clk_al;
  logic [63:0]   mq_even;
  logic [63:0]   mq_odd;
  logic [127:0]  mq_pair;
  logic [8*LANES-1:0] al_sample_next;

  // bank pins
  // A capture write and a pass read never meet, since a pass only runs on a
  // full window, so the two registered requests are simply ORed.
  assign even_enable = read_enable || (capture_write && !capture_odd);
  assign odd_enable = read_enable || (capture_write && capture_odd);
  assign even_write = capture_write;
  assign odd_write = capture_write;
  assign even_address = read_address_even | capture_address;
  assign odd_address = read_address_odd | capture_address;
  assign even_write_data = capture_data;
  assign odd_write_data = capture_data;

  // mq registers
  npa_clock_gate u_gate_mq (
    .clk         (clk),
    .enable      (rd_return_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_mq)
  );

  always_ff @(posedge clk_mq) begin
    mq_even <= even_read_data;
    mq_odd <= odd_read_data;
  end

  // al select
  assign mq_pair = mq_swap ? {mq_even, mq_odd} : {mq_odd, mq_even};

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      al_sample_next[8*i +: 8] = mq_pair[8*(32'(mq_shift) + i) +: 8];
    end
  end

  npa_clock_gate u_gate_al (
    .clk         (clk),
    .enable      (mq_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_al)
  );

  always_ff @(posedge clk_al) begin
    al_sample <= al_sample_next;
  end

endmodule
