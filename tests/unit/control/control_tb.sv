// Unit testbench of the register file, engine control and matrix store.
// The capture, pass, datapath and solver are replaced by small stand-ins
// below, so that every iteration-done, command and reset case can be timed
// to the cycle. Every failed check is counted, and the run ends with $fatal
// if any failed.

`timescale 1ns / 1ps

module control_tb;

  localparam int LANES = 2;

  localparam logic [1:0] EMPTY     = 2'd0;
  localparam logic [1:0] ARMED     = 2'd1;
  localparam logic [1:0] CAPTURING = 2'd2;
  localparam logic [1:0] FULL      = 2'd3;

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] PASS   = 3'd1;
  localparam logic [2:0] SOLVE  = 3'd2;
  localparam logic [2:0] OUTPUT = 3'd3;
  localparam logic [2:0] RESEND = 3'd4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CMD          = 12'h004;
  localparam logic [11:0] A_STATUS       = 12'h008;
  localparam logic [11:0] A_OFFSET       = 12'h00c;
  localparam logic [11:0] A_TAP_A        = 12'h010;
  localparam logic [11:0] A_TAP_B        = 12'h014;
  localparam logic [11:0] A_MIN_COUNT    = 12'h018;
  localparam logic [11:0] A_IRQ_ENABLE   = 12'h01c;
  localparam logic [11:0] A_IRQ_STATUS   = 12'h020;
  localparam logic [11:0] A_LATENCY      = 12'h024;
  localparam logic [11:0] A_TURNAROUND   = 12'h028;
  localparam logic [11:0] A_BEAT_REFUSED = 12'h030;
  localparam logic [11:0] A_ARM_REFUSED  = 12'h034;
  localparam logic [11:0] A_DONE_DROPPED = 12'h038;
  localparam logic [11:0] A_CMD_REFUSED  = 12'h03c;
  localparam logic [11:0] A_SAT_COUNT    = 12'h040;
  localparam logic [11:0] A_SET_COUNT    = 12'h044;

  localparam int ARM      = 0;
  localparam int ROLLBACK = 1;
  localparam int RESTORE  = 2;
  localparam int CLEAR    = 3;

  // Clocks: clk_reg rises with every other clk_core rising edge
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always #5 clk_core = ~clk_core;

  initial begin
    #5;
    forever begin
      clk_reg = 1'b1;
      #10;
      clk_reg = 1'b0;
      #10;
    end
  end

  // Core edge number of the rising edge at or just before now
  function automatic longint edge_now();
    return ($time - 5) / 10;
  endfunction

  // Ports
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        llr_iter_done = 1'b0;
  logic        llr_ready;
  logic        mtx_valid;
  logic        mtx_ready = 1'b1;
  logic [63:0] mtx_data;
  logic [2:0]  mtx_ctx;
  logic        mtx_word;
  logic        mtx_last;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'd0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'd0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = 12'd0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en = 1'b0;

  // Units under test
  logic core_reset_port_n;
  logic reg_reset_port_n;

  npa_reset_reg u_core_reset_port (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .reset_n    (core_reset_port_n)
  );

  npa_reset_reg u_reg_reset_port (
    .clk        (clk_reg),
    .reset_in_n (rst_reg_n),
    .reset_n    (reg_reset_port_n)
  );

  logic        register_reset_n;
  logic [3:0]  command_toggle;
  logic [5:0]  offset_a;
  logic [5:0]  offset_b;
  logic [23:0] tap_a;
  logic [23:0] tap_b;
  logic [12:0] min_count;
  logic        access_toggle;
  logic [6:0]  access_address;
  logic        access_half;
  logic        access_write;
  logic [63:0] access_write_data;
  logic        access_done_toggle;
  logic [31:0] access_read_data;
  logic        core_in_reset;
  logic [1:0]  window_state;
  logic [2:0]  engine_state;
  logic        done_held;
  logic        command_held;
  logic [1:0]  current_region;
  logic [1:0]  previous_region;
  logic        previous_valid;
  logic [7:0]  fail_mask_last;
  logic [2:0]  irq_status;
  logic [7:0]  latency;
  logic [15:0] turnaround;
  logic [15:0] beat_refused_count;
  logic [15:0] arm_refused_count;
  logic [15:0] done_dropped_count;
  logic [15:0] command_refused_count;
  logic [15:0] saturation_total;
  logic [15:0] set_count;

  npa_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                   (clk_reg),
    .reset_in_n            (reg_reset_port_n),
    .scan_en               (scan_en),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .irq                   (irq),
    .register_reset_n      (register_reset_n),
    .command_toggle        (command_toggle),
    .offset_a              (offset_a),
    .offset_b              (offset_b),
    .tap_a                 (tap_a),
    .tap_b                 (tap_b),
    .min_count             (min_count),
    .access_toggle         (access_toggle),
    .access_address        (access_address),
    .access_half           (access_half),
    .access_write          (access_write),
    .access_write_data     (access_write_data),
    .access_done_toggle    (access_done_toggle),
    .access_read_data      (access_read_data),
    .core_in_reset         (core_in_reset),
    .window_state          (window_state),
    .engine_state          (engine_state),
    .done_held             (done_held),
    .command_held          (command_held),
    .current_region        (current_region),
    .previous_region       (previous_region),
    .previous_valid        (previous_valid),
    .fail_mask             (fail_mask_last),
    .irq_status            (irq_status),
    .latency               (latency),
    .turnaround            (turnaround),
    .beat_refused_count    (beat_refused_count),
    .arm_refused_count     (arm_refused_count),
    .done_dropped_count    (done_dropped_count),
    .command_refused_count (command_refused_count),
    .saturation_total      (saturation_total),
    .set_count             (set_count)
  );

  logic        toggle_quiet;
  logic        beat_refused = 1'b0;
  logic        arm;
  logic        pass_start;
  logic        first_read;
  logic        llr_read_done;
  logic        acc_first_update;
  logic        acc_last_update;
  logic        solve_start;
  logic [12:0] shadow_min_count;
  logic        solve_done;
  logic [7:0]  fail_mask = 8'd0;
  logic [6:0]  saturation_count = 7'd0;
  logic        output_start;
  logic        rollback_apply;
  logic        restore_apply;
  logic        set_sent;

  npa_ctrl u_ctrl (
    .clk                   (clk_core),
    .reset_in_n            (core_reset_port_n),
    .llr_iter_done         (llr_iter_done),
    .llr_ready             (llr_ready),
    .register_reset_n      (register_reset_n),
    .command_toggle        (command_toggle),
    .min_count             (min_count),
    .core_in_reset         (core_in_reset),
    .toggle_quiet          (toggle_quiet),
    .window_state          (window_state),
    .beat_refused          (beat_refused),
    .arm                   (arm),
    .pass_start            (pass_start),
    .first_read            (first_read),
    .llr_read_done         (llr_read_done),
    .acc_first_update      (acc_first_update),
    .acc_last_update       (acc_last_update),
    .solve_start           (solve_start),
    .shadow_min_count      (shadow_min_count),
    .solve_done            (solve_done),
    .fail_mask             (fail_mask),
    .saturation_count      (saturation_count),
    .engine_state          (engine_state),
    .output_start          (output_start),
    .rollback_apply        (rollback_apply),
    .restore_apply         (restore_apply),
    .set_sent              (set_sent),
    .previous_valid        (previous_valid),
    .done_held             (done_held),
    .command_held          (command_held),
    .fail_mask_last        (fail_mask_last),
    .irq_status            (irq_status),
    .latency               (latency),
    .turnaround            (turnaround),
    .beat_refused_count    (beat_refused_count),
    .arm_refused_count     (arm_refused_count),
    .done_dropped_count    (done_dropped_count),
    .command_refused_count (command_refused_count),
    .saturation_total      (saturation_total),
    .set_count             (set_count)
  );

  logic        store_enable;
  logic        store_write;
  logic [6:0]  store_address;
  logic [63:0] store_write_data;
  logic [63:0] store_read_data;
  logic        current_word_valid;
  logic [3:0]  current_word_index;
  logic [63:0] current_word_data;
  logic [3:0]  result_index;
  logic [63:0] result_data;

  npa_mtx u_matrix (
    .clk                (clk_core),
    .reset_in_n         (core_reset_port_n),
    .mtx_valid          (mtx_valid),
    .mtx_ready          (mtx_ready),
    .mtx_data           (mtx_data),
    .mtx_ctx            (mtx_ctx),
    .mtx_word           (mtx_word),
    .mtx_last           (mtx_last),
    .store_enable       (store_enable),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_write_data   (store_write_data),
    .store_read_data    (store_read_data),
    .engine_state       (engine_state),
    .solve_start        (solve_start),
    .output_start       (output_start),
    .rollback_apply     (rollback_apply),
    .restore_apply      (restore_apply),
    .toggle_quiet       (toggle_quiet),
    .set_sent           (set_sent),
    .current_region     (current_region),
    .previous_region    (previous_region),
    .previous_valid     (previous_valid),
    .current_word_valid (current_word_valid),
    .current_word_index (current_word_index),
    .current_word_data  (current_word_data),
    .result_index       (result_index),
    .result_data        (result_data),
    .access_toggle      (access_toggle),
    .access_address     (access_address),
    .access_half        (access_half),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_done_toggle (access_done_toggle),
    .access_read_data   (access_read_data)
  );

  npa_sram_128x64 u_mtx (
    .clk        (clk_core),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // Error count
  int errors = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endfunction

  // Capture stand-in: follows arm, and the testbench moves it on
  logic       unit_core_reset_n;
  logic       window_load = 1'b0;
  logic [1:0] window_next = EMPTY;

  always_ff @(posedge clk_core) begin
    unit_core_reset_n <= core_reset_port_n;
  end

  always_ff @(posedge clk_core) begin
    if (!unit_core_reset_n) begin
      window_state <= EMPTY;
    end else if (arm) begin
      window_state <= ARMED;
    end else if (window_load) begin
      window_state <= window_next;
    end
  end

  // Pass and datapath stand-in, with the stage plan's timing
  int pass_groups = 24;
  int pass_age = 0;
  bit pass_running = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!unit_core_reset_n) begin
      pass_running <= 1'b0;
      pass_age <= 0;
    end else if (pass_start) begin
      pass_running <= 1'b1;
      pass_age <= 1;
    end else if (pass_running) begin
      pass_age <= pass_age + 1;
      if (pass_age == pass_groups + 10) begin
        pass_running <= 1'b0;
      end
    end
  end

  assign first_read = pass_running && (pass_age == 1);
  assign llr_read_done = pass_running && (pass_age == pass_groups);
  assign acc_first_update = pass_running && (pass_age == 11);
  assign acc_last_update = pass_running && (pass_age == pass_groups + 10);

  // Solver stand-in: fresh words, or the current ones for failed contexts
  int          solve_cycles = 40;
  int          solve_age = 0;
  bit          solving = 1'b0;
  int          solve_serial = 0;
  logic [63:0] current_words [16];
  bit [15:0]   current_seen = 16'd0;
  logic [12:0] solve_min_count;

  function automatic logic [63:0] fresh_word(input int serial, input int index);
    return {16'hc0de, 16'(serial), 16'(index), 16'(serial * 16 + index) ^ 16'h5a5a};
  endfunction

  always_ff @(posedge clk_core) begin
    if (!unit_core_reset_n) begin
      solving <= 1'b0;
      solve_age <= 0;
    end else if (solve_start) begin
      solving <= 1'b1;
      solve_age <= 1;
      solve_serial <= solve_serial + 1;
      current_seen <= 16'd0;
      solve_min_count <= shadow_min_count;
    end else if (solving) begin
      solve_age <= solve_age + 1;
      if (solve_age == solve_cycles) begin
        solving <= 1'b0;
      end
    end
    if (current_word_valid) begin
      current_words[current_word_index] <= current_word_data;
      current_seen[current_word_index] <= 1'b1;
    end
  end

  assign solve_done = solving && (solve_age == solve_cycles);
  assign result_data = fail_mask[result_index[3:1]] ? current_words[result_index] : fresh_word(solve_serial, 32'(result_index));

  always @(posedge clk_core) begin
    if (solve_done) begin
      check(current_seen == 16'hffff, "solver stand-in: not all current words arrived before solve_done");
    end
  end

  // Reference of the store and the set pointers
  logic [63:0] region_model [4][16];
  int          model_current = 0;
  int          model_previous = 0;
  bit          model_previous_valid = 1'b0;

  function automatic int model_scratch();
    for (int r = 1; r < 4; r++) begin
      if ((r != model_current) && (r != model_previous)) begin
        return r;
      end
    end
    return -1;
  endfunction

  // Expected sets: "N" new set, "B" rollback resend, "S" restore resend
  string expected_sets [$];
  int    sets_received = 0;
  int    new_sets_received = 0;
  longint last_beat_edge = 0;

  // Matrix port monitor
  int          beat = 0;
  logic [63:0] set_words [16];
  bit          stalled = 1'b0;
  logic [63:0] stalled_data;
  logic [2:0]  stalled_ctx;
  logic        stalled_word;
  logic        stalled_last;

  always @(posedge clk_core) begin
    if (!unit_core_reset_n) begin
      beat = 0;
      stalled = 1'b0;
    end else begin
      if (stalled) begin
        check(mtx_valid, "mtx_valid fell before the beat transferred");
        check((mtx_data == stalled_data) && (mtx_ctx == stalled_ctx) && (mtx_word == stalled_word) && (mtx_last == stalled_last),
              "beat changed while stalled");
      end
      stalled = mtx_valid && !mtx_ready;
      stalled_data = mtx_data;
      stalled_ctx = mtx_ctx;
      stalled_word = mtx_word;
      stalled_last = mtx_last;
      if (mtx_valid && mtx_ready) begin
        check((mtx_ctx == 3'(beat / 2)) && (mtx_word == 1'(beat % 2)), $sformatf("beat %0d has ctx %0d word %0d", beat, mtx_ctx, mtx_word));
        check(mtx_last == (beat == 15), $sformatf("mtx_last wrong on beat %0d", beat));
        set_words[beat] = mtx_data;
        beat++;
        if (mtx_last) begin
          beat = 0;
          last_beat_edge = edge_now();
          set_arrived();
        end
      end
    end
  end

  function automatic void set_arrived();
    string kind;
    sets_received++;
    if (expected_sets.size() == 0) begin
      check(1'b0, "a set arrived that no step expected");
      return;
    end
    kind = expected_sets.pop_front();
    if (kind == "N") begin
      int scratch;
      new_sets_received++;
      scratch = model_scratch();
      for (int i = 0; i < 16; i++) begin
        logic [63:0] expected;
        expected = fail_mask[i / 2] ? region_model[model_current][i] : fresh_word(solve_serial, i);
        check(set_words[i] === expected, $sformatf("new set word %0d is %h, expected %h", i, set_words[i], expected));
        region_model[scratch][i] = set_words[i];
      end
      model_previous = model_current;
      model_current = scratch;
      model_previous_valid = 1'b1;
    end else begin
      if (kind == "B") begin
        int swap;
        swap = model_current;
        model_current = model_previous;
        model_previous = swap;
      end else begin
        model_previous = model_current;
        model_current = 0;
        model_previous_valid = 1'b1;
      end
      for (int i = 0; i < 16; i++) begin
        check(set_words[i] === region_model[model_current][i],
              $sformatf("resent word %0d of R%0d is %h, expected %h", i, model_current, set_words[i], region_model[model_current][i]));
      end
    end
  endfunction

  // The current set reaches the solver
  always @(posedge clk_core) begin
    if (solve_done) begin
      for (int i = 0; i < 16; i++) begin
        check(current_words[i] === region_model[model_current][i], $sformatf("current word %0d differs from R%0d", i, model_current));
      end
    end
  end

  // Scratch writes never reach R0
  always @(posedge clk_core) begin
    if (store_enable && store_write && (store_address[6:5] == 2'd0) && (engine_state != IDLE) && (engine_state != PASS)) begin
      check(1'b0, "the engine wrote into R0");
    end
  end

  // Command pulses inside the core, against the commands written
  int pulses [4] = '{0, 0, 0, 0};
  int commands_issued [4] = '{0, 0, 0, 0};

  always @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (u_ctrl.command[c]) begin
        pulses[c]++;
      end
    end
  end

  task automatic check_pulses(input string where);
    for (int c = 0; c < 4; c++) begin
      check(pulses[c] == commands_issued[c], $sformatf("%s: command %0d made %0d pulses for %0d writes", where, c, pulses[c], commands_issued[c]));
    end
  endtask

  // Pass starts and llr_ready, by edge
  longint pass_start_edges [$];
  bit     llr_ready_at [longint];

  always @(posedge clk_core) begin
    llr_ready_at[edge_now()] = llr_ready;
    if (pass_start) begin
      pass_start_edges.push_back(edge_now());
    end
  end

  // AXI handshakes stay low through a register reset
  logic unit_reg_reset_n;

  always_ff @(posedge clk_reg) begin
    unit_reg_reset_n <= reg_reset_port_n;
  end

  always @(posedge clk_reg) begin
    if (!unit_reg_reset_n) begin
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
            "AXI ready or valid high in register reset");
    end
  end

  // Matrix port stays quiet in core reset
  always @(posedge clk_core) begin
    if (!unit_core_reset_n) begin
      check(!mtx_valid, "mtx_valid high in core reset");
    end
  end

  // AXI master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, input int order = 0);
    bit address_done;
    bit data_done;
    int cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    @(negedge clk_core);
    if (order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
    end
    if (order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobes;
    end
    while (!(address_done && data_done)) begin
      @(posedge clk_reg);
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      @(negedge clk_core);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      cycles++;
      if ((order == 1) && address_done && !data_done && !s_axi_wvalid && (cycles > 3)) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
      end
      if ((order == 2) && data_done && !address_done && !s_axi_awvalid && (cycles > 3)) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (cycles > 2000) begin
        check(1'b0, "AXI write address or data never accepted");
        break;
      end
    end
    s_axi_bready = 1'b1;
    cycles = 0;
    forever begin
      @(posedge clk_reg);
      if (s_axi_bvalid) break;
      cycles++;
      if (cycles > 20000) begin
        check(1'b0, "AXI write response never came");
        break;
      end
    end
    response = s_axi_bresp;
    @(negedge clk_core);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    cycles = 0;
    @(negedge clk_core);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    forever begin
      @(posedge clk_reg);
      if (s_axi_arready) break;
      cycles++;
      if (cycles > 2000) begin
        check(1'b0, "AXI read address never accepted");
        break;
      end
    end
    @(negedge clk_core);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    cycles = 0;
    forever begin
      @(posedge clk_reg);
      if (s_axi_rvalid) break;
      cycles++;
      if (cycles > 20000) begin
        check(1'b0, "AXI read data never came");
        break;
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk_core);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input logic [3:0] strobes = 4'hf, input int order = 0);
    logic [1:0] response;
    axi_write(address, data, strobes, response, order);
    check(response == expected, $sformatf("write %h <= %h strobes %b: response %0d, expected %0d", address, data, strobes, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(response == expected, $sformatf("read %h: response %0d, expected %0d", address, response, expected));
    check(data == expected_data, $sformatf("read %h: %h, expected %h", address, data, expected_data));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == OKAY, $sformatf("read %h: response %0d", address, response));
  endtask

  task automatic command(input int which);
    write_expect(A_CMD, 32'(1 << which), OKAY);
    commands_issued[which]++;
  endtask

  task automatic store_write_word(input int word, input logic [63:0] value);
    write_expect(12'h400 + 12'(word * 8), value[31:0], OKAY);
    write_expect(12'h404 + 12'(word * 8), value[63:32], OKAY);
  endtask

  // Core-side helpers
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic set_window(input logic [1:0] value);
    @(negedge clk_core);
    window_next = value;
    window_load = 1'b1;
    @(negedge clk_core);
    window_load = 1'b0;
  endtask

  task automatic iteration_done(output longint sampled);
    @(negedge clk_core);
    llr_iter_done = 1'b1;
    @(posedge clk_core);
    sampled = edge_now();
    @(negedge clk_core);
    llr_iter_done = 1'b0;
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit = 100000);
    int cycles;
    cycles = 0;
    while (engine_state != state) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        check(1'b0, $sformatf("engine never reached state %0d", state));
        break;
      end
    end
  endtask

  task automatic wait_sets(input int count, input int limit = 200000);
    int cycles;
    cycles = 0;
    while (sets_received < count) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        check(1'b0, $sformatf("only %0d of %0d sets arrived", sets_received, count));
        break;
      end
    end
  endtask

  task automatic check_pointers(input string where);
    logic [31:0] status;
    read_value(A_STATUS, status);
    check(status[9:8] == 2'(model_current), $sformatf("%s: CUR R%0d, expected R%0d", where, status[9:8], model_current));
    check(status[12] == model_previous_valid, $sformatf("%s: PREV valid %0d, expected %0d", where, status[12], model_previous_valid));
    if (model_previous_valid) begin
      check(status[11:10] == 2'(model_previous), $sformatf("%s: PREV R%0d, expected R%0d", where, status[11:10], model_previous));
    end
  endtask

  task automatic expect_counter(input logic [11:0] address, input int value, input string name);
    logic [31:0] data;
    read_value(address, data);
    check(data == 32'(value), $sformatf("%s reads %0d, expected %0d", name, data, value));
  endtask

  // Wait for the command pulse of the next CMD toggle and line up an event
  // with it: the toggle changes at a clk_reg edge and the pulse is high in
  // the second core cycle after it.
  task automatic command_with_event(input int which, input int event_kind, input int lag = 0);
    fork
      command(which);
      begin
        // The iteration-done goes through a port register, the refused
        // beat enters the control logic directly.
        @(command_toggle);
        @(negedge clk_core);
        @(negedge clk_core);
        if (event_kind != 0) begin
          @(negedge clk_core);
        end
        repeat (lag) @(negedge clk_core);
        if (event_kind == 0) begin
          llr_iter_done = 1'b1;
        end else begin
          beat_refused = 1'b1;
        end
        @(negedge clk_core);
        llr_iter_done = 1'b0;
        beat_refused = 1'b0;
      end
    join
  endtask

  int coincidences [4] = '{0, 0, 0, 0};

  always @(posedge clk_core) begin
    if (u_ctrl.command[ARM] && u_ctrl.iteration_done) begin
      coincidences[ARM]++;
    end
    if (u_ctrl.command[CLEAR] && beat_refused) begin
      coincidences[CLEAR]++;
    end
  end

  // Full pass with its set; returns the iteration-done edge
  task automatic run_pass(output longint sampled);
    int sets_before;
    sets_before = sets_received;
    expected_sets.push_back("N");
    iteration_done(sampled);
    wait_sets(sets_before + 1);
  endtask

  // Bring every command toggle to 1, an odd number of writes since the
  // register reset, so that a reset that cleared a toggle would look like a
  // command.
  task automatic make_toggles_odd();
    int order [4] = '{ARM, CLEAR, RESTORE, ROLLBACK};
    foreach (order[n]) begin
      int c;
      c = order[n];
      if (!command_toggle[c]) begin
        if ((c == RESTORE) || ((c == ROLLBACK) && model_previous_valid)) begin
          expected_sets.push_back((c == RESTORE) ? "S" : "B");
          command(c);
          wait_sets(sets_received + 1);
        end else begin
          command(c);
          core_cycles(8);
        end
        wait_state(IDLE);
      end
    end
    check(command_toggle == 4'hf, "command toggles not all set before a reset");
    check_pulses("before a reset");
  endtask

  // Random backpressure
  bit ready_random = 1'b0;

  always @(negedge clk_core) begin
    if (ready_random) begin
      mtx_ready = ($urandom_range(0, 99) < 60);
    end
  end

  // Tests
  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    longint      sampled;
    longint      start_edge;
    longint      held_edge;
    int          sets_before;
    int          starts;
    logic [11:0] unmapped [5] = '{12'h02c, 12'h048, 12'h3fc, 12'h800, 12'hffc};

    // Power-up reset of both domains
    core_cycles(6);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_cycles(8);

    // First access after power-up
    read_expect(A_ID, {16'h4e50, 8'h01, 8'(LANES)});
    read_expect(A_MIN_COUNT, 32'd16);
    read_expect(A_STATUS, 32'd0);
    check(llr_ready, "llr_ready low after reset");

    // AXI responses
    write_expect(A_ID, 32'h1234, SLVERR);
    write_expect(A_STATUS, 32'h1234, SLVERR);
    write_expect(A_IRQ_STATUS, 32'h7, SLVERR);
    write_expect(A_LATENCY, 32'h7, SLVERR);
    write_expect(A_TURNAROUND, 32'h7, SLVERR);
    write_expect(A_SET_COUNT, 32'h7, SLVERR);
    write_expect(A_CMD_REFUSED, 32'h7, SLVERR);
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hffff_ffff, DECERR);
      read_expect(unmapped[i], 32'd0, DECERR);
    end
    read_expect(A_CMD, 32'd0);
    write_expect(A_CMD, 32'h3, SLVERR);
    write_expect(A_CMD, 32'hc, SLVERR);
    write_expect(A_CMD, 32'h0, OKAY);
    write_expect(A_CMD, 32'h10, OKAY);
    write_expect(A_OFFSET, 32'h0000_1010, OKAY);
    read_expect(A_OFFSET, 32'h0000_1010);
    write_expect(A_OFFSET, 32'h0000_3030, OKAY);
    read_expect(A_OFFSET, 32'h0000_3030);
    write_expect(A_OFFSET, 32'h0000_0011, SLVERR);
    write_expect(A_OFFSET, 32'h0000_2f00, SLVERR);
    read_expect(A_OFFSET, 32'h0000_3030);
    write_expect(A_OFFSET, 32'hffff_0f05, OKAY, 4'b0001);
    read_expect(A_OFFSET, 32'h0000_3005);
    write_expect(A_OFFSET, 32'h0000_1100, SLVERR, 4'b0010);
    read_expect(A_OFFSET, 32'h0000_3005);
    check((offset_a == 6'd5) && (offset_b == 6'h30), "OFFSET fields not at the core");
    write_expect(A_TAP_A, 32'hffaa_bbcc, OKAY);
    read_expect(A_TAP_A, 32'h00aa_bbcc);
    write_expect(A_TAP_A, 32'h0000_1100, OKAY, 4'b0010);
    read_expect(A_TAP_A, 32'h00aa_11cc);
    write_expect(A_TAP_B, 32'h0012_3456, OKAY, 4'hf, 1);
    read_expect(A_TAP_B, 32'h0012_3456);
    write_expect(A_TAP_B, 32'h0065_4321, OKAY, 4'hf, 2);
    read_expect(A_TAP_B, 32'h0065_4321);
    write_expect(A_MIN_COUNT, 32'hffff_ffff, OKAY);
    read_expect(A_MIN_COUNT, 32'h0000_1fff);
    write_expect(A_MIN_COUNT, 32'h0000_0020, OKAY, 4'b0001);
    read_expect(A_MIN_COUNT, 32'h0000_1f20);
    write_expect(A_MIN_COUNT, 32'd24, OKAY);
    write_expect(A_IRQ_ENABLE, 32'hff, OKAY);
    read_expect(A_IRQ_ENABLE, 32'h7);
    write_expect(A_IRQ_ENABLE, 32'h0, OKAY);

    // Write first when a read and a write both wait
    begin
      logic [31:0] read_data;
      logic [1:0]  read_response;
      logic [1:0]  write_response;
      fork
        axi_write(A_TAP_B, 32'h0011_2233, 4'hf, write_response);
        axi_read(A_TAP_B, read_data, read_response);
      join
      check(read_data == 32'h0011_2233, "read served before a write that waited with it");
    end

    // Store window
    write_expect(12'h400, 32'h1111_2222, OKAY);
    write_expect(12'h404, 32'h3333_4444, OKAY);
    read_expect(12'h400, 32'h1111_2222);
    read_expect(12'h404, 32'h3333_4444);
    write_expect(12'h404, 32'h5555_6666, SLVERR, 4'b0111);
    write_expect(12'h400, 32'h5555_6666, SLVERR, 4'b1110);
    read_expect(12'h404, 32'h3333_4444);

    // Load every region
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 16; i++) begin
        region_model[r][i] = {8'(r), 8'(i), 16'hbeef, 32'(r * 1000 + i)};
        store_write_word(r * 32 + i, region_model[r][i]);
      end
    end
    read_expect(12'h400 + 12'(3 * 32 * 8 + 5 * 8 + 4), region_model[3][5][63:32]);
    $display("%0t register file and store access done, %0d errors", $time, errors);

    // Iteration-done on EMPTY, ARMED and CAPTURING
    iteration_done(sampled);
    core_cycles(4);
    check(llr_ready_at[sampled + 2] && llr_ready_at[sampled + 3], "llr_ready fell for a dropped iteration-done");
    command(ARM);
    core_cycles(6);
    check(window_state == ARMED, "ARM not accepted in IDLE");
    iteration_done(sampled);
    set_window(CAPTURING);
    iteration_done(sampled);
    core_cycles(4);
    expect_counter(A_DONE_DROPPED, 3, "DONE_DROPPED after EMPTY, ARMED, CAPTURING");
    check(pass_start_edges.size() == 0, "a pass started on a window that was not FULL");

    // FULL and IDLE: the pass starts at t+1, llr_ready low from t+2
    set_window(FULL);
    expected_sets.push_back("N");
    iteration_done(start_edge);
    core_cycles(4);
    check(pass_start_edges.size() == 1, "no pass start");
    check(pass_start_edges[0] == start_edge + 2, $sformatf("pass_start seen at edge t+%0d", pass_start_edges[0] - start_edge));
    check(llr_ready_at[start_edge + 1] && !llr_ready_at[start_edge + 2], "llr_ready not low from edge t+2");

    // In the pass: drop, ARM refused
    iteration_done(sampled);
    command(ARM);
    check(engine_state == PASS, "pass ended too early for the test");
    wait_state(SOLVE);

    // In the solve: hold one, drop the second, refuse ARM while held
    iteration_done(held_edge);
    core_cycles(2);
    check(done_held, "iteration-done in SOLVE not held");
    iteration_done(sampled);
    command(ARM);
    expected_sets.push_back("N");
    wait_sets(1);
    check(llr_ready_at[sampled + 2] == 1'b0, "llr_ready high while an iteration-done is held");
    expect_counter(A_DONE_DROPPED, 5, "DONE_DROPPED after the pass and the second held");
    expect_counter(A_ARM_REFUSED, 2, "ARM_REFUSED in PASS and with one held");
    expect_counter(A_LATENCY, 11, "LATENCY");
    read_value(A_TURNAROUND, data);
    check(data == 32'(last_beat_edge - start_edge), $sformatf("TURNAROUND %0d, port shows %0d", data, last_beat_edge - start_edge));

    // The held pass starts after the set
    wait_sets(2);
    check(pass_start_edges.size() == 2, "held iteration-done did not start its pass");
    core_cycles(4);
    read_value(A_TURNAROUND, data);
    check(data == 32'(last_beat_edge - held_edge), $sformatf("TURNAROUND %0d for the held pass, port shows %0d", data, last_beat_edge - held_edge));
    core_cycles(4);
    check(llr_ready, "llr_ready still low after the held pass read its LLRs");
    check_pointers("after two sets");
    expect_counter(A_SET_COUNT, 2, "SET_COUNT");
    $display("%0t iteration-done outcomes done, %0d errors", $time, errors);

    // ROLLBACK and RESTORE in IDLE
    wait_state(IDLE);
    expected_sets.push_back("B");
    command(ROLLBACK);
    wait_sets(3);
    check_pointers("after rollback");
    expected_sets.push_back("S");
    command(RESTORE);
    wait_sets(4);
    check_pointers("after restore");
    check(model_current == 0, "restore did not point CUR at R0");

    // Three new sets from R0 never write R0
    for (int n = 0; n < 3; n++) begin
      run_pass(sampled);
      check_pointers($sformatf("after rotation %0d", n));
    end
    for (int i = 0; i < 16; i++) begin
      read_expect(12'h400 + 12'(i * 8), region_model[0][i][31:0]);
    end
    $display("%0t rotation done, %0d errors", $time, errors);

    // Held ROLLBACK applied after the last beat, before a held pass
    sets_before = sets_received;
    expected_sets.push_back("N");
    expected_sets.push_back("B");
    expected_sets.push_back("N");
    starts = pass_start_edges.size();
    iteration_done(sampled);
    command(ROLLBACK);
    core_cycles(4);
    check(command_held, "ROLLBACK in PASS not held");
    wait_state(SOLVE);
    command(RESTORE);
    iteration_done(sampled);
    wait_sets(sets_before + 2);
    check(pass_start_edges.size() == starts + 1, "held pass started before the rollback resend");
    core_cycles(4);
    check(pass_start_edges.size() == starts + 2, "held pass did not start after the rollback resend");
    wait_sets(sets_before + 3);
    expect_counter(A_CMD_REFUSED, 1, "CMD_REFUSED after a second command while one was held");
    check_pointers("after held rollback");

    // Held RESTORE with random backpressure
    ready_random = 1'b1;
    sets_before = sets_received;
    expected_sets.push_back("N");
    expected_sets.push_back("S");
    iteration_done(sampled);
    wait_state(SOLVE);
    command(RESTORE);
    wait_sets(sets_before + 2);
    wait_state(IDLE);
    check_pointers("after held restore");
    ready_random = 1'b0;
    @(negedge clk_core);
    mtx_ready = 1'b1;
    $display("%0t held commands done, %0d errors", $time, errors);

    // ARM in the cycle of an accepted iteration-done is refused
    set_window(FULL);
    sets_before = pass_start_edges.size();
    expected_sets.push_back("N");
    command_with_event(ARM, 0);
    core_cycles(4);
    check(coincidences[ARM] == 1, "ARM pulse and iteration-done did not meet in one cycle");
    check(pass_start_edges.size() == sets_before + 1, "iteration-done with an ARM in its cycle did not start a pass");
    check(window_state == FULL, "ARM in the cycle of an accepted iteration-done was taken");
    expect_counter(A_ARM_REFUSED, 3, "ARM_REFUSED with a same-cycle iteration-done");
    wait_sets(sets_received + 1);
    wait_state(IDLE);

    // A ROLLBACK in the cycle of an accepted iteration-done is held
    sets_before = sets_received;
    starts = pass_start_edges.size();
    expected_sets.push_back("N");
    expected_sets.push_back("B");
    command_with_event(ROLLBACK, 0);
    core_cycles(4);
    check(pass_start_edges.size() == starts + 1, "iteration-done with a ROLLBACK in its cycle did not start a pass");
    check(command_held, "ROLLBACK in the cycle of a pass start not held");
    wait_sets(sets_before + 2);
    wait_state(IDLE);

    // An iteration-done in the cycle after an accepted ARM is dropped
    starts = pass_start_edges.size();
    read_value(A_DONE_DROPPED, data);
    command_with_event(ARM, 0, 1);
    core_cycles(4);
    check(pass_start_edges.size() == starts, "iteration-done just after an accepted ARM started a pass");
    check(window_state == ARMED, "ARM not accepted in IDLE");
    expect_counter(A_DONE_DROPPED, data + 1, "DONE_DROPPED after an iteration-done just after an ARM");
    set_window(FULL);

    // CLEAR in the cycle of an event leaves it counted
    command_with_event(CLEAR, 1);
    core_cycles(4);
    check(coincidences[CLEAR] == 1, "CLEAR pulse and refused beat did not meet in one cycle");
    expect_counter(A_BEAT_REFUSED, 1, "BEAT_REFUSED after CLEAR with a refused beat");
    expect_counter(A_DONE_DROPPED, 0, "DONE_DROPPED after CLEAR");
    expect_counter(A_ARM_REFUSED, 0, "ARM_REFUSED after CLEAR");
    expect_counter(A_CMD_REFUSED, 0, "CMD_REFUSED after CLEAR");
    expect_counter(A_SET_COUNT, 0, "SET_COUNT after CLEAR");
    read_expect(A_IRQ_STATUS, 32'd4);
    $display("%0t same-cycle cases done, %0d errors", $time, errors);

    // Interrupt, fail mask and saturation count
    command(CLEAR);
    write_expect(A_IRQ_ENABLE, 32'h1, OKAY);
    core_cycles(8);
    check(!irq, "irq high with nothing pending");
    fail_mask = 8'b0000_0101;
    saturation_count = 7'd9;
    run_pass(sampled);
    core_cycles(8);
    check(irq, "irq low after a set went out");
    read_value(A_STATUS, data);
    check(data[23:16] == 8'b0000_0101, "FAIL_MASK not in STATUS");
    read_expect(A_IRQ_STATUS, 32'd3);
    expect_counter(A_SAT_COUNT, 9, "SAT_COUNT");
    fail_mask = 8'd0;
    saturation_count = 7'd0;
    command(CLEAR);
    core_cycles(8);
    check(!irq, "irq high after CLEAR");
    write_expect(A_IRQ_ENABLE, 32'h4, OKAY);
    set_window(EMPTY);
    iteration_done(sampled);
    core_cycles(8);
    check(irq, "irq low after a drop");
    write_expect(A_IRQ_ENABLE, 32'h0, OKAY);
    core_cycles(8);
    check(!irq, "irq high with IRQ_ENABLE clear");
    command(CLEAR);
    $display("%0t interrupt done, %0d errors", $time, errors);

    // A store access waits while the engine holds the store
    command(ARM);
    core_cycles(6);
    set_window(FULL);
    sets_before = sets_received;
    expected_sets.push_back("N");
    iteration_done(sampled);
    wait_state(SOLVE);
    begin
      longint answered;
      logic [31:0] value;
      int old_current;
      old_current = model_current;
      fork
        begin
          axi_read(12'h400 + 12'(old_current * 32 * 8 + 3 * 8), value, response);
          answered = edge_now();
        end
        wait_sets(sets_before + 1);
      join
      check(response == OKAY, "waiting store read not OKAY");
      check(value == region_model[old_current][3][31:0], "waiting store read returned the wrong word");
      check(answered > last_beat_edge, "store read answered while the engine held the store");
    end
    wait_state(IDLE);
    $display("%0t store wait done, %0d errors", $time, errors);

    // Core reset alone, with a store access waiting
    make_toggles_odd();
    check_pulses("before the core reset");
    set_window(FULL);
    expected_sets.push_back("N");
    iteration_done(sampled);
    wait_state(SOLVE);
    begin
      logic [31:0] value;
      longint      released;
      fork
        axi_read(12'h400, value, response);
        begin
          core_cycles(10);
          @(negedge clk_core);
          rst_core_n = 1'b0;
          core_cycles(5);
          @(negedge clk_core);
          rst_core_n = 1'b1;
          @(posedge clk_core);
          released = edge_now();
          core_cycles(4);
          check(!llr_ready_at[released + 2] && llr_ready_at[released + 3],
                "llr_ready not high from the second edge after the logic left reset");
        end
      join
      check(response == SLVERR, "store read waiting through a core reset not SLVERR");
      check(value == 32'd0, "SLVERR read returned data");
    end
    void'(expected_sets.pop_front());
    model_current = 0;
    model_previous = 0;
    model_previous_valid = 1'b0;
    core_cycles(10);
    check_pulses("after the core reset");
    read_expect(A_TAP_A, 32'h00aa_11cc);
    check_pointers("after the core reset");
    expect_counter(A_SET_COUNT, 0, "SET_COUNT after core reset");
    read_expect(A_IRQ_STATUS, 32'd0);
    check(window_state == EMPTY, "window not EMPTY after core reset");
    check(engine_state == IDLE, "engine not IDLE after core reset");

    // Rollback after the core reset is refused
    command(ROLLBACK);
    core_cycles(10);
    expect_counter(A_CMD_REFUSED, 1, "CMD_REFUSED after a rollback with PREV invalid");
    check(engine_state == IDLE, "rollback with PREV invalid resent a set");

    // A ROLLBACK held through the first set after reset finds PREV valid
    command(ARM);
    core_cycles(6);
    set_window(FULL);
    sets_before = sets_received;
    expected_sets.push_back("N");
    expected_sets.push_back("B");
    iteration_done(sampled);
    command(ROLLBACK);
    wait_sets(sets_before + 2);
    wait_state(IDLE);
    expect_counter(A_CMD_REFUSED, 1, "CMD_REFUSED after a held rollback on the first set");
    check_pointers("after a held rollback on the first set");

    // CMD and store access in core reset
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(6);
    write_expect(A_CMD, 32'h1, SLVERR);
    write_expect(12'h404, 32'h0, SLVERR);
    read_expect(12'h400, 32'h0, SLVERR);
    write_expect(12'h400, 32'h0, OKAY);
    read_value(A_STATUS, data);
    check(data[13], "STATUS does not show the core in reset");
    check(!llr_ready, "llr_ready high in core reset");
    @(negedge clk_core);
    rst_core_n = 1'b1;
    model_current = 0;
    model_previous = 0;
    model_previous_valid = 1'b0;
    core_cycles(8);
    read_value(A_STATUS, data);
    check(!data[13], "STATUS shows the core in reset after it left");
    check_pointers("after the second core reset");
    check_pulses("after the second core reset");
    $display("%0t core reset done, %0d errors", $time, errors);

    // Register reset alone in the middle of a pass
    make_toggles_odd();
    set_window(FULL);
    sets_before = sets_received;
    expected_sets.push_back("N");
    iteration_done(sampled);
    core_cycles(4);
    @(negedge clk_core);
    rst_reg_n = 1'b0;
    core_cycles(12);
    @(negedge clk_core);
    rst_reg_n = 1'b1;
    core_cycles(4);
    check_pulses("after the register reset");
    read_expect(A_TAP_A, 32'd0);
    read_expect(A_MIN_COUNT, 32'd16);
    wait_sets(sets_before + 1);
    check(window_state == FULL, "register reset armed the window");
    check_pulses("after the set that the register reset let through");

    // One-cycle register reset
    make_toggles_odd();
    set_window(FULL);
    sets_before = sets_received;
    expected_sets.push_back("N");
    iteration_done(sampled);
    core_cycles(3);
    @(posedge clk_reg);
    @(negedge clk_core);
    rst_reg_n = 1'b0;
    @(posedge clk_reg);
    @(negedge clk_core);
    rst_reg_n = 1'b1;
    read_expect(A_ID, {16'h4e50, 8'h01, 8'(LANES)});
    wait_sets(sets_before + 1);
    core_cycles(10);
    check_pulses("after the one-cycle register reset");
    check(window_state == FULL, "one-cycle register reset armed the window");
    check_pointers("after the one-cycle register reset");
    $display("%0t register reset done, %0d errors", $time, errors);

    // Counters saturate
    @(negedge clk_core);
    beat_refused = 1'b1;
    core_cycles(70000);
    @(negedge clk_core);
    beat_refused = 1'b0;
    expect_counter(A_BEAT_REFUSED, 16'hffff, "BEAT_REFUSED saturated");

    // Turnaround at LANES = 2 with the longest solve
    pass_groups = 2048;
    solve_cycles = 200;
    run_pass(start_edge);
    read_value(A_TURNAROUND, data);
    check(data == 32'(last_beat_edge - start_edge), $sformatf("TURNAROUND %0d, port shows %0d", data, last_beat_edge - start_edge));
    check(data <= 32'd2300, $sformatf("TURNAROUND %0d above 2300", data));
    $display("FIGURE turnaround_cycles %0d", data);
    expect_counter(A_LATENCY, 11, "LATENCY");

    check(expected_sets.size() == 0, $sformatf("%0d expected sets never arrived", expected_sets.size()));
    check_pulses("at the end");
    core_cycles(20);
    if (errors != 0) begin
      $fatal(1, "control unit test FAILED with %0d errors", errors);
    end
    $display("control unit test PASSED (%0d sets, %0d new)", sets_received, new_sets_received);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "control unit test timed out");
  end

endmodule
