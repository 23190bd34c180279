// Solver of the predictor, inverse covariance and log-determinant
//
// A step table issues one operation per step for the eight contexts on eight
// consecutive cycles, so the three-stage multipliers (M0 34 x 20 bits, M1
// 20 x 20 bits) never wait on their own results. Each context keeps its
// intermediates in eight 20-bit slots, and the writeback shifts, clamps,
// normalizes and tests them before the next step reads them. Results land in
// sixteen 64-bit registers that first take the current set's words, so a
// failed context simply keeps them.

module npa_solver #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               reset_in_n,
  input  logic               scan_en,
  input  logic               solve_start,
  input  logic [8*10*24-1:0] acc_sum,
  input  logic [8*13-1:0]    acc_count,
  input  logic [12:0]        min_count,
  input  logic               current_word_valid,
  input  logic [3:0]         current_word_index,
  input  logic [63:0]        current_word_data,
  input  logic [3:0]         result_index,
  output logic               solve_done,
  output logic [63:0]        result_data,
  output logic [7:0]         fail_mask,
  output logic [6:0]         saturation_count
);

  localparam int CONTEXTS   = 8;
  localparam int SLOTS      = 8;
  localparam int SLOT_WIDTH = 20;
  localparam int WAIT_STEP  = 15;
  localparam int LAST_STEP  = 21;

  // Slot contents by step, written in one step and last read in the other.
  // A wide value keeps its low 20 bits in one slot and the rest in another.
  //   slot 0  u of det0 1-4, n01 and n11 high 4-10, u of detS 14-17, S00*N high 17-21
  //   slot 1  2^18 - t 2-5, P00 6-15, 2^18 - t 15-18
  //   slot 2  y 3-10, P11 10-15, y 16-21
  //   slot 3  n00 and n10 low 2-8, P10 8-15, -S01*N high 16-21
  //   slot 4  n00 and n10 high 2-8, S00 11-21
  //   slot 5  n01 and n11 low 4-10, S01 12-21
  //   slot 6  P01 7-15, S11*N high 15-21
  //   slot 7  S11 13-15, S11*N low 15-21

  function automatic logic uses_m0(logic [4:0] step);
    return (step >= 5'd1 && step <= 5'd17) || (step >= 5'd19 && step <= 5'd21);
  endfunction

  function automatic logic uses_m1(logic [4:0] step);
    return (step >= 5'd1 && step <= 5'd8) || (step >= 5'd11 && step <= 5'd18);
  endfunction

  function automatic logic is_pair(logic [4:0] step);
    return step == 5'd1 || (step >= 5'd11 && step <= 5'd14);
  endfunction

  function automatic logic [SLOTS-1:0] slot_targets(logic [4:0] step);
    case (step)
      5'd1:    return 8'b0000_0001;
      5'd2:    return 8'b0001_1010;
      5'd3:    return 8'b0001_1100;
      5'd4:    return 8'b0010_0011;
      5'd5:    return 8'b0010_0101;
      5'd6:    return 8'b0001_1010;
      5'd7:    return 8'b0101_1000;
      5'd8:    return 8'b0010_1001;
      5'd9:    return 8'b0010_0001;
      5'd10:   return 8'b0000_0100;
      5'd11:   return 8'b0001_0000;
      5'd12:   return 8'b0010_0000;
      5'd13:   return 8'b1000_0000;
      5'd14:   return 8'b0000_0001;
      5'd15:   return 8'b1100_0010;
      5'd16:   return 8'b0010_1100;
      5'd17:   return 8'b0001_0011;
      5'd18:   return 8'b0000_0100;
      default: return 8'b0000_0000;
    endcase
  endfunction

  function automatic logic [33:0] widen(logic [SLOT_WIDTH-1:0] value);
    return {{14{value[SLOT_WIDTH-1]}}, value};
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] extend(logic [15:0] value);
    return {{4{value[15]}}, value};
  endfunction

  logic reset_n;

  npa_reset_reg u_reset_reg (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .reset_n    (reset_n)
  );

  // Sequencer. Step 15 holds until all 16 current words are in, because it
  // starts the result writes, and the current words share their registers.
  logic        busy;
  logic [4:0]  issue_step;
  logic [2:0]  issue_context;
  logic        accepting;
  logic [15:0] received;
  logic        stall;
  logic        issue;
  logic        current_write;

  assign stall = issue_step == 5'(WAIT_STEP) && issue_context == 3'd0 && !(&received);
  assign issue = busy && !stall;
  assign current_write = current_word_valid && (solve_start || accepting);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy          <= 1'b0;
      issue_step    <= '0;
      issue_context <= '0;
    end else if (solve_start) begin
      busy          <= 1'b1;
      issue_step    <= '0;
      issue_context <= '0;
    end else if (issue) begin
      issue_context <= issue_context + 3'd1;
      if (issue_context == 3'd7) begin
        issue_step <= issue_step + 5'd1;
        if (issue_step == 5'(LAST_STEP))
          busy <= 1'b0;
      end
    end
  end

  // Current words are taken until the first result write of the solver
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepting <= 1'b0;
      received  <= '0;
    end else if (solve_start) begin
      accepting <= 1'b1;
      received  <= current_write ? (16'd1 << current_word_index) : 16'd0;
    end else begin
      if (current_write)
        received[current_word_index] <= 1'b1;
      if (issue && issue_step == 5'(WAIT_STEP))
        accepting <= 1'b0;
    end
  end

  // Context sums
  logic [23:0] context_sum [10];
  logic [12:0] context_count;

  // The sums are picked by a one-hot copy of the context, which saves the
  // decoder in front of 240 multiplexers.
  logic [CONTEXTS-1:0] issue_select;

  always_ff @(posedge clk) begin
    if (!reset_n || solve_start)
      issue_select <= 8'd1;
    else if (issue)
      issue_select <= {issue_select[6:0], issue_select[7]};
  end

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      context_sum[i] = '0;
      for (int c = 0; c < CONTEXTS; c++)
        context_sum[i] = context_sum[i] | (acc_sum[(c * 10 + i) * 24 +: 24] & {24{issue_select[c]}});
    end
    context_count = '0;
    for (int c = 0; c < CONTEXTS; c++)
      context_count = context_count | (acc_count[c * 13 +: 13] & {13{issue_select[c]}});
  end

  // Normalization shift, magnitudes first and the encoding a cycle later
  logic [23:0] magnitude;
  logic        norm_valid;
  logic [2:0]  norm_context;
  logic [8:0]  norm_bits;
  logic        norm_low_count;
  logic [3:0]  norm_shift;
  logic [3:0]  shift_q [CONTEXTS];
  logic [5:0]  exponent_q [CONTEXTS];

  always_comb begin
    magnitude = '0;
    for (int i = 0; i < 10; i++)
      magnitude = magnitude | (context_sum[i][23] ? -context_sum[i] : context_sum[i]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n || solve_start)
      norm_valid <= 1'b0;
    else
      norm_valid <= issue && issue_step == 5'd0;
  end

  always_ff @(posedge clk) begin
    if (issue && issue_step == 5'd0) begin
      norm_context   <= issue_context;
      norm_bits      <= magnitude[23:15];
      norm_low_count <= context_count < min_count;
    end
  end

  always_comb begin
    norm_shift = '0;
    for (int j = 0; j < 9; j++) begin
      if (norm_bits[j])
        norm_shift = 4'(j + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid)
      shift_q[norm_context] <= norm_shift;
  end

  // Sum operands: indexes of x, y and w (a = 0, b, d, e, f, g, h, p, q, r = 9)
  // for each step, registered as the step before ends
  function automatic logic [11:0] sum_indexes(logic [4:0] step);
    case (step)
      5'd1:    return {4'd1, 4'd0, 4'd2};
      5'd2:    return {4'd1, 4'd2, 4'd3};
      5'd3:    return {4'd1, 4'd1, 4'd4};
      5'd4:    return {4'd1, 4'd0, 4'd4};
      5'd5:    return {4'd1, 4'd1, 4'd3};
      5'd6:    return {4'd1, 4'd2, 4'd5};
      5'd7:    return {4'd1, 4'd1, 4'd6};
      5'd8:    return {4'd1, 4'd0, 4'd6};
      5'd9:    return {4'd1, 4'd1, 4'd5};
      5'd11:   return {4'd7, 4'd4, 4'd3};
      5'd12:   return {4'd8, 4'd6, 4'd5};
      5'd13:   return {4'd9, 4'd6, 4'd5};
      default: return {4'd1, 4'd0, 4'd0};
    endcase
  endfunction

  logic [3:0]  x_index;
  logic [3:0]  y_index;
  logic [3:0]  w_index;
  logic [15:0] x_value;
  logic [15:0] y_value;
  logic [15:0] w_value;

  always_ff @(posedge clk) begin
    if (!reset_n || solve_start)
      {w_index, y_index, x_index} <= sum_indexes(5'd0);
    else if (issue && issue_context == 3'd7)
      {w_index, y_index, x_index} <= sum_indexes(issue_step + 5'd1);
  end

  // Per-context values for the next issue, read a cycle ahead. Each sum port
  // has its own copy of the shift, which drives 24 multiplexers.
  logic [2:0] next_context;
  logic [3:0] issue_shift;
  logic [3:0] port_shift [3];
  logic [5:0] issue_exponent;
  logic [7:0] issue_log_base;

  assign next_context = issue_context + 3'd1;

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_shift    <= shift_q[next_context];
      port_shift     <= '{3{shift_q[next_context]}};
      issue_exponent <= exponent_q[next_context];
      issue_log_base <= 8'(exponent_q[next_context]) + 8'd8 + {3'd0, shift_q[next_context], 1'b0};
    end
  end

  // Normalized sums, writeback shift and the integer part of L
  logic [5:0]  shift_amount;
  logic [3:0]  count_exponent;
  logic [12:0] count_aligned;
  logic [7:0]  log_integer;

  function automatic logic [23:0] pick(logic [23:0] sums [10], logic [3:0] index);
    case (index)
      4'd1:    return sums[1];
      4'd2:    return sums[2];
      4'd3:    return sums[3];
      4'd4:    return sums[4];
      4'd5:    return sums[5];
      4'd6:    return sums[6];
      4'd7:    return sums[7];
      4'd8:    return sums[8];
      4'd9:    return sums[9];
      default: return sums[0];
    endcase
  endfunction

  always_comb begin
    x_value = 16'($signed(pick(context_sum, x_index)) >>> port_shift[0]);
    y_value = 16'($signed(pick(context_sum, y_index)) >>> port_shift[1]);
    w_value = 16'($signed(pick(context_sum, w_index)) >>> port_shift[2]);
  end

  always_comb begin
    case (issue_step)
      5'd6, 5'd7, 5'd8, 5'd10: shift_amount = issue_exponent + 6'd1;
      5'd11, 5'd12, 5'd13:     shift_amount = 6'd16;
      default:                 shift_amount = issue_exponent + 6'd5 + 6'(issue_shift);
    endcase
  end

  always_comb begin
    count_exponent = '0;
    for (int j = 0; j < 13; j++) begin
      if (context_count[j])
        count_exponent = 4'(j);
    end
    count_aligned = context_count << (4'd12 - count_exponent);
    log_integer = issue_log_base - {3'd0, count_exponent, 1'b0};
  end

  // Fetch registers
  logic        fetch_clk;
  logic        f0_valid;
  logic [4:0]  f0_step;
  logic [2:0]  f0_context;
  logic [15:0] f0_x;
  logic [15:0] f0_y;
  logic [15:0] f0_w;
  logic [12:0] f0_count;
  logic [9:0]  f0_count_fraction;
  logic [7:0]  f0_log_integer;
  logic [5:0]  f0_shift_amount;

  npa_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n || solve_start)
      f0_valid <= 1'b0;
    else
      f0_valid <= issue;
  end

  always_ff @(posedge fetch_clk) begin
    f0_step           <= issue_step;
    f0_context        <= issue_context;
    f0_x              <= x_value;
    f0_y              <= y_value;
    f0_w              <= w_value;
    f0_count          <= context_count;
    f0_count_fraction <= count_aligned[11:2];
    f0_log_integer    <= log_integer;
    f0_shift_amount   <= shift_amount;
  end

  // Slots and per-context state
  logic [SLOT_WIDTH-1:0] slot_q [SLOTS][CONTEXTS];
  logic [SLOT_WIDTH-1:0] row [SLOTS];
  logic [2:0]            clamp_q [CONTEXTS];
  logic [7:0]            fail_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      row[s] = slot_q[s][f0_context];
  end

  // Operands
  logic [16:0] seed;
  logic [33:0] m0_a;
  logic [19:0] m0_b;
  logic        m0_negate;
  logic [19:0] m1_a;
  logic [19:0] m1_b;
  logic        m1_negate;
  logic [31:0] addend;
  logic        m0_addend;
  logic        m1_addend;

  npa_solver_seed_table u_seed_table (
    .index (row[0][16:12]),
    .seed  (seed)
  );

  always_comb begin
    m0_a      = '0;
    m0_b      = '0;
    m0_negate = 1'b0;
    m1_a      = '0;
    m1_b      = '0;
    m1_negate = 1'b0;
    addend    = '0;
    m0_addend = 1'b0;
    m1_addend = 1'b0;
    case (f0_step)

      // det0 = d*a - b*b
      5'd1: begin
        m0_a      = widen(extend(f0_x));
        m0_b      = extend(f0_y);
        m1_a      = extend(f0_w);
        m1_b      = extend(f0_w);
        m1_negate = 1'b1;
      end

      // Newton steps of recip(det0) on M1, first numerators on M0
      5'd2: begin
        m0_a = widen(extend(f0_x));
        m0_b = extend(f0_y);
        m1_a = row[0];
        m1_b = {3'd0, seed};
      end
      5'd3: begin
        m0_a      = widen(extend(f0_x));
        m0_b      = extend(f0_y);
        m0_negate = 1'b1;
        addend    = {row[4][11:0], row[3]};
        m0_addend = 1'b1;
        m1_a      = {3'd0, seed};
        m1_b      = row[1];
      end
      5'd4: begin
        m0_a = widen(extend(f0_x));
        m0_b = extend(f0_y);
        m1_a = row[0];
        m1_b = row[2];
      end
      5'd5: begin
        m0_a      = widen(extend(f0_x));
        m0_b      = extend(f0_y);
        m0_negate = 1'b1;
        addend    = {row[0][11:0], row[5]};
        m0_addend = 1'b1;
        m1_a      = row[2];
        m1_b      = row[1];
      end

      // Predictor on M0, second numerators on M1
      5'd6: begin
        m0_a = {{2{row[4][11]}}, row[4][11:0], row[3]};
        m0_b = row[2];
        m1_a = extend(f0_x);
        m1_b = extend(f0_y);
      end
      5'd7: begin
        m0_a      = {{2{row[0][11]}}, row[0][11:0], row[5]};
        m0_b      = row[2];
        m1_a      = extend(f0_x);
        m1_b      = extend(f0_y);
        m1_negate = 1'b1;
        addend    = {row[4][11:0], row[3]};
        m1_addend = 1'b1;
      end
      5'd8: begin
        m0_a = {{2{row[4][11]}}, row[4][11:0], row[3]};
        m0_b = row[2];
        m1_a = extend(f0_x);
        m1_b = extend(f0_y);
      end
      5'd9: begin
        m0_a      = widen(extend(f0_x));
        m0_b      = extend(f0_y);
        m0_negate = 1'b1;
        addend    = {row[0][11:0], row[5]};
        m0_addend = 1'b1;
      end
      5'd10: begin
        m0_a = {{2{row[0][11]}}, row[0][11:0], row[5]};
        m0_b = row[2];
      end

      // Error covariance: (p * 2^16 + 2^16 - 1 - P*x) >>> 16 equals p - (P*x >>> 16)
      5'd11: begin
        m0_a      = widen(row[1]);
        m0_b      = extend(f0_x);
        m0_negate = 1'b1;
        addend    = {f0_w, 16'hFFFF};
        m0_addend = 1'b1;
        m1_a      = row[6];
        m1_b      = extend(f0_y);
        m1_negate = 1'b1;
      end
      5'd12: begin
        m0_a      = widen(row[1]);
        m0_b      = extend(f0_x);
        m0_negate = 1'b1;
        addend    = {f0_w, 16'hFFFF};
        m0_addend = 1'b1;
        m1_a      = row[6];
        m1_b      = extend(f0_y);
        m1_negate = 1'b1;
      end
      5'd13: begin
        m0_a      = widen(row[3]);
        m0_b      = extend(f0_x);
        m0_negate = 1'b1;
        addend    = {f0_w, 16'hFFFF};
        m0_addend = 1'b1;
        m1_a      = row[2];
        m1_b      = extend(f0_y);
        m1_negate = 1'b1;
      end

      // detS = S00*S11 - S01*S01
      5'd14: begin
        m0_a      = widen(row[4]);
        m0_b      = row[7];
        m1_a      = row[5];
        m1_b      = row[5];
        m1_negate = 1'b1;
      end

      // Newton steps of recip(detS) on M1, S*N on M0
      5'd15: begin
        m0_a = widen(row[7]);
        m0_b = {7'd0, f0_count};
        m1_a = row[0];
        m1_b = {3'd0, seed};
      end
      5'd16: begin
        m0_a      = widen(row[5]);
        m0_b      = {7'd0, f0_count};
        m0_negate = 1'b1;
        m1_a      = {3'd0, seed};
        m1_b      = row[1];
      end
      5'd17: begin
        m0_a = widen(row[4]);
        m0_b = {7'd0, f0_count};
        m1_a = row[0];
        m1_b = row[2];
      end
      5'd18: begin
        m1_a = row[2];
        m1_b = row[1];
      end

      // Inverse covariance
      5'd19: begin
        m0_a = {row[6][13:0], row[7]};
        m0_b = row[2];
      end
      5'd20: begin
        m0_a = {row[3][13:0], row[5]};
        m0_b = row[2];
      end
      5'd21: begin
        m0_a = {row[0][13:0], row[4]};
        m0_b = row[2];
      end

      default: ;
    endcase
  end

  // Operation pipeline
  logic             p1_valid;
  logic             p2_valid;
  logic             p3_valid;
  logic [4:0]       p1_step;
  logic [4:0]       p2_step;
  logic [4:0]       p3_step;
  logic [2:0]       p1_context;
  logic [2:0]       p2_context;
  logic [2:0]       p3_context;
  logic [5:0]       p1_shift;
  logic [5:0]       p2_shift;
  logic [3:0]       p2_merge;
  logic [5:0]       p3_shift;
  logic [31:0]      p1_addend;
  logic             p1_m0_addend;
  logic             p1_m1_addend;
  logic [SLOTS-1:0] p3_targets;
  logic             operand_clk;
  logic             partial_clk;
  logic             product_clk;

  npa_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (f0_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  npa_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  npa_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n || solve_start) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= f0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge operand_clk) begin
    p1_step      <= f0_step;
    p1_context   <= f0_context;
    p1_shift     <= f0_shift_amount;
    p1_addend    <= addend;
    p1_m0_addend <= m0_addend;
    p1_m1_addend <= m1_addend;
  end

  always_ff @(posedge partial_clk) begin
    p2_step    <= p1_step;
    p2_context <= p1_context;
    p2_shift   <= p1_shift;
    p2_merge   <= {4{is_pair(p1_step)}};
  end

  always_ff @(posedge product_clk) begin
    p3_step    <= p2_step;
    p3_context <= p2_context;
    p3_shift   <= p2_shift;
    p3_targets <= slot_targets(p2_step);
  end

  // Multipliers; M0 adds the rows of M1 for a sum of two products. The merge
  // flag is kept in four copies because it gates 82 bits just ahead of the
  // final adder.
  logic [51:0] m0_product;
  logic [40:0] m1_product;
  logic [40:0] m1_sum;
  logic [40:0] m1_carry;
  logic [40:0] merge_mask;

  assign merge_mask = {{11{p2_merge[3]}}, {10{p2_merge[2]}}, {10{p2_merge[1]}}, {10{p2_merge[0]}}};

  npa_solver_multiplier #(
    .A_WIDTH       (34),
    .B_WIDTH       (20),
    .PRODUCT_WIDTH (52)
  ) u_m0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .operand_enable (f0_valid && uses_m0(f0_step)),
    .partial_enable (p1_valid && uses_m0(p1_step)),
    .product_enable (p2_valid && uses_m0(p2_step)),
    .a              (m0_a),
    .b              (m0_b),
    .negate         (m0_negate),
    .addend         (p1_m0_addend ? {{20{p1_addend[31]}}, p1_addend} : 52'd0),
    .merge_sum      ({11'd0, m1_sum & merge_mask}),
    .merge_carry    ({11'd0, m1_carry & merge_mask}),
    .partial_sum    (),
    .partial_carry  (),
    .product        (m0_product)
  );

  npa_solver_multiplier #(
    .A_WIDTH       (20),
    .B_WIDTH       (20),
    .PRODUCT_WIDTH (41)
  ) u_m1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .operand_enable (f0_valid && uses_m1(f0_step)),
    .partial_enable (p1_valid && uses_m1(p1_step)),
    .product_enable (p2_valid && uses_m1(p2_step)),
    .a              (m1_a),
    .b              (m1_b),
    .negate         (m1_negate),
    .addend         (p1_m1_addend ? {{9{p1_addend[31]}}, p1_addend} : 41'd0),
    .merge_sum      (41'd0),
    .merge_carry    (41'd0),
    .partial_sum    (m1_sum),
    .partial_carry  (m1_carry),
    .product        (m1_product)
  );

  // Shift and clamp. A sum of two products is exact in its low 41 bits only.
  // det0 and detS use the same shifter for u = v * 2^(17 - z), z = bitlen(v) - 1,
  // as (v * 2^17) >> z.
  logic        normalize;
  logic [5:0]  value_exponent;
  logic [55:0] shift_input;
  logic [5:0]  shift_count;
  logic [55:0] shifted;
  logic        predictor_clamp;
  logic [19:0] predictor;
  logic        inverse_clamp;
  logic [15:0] inverse;
  logic        covariance_positive;
  logic        value_positive;

  assign normalize = p3_step == 5'd1 || p3_step == 5'd14;

  always_comb begin
    value_exponent = '0;
    for (int j = 0; j < 39; j++) begin
      if (m0_product[j])
        value_exponent = 6'(j);
    end
  end

  assign shift_input = normalize ? {m0_product[38:0], 17'd0} : {{4{m0_product[51]}}, m0_product};
  assign shift_count = normalize ? value_exponent : p3_shift;
  assign shifted = 56'($signed({!normalize && m0_product[51], shift_input}) >>> shift_count);
  assign predictor_clamp = !(&shifted[55:18] || !(|shifted[55:18]));
  assign predictor = predictor_clamp ? (shifted[55] ? 20'hC0000 : 20'h3FFFF) : {shifted[18], shifted[18:0]};
  assign inverse_clamp = !(&shifted[55:15] || !(|shifted[55:15]));
  assign inverse = inverse_clamp ? (shifted[55] ? 16'h8000 : 16'h7FFF) : shifted[15:0];
  assign covariance_positive = !shifted[19] && (|shifted[19:0]);
  assign value_positive = !m0_product[40] && (|m0_product[40:0]);

  // Newton terms from M1: 2^18 - (u*y >> 17) and y*t >> 17
  logic [SLOT_WIDTH-1:0] newton_term;
  logic [SLOT_WIDTH-1:0] newton_y;

  assign newton_term = 20'h40000 - {2'd0, m1_product[34:17]};
  assign newton_y = {2'd0, m1_product[34:17]};

  // Slot writes
  logic [SLOT_WIDTH-1:0] slot_data [SLOTS];
  logic                  writeback_fail;
  logic                  exponent_write;
  logic                  clamp_count;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      slot_data[s] = m0_product[19:0];
    writeback_fail = 1'b0;
    exponent_write = 1'b0;
    clamp_count    = 1'b0;
    case (p3_step)
      5'd1: begin
        slot_data[0]   = {2'd0, shifted[17:0]};
        exponent_write = 1'b1;
        writeback_fail = !value_positive;
      end
      5'd2: begin
        slot_data[3] = m0_product[19:0];
        slot_data[4] = m0_product[39:20];
        slot_data[1] = newton_term;
      end
      5'd3: begin
        slot_data[3] = m0_product[19:0];
        slot_data[4] = m0_product[39:20];
        slot_data[2] = newton_y;
      end
      5'd4: begin
        slot_data[5] = m0_product[19:0];
        slot_data[0] = m0_product[39:20];
        slot_data[1] = newton_term;
      end
      5'd5: begin
        slot_data[5] = m0_product[19:0];
        slot_data[0] = m0_product[39:20];
        slot_data[2] = newton_y;
      end
      5'd6: begin
        slot_data[1] = predictor;
        clamp_count  = predictor_clamp;
        slot_data[3] = m1_product[19:0];
        slot_data[4] = m1_product[39:20];
      end
      5'd7: begin
        slot_data[6] = predictor;
        clamp_count  = predictor_clamp;
        slot_data[3] = m1_product[19:0];
        slot_data[4] = m1_product[39:20];
      end
      5'd8: begin
        slot_data[3] = predictor;
        clamp_count  = predictor_clamp;
        slot_data[5] = m1_product[19:0];
        slot_data[0] = m1_product[39:20];
      end
      5'd9: begin
        slot_data[5] = m0_product[19:0];
        slot_data[0] = m0_product[39:20];
      end
      5'd10: begin
        slot_data[2] = predictor;
        clamp_count  = predictor_clamp;
      end
      5'd11: begin
        slot_data[4]   = shifted[19:0];
        writeback_fail = !covariance_positive;
      end
      5'd12: begin
        slot_data[5] = shifted[19:0];
      end
      5'd13: begin
        slot_data[7]   = shifted[19:0];
        writeback_fail = !covariance_positive;
      end
      5'd14: begin
        slot_data[0]   = {2'd0, shifted[17:0]};
        exponent_write = 1'b1;
        writeback_fail = !value_positive;
      end
      5'd15: begin
        slot_data[7] = m0_product[19:0];
        slot_data[6] = m0_product[39:20];
        slot_data[1] = newton_term;
      end
      5'd16: begin
        slot_data[5] = m0_product[19:0];
        slot_data[3] = m0_product[39:20];
        slot_data[2] = newton_y;
      end
      5'd17: begin
        slot_data[4] = m0_product[19:0];
        slot_data[0] = m0_product[39:20];
        slot_data[1] = newton_term;
      end
      5'd18: begin
        slot_data[2] = newton_y;
      end
      default: ;
    endcase
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
      logic                  slot_clk;
      logic [SLOT_WIDTH-1:0] value_q;

      npa_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (p3_valid && p3_targets[s] && p3_context == 3'(c)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value_q <= slot_data[s];
      end

      assign slot_q[s][c] = value_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid && exponent_write)
      exponent_q[p3_context] <= value_exponent;
  end

  // Failure and clamp bookkeeping
  logic        operand_fail;
  logic        predictor_write;
  logic        inverse_write;
  logic        log_write;
  logic        log_clamp;
  logic [15:0] log_value;
  logic [2:0]  l2_context;
  logic        l2_valid;
  logic        l2_ok;

  assign operand_fail = f0_valid && f0_step == 5'd1 && (f0_x[15] || f0_x == 16'd0 || f0_y[15] || f0_y == 16'd0);
  assign predictor_write = f0_valid && f0_step == 5'(WAIT_STEP) && !fail_q[f0_context];
  assign inverse_write = p3_valid && p3_step >= 5'd19 && p3_step <= 5'd21 && !fail_q[p3_context];
  assign log_write = l2_valid && l2_ok;

  logic [7:0] fail_set;

  always_comb begin
    fail_set = '0;
    if (norm_valid && norm_low_count)
      fail_set[norm_context] = 1'b1;
    if (operand_fail)
      fail_set[f0_context] = 1'b1;
    if (p3_valid && writeback_fail)
      fail_set[p3_context] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || solve_start)
      fail_q <= '0;
    else
      fail_q <= fail_q | fail_set;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || solve_start) begin
      for (int c = 0; c < CONTEXTS; c++)
        clamp_q[c] <= '0;
    end else if (p3_valid && clamp_count) begin
      clamp_q[p3_context] <= clamp_q[p3_context] + 3'd1;
    end
  end

  // Clamps of the last writes are counted a cycle late, so solve_done waits for them
  logic       inverse_event;
  logic       log_event;
  logic [6:0] predictor_clamps;

  assign predictor_clamps = predictor_write ? {4'd0, clamp_q[f0_context]} : 7'd0;

  always_ff @(posedge clk) begin
    if (!reset_n || solve_start) begin
      inverse_event    <= 1'b0;
      log_event        <= 1'b0;
      saturation_count <= '0;
    end else begin
      inverse_event    <= inverse_write && inverse_clamp;
      log_event        <= log_write && log_clamp;
      saturation_count <= saturation_count + predictor_clamps + 7'(inverse_event) + 7'(log_event);
    end
  end

  assign fail_mask = fail_q;

  // Log-determinant, L = lg(detS) + 1024 * (8 + 2*sh) - 2 * lg(N), with the
  // segment tables read in the fetch stage of step 16
  logic        log_start;
  logic [9:0]  base;
  logic [6:0]  slope;
  logic [9:0]  count_base;
  logic [6:0]  count_slope;
  logic        l1_valid;
  logic [2:0]  l1_context;
  logic        l1_ok;
  logic [7:0]  l1_integer;
  logic [9:0]  l1_base;
  logic [6:0]  l1_slope;
  logic [5:0]  l1_offset;
  logic [9:0]  l1_count_base;
  logic [6:0]  l1_count_slope;
  logic [5:0]  l1_count_offset;
  logic [7:0]  l2_integer;
  logic [9:0]  l2_base;
  logic [6:0]  l2_step;
  logic [9:0]  l2_count_base;
  logic [6:0]  l2_count_step;
  logic [12:0] step_term;
  logic [12:0] count_step_term;

  assign log_start = f0_valid && f0_step == 5'd16;

  npa_solver_log_table u_log_table (
    .segment (row[0][16:13]),
    .base    (base),
    .slope   (slope)
  );

  npa_solver_log_table u_count_log_table (
    .segment (f0_count_fraction[9:6]),
    .base    (count_base),
    .slope   (count_slope)
  );

  always_ff @(posedge clk) begin
    if (!reset_n || solve_start) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      l1_valid <= log_start;
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (log_start) begin
      l1_context      <= f0_context;
      l1_ok           <= !fail_q[f0_context];
      l1_integer      <= f0_log_integer;
      l1_base         <= base;
      l1_slope        <= slope;
      l1_offset       <= row[0][12:7];
      l1_count_base   <= count_base;
      l1_count_slope  <= count_slope;
      l1_count_offset <= f0_count_fraction[5:0];
    end
  end

  assign step_term = l1_slope * l1_offset;
  assign count_step_term = l1_count_slope * l1_count_offset;

  always_ff @(posedge clk) begin
    if (l1_valid) begin
      l2_context        <= l1_context;
      l2_ok             <= l1_ok;
      l2_integer        <= l1_integer;
      l2_base           <= l1_base;
      l2_step           <= step_term[12:6];
      l2_count_base     <= l1_count_base;
      l2_count_step     <= count_step_term[12:6];
    end
  end

  logic signed [19:0] log_sum;

  assign log_sum = {{2{l2_integer[7]}}, l2_integer, 10'd0} + {10'd0, l2_base} + {13'd0, l2_step}
                 - {9'd0, l2_count_base, 1'b0} - {12'd0, l2_count_step, 1'b0};
  assign log_clamp = log_sum > 20'sd32767 || log_sum < -20'sd32768;
  assign log_value = log_clamp ? (log_sum[19] ? 16'h8000 : 16'h7FFF) : log_sum[15:0];

  // Result registers
  logic        last_write;
  logic [63:0] word0_q [CONTEXTS];
  logic [15:0] field_q [CONTEXTS][4];
  logic [63:0] predictor_word;
  logic [63:0] word0_data;
  logic [63:0] word1_data;

  // The write data comes from the solver between the first result write and
  // the end of the solve, and from the current-word port otherwise. A register
  // selects it rather than solve_start, which would reach 128 multiplexers.
  logic solver_writes;

  always_ff @(posedge clk) begin
    if (!reset_n || last_write)
      solver_writes <= 1'b0;
    else if (issue && issue_step == 5'(WAIT_STEP))
      solver_writes <= 1'b1;
  end

  assign predictor_word = {row[2][18:3], row[3][18:3], row[6][18:3], row[1][18:3]};
  assign word0_data = solver_writes ? predictor_word : current_word_data;
  assign word1_data = solver_writes ? {log_value, inverse, inverse, inverse} : current_word_data;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_result
    logic        current0;
    logic        current1;
    logic        word0_clk;
    logic [63:0] word_q;

    assign current0 = current_write && current_word_index == 4'(2 * c);
    assign current1 = current_write && current_word_index == 4'(2 * c + 1);

    npa_clock_gate u_word0_gate (
      .clk         (clk),
      .enable      (current0 || (predictor_write && f0_context == 3'(c))),
      .test_enable (scan_en),
      .gated_clk   (word0_clk)
    );

    always_ff @(posedge word0_clk) begin
      word_q <= word0_data;
    end

    assign word0_q[c] = word_q;

    for (genvar k = 0; k < 4; k++) begin : g_field
      logic        field_clk;
      logic        solver_write;
      logic [15:0] value_q;

      if (k < 3) begin : g_inverse
        assign solver_write = inverse_write && p3_step == 5'(19 + k) && p3_context == 3'(c);
      end else begin : g_log
        assign solver_write = log_write && l2_context == 3'(c);
      end

      npa_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (current1 || solver_write),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        value_q <= word1_data[16 * k +: 16];
      end

      assign field_q[c][k] = value_q;
    end
  end

  logic [63:0] word1_q [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      word1_q[c] = {field_q[c][3], field_q[c][2], field_q[c][1], field_q[c][0]};
    if (result_index[0])
      result_data = word1_q[result_index[3:1]];
    else
      result_data = word0_q[result_index[3:1]];
  end

  // Completion
  always_ff @(posedge clk) begin
    if (!reset_n || solve_start) begin
      last_write <= 1'b0;
      solve_done <= 1'b0;
    end else begin
      last_write <= p3_valid && p3_step == 5'(LAST_STEP) && p3_context == 3'd7;
      solve_done <= last_write;
    end
  end

endmodule
