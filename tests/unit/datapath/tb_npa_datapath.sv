// Unit testbench of the datapath, from stage al to the accumulators

module tb_npa_datapath;

  parameter int LANES = 2;
  parameter int MAX_PASSES = 16;

  localparam int LATENCY = 7;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic                   reset_in_n;
  logic                   scan_en;
  logic                   accum_clear;
  logic                   al_valid;
  logic                   al_first;
  logic                   al_last;
  logic [8*LANES-1:0]     al_sample_a;
  logic [8*LANES-1:0]     al_sample_b;
  logic [8*(LANES+3)-1:0] al_llr;
  logic [LANES-1:0]       al_counted;
  logic [23:0]            shadow_tap_a;
  logic [23:0]            shadow_tap_b;
  logic [1919:0]          acc_sum;
  logic [103:0]           acc_count;
  logic                   acc_first_update;
  logic                   acc_last_update;

  npa_datapath #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .reset_in_n       (reset_in_n),
    .scan_en          (scan_en),
    .accum_clear      (accum_clear),
    .al_valid         (al_valid),
    .al_first         (al_first),
    .al_last          (al_last),
    .al_sample_a      (al_sample_a),
    .al_sample_b      (al_sample_b),
    .al_llr           (al_llr),
    .al_counted       (al_counted),
    .shadow_tap_a     (shadow_tap_a),
    .shadow_tap_b     (shadow_tap_b),
    .acc_sum          (acc_sum),
    .acc_count        (acc_count),
    .acc_first_update (acc_first_update),
    .acc_last_update  (acc_last_update)
  );

  // Expected sums and counts, 88 words per pass
  logic [23:0] expected [88*MAX_PASSES];
  int          passes;
  int          errors = 0;
  int          checked = 0;

  // Cycle count and markers
  int cycle = 0;
  int first_seen [$];
  int last_seen [$];
  int first_updates = 0;
  bit check_due = 0;

  // The last update lands at the edge that closes the marker's cycle, so
  // the sums are read one edge later.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (check_due) begin
      check_due <= 0;
      check_pass();
    end

    if (al_valid && al_first) begin
      first_seen.push_back(cycle);
    end
    if (al_valid && al_last) begin
      last_seen.push_back(cycle);
    end

    if (acc_first_update) begin
      if (first_seen.size() == 0) begin
        $error("acc_first_update at cycle %0d without a first token", cycle);
        errors++;
      end else begin
        int delay;
        delay = cycle - first_seen.pop_front();
        if (delay != LATENCY) begin
          $error("first token took %0d cycles from al to its update, expected %0d", delay, LATENCY);
          errors++;
        end else begin
          $display("first token: al output to update marker in %0d cycles (al written in cycle 2, accumulators in cycle %0d)", delay, 3 + delay);
        end
      end
      first_updates++;
    end

    if (acc_last_update) begin
      if (last_seen.size() == 0) begin
        $error("acc_last_update at cycle %0d without a last token", cycle);
        errors++;
      end else begin
        int delay;
        delay = cycle - last_seen.pop_front();
        if (delay != LATENCY) begin
          $error("last token took %0d cycles from al to its update, expected %0d", delay, LATENCY);
          errors++;
        end
      end
      check_due <= 1;
    end
  end

  task automatic check_pass();
    int mismatches;
    mismatches = 0;
    if (checked >= passes) begin
      $error("more passes ended than were sent");
      errors++;
      return;
    end
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < 10; i++) begin
        logic [23:0] got;
        logic [23:0] want;
        got = acc_sum[(c*10 + i)*24 +: 24];
        want = expected[88*checked + 10*c + i];
        if (got !== want) begin
          if (mismatches < 8) begin
            $display("pass %0d context %0d sum %0d: got %06h, expected %06h", checked, c, i, got, want);
          end
          mismatches++;
        end
      end
      if (acc_count[13*c +: 13] !== expected[88*checked + 80 + c][12:0]) begin
        $display("pass %0d context %0d count: got %0d, expected %0d", checked, c,
                 acc_count[13*c +: 13], expected[88*checked + 80 + c]);
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $error("pass %0d: %0d of 88 values differ", checked, mismatches);
      errors += mismatches;
    end else begin
      $display("pass %0d: 80 sums and 8 counts match", checked);
    end
    checked++;
  endtask

  // Stimulus. The fields change at the falling edge, which the rising edge
  // sees as if they came from registers of stage al. Changing them at the
  // rising edge would race the gated clocks in the simulator.
  initial begin
    string stimulus_file;
    string expected_file;
    int    stream;
    int    fields;
    logic [3:0]             valid;
    logic [3:0]             first;
    logic [3:0]             last;
    logic [3:0]             clear;
    logic [8*LANES-1:0]     sample_a;
    logic [8*LANES-1:0]     sample_b;
    logic [8*(LANES+3)-1:0] llr;
    logic [LANES-1:0]       counted;
    logic [23:0]            tap_a;
    logic [23:0]            tap_b;

    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "no +stimulus file given");
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "no +expected file given");
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      $fatal(1, "no +passes count given");
    end
    if (passes < 1 || passes > MAX_PASSES) begin
      $fatal(1, "+passes=%0d is out of range", passes);
    end
    $readmemh(expected_file, expected, 0, 88*passes - 1);

    stream = $fopen(stimulus_file, "r");
    if (stream == 0) begin
      $fatal(1, "cannot open %s", stimulus_file);
    end

    reset_in_n = 1'b0;
    scan_en = 1'b0;
    accum_clear = 1'b0;
    al_valid = 1'b0;
    al_first = 1'b0;
    al_last = 1'b0;
    al_sample_a = '0;
    al_sample_b = '0;
    al_llr = '0;
    al_counted = '0;
    shadow_tap_a = '0;
    shadow_tap_b = '0;

    repeat (4) @(negedge clk);
    reset_in_n = 1'b1;
    repeat (3) @(negedge clk);

    while (!$feof(stream)) begin
      fields = $fscanf(stream, "%h %h %h %h %h %h %h %h %h %h\n",
                       valid, first, last, clear, sample_a, sample_b, llr, counted, tap_a, tap_b);
      if (fields != 10) begin
        if (fields <= 0 && $feof(stream)) begin
          break;
        end
        $fatal(1, "stimulus line has %0d fields", fields);
      end
      @(negedge clk);
      al_valid = valid[0];
      al_first = first[0];
      al_last = last[0];
      accum_clear = clear[0];
      al_sample_a = sample_a;
      al_sample_b = sample_b;
      al_llr = llr;
      al_counted = counted;
      shadow_tap_a = tap_a;
      shadow_tap_b = tap_b;
    end
    $fclose(stream);
    @(negedge clk);
    al_valid = 1'b0;
    accum_clear = 1'b0;
    repeat (20) @(negedge clk);

    if (checked != passes) begin
      $error("%0d of %0d passes ended", checked, passes);
      errors++;
    end
    if (first_updates != passes) begin
      $error("%0d first updates for %0d passes", first_updates, passes);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: LANES %0d, %0d passes", LANES, passes);
    $finish;
  end

endmodule
