// Unit testbench of the solver against the reference model's vectors

module npa_solver_tb;

  localparam int MAX_CASES   = 1024;
  localparam int CYCLE_LIMIT = 200;
  localparam int TIMEOUT     = 600;

  logic               clk = 1'b0;
  logic               reset_in_n;
  logic               solve_start;
  logic [8*10*24-1:0] acc_sum;
  logic [8*13-1:0]    acc_count;
  logic [12:0]        min_count;
  logic               current_word_valid;
  logic [3:0]         current_word_index;
  logic [63:0]        current_word_data;
  logic [3:0]         result_index;
  logic               solve_done;
  logic [63:0]        result_data;
  logic [7:0]         fail_mask;
  logic [6:0]         saturation_count;

  always #5 clk = ~clk;

  npa_solver #(
    .LANES (4)
  ) dut (
    .clk                (clk),
    .reset_in_n         (reset_in_n),
    .scan_en            (1'b0),
    .solve_start        (solve_start),
    .acc_sum            (acc_sum),
    .acc_count          (acc_count),
    .min_count          (min_count),
    .current_word_valid (current_word_valid),
    .current_word_index (current_word_index),
    .current_word_data  (current_word_data),
    .result_index       (result_index),
    .solve_done         (solve_done),
    .result_data        (result_data),
    .fail_mask          (fail_mask),
    .saturation_count   (saturation_count)
  );

  // Vectors
  logic [15:0] case_count [1];
  logic [23:0] sums_memory [MAX_CASES * 80];
  logic [15:0] counts_memory [MAX_CASES * 8];
  logic [15:0] config_memory [MAX_CASES];
  logic [63:0] current_memory [MAX_CASES * 16];
  logic [11:0] delivery_memory [MAX_CASES * 16];
  logic [63:0] expect_memory [MAX_CASES * 16];
  logic [15:0] result_memory [MAX_CASES];

  string directory;
  int    errors;
  int    longest;
  int    solves;

  // solve_done outside a solve is an error
  bit solving;

  always @(posedge clk) begin
    if (solve_done && !solving) begin
      errors++;
      $display("ERROR solve_done without a solve at %0t", $time);
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %s", message);
    end
  endtask

  // One solve: inputs, current word delivery, completion, results
  task automatic run_case(input int number, input bit reset_midway);
    int   cycle;
    int   last_delivery;
    bit   late;
    bit   done_seen;
    int   done_cycle;
    logic [63:0] expected;

    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < 10; i++)
        acc_sum[(c * 10 + i) * 24 +: 24] = sums_memory[number * 80 + c * 10 + i];
      acc_count[c * 13 +: 13] = counts_memory[number * 8 + c][12:0];
    end
    min_count = config_memory[number][12:0];
    last_delivery = 0;
    late = 1'b0;
    for (int w = 0; w < 16; w++) begin
      if (int'(delivery_memory[number * 16 + w][7:0]) > last_delivery)
        last_delivery = int'(delivery_memory[number * 16 + w][7:0]);
      late |= delivery_memory[number * 16 + w][8];
    end

    done_seen = 1'b0;
    done_cycle = 0;
    cycle = 0;
    solving = !reset_midway;
    while (!done_seen) begin
      solve_start = cycle == 0;
      current_word_valid = 1'b0;
      current_word_index = 4'd0;
      current_word_data = 64'd0;
      for (int w = 0; w < 16; w++) begin
        if (int'(delivery_memory[number * 16 + w][7:0]) == cycle) begin
          current_word_valid = 1'b1;
          current_word_index = 4'(w);
          current_word_data = current_memory[number * 16 + w];
        end
      end
      if (reset_midway && cycle == 90)
        reset_in_n = 1'b0;
      if (reset_midway && cycle == 93)
        reset_in_n = 1'b1;
      @(posedge clk);
      if (solve_done) begin
        done_seen = 1'b1;
        done_cycle = cycle;
      end
      #1;
      cycle++;
      if (reset_midway && cycle == 120) begin
        check(!solve_done, $sformatf("case %0d: solve_done after a core reset", number));
        solve_start = 1'b0;
        current_word_valid = 1'b0;
        return;
      end
      if (cycle > TIMEOUT) begin
        check(1'b0, $sformatf("case %0d: no solve_done within %0d cycles", number, TIMEOUT));
        $fatal(1, "solver hung");
      end
    end
    solve_start = 1'b0;
    current_word_valid = 1'b0;
    @(negedge clk);
    solving = 1'b0;

    check(done_cycle > last_delivery,
          $sformatf("case %0d: solve_done at cycle %0d, before the last current word at %0d", number, done_cycle, last_delivery));
    if (!late) begin
      check(done_cycle <= CYCLE_LIMIT, $sformatf("case %0d: solve took %0d cycles", number, done_cycle));
      if (done_cycle > longest)
        longest = done_cycle;
    end
    solves++;

    // Results hold after the pulse
    @(posedge clk);
    #1;
    for (int w = 0; w < 16; w++) begin
      result_index = 4'(w);
      #1;
      expected = expect_memory[number * 16 + w];
      check(result_data === expected,
            $sformatf("case %0d word %0d: got %016x, expected %016x", number, w, result_data, expected));
    end
    check(fail_mask === result_memory[number][7:0],
          $sformatf("case %0d: fail_mask %02x, expected %02x", number, fail_mask, result_memory[number][7:0]));
    check(saturation_count === result_memory[number][14:8],
          $sformatf("case %0d: saturation_count %0d, expected %0d", number, saturation_count, result_memory[number][14:8]));
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      directory = "tests/unit/solver/vectors";
    $readmemh({directory, "/cases.hex"}, case_count);
    $readmemh({directory, "/sums.hex"}, sums_memory);
    $readmemh({directory, "/counts.hex"}, counts_memory);
    $readmemh({directory, "/config.hex"}, config_memory);
    $readmemh({directory, "/current.hex"}, current_memory);
    $readmemh({directory, "/delivery.hex"}, delivery_memory);
    $readmemh({directory, "/expect.hex"}, expect_memory);
    $readmemh({directory, "/result.hex"}, result_memory);
    if (case_count[0] === 16'bx || case_count[0] == 16'd0 || int'(case_count[0]) > MAX_CASES)
      $fatal(1, "no vectors in %s", directory);

    errors = 0;
    solving = 1'b0;
    longest = 0;
    solves = 0;
    reset_in_n = 1'b0;
    solve_start = 1'b0;
    current_word_valid = 1'b0;
    current_word_index = 4'd0;
    current_word_data = 64'd0;
    result_index = 4'd0;
    acc_sum = '0;
    acc_count = '0;
    min_count = 13'd16;
    repeat (4) @(posedge clk);
    #1;
    reset_in_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;

    for (int n = 0; n < int'(case_count[0]); n++) begin
      if (n == 7)
        run_case(n, 1'b1);
      run_case(n, 1'b0);
      repeat (n % 3) @(posedge clk);
      #1;
    end

    $display("FIGURE solve_cycles %0d", longest);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors in %0d solves", errors, solves);
    $display("PASS: %0d solves, fail_mask, saturation_count and all 16 words bit-exact", solves);
    $finish;
  end

endmodule
