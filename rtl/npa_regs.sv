// AXI4-Lite slave and register file on clk_reg, serving one access at a time.
// The valid, address and data inputs are registered first, so each ready is
// raised for one cycle after its valid has been seen, which AXI allows
// because a valid stays high until its handshake. Commands leave as toggles
// and store accesses as a request toggle that the core answers, and counters
// and status are read from the core side as they stand at the sampling edge.

module npa_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset_in_n,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // Register values for the core
  output logic        register_reset_n,
  output logic [3:0]  command_toggle,
  output logic [5:0]  offset_a,
  output logic [5:0]  offset_b,
  output logic [23:0] tap_a,
  output logic [23:0] tap_b,
  output logic [12:0] min_count,

  // Store access
  output logic        access_toggle,
  output logic [6:0]  access_address,
  output logic        access_half,
  output logic        access_write,
  output logic [63:0] access_write_data,
  input  logic        access_done_toggle,
  input  logic [31:0] access_read_data,

  // Core status and counters
  input  logic        core_in_reset,
  input  logic [1:0]  window_state,
  input  logic [2:0]  engine_state,
  input  logic        done_held,
  input  logic        command_held,
  input  logic [1:0]  current_region,
  input  logic [1:0]  previous_region,
  input  logic        previous_valid,
  input  logic [7:0]  fail_mask,
  input  logic [2:0]  irq_status,
  input  logic [7:0]  latency,
  input  logic [15:0] turnaround,
  input  logic [15:0] beat_refused_count,
  input  logic [15:0] arm_refused_count,
  input  logic [15:0] done_dropped_count,
  input  logic [15:0] command_refused_count,
  input  logic [15:0] saturation_total,
  input  logic [15:0] set_count
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Word offsets, address bits [11:2]
  localparam logic [9:0] ID           = 10'h000;
  localparam logic [9:0] CMD          = 10'h001;
  localparam logic [9:0] STATUS       = 10'h002;
  localparam logic [9:0] OFFSET       = 10'h003;
  localparam logic [9:0] TAP_A        = 10'h004;
  localparam logic [9:0] TAP_B        = 10'h005;
  localparam logic [9:0] MIN_COUNT    = 10'h006;
  localparam logic [9:0] IRQ_ENABLE   = 10'h007;
  localparam logic [9:0] IRQ_STATUS   = 10'h008;
  localparam logic [9:0] LATENCY      = 10'h009;
  localparam logic [9:0] TURNAROUND   = 10'h00a;
  localparam logic [9:0] BEAT_REFUSED = 10'h00c;
  localparam logic [9:0] ARM_REFUSED  = 10'h00d;
  localparam logic [9:0] DONE_DROPPED = 10'h00e;
  localparam logic [9:0] CMD_REFUSED  = 10'h00f;
  localparam logic [9:0] SAT_COUNT    = 10'h010;
  localparam logic [9:0] SET_COUNT    = 10'h011;

  localparam logic [31:0] ID_VALUE = {16'h4e50, 8'h01, 8'(LANES)};

  typedef enum logic [2:0] {
    WAIT,
    WRITE_COLLECT,
    READ_ACCEPT,
    WRITE_EXECUTE,
    READ_EXECUTE,
    STORE_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } slave_state_t;

  logic reset_n;

  npa_reset_reg u_reset (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .reset_n    (reset_n)
  );

  assign register_reset_n = reset_n;

  // Port registers
  logic        awvalid;
  logic        wvalid;
  logic        arvalid;
  logic [11:2] awaddr;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic [11:2] araddr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
    end else begin
      awvalid <= s_axi_awvalid;
      wvalid <= s_axi_wvalid;
      arvalid <= s_axi_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    awaddr <= s_axi_awaddr[11:2];
    wdata <= s_axi_wdata;
    wstrb <= s_axi_wstrb;
    araddr <= s_axi_araddr[11:2];
  end

  // Register file
  // The RW registers sit behind one clock gate, enabled for a write and
  // through the reset, which needs a clock edge to take effect.
  logic        register_clk;
  logic        register_write;
  logic [2:0]  register_select;
  logic [31:0] register_value;
  logic [2:0]  irq_enable;
  logic [31:0] staged_low;

  localparam logic [2:0] SELECT_OFFSET     = 3'd0;
  localparam logic [2:0] SELECT_TAP_A      = 3'd1;
  localparam logic [2:0] SELECT_TAP_B      = 3'd2;
  localparam logic [2:0] SELECT_MIN_COUNT  = 3'd3;
  localparam logic [2:0] SELECT_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] SELECT_STAGED     = 3'd5;

  npa_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!reset_n) begin
      offset_a <= 6'd0;
      offset_b <= 6'd0;
      tap_a <= 24'd0;
      tap_b <= 24'd0;
      min_count <= 13'd16;
      irq_enable <= 3'd0;
      staged_low <= 32'd0;
    end else begin
      case (register_select)
        SELECT_OFFSET: begin
          offset_a <= register_value[5:0];
          offset_b <= register_value[13:8];
        end
        SELECT_TAP_A: begin
          tap_a <= register_value[23:0];
        end
        SELECT_TAP_B: begin
          tap_b <= register_value[23:0];
        end
        SELECT_MIN_COUNT: begin
          min_count <= register_value[12:0];
        end
        SELECT_IRQ_ENABLE: begin
          irq_enable <= register_value[2:0];
        end
        default: begin
          staged_low <= register_value;
        end
      endcase
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Read values
  logic [31:0] status_value;
  logic [31:0] offset_value;

  assign status_value = {8'd0, fail_mask, 2'd0, core_in_reset, previous_valid, previous_region,
                         current_region, 1'b0, command_held, done_held, engine_state, window_state};
  assign offset_value = {18'd0, offset_b, 2'd0, offset_a};

  function automatic logic [31:0] with_strobes(input logic [31:0] old_value, input logic [31:0] new_value,
                                                input logic [3:0] strobes);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobes[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  // -16 to +16 in six-bit two's complement
  function automatic logic in_offset_range(input logic [5:0] value);
    return value[5] ? (value >= 6'd48) : (value <= 6'd16);
  endfunction

  // Slave
  slave_state_t state;
  logic         aw_have;
  logic         w_have;
  logic [11:2]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobes;
  logic [11:2]  read_address;
  logic         access_waiting;

  assign access_waiting = (access_toggle != access_done_toggle);
  assign access_write_data = {write_data, staged_low};

  // Write decode
  logic [1:0]  write_response;
  logic        write_register;
  logic [2:0]  write_select;
  logic [31:0] write_value;
  logic [3:0]  write_command;
  logic        write_access;
  logic [31:0] offset_merged;
  logic [3:0]  command_bits;

  assign offset_merged = with_strobes(offset_value, write_data, write_strobes);
  assign command_bits = write_strobes[0] ? write_data[3:0] : 4'd0;

  always_comb begin
    write_response = OKAY;
    write_register = 1'b0;
    write_select = SELECT_STAGED;
    write_value = write_data;
    write_command = 4'd0;
    write_access = 1'b0;
    if (write_address[11:10] == 2'b01) begin
      if (write_strobes != 4'hf) begin
        write_response = SLVERR;
      end else if (!write_address[2]) begin
        write_register = 1'b1;
      end else if (core_in_reset) begin
        write_response = SLVERR;
      end else begin
        write_access = 1'b1;
      end
    end else begin
      case (write_address[11:2])
        CMD: begin
          if (core_in_reset || ((command_bits & (command_bits - 4'd1)) != 4'd0)) begin
            write_response = SLVERR;
          end else begin
            write_command = command_bits;
          end
        end
        OFFSET: begin
          if (in_offset_range(offset_merged[5:0]) && in_offset_range(offset_merged[13:8])) begin
            write_register = 1'b1;
            write_select = SELECT_OFFSET;
            write_value = offset_merged;
          end else begin
            write_response = SLVERR;
          end
        end
        TAP_A: begin
          write_register = 1'b1;
          write_select = SELECT_TAP_A;
          write_value = with_strobes({8'd0, tap_a}, write_data, write_strobes);
        end
        TAP_B: begin
          write_register = 1'b1;
          write_select = SELECT_TAP_B;
          write_value = with_strobes({8'd0, tap_b}, write_data, write_strobes);
        end
        MIN_COUNT: begin
          write_register = 1'b1;
          write_select = SELECT_MIN_COUNT;
          write_value = with_strobes({19'd0, min_count}, write_data, write_strobes);
        end
        IRQ_ENABLE: begin
          write_register = 1'b1;
          write_select = SELECT_IRQ_ENABLE;
          write_value = with_strobes({29'd0, irq_enable}, write_data, write_strobes);
        end
        ID, STATUS, IRQ_STATUS, LATENCY, TURNAROUND, BEAT_REFUSED, ARM_REFUSED, DONE_DROPPED,
        CMD_REFUSED, SAT_COUNT, SET_COUNT: begin
          write_response = SLVERR;
        end
        default: begin
          write_response = DECERR;
        end
      endcase
    end
  end

  // Read decode
  logic [1:0]  read_response;
  logic [31:0] read_value;
  logic        read_access;

  always_comb begin
    read_response = OKAY;
    read_value = 32'd0;
    read_access = 1'b0;
    if (read_address[11:10] == 2'b01) begin
      if (core_in_reset) begin
        read_response = SLVERR;
      end else begin
        read_access = 1'b1;
      end
    end else begin
      case (read_address[11:2])
        ID:           read_value = ID_VALUE;
        CMD:          read_value = 32'd0;
        STATUS:       read_value = status_value;
        OFFSET:       read_value = offset_value;
        TAP_A:        read_value = {8'd0, tap_a};
        TAP_B:        read_value = {8'd0, tap_b};
        MIN_COUNT:    read_value = {19'd0, min_count};
        IRQ_ENABLE:   read_value = {29'd0, irq_enable};
        IRQ_STATUS:   read_value = {29'd0, irq_status};
        LATENCY:      read_value = {24'd0, latency};
        TURNAROUND:   read_value = {16'd0, turnaround};
        BEAT_REFUSED: read_value = {16'd0, beat_refused_count};
        ARM_REFUSED:  read_value = {16'd0, arm_refused_count};
        DONE_DROPPED: read_value = {16'd0, done_dropped_count};
        CMD_REFUSED:  read_value = {16'd0, command_refused_count};
        SAT_COUNT:    read_value = {16'd0, saturation_total};
        SET_COUNT:    read_value = {16'd0, set_count};
        default:      read_response = DECERR;
      endcase
    end
  end

  // Handshakes and responses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= WAIT;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
      aw_have <= 1'b0;
      w_have <= 1'b0;
      register_write <= 1'b0;
      command_toggle <= 4'd0;
      access_toggle <= 1'b0;
    end else begin
      register_write <= 1'b0;
      case (state)
        WAIT: begin
          if (awvalid || wvalid) begin
            s_axi_awready <= awvalid;
            s_axi_wready <= wvalid;
            state <= WRITE_COLLECT;
          end else if (arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end

        WRITE_COLLECT: begin
          if (s_axi_awready) begin
            s_axi_awready <= 1'b0;
            aw_have <= 1'b1;
          end else if (awvalid && !aw_have) begin
            s_axi_awready <= 1'b1;
          end
          if (s_axi_wready) begin
            s_axi_wready <= 1'b0;
            w_have <= 1'b1;
          end else if (wvalid && !w_have) begin
            s_axi_wready <= 1'b1;
          end
          if (aw_have && w_have) begin
            state <= WRITE_EXECUTE;
          end
        end

        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          state <= READ_EXECUTE;
        end

        WRITE_EXECUTE: begin
          register_write <= write_register;
          command_toggle <= command_toggle ^ write_command;
          if (write_access) begin
            access_toggle <= !access_toggle;
            state <= STORE_WAIT;
          end else begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= write_response;
            state <= WRITE_RESPONSE;
          end
        end

        READ_EXECUTE: begin
          if (read_access) begin
            access_toggle <= !access_toggle;
            state <= STORE_WAIT;
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= read_response;
            s_axi_rdata <= read_value;
            state <= READ_RESPONSE;
          end
        end

        // A core reset copies the request into the answer toggle, so the
        // reset flag is tested first.
        STORE_WAIT: begin
          if (core_in_reset || !access_waiting) begin
            if (access_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= core_in_reset ? SLVERR : OKAY;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= core_in_reset ? SLVERR : OKAY;
              s_axi_rdata <= core_in_reset ? 32'd0 : access_read_data;
              state <= READ_RESPONSE;
            end
          end
        end

        // BREADY and RREADY act on the response registers unregistered, so
        // that a response is not offered again at the edge after its
        // handshake.
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            aw_have <= 1'b0;
            w_have <= 1'b0;
            state <= WAIT;
          end
        end

        default: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= WAIT;
          end
        end
      endcase
    end
  end

  // Address, data and request registers
  always_ff @(posedge clk) begin
    if ((state == WRITE_COLLECT) && s_axi_awready) begin
      write_address <= awaddr;
    end
    if ((state == WRITE_COLLECT) && s_axi_wready) begin
      write_data <= wdata;
      write_strobes <= wstrb;
    end
    if (state == READ_ACCEPT) begin
      read_address <= araddr;
    end
    if (state == WRITE_EXECUTE) begin
      register_select <= write_select;
      register_value <= write_value;
    end
    if ((state == WRITE_EXECUTE) || (state == READ_EXECUTE)) begin
      access_write <= (state == WRITE_EXECUTE);
      access_address <= (state == WRITE_EXECUTE) ? write_address[9:3] : read_address[9:3];
      access_half <= (state == WRITE_EXECUTE) || read_address[2];
    end
  end

endmodule
