// Matrix store port, set pointers and the matrix output port.
// The store serves, one request a cycle: the current set's 16 words for the
// solver at the start of a solve, the new set's words into scratch while
// they are sent, the current set's words for a resend, and otherwise the
// register file. The output port is a two-entry queue whose head drives the
// port registers; a resend refetches a word whenever the queue was full when
// its read data came back.

module npa_mtx (
  input  logic        clk,
  input  logic        reset_in_n,

  // Matrix output port
  output logic        mtx_valid,
  input  logic        mtx_ready,
  output logic [63:0] mtx_data,
  output logic [2:0]  mtx_ctx,
  output logic        mtx_word,
  output logic        mtx_last,

  // Store macro
  output logic        store_enable,
  output logic        store_write,
  output logic [6:0]  store_address,
  output logic [63:0] store_write_data,
  input  logic [63:0] store_read_data,

  // Engine control
  input  logic [2:0]  engine_state,
  input  logic        solve_start,
  input  logic        output_start,
  input  logic        rollback_apply,
  input  logic        restore_apply,
  input  logic        toggle_quiet,
  output logic        set_sent,
  output logic [1:0]  current_region,
  output logic [1:0]  previous_region,
  output logic        previous_valid,

  // Solver
  output logic        current_word_valid,
  output logic [3:0]  current_word_index,
  output logic [63:0] current_word_data,
  output logic [3:0]  result_index,
  input  logic [63:0] result_data,

  // Register file access
  input  logic        access_toggle,
  input  logic [6:0]  access_address,
  input  logic        access_half,
  input  logic        access_write,
  input  logic [63:0] access_write_data,
  output logic        access_done_toggle,
  output logic [31:0] access_read_data
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PASS = 3'd1;

  logic reset_n;

  npa_reset_reg u_reset (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .reset_n    (reset_n)
  );

  // Set pointers
  logic [1:0] scratch_region;
  logic       new_set;

  always_comb begin
    if ((current_region != 2'd1) && (previous_region != 2'd1)) begin
      scratch_region = 2'd1;
    end else if ((current_region != 2'd2) && (previous_region != 2'd2)) begin
      scratch_region = 2'd2;
    end else begin
      scratch_region = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_region <= 2'd0;
      previous_region <= 2'd0;
      previous_valid <= 1'b0;
    end else if (set_sent && new_set) begin
      current_region <= scratch_region;
      previous_region <= current_region;
      previous_valid <= 1'b1;
    end else if (rollback_apply) begin
      current_region <= previous_region;
      previous_region <= current_region;
    end else if (restore_apply) begin
      current_region <= 2'd0;
      previous_region <= current_region;
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      new_set <= 1'b0;
    end else if (output_start) begin
      new_set <= 1'b1;
    end else if (rollback_apply || restore_apply) begin
      new_set <= 1'b0;
    end
  end

  // Output queue
  // mtx_ready is used here as it arrives, without a port register, because
  // a beat must be replaced at the edge at which it transfers. It only
  // selects the loads of the two entries, and the push side of the queue is
  // decided from registered state.
  logic        push;
  logic [63:0] push_data;
  logic [3:0]  push_index;
  logic        pop;
  logic        second_valid;
  logic [63:0] second_data;
  logic [3:0]  second_index;
  logic [3:0]  head_index;

  assign pop = mtx_valid && mtx_ready;

  // The queue only takes a push while the second entry is empty.
  logic        head_load;
  logic        second_load;
  logic [63:0] head_source_data;
  logic [3:0]  head_source_index;

  assign head_load = (!mtx_valid || mtx_ready) && (second_valid || push);
  assign second_load = push && mtx_valid && !mtx_ready;
  assign head_source_data = second_valid ? second_data : push_data;
  assign head_source_index = second_valid ? second_index : push_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mtx_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      mtx_valid <= (mtx_valid && !mtx_ready) || second_valid || push;
      second_valid <= (second_valid || push) && mtx_valid && !mtx_ready;
    end
  end

  // The beat's tags are reset so that no control output is unknown.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_index <= '0;
      mtx_last <= 1'b0;
    end else if (head_load) begin
      head_index <= head_source_index;
      mtx_last <= (head_source_index == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      mtx_data <= head_source_data;
    end
    if (second_load) begin
      second_data <= push_data;
      second_index <= push_index;
    end
  end

  assign mtx_ctx = head_index[3:1];
  assign mtx_word = head_index[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_sent <= 1'b0;
    end else begin
      set_sent <= pop && mtx_last;
    end
  end

  // Store read pipeline
  // A read issued in cycle x has its pins registered at x+1, is taken by the
  // macro at x+2 and sits in the pin register during x+3. The tag tells whose
  // read it is.
  logic [63:0] read_data;
  logic        issue_current;
  logic        issue_resend;
  logic        issue_access_read;
  logic [3:0]  issue_index;
  logic [1:0]  pin_kind;
  logic [3:0]  pin_index;
  logic [1:0]  macro_kind;
  logic [3:0]  macro_index;
  logic [1:0]  read_kind;
  logic [3:0]  read_index;

  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_CURRENT = 2'd1;
  localparam logic [1:0] KIND_RESEND  = 2'd2;
  localparam logic [1:0] KIND_ACCESS  = 2'd3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_kind <= KIND_NONE;
      macro_kind <= KIND_NONE;
      read_kind <= KIND_NONE;
    end else begin
      if (issue_current) begin
        pin_kind <= KIND_CURRENT;
      end else if (issue_resend) begin
        pin_kind <= KIND_RESEND;
      end else if (issue_access_read) begin
        pin_kind <= KIND_ACCESS;
      end else begin
        pin_kind <= KIND_NONE;
      end
      macro_kind <= pin_kind;
      read_kind <= macro_kind;
    end
  end

  always_ff @(posedge clk) begin
    pin_index <= issue_index;
    macro_index <= pin_index;
    read_index <= macro_index;
    read_data <= store_read_data;
  end

  // Current set for the solver
  logic       current_reading;
  logic [3:0] current_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_reading <= 1'b0;
      current_index <= 4'd0;
    end else if (issue_current) begin
      current_reading <= (current_index != 4'd15);
      current_index <= current_index + 4'd1;
    end
  end

  assign issue_current = solve_start || current_reading;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_word_valid <= 1'b0;
    end else begin
      current_word_valid <= (read_kind == KIND_CURRENT);
    end
  end

  always_ff @(posedge clk) begin
    current_word_index <= read_index;
    current_word_data <= read_data;
  end

  // New set
  // Each word is pushed and written into scratch in the same cycle, so all
  // 16 writes are done before the last beat can transfer.
  logic       sending;
  logic       send_push;
  logic [3:0] send_index;

  assign send_push = (output_start || sending) && !second_valid && !current_reading;
  assign result_index = send_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sending <= 1'b0;
      send_index <= 4'd0;
    end else begin
      if (output_start) begin
        sending <= 1'b1;
      end
      if (send_push) begin
        send_index <= send_index + 4'd1;
        if (send_index == 4'd15) begin
          sending <= 1'b0;
        end
      end
    end
  end

  // Resend
  // Reads are issued one a cycle while the queue has room. A word that comes
  // back out of order or finds the queue full is dropped, and issue goes back
  // to the first word not yet queued.
  logic       resending;
  logic [4:0] resend_issue;
  logic [4:0] resend_next;
  logic       resend_push;

  assign issue_resend = resending && !resend_issue[4] && !second_valid;
  assign resend_push = (read_kind == KIND_RESEND) && !resend_next[4] && (read_index == resend_next[3:0]) && !second_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resending <= 1'b0;
      resend_issue <= 5'd0;
      resend_next <= 5'd0;
    end else if (rollback_apply || restore_apply) begin
      resending <= 1'b1;
      resend_issue <= 5'd0;
      resend_next <= 5'd0;
    end else if (resending) begin
      if (resend_push) begin
        resend_next <= resend_next + 5'd1;
        if (resend_next == 5'd15) begin
          resending <= 1'b0;
        end
      end
      if (second_valid) begin
        resend_issue <= resend_next;
      end else if (issue_resend) begin
        resend_issue <= resend_issue + 5'd1;
      end
    end
  end

  // Queue input
  always_comb begin
    if (resend_push) begin
      push = 1'b1;
      push_data = read_data;
      push_index = read_index;
    end else begin
      push = send_push;
      push_data = result_data;
      push_index = send_index;
    end
  end

  // Register file access
  // The request is a toggle. While either domain is in reset the answer
  // toggle copies the request, so no stale request survives a reset and the
  // register file ends a waiting access itself.
  logic access_sample;
  logic access_busy;
  logic access_pending;
  logic store_free;
  logic issue_access;
  logic issue_access_write;

  assign store_free = (engine_state == IDLE) || (engine_state == PASS);
  assign access_pending = (access_sample != access_done_toggle) && !access_busy && !toggle_quiet;
  assign issue_access = access_pending && store_free && !issue_current && !issue_resend && !send_push;
  assign issue_access_read = issue_access && !access_write;
  assign issue_access_write = issue_access && access_write;

  always_ff @(posedge clk) begin
    access_sample <= access_toggle;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || toggle_quiet) begin
      access_busy <= 1'b0;
      access_done_toggle <= access_sample;
    end else if (issue_access_write) begin
      access_done_toggle <= !access_done_toggle;
    end else if (issue_access_read) begin
      access_busy <= 1'b1;
    end else if (access_busy && (read_kind == KIND_ACCESS)) begin
      access_busy <= 1'b0;
      access_done_toggle <= !access_done_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (access_busy && (read_kind == KIND_ACCESS)) begin
      access_read_data <= access_half ? read_data[63:32] : read_data[31:0];
    end
  end

  // Store pins
  always_comb begin
    if (issue_current) begin
      issue_index = current_index;
    end else if (issue_resend) begin
      issue_index = resend_issue[3:0];
    end else begin
      issue_index = send_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_enable <= 1'b0;
      store_write <= 1'b0;
    end else begin
      store_enable <= issue_current || issue_resend || send_push || issue_access;
      store_write <= send_push || issue_access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_current || issue_resend) begin
      store_address <= {current_region, 1'b0, issue_index};
    end else if (send_push) begin
      store_address <= {scratch_region, 1'b0, send_index};
    end else begin
      store_address <= access_address;
    end
    store_write_data <= send_push ? result_data : access_write_data;
  end

endmodule
