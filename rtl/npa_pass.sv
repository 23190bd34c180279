// Pass sequencer of the front end.
// A pass reads the window in ceil(4096 / LANES) groups, one per cycle, with
// group i covering positions k = LANES*i onwards. For each group it issues
// the even and odd sample bank reads of both readers and, whenever the
// highest LLR that the group needs moves into a new word, the read of that
// word. Select information, counted flags and the pass marks then travel
// with the group down to the al stage. The first reads go out in the cycle
// after pass_start, which also copies the taps and the offset-derived
// counted bounds into shadow registers.

module npa_pass #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset_in_n,
  input  logic               scan_en,

  input  logic               pass_start,
  input  logic [5:0]         offset_a,
  input  logic [5:0]         offset_b,
  input  logic [23:0]        tap_a,
  input  logic [23:0]        tap_b,

  output logic               read_enable,
  output logic [7:0]         rd_address_a_even,
  output logic [7:0]         rd_address_a_odd,
  output logic [7:0]         rd_address_b_even,
  output logic [7:0]         rd_address_b_odd,
  output logic               rd_return_valid,
  output logic               mq_valid,
  output logic [2:0]         mq_shift_a,
  output logic               mq_swap_a,
  output logic [2:0]         mq_shift_b,
  output logic               mq_swap_b,

  output logic               llr_read_enable,
  output logic [7:0]         llr_read_address,
  output logic               llr_read_step,
  output logic [4:0]         mq_llr_select,

  output logic               first_read,
  output logic               llr_read_done,
  output logic               pass_busy,
  output logic [23:0]        shadow_tap_a,
  output logic [23:0]        shadow_tap_b,

  output logic               al_valid,
  output logic               al_first,
  output logic               al_last,
  output logic [LANES-1:0]   al_counted
);

  localparam logic [12:0] LANE_STEP = 13'(LANES);
  localparam logic [12:0] LAST_GROUP = 13'(4096 - LANES);

  logic               reset_n;

  logic               issue;
  logic [12:0]        next_position;
  logic [13:0]        next_base_a;
  logic [13:0]        next_base_b;
  logic [12:0]        next_end;
  logic               llr_step;
  logic               llr_read;
  logic               clk_shadow;
  logic               clk_position;

  logic [13:0]        start_base_a;
  logic [13:0]        start_base_b;
  logic signed [13:0] start_low_a;
  logic signed [13:0] start_low_b;
  logic [13:0]        start_high_a;
  logic [13:0]        start_high_b;
  logic signed [13:0] start_low;
  logic [13:0]        start_high;
  logic [5:0]         count_low;
  logic [11:0]        count_high;

  logic               rd_first;
  logic               rd_last;
  logic [12:0]        rd_position;
  logic [13:0]        rd_base_a;
  logic [13:0]        rd_base_b;

  logic               rd_return_first;
  logic               rd_return_last;
  logic [LANES-1:0]   rd_return_counted;
  logic [4:0]         rd_return_llr_select;
  logic [2:0]         rd_return_shift_a;
  logic               rd_return_swap_a;
  logic [2:0]         rd_return_shift_b;
  logic               rd_return_swap_b;

  logic               mq_first;
  logic               mq_last;
  logic [LANES-1:0]   mq_counted;

  logic               position_carry;
  logic [LANES-1:0]   position_counted;

  npa_reset_reg u_reset (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .reset_n    (reset_n)
  );

  // shadow copies at pass start
  assign start_base_a = 14'(signed'(offset_a));
  assign start_base_b = 14'(signed'(offset_b));
  assign start_low_a = 14'sd1 - signed'(start_base_a);
  assign start_low_b = 14'sd1 - signed'(start_base_b);
  assign start_high_a = 14'd4095 - start_base_a;
  assign start_high_b = 14'd4095 - start_base_b;

  always_comb begin
    start_low = 14'sd3;
    if (start_low_a > start_low)
      start_low = start_low_a;
    if (start_low_b > start_low)
      start_low = start_low_b;
  end

  always_comb begin
    start_high = 14'd4094;
    if (start_high_a < start_high)
      start_high = start_high_a;
    if (start_high_b < start_high)
      start_high = start_high_b;
  end

  npa_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gated_clk   (clk_shadow)
  );

  always_ff @(posedge clk_shadow) begin
    shadow_tap_a <= tap_a;
    shadow_tap_b <= tap_b;
    count_low <= start_low[5:0];
    count_high <= start_high[11:0];
  end

  // group sequence
  assign issue = pass_start || (read_enable && !rd_last);
  assign next_position = pass_start ? 13'd0 : rd_position + LANE_STEP;
  assign next_base_a = pass_start ? start_base_a : rd_base_a + 14'(LANES);
  assign next_base_b = pass_start ? start_base_b : rd_base_b + 14'(LANES);
  assign next_end = next_position + LANE_STEP;

  npa_clock_gate u_gate_position (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (clk_position)
  );

  always_ff @(posedge clk_position) begin
    rd_position <= next_position;
    rd_base_a <= next_base_a;
    rd_base_b <= next_base_b;
  end

  // sample bank reads
  // Word floor(base/8) and the next one sit in opposite banks: the odd bank
  // address is base>>4 and the even one (base+8)>>4, both wrapping at 256.

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      rd_address_a_even <= '0;
      rd_address_a_odd <= '0;
      rd_address_b_even <= '0;
      rd_address_b_odd <= '0;
    end else begin
      read_enable <= issue;
      rd_first <= pass_start;
      rd_last <= issue && (next_position >= LAST_GROUP);
      rd_address_a_even <= issue ? next_base_a[11:4] + 8'(next_base_a[3]) : 8'd0;
      rd_address_a_odd <= issue ? next_base_a[11:4] : 8'd0;
      rd_address_b_even <= issue ? next_base_b[11:4] + 8'(next_base_b[3]) : 8'd0;
      rd_address_b_odd <= issue ? next_base_b[11:4] : 8'd0;
    end
  end

  assign first_read = rd_first;

  // LLR word reads
  // The group needs word (k+LANES)>>4 at al, so a word is read in the same
  // cycle as the sample reads of the first group that reaches into it.
  // Word 256 is never read: its step only moves the tail of word 255 down.
  assign llr_step = issue && (pass_start || (next_end[3:0] < 4'(LANES)));
  assign llr_read = llr_step && !next_end[12];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      llr_read_enable <= 1'b0;
      llr_read_step <= 1'b0;
      llr_read_address <= '0;
      llr_read_done <= 1'b0;
    end else begin
      llr_read_enable <= llr_read;
      llr_read_step <= llr_step;
      llr_read_address <= llr_read ? next_end[11:4] : 8'd0;
      llr_read_done <= llr_read && (next_end[11:4] == 8'd255);
    end
  end

  // counted flags and LLR select
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      position_counted[i] = (rd_position + 13'(i) >= 13'(count_low)) && (rd_position + 13'(i) <= 13'(count_high));
    end
  end

  assign position_carry = rd_position[3:0] >= 4'(16 - LANES);

  // rd_return: the cycle in which the macros return the group
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_return_valid <= 1'b0;
      rd_return_first <= 1'b0;
      rd_return_last <= 1'b0;
    end else begin
      rd_return_valid <= read_enable;
      rd_return_first <= read_enable && rd_first;
      rd_return_last <= read_enable && rd_last;
    end
  end

  always_ff @(posedge clk) begin
    rd_return_counted <= position_counted;
    rd_return_llr_select <= position_carry ? {1'b0, rd_position[3:0]} - 5'd12 : {1'b0, rd_position[3:0]} + 5'd4;
    rd_return_shift_a <= rd_base_a[2:0];
    rd_return_swap_a <= rd_base_a[3];
    rd_return_shift_b <= rd_base_b[2:0];
    rd_return_swap_b <= rd_base_b[3];
  end

  // mq stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mq_valid <= 1'b0;
      mq_first <= 1'b0;
      mq_last <= 1'b0;
    end else begin
      mq_valid <= rd_return_valid;
      mq_first <= rd_return_first;
      mq_last <= rd_return_last;
    end
  end

  always_ff @(posedge clk) begin
    mq_counted <= rd_return_counted;
    mq_llr_select <= rd_return_llr_select;
    mq_shift_a <= rd_return_shift_a;
    mq_swap_a <= rd_return_swap_a;
    mq_shift_b <= rd_return_shift_b;
    mq_swap_b <= rd_return_swap_b;
  end

  // al stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      al_valid <= 1'b0;
      al_first <= 1'b0;
      al_last <= 1'b0;
      al_counted <= '0;
    end else begin
      al_valid <= mq_valid;
      al_first <= mq_first;
      al_last <= mq_last;
      al_counted <= mq_valid ? mq_counted : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      pass_busy <= 1'b0;
    else
      pass_busy <= pass_start || (pass_busy && !al_last);
  end

endmodule
