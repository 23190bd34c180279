// Engine control on clk_core: iteration-done decisions, commands, counters.
// Each iteration-done is registered at the port and decided one edge later
// from the window state and the engine state (IDLE, PASS, SOLVE, OUTPUT,
// RESEND), and ROLLBACK, RESTORE and the iteration-done can each be held one
// deep until the set in flight has gone out. Commands arrive as toggles from
// the register file and become one pulse each, except around a reset of
// either domain, when the core only copies the toggles.

module npa_ctrl (
  input  logic        clk,
  input  logic        reset_in_n,

  // LLR port
  input  logic        llr_iter_done,
  output logic        llr_ready,

  // Register file
  input  logic        register_reset_n,
  input  logic [3:0]  command_toggle,
  input  logic [12:0] min_count,
  output logic        core_in_reset,
  output logic        toggle_quiet,

  // Capture
  input  logic [1:0]  window_state,
  input  logic        beat_refused,
  output logic        arm,

  // Pass and datapath
  output logic        pass_start,
  input  logic        first_read,
  input  logic        llr_read_done,
  input  logic        acc_first_update,
  input  logic        acc_last_update,

  // Solver
  output logic        solve_start,
  output logic [12:0] shadow_min_count,
  input  logic        solve_done,
  input  logic [7:0]  fail_mask,
  input  logic [6:0]  saturation_count,

  // Matrix store and output
  output logic [2:0]  engine_state,
  output logic        output_start,
  output logic        rollback_apply,
  output logic        restore_apply,
  input  logic        set_sent,
  input  logic        previous_valid,

  // Status and counters
  output logic        done_held,
  output logic        command_held,
  output logic [7:0]  fail_mask_last,
  output logic [2:0]  irq_status,
  output logic [7:0]  latency,
  output logic [15:0] turnaround,
  output logic [15:0] beat_refused_count,
  output logic [15:0] arm_refused_count,
  output logic [15:0] done_dropped_count,
  output logic [15:0] command_refused_count,
  output logic [15:0] saturation_total,
  output logic [15:0] set_count
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] PASS   = 3'd1;
  localparam logic [2:0] SOLVE  = 3'd2;
  localparam logic [2:0] OUTPUT = 3'd3;
  localparam logic [2:0] RESEND = 3'd4;

  localparam logic [1:0] WINDOW_FULL = 2'd3;

  localparam int ARM      = 0;
  localparam int ROLLBACK = 1;
  localparam int RESTORE  = 2;
  localparam int CLEAR    = 3;

  logic reset_n;

  npa_reset_reg u_reset (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .reset_n    (reset_n)
  );

  // Port register
  logic iteration_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      iteration_done <= 1'b0;
    end else begin
      iteration_done <= llr_iter_done;
    end
  end

  // Reset tail
  // The register file sees the core in reset for two edges more than the
  // logic, so that even a one-cycle core reset is seen at a clk_reg edge.
  logic running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= !running;
    end
  end

  // Command toggles
  // The copy of the toggles has no reset and is loaded on every edge, so a
  // reset of either domain cannot leave a difference behind. Pulses are
  // suppressed while either domain is in reset and for two cycles after the
  // register file leaves it. The register file clears its toggles one clk_reg
  // edge into its reset, and the copy sees that a core edge later still, so
  // even a reset of one clk_reg cycle falls inside the quiet time.
  logic [3:0] toggle_sample;
  logic [3:0] toggle_seen;
  logic       register_running;
  logic [1:0] settle;
  logic [3:0] command;

  always_ff @(posedge clk) begin
    toggle_sample <= command_toggle;
    toggle_seen <= toggle_sample;
    register_running <= register_reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !register_running) begin
      settle <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    toggle_quiet <= !reset_n || !running || !register_running || (settle != 2'd0);
  end

  always_ff @(posedge clk) begin
    if (!reset_n || toggle_quiet) begin
      command <= 4'd0;
    end else begin
      command <= toggle_sample ^ toggle_seen;
    end
  end

  // Window as the engine sees it
  // An accepted ARM reaches the window state one edge after the arm pulse,
  // so the window already counts as armed in the cycle of the pulse.
  logic window_full;

  assign window_full = (window_state == WINDOW_FULL) && !arm;

  // Iteration-done decision
  logic engine_idle;
  logic engine_busy;
  logic done_start;
  logic done_hold;
  logic done_drop;

  assign engine_idle = (engine_state == IDLE);
  assign engine_busy = (engine_state == SOLVE) || (engine_state == OUTPUT) || (engine_state == RESEND);

  assign done_start = iteration_done && window_full && engine_idle;
  assign done_hold = iteration_done && window_full && engine_busy && !done_held;
  assign done_drop = iteration_done && !done_start && !done_hold;

  // Arm decision
  logic arm_accept;
  logic arm_refuse;

  assign arm_refuse = command[ARM] && ((engine_state == PASS) || done_held || done_start || done_hold);
  assign arm_accept = command[ARM] && !arm_refuse;

  // Rollback and restore
  // A command in the cycle in which an iteration-done starts a pass is held
  // as if it had arrived in the pass.
  logic command_new;
  logic command_now;
  logic command_keep;
  logic command_clash;
  logic held_is_rollback;

  assign command_new = command[ROLLBACK] || command[RESTORE];
  assign command_now = command_new && engine_idle && !done_start;
  assign command_keep = command_new && !command_now && !command_held;
  assign command_clash = command_new && !command_now && command_held;

  // End of a set
  // A held command goes first, then a held iteration-done. After a new set
  // the rotation has made PREV valid by the time the command applies.
  logic        set_end;
  logic        pending_command;
  logic        pending_rollback;
  logic        pending_done;
  logic        previous_valid_after;
  logic        pending_refused;
  logic        pending_applies;
  logic        held_start;
  logic        held_release;

  assign set_end = set_sent && ((engine_state == OUTPUT) || (engine_state == RESEND));
  assign pending_command = command_held || command_keep;
  assign pending_rollback = command_held ? held_is_rollback : command[ROLLBACK];
  assign pending_done = done_held || done_hold;
  assign previous_valid_after = previous_valid || (engine_state == OUTPUT);
  assign pending_refused = set_end && pending_command && pending_rollback && !previous_valid_after;
  assign pending_applies = set_end && pending_command && !pending_refused;
  assign held_start = set_end && !pending_applies && pending_done && window_full;
  assign held_release = set_end && !pending_applies && pending_done && !window_full;

  logic immediate_refused;
  logic immediate_applies;

  assign immediate_refused = command_now && command[ROLLBACK] && !previous_valid;
  assign immediate_applies = command_now && !immediate_refused;

  // Engine state
  logic start_pass;
  logic apply_rollback;
  logic apply_restore;

  assign start_pass = done_start || held_start;
  assign apply_rollback = (immediate_applies && command[ROLLBACK]) || (pending_applies && pending_rollback);
  assign apply_restore = (immediate_applies && command[RESTORE]) || (pending_applies && !pending_rollback);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_state <= IDLE;
    end else if (start_pass) begin
      engine_state <= PASS;
    end else if (apply_rollback || apply_restore) begin
      engine_state <= RESEND;
    end else if ((engine_state == PASS) && acc_last_update) begin
      engine_state <= SOLVE;
    end else if ((engine_state == SOLVE) && solve_done) begin
      engine_state <= OUTPUT;
    end else if (set_end) begin
      engine_state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_start <= 1'b0;
      solve_start <= 1'b0;
      output_start <= 1'b0;
      rollback_apply <= 1'b0;
      restore_apply <= 1'b0;
      arm <= 1'b0;
    end else begin
      pass_start <= start_pass;
      solve_start <= (engine_state == PASS) && acc_last_update;
      output_start <= (engine_state == SOLVE) && solve_done;
      rollback_apply <= apply_rollback;
      restore_apply <= apply_restore;
      arm <= arm_accept;
    end
  end

  // Held requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_held <= 1'b0;
    end else if (set_end) begin
      done_held <= pending_done && pending_applies;
    end else if (done_hold) begin
      done_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_held <= 1'b0;
      held_is_rollback <= 1'b0;
    end else if (set_end) begin
      command_held <= 1'b0;
    end else if (command_keep) begin
      command_held <= 1'b1;
      held_is_rollback <= command[ROLLBACK];
    end
  end

  // LLR ready
  logic llr_blocked;
  logic llr_blocked_next;

  assign llr_blocked_next = (llr_blocked && !llr_read_done && !held_release) || done_start || done_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      llr_blocked <= 1'b0;
      llr_ready <= 1'b0;
    end else begin
      llr_blocked <= llr_blocked_next;
      llr_ready <= !llr_blocked_next;
    end
  end

  // Pass shadow of MIN_COUNT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_min_count <= 13'd16;
    end else if (pass_start) begin
      shadow_min_count <= min_count;
    end
  end

  // Latency
  // The count includes the cycle of the first read and the cycle of the
  // first update, so it starts at 1 and adds the final cycle on capture.
  logic       latency_running;
  logic [7:0] latency_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      latency_running <= 1'b0;
      latency_count <= 8'd0;
      latency <= 8'd0;
    end else if (first_read) begin
      latency_running <= 1'b1;
      latency_count <= 8'd1;
    end else if (latency_running) begin
      if (acc_first_update) begin
        latency_running <= 1'b0;
        latency <= (latency_count == 8'hff) ? 8'hff : latency_count + 8'd1;
      end else if (latency_count != 8'hff) begin
        latency_count <= latency_count + 8'd1;
      end
    end
  end

  // Turnaround
  // The count holds the number of edges since the iteration-done was
  // sampled. The age of a held one runs one edge ahead, so that it can be
  // handed over as it stands when its pass starts.
  logic        turnaround_running;
  logic [15:0] turnaround_count;
  logic [15:0] held_age;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_age <= 16'd0;
    end else if (done_hold) begin
      held_age <= 16'd2;
    end else if (held_age != 16'hffff) begin
      held_age <= held_age + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turnaround_running <= 1'b0;
      turnaround_count <= 16'd0;
      turnaround <= 16'd0;
    end else begin
      if (done_start) begin
        turnaround_running <= 1'b1;
        turnaround_count <= 16'd1;
      end else if (held_start) begin
        turnaround_running <= 1'b1;
        turnaround_count <= done_held ? held_age : 16'd1;
      end else if (set_end && (engine_state == OUTPUT)) begin
        turnaround_running <= 1'b0;
      end else if (turnaround_running) begin
        turnaround_count <= saturated_increment(turnaround_count);
      end
      if (set_end && (engine_state == OUTPUT) && turnaround_running) begin
        turnaround <= turnaround_count;
      end
    end
  end

  function automatic logic [15:0] saturated_increment(input logic [15:0] value);
    return (value == 16'hffff) ? value : value + 16'd1;
  endfunction

  // Event counters
  // Events and CLEAR are registered together before they reach the counters,
  // which keeps the decision logic out of the counter paths, and a CLEAR in
  // the cycle of an event still leaves that event counted.
  logic       solve_end;
  logic       event_clear;
  logic       event_beat;
  logic       event_arm;
  logic       event_drop;
  logic       event_set;
  logic [1:0] event_command;
  logic [6:0] event_saturation;
  logic [2:0] event_irq;

  assign solve_end = (engine_state == SOLVE) && solve_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_clear <= 1'b0;
      event_beat <= 1'b0;
      event_arm <= 1'b0;
      event_drop <= 1'b0;
      event_set <= 1'b0;
      event_command <= 2'd0;
      event_saturation <= 7'd0;
      event_irq <= 3'd0;
    end else begin
      event_clear <= command[CLEAR];
      event_beat <= beat_refused;
      event_arm <= arm_refuse;
      event_drop <= done_drop;
      event_set <= set_end;
      event_command <= {1'b0, immediate_refused || command_clash} + {1'b0, pending_refused};
      event_saturation <= solve_end ? saturation_count : 7'd0;
      event_irq[0] <= set_end;
      event_irq[1] <= solve_end && (fail_mask != 8'd0);
      event_irq[2] <= beat_refused || arm_refuse || done_drop || immediate_refused || command_clash || pending_refused;
    end
  end

  function automatic logic [15:0] counted(input logic [15:0] value, input logic [6:0] amount, input logic clear_now);
    logic [16:0] sum;
    sum = {1'b0, value} + {10'd0, amount};
    if (clear_now) begin
      return {9'd0, amount};
    end else if (sum[16]) begin
      return 16'hffff;
    end else begin
      return sum[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_refused_count <= 16'd0;
      arm_refused_count <= 16'd0;
      done_dropped_count <= 16'd0;
      command_refused_count <= 16'd0;
      saturation_total <= 16'd0;
      set_count <= 16'd0;
    end else begin
      beat_refused_count <= counted(beat_refused_count, {6'd0, event_beat}, event_clear);
      arm_refused_count <= counted(arm_refused_count, {6'd0, event_arm}, event_clear);
      done_dropped_count <= counted(done_dropped_count, {6'd0, event_drop}, event_clear);
      command_refused_count <= counted(command_refused_count, {5'd0, event_command}, event_clear);
      saturation_total <= counted(saturation_total, event_saturation, event_clear);
      set_count <= counted(set_count, {6'd0, event_set}, event_clear);
    end
  end

  // Interrupt status and fail mask
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= 3'd0;
      fail_mask_last <= 8'd0;
    end else begin
      irq_status <= (event_clear ? 3'd0 : irq_status) | event_irq;
      if (solve_end) begin
        fail_mask_last <= fail_mask;
      end
    end
  end

endmodule
