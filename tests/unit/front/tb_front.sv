// Front-end unit testbench: capture, passes and the al-stage boundary

module tb_front;

  parameter int LANES = 2;

  localparam int GROUPS = (4096 + LANES - 1) / LANES;
  localparam int SAMPLE_BITS = 8 * LANES;
  localparam int LLR_BITS = 8 * (LANES + 3);
  localparam int TOKEN_BITS = 2 * SAMPLE_BITS + LLR_BITS + LANES;
  localparam int LAST_LLR_GROUP = (4080 + LANES - 1) / LANES - 1;
  localparam int MAX_PASSES = 16;

  logic                    clk = 1'b0;
  logic                    reset_in_n;
  logic                    scan_en;
  logic                    smp_valid;
  logic                    smp_first;
  logic [63:0]             smp_data;
  logic                    arm;
  logic                    llr_valid;
  logic [7:0]              llr_addr;
  logic [127:0]            llr_data;
  logic                    llr_ready;
  logic                    pass_start;
  logic [5:0]              offset_a;
  logic [5:0]              offset_b;
  logic [23:0]             tap_a;
  logic [23:0]             tap_b;

  logic [1:0]              window_state;
  logic                    beat_refused;
  logic                    first_read;
  logic                    llr_read_done;
  logic                    pass_busy;
  logic [23:0]             shadow_tap_a;
  logic [23:0]             shadow_tap_b;
  logic                    al_valid;
  logic                    al_first;
  logic                    al_last;
  logic [SAMPLE_BITS-1:0]  al_sample_a;
  logic [SAMPLE_BITS-1:0]  al_sample_b;
  logic [LLR_BITS-1:0]     al_llr;
  logic [LANES-1:0]        al_counted;
  logic                    sample_collision;
  logic                    llr_macro_enable;
  logic                    llr_macro_write;
  logic [7:0]              llr_macro_address;

  always #5 clk = ~clk;

  front_harness #(.LANES(LANES)) dut (.*, .llr_ready_in(llr_ready));

  // vectors
  logic [63:0]             samples [0:2047];
  logic [151:0]            writes [0:1023];
  logic [87:0]             passes [0:MAX_PASSES-1];
  logic [TOKEN_BITS-1:0]   expected [0:MAX_PASSES*2048-1];
  logic [TOKEN_BITS-1:0]   mask [0:MAX_PASSES*2048-1];
  string                   vector_dir;
  int                      pass_count;
  int                      write_index;

  // bookkeeping
  int edge_count = 0;
  int errors = 0;
  int refused_expected = 0;
  int refused_seen = 0;
  int current_pass = -1;
  int start_edge [0:MAX_PASSES-1];
  int late_write_edge [0:MAX_PASSES-1];
  int first_read_edge;
  int first_llr_read_edge;
  int al_first_edge;
  int llr_done_edge;
  int al_last_edge;
  int token;
  int llr_reads;
  int passes_done = 0;
  int aborted = 0;
  int write_edge = -100;
  int llr_margin_min = 1000;
  logic busy_expected = 1'b0;

  always @(posedge clk) begin
    edge_count++;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d pass %0d: %s", edge_count, current_pass, message);
  endtask

  // monitor, in the middle of each cycle
  logic reset_seen = 1'b0;

  always @(negedge clk) begin
    if (!dut.u_pass.reset_n) begin
      busy_expected = 1'b0;
      if (reset_seen && (al_valid || pass_busy || first_read || llr_read_done || beat_refused))
        fail("activity in reset");
      reset_seen = 1'b1;
    end else begin
      reset_seen = 1'b0;
      if (sample_collision)
        fail("sample bank read and capture write together");

      if (beat_refused)
        refused_seen++;

      if (llr_macro_enable && llr_macro_write)
        write_edge = edge_count;

      if (first_read) begin
        current_pass++;
        first_read_edge = edge_count;
        token = 0;
        llr_reads = 0;
        busy_expected = 1'b1;
        if (edge_count != start_edge[current_pass])
          fail($sformatf("first_read in cycle %0d, pass_start sampled at edge %0d", edge_count, start_edge[current_pass]));
      end

      if (llr_macro_enable && !llr_macro_write) begin
        if (llr_reads == 0) begin
          first_llr_read_edge = edge_count;
          if (edge_count + 1 - (late_write_edge[current_pass] + 1) < llr_margin_min)
            llr_margin_min = edge_count + 1 - (late_write_edge[current_pass] + 1);
          if (write_edge >= edge_count)
            fail("LLR read while a write is on the pins");
        end
        if (32'(llr_macro_address) != llr_reads)
          fail($sformatf("LLR read of word %0d, expected %0d", llr_macro_address, llr_reads));
        llr_reads++;
      end

      if (llr_read_done) begin
        llr_done_edge = edge_count;
        if (edge_count != first_read_edge + LAST_LLR_GROUP)
          fail($sformatf("llr_read_done %0d cycles after first_read", edge_count - first_read_edge));
        if (!(llr_macro_enable && !llr_macro_write && llr_macro_address == 8'd255))
          fail("llr_read_done without the read of word 255");
      end

      if (al_valid) begin
        logic [TOKEN_BITS-1:0] actual;
        logic [TOKEN_BITS-1:0] want;
        logic [TOKEN_BITS-1:0] care;
        actual = {al_counted, al_llr, al_sample_b, al_sample_a};
        want = expected[current_pass * 2048 + token];
        care = mask[current_pass * 2048 + token];
        if ((actual & care) != (want & care))
          fail($sformatf("token %0d: got %h, expected %h (mask %h)", token, actual, want, care));
        if (al_first != (token == 0))
          fail($sformatf("al_first %0d at token %0d", al_first, token));
        if (al_last != (token == GROUPS - 1))
          fail($sformatf("al_last %0d at token %0d", al_last, token));
        if (al_first) begin
          al_first_edge = edge_count;
          if (edge_count - first_read_edge != 3)
            fail($sformatf("al_first %0d cycles after first_read", edge_count - first_read_edge));
        end
        if (token != edge_count - first_read_edge - 3)
          fail("al tokens not in consecutive cycles");
        if (shadow_tap_a != passes[current_pass][47:24] || shadow_tap_b != passes[current_pass][23:0])
          fail("shadow taps changed during the pass");
        token++;
      end

      if (pass_busy != busy_expected)
        fail($sformatf("pass_busy %0d, expected %0d", pass_busy, busy_expected));

      if (al_valid && al_last) begin
        al_last_edge = edge_count;
        busy_expected = 1'b0;
        if (token != GROUPS)
          fail($sformatf("%0d tokens", token));
        if (llr_reads != 256)
          fail($sformatf("%0d LLR reads", llr_reads));
        $display("pass %0d: edges after the one sampling pass_start (%0d): first_read %0d, first LLR read %0d, last late write %0d, al_first %0d, llr_read_done %0d, al_last %0d",
                 current_pass, start_edge[current_pass], first_read_edge - start_edge[current_pass],
                 first_llr_read_edge + 1 - start_edge[current_pass], late_write_edge[current_pass] + 1 - start_edge[current_pass],
                 al_first_edge - start_edge[current_pass], llr_done_edge - start_edge[current_pass], al_last_edge - start_edge[current_pass]);
        passes_done++;
      end
    end
  end

  // drivers
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_beat(input logic [63:0] data, input logic first);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_first = first;
    smp_data = data;
    @(negedge clk);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
  endtask

  task automatic expect_state(input logic [1:0] state);
    if (window_state != state)
      fail($sformatf("window state %0d, expected %0d", window_state, state));
  endtask

  task automatic pulse_arm;
    @(negedge clk);
    arm = 1'b1;
    @(negedge clk);
    arm = 1'b0;
    expect_state(2'd1);
  endtask

  task automatic capture(input int window);
    pulse_arm();
    send_beat(64'h0123_4567_89ab_cdef, 1'b0);
    send_beat(64'hfedc_ba98_7654_3210, 1'b0);
    refused_expected += 2;
    expect_state(2'd1);
    for (int beat = 0; beat < 1024; beat++) begin
      logic first;
      first = (beat == 0) || ($urandom_range(15) == 0);
      @(negedge clk);
      smp_valid = 1'b1;
      smp_first = first;
      smp_data = samples[window * 1024 + beat];
      if ($urandom_range(3) == 0) begin
        @(negedge clk);
        smp_valid = 1'b0;
        smp_first = 1'b0;
        idle($urandom_range(2));
      end
      if (beat == 2)
        expect_state(2'd2);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    idle(2);
    expect_state(2'd3);
    send_beat(samples[0], 1'b1);
    send_beat(samples[1], 1'b0);
    refused_expected += 2;
    idle(2);
    expect_state(2'd3);
  endtask

  task automatic llr_write(input logic [7:0] address, input logic [127:0] data);
    llr_valid = 1'b1;
    llr_addr = address;
    llr_data = data;
  endtask

  task automatic llr_idle;
    llr_valid = 1'b0;
    llr_addr = $urandom();
    llr_data = {$urandom(), $urandom(), $urandom(), $urandom()};
  endtask

  // early writes of a pass, with random gaps while llr_ready is high
  task automatic early_writes(input int number);
    while (writes[write_index][151:144] == 8'(number) && writes[write_index][143:136] == 8'd0) begin
      @(negedge clk);
      llr_write(writes[write_index][135:128], writes[write_index][127:0]);
      write_index++;
      if ($urandom_range(2) == 0) begin
        @(negedge clk);
        llr_idle();
        idle($urandom_range(3));
      end
    end
    @(negedge clk);
    llr_idle();
  endtask

  // iteration-done at edge T with the two late writes at T and T+1
  task automatic start_pass(input int number);
    logic [87:0] parameters;
    int delay;
    parameters = passes[number];
    delay = int'(parameters[79:72]);
    offset_a = parameters[61:56];
    offset_b = parameters[53:48];
    tap_a = parameters[47:24];
    tap_b = parameters[23:0];
    while (pass_busy)
      @(negedge clk);
    idle($urandom_range(3));

    llr_write(writes[write_index][135:128], writes[write_index][127:0]);
    write_index++;
    @(negedge clk);
    llr_write(writes[write_index][135:128], writes[write_index][127:0]);
    write_index++;
    @(negedge clk);
    late_write_edge[number] = edge_count;
    llr_idle();
    llr_ready = 1'b0;
    idle(delay);
    pass_start = 1'b1;
    start_edge[number] = edge_count + 1;
    @(negedge clk);
    pass_start = 1'b0;

    // scrambled inputs must not reach the running pass
    idle(5);
    offset_a = $urandom();
    offset_b = $urandom();
    tap_a = $urandom();
    tap_b = $urandom();
  endtask

  task automatic run_pass(input int number);
    start_pass(number);
    while (!llr_read_done)
      @(negedge clk);
    @(negedge clk);
    llr_ready = 1'b1;
    if (number + 1 < pass_count)
      early_writes(number + 1);
    while (pass_busy)
      @(negedge clk);
  endtask

  // core reset in the tail of a pass, after its last LLR read, with a write
  // at the edge entering reset, which must still be stored
  task automatic abort_pass(input int number);
    start_pass(number);
    while (!llr_read_done)
      @(negedge clk);
    @(negedge clk);
    llr_ready = 1'b1;
    idle(2);
    reset_in_n = 1'b0;
    @(negedge clk);
    llr_write(writes[write_index][135:128], writes[write_index][127:0]);
    write_index++;
    @(negedge clk);
    llr_idle();
    llr_ready = 1'b0;
    if (dut.u_pass.reset_n)
      fail("reset not taken at the second edge");
    aborted++;
    idle(5);
    reset_in_n = 1'b1;
    idle(3);
    expect_state(2'd0);
    if (pass_busy || al_valid)
      fail("pass still running after reset");
    llr_ready = 1'b1;
    if (number + 1 < pass_count)
      early_writes(number + 1);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir))
      $fatal(1, "no +vectors=DIR");
    $readmemh({vector_dir, "/samples.hex"}, samples);
    $readmemh({vector_dir, "/writes.hex"}, writes);
    $readmemh({vector_dir, "/passes.hex"}, passes);
    $readmemh({vector_dir, "/expected.hex"}, expected);
    $readmemh({vector_dir, "/mask.hex"}, mask);
    pass_count = 0;
    while (passes[pass_count][87:80] != 8'hff)
      pass_count++;
    write_index = 0;

    reset_in_n = 1'b0;
    scan_en = 1'b0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
    arm = 1'b0;
    llr_idle();
    llr_ready = 1'b0;
    pass_start = 1'b0;
    offset_a = '0;
    offset_b = '0;
    tap_a = '0;
    tap_b = '0;
    idle(5);
    reset_in_n = 1'b1;
    idle(3);
    expect_state(2'd0);
    llr_ready = 1'b1;

    // beats on an empty window
    for (int beat = 0; beat < 3; beat++)
      send_beat(samples[beat], beat == 0);
    refused_expected += 3;
    idle(2);
    expect_state(2'd0);

    early_writes(0);
    capture(0);
    for (int number = 0; number < pass_count; number++) begin
      if (number > 0 && (passes[number][87:80] != passes[number - 1][87:80] || passes[number - 1][71:64] != 8'd0))
        capture(int'(passes[number][87:80]));
      if (passes[number][71:64] != 8'd0)
        abort_pass(number);
      else
        run_pass(number);
    end
    idle(20);

    if (passes_done != pass_count - aborted)
      fail($sformatf("%0d of %0d passes completed", passes_done, pass_count - aborted));
    if (refused_seen != refused_expected)
      fail($sformatf("%0d beats refused, expected %0d", refused_seen, refused_expected));
    if (writes[write_index][151:144] != 8'hff)
      fail("not every LLR write was sent");
    $display("LANES=%0d: %0d passes completed, %0d cut short by reset, %0d refused beats, first LLR read at least %0d edge after the last late write",
             LANES, passes_done, aborted, refused_seen, llr_margin_min);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
