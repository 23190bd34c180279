// Sample capture into the training window.
// Beats are registered at the port, judged against the window state, and
// paired: the even beat waits in a staging register and the odd beat
// completes sample word w, which is written to bank w&1 at address w>>1 for
// both readers in one cycle. The write request leaves here as registers
// (address and odd zero when idle) so that the bank pin drivers can OR it
// with the pass read.

module npa_capture (
  input  logic        clk,
  input  logic        reset_in_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [63:0] smp_data,
  input  logic        arm,

  output logic [1:0]  window_state,
  output logic        beat_refused,
  output logic        capture_write,
  output logic [7:0]  capture_address,
  output logic        capture_odd,
  output logic [63:0] capture_data_a,
  output logic [63:0] capture_data_b
);

  localparam logic [1:0] EMPTY     = 2'd0;
  localparam logic [1:0] ARMED     = 2'd1;
  localparam logic [1:0] CAPTURING = 2'd2;
  localparam logic [1:0] FULL      = 2'd3;

  logic        reset_n;
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic [9:0]  beat_count;
  logic        beat_accept;
  logic        load_even;
  logic        load_odd;
  logic        clk_even;
  logic        clk_odd;
  logic [63:0] staging_even;
  logic [63:0] staging_odd;

  npa_reset_reg u_reset (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .reset_n    (reset_n)
  );

  // port registers
  // These take no reset, so a beat at the edge that enters reset is still
  // seen (and then dropped by the state logic in reset).
  always_ff @(posedge clk) begin
    beat_valid <= smp_valid;
    beat_first <= smp_first;
    beat_data <= smp_data;
  end

  // beat acceptance
  assign beat_accept = beat_valid && ((window_state == CAPTURING) || ((window_state == ARMED) && beat_first));
  assign load_even = beat_accept && !beat_count[0];
  assign load_odd = beat_accept && beat_count[0];

  // window state
  // An arm wins over a beat in the same cycle: the beat is judged by the old
  // state, and the window restarts ARMED with the count at zero.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_state <= EMPTY;
      beat_count <= '0;
    end else if (arm) begin
      window_state <= ARMED;
      beat_count <= '0;
    end else if (beat_accept) begin
      beat_count <= beat_count + 10'd1;
      if (window_state == ARMED)
        window_state <= CAPTURING;
      else if (beat_count == 10'd1023)
        window_state <= FULL;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      beat_refused <= 1'b0;
    else
      beat_refused <= beat_valid && !beat_accept;
  end

  // staging registers
  npa_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (load_even),
    .test_enable (scan_en),
    .gated_clk   (clk_even)
  );

  npa_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (load_odd),
    .test_enable (scan_en),
    .gated_clk   (clk_odd)
  );

  always_ff @(posedge clk_even) begin
    staging_even <= beat_data;
  end

  always_ff @(posedge clk_odd) begin
    staging_odd <= beat_data;
  end

  // write request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_write <= 1'b0;
      capture_address <= '0;
      capture_odd <= 1'b0;
    end else begin
      capture_write <= load_odd;
      capture_address <= load_odd ? beat_count[9:2] : 8'd0;
      capture_odd <= load_odd && beat_count[1];
    end
  end

  assign capture_data_a = {staging_odd[31:0], staging_even[31:0]};
  assign capture_data_b = {staging_odd[63:32], staging_even[63:32]};

endmodule
