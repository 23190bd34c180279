// Port testbench of npa: ARM timing, held store, abandoned handshakes, store access against a core reset

`timescale 1ns/1ps

module npa_port_tb;

  // Register map
  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CMD          = 12'h004;
  localparam logic [11:0] A_STATUS       = 12'h008;
  localparam logic [11:0] A_IRQ_STATUS   = 12'h020;
  localparam logic [11:0] A_BEAT_REFUSED = 12'h030;
  localparam logic [11:0] A_ARM_REFUSED  = 12'h034;
  localparam logic [11:0] A_DONE_DROPPED = 12'h038;
  localparam logic [11:0] A_CMD_REFUSED  = 12'h03C;
  localparam logic [11:0] A_MTX          = 12'h400;

  localparam logic [31:0] C_ARM = 32'h1;
  localparam logic [1:0] OKAY = 2'd0, SLVERR = 2'd2;
  localparam int W_EMPTY = 0, W_ARMED = 1, W_CAPTURING = 2, W_FULL = 3;
  localparam int E_IDLE = 0, E_OUTPUT = 3;

  localparam int AXI_TIMEOUT = 6000;

  // A wide bound on every access behind the engine, from the cycle in which
  // it is offered, so that an access that waits on the detector shows as
  // late; the store-access watch below holds each store access to the
  // interface's own figure.
  localparam int ACCESS_BOUND = 200;

  // Store word that no set uses (region 3, word 24)
  localparam int TEST_WORD = 120;

  // Clocks
  real period_ns = 0.88888;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  // clk_reg toggles in the same step as each clk_core rise, so both domains
  // share every other edge without a race.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.88888;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_reg = ~clk_reg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  int unsigned edge_no = 0;
  always @(posedge clk_core) edge_no <= edge_no + 1;

  // Design under test
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'b0;
  logic [63:0]  smp_data = '0;
  logic         llr_valid = 1'b0;
  wire          llr_ready;
  logic [7:0]   llr_addr = '0;
  logic [127:0] llr_data = '0;
  logic         llr_iter_done = 1'b0;
  wire          mtx_valid;
  logic         mtx_ready = 1'b1;
  wire  [63:0]  mtx_data;
  wire  [2:0]   mtx_ctx;
  wire          mtx_word;
  wire          mtx_last;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          irq;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  npa dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_addr      (llr_addr),
    .llr_data      (llr_data),
    .llr_iter_done (llr_iter_done),
    .mtx_valid     (mtx_valid),
    .mtx_ready     (mtx_ready),
    .mtx_data      (mtx_data),
    .mtx_ctx       (mtx_ctx),
    .mtx_word      (mtx_word),
    .mtx_last      (mtx_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Failure reporting
  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("BENCH FAIL at edge %0d: %s", edge_no, msg);
    $error("%s", msg);
  endtask

  task automatic check(input bit ok, input string msg);
    if (!ok) fail(msg);
  endtask

  // Store accesses, whoever issues them: each one is answered by the fifth
  // clk_reg edge after its handshake (for a write, the later of its address
  // and data handshakes), RVALID or BVALID sampled high there at the latest,
  // as the interface gives it (Matrix store access). A register reset ends
  // the watch, since it ends the access.
  localparam int STORE_ANSWER_EDGES = 5;
  int store_read_edges = -1;
  int store_write_edges = -1;
  bit store_aw_taken = 1'b0;
  bit store_w_taken = 1'b0;
  bit store_aw_window = 1'b0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      store_read_edges = -1;
      store_write_edges = -1;
      store_aw_taken = 1'b0;
      store_w_taken = 1'b0;
    end else begin
      if (store_read_edges >= 0) begin
        if (s_axi_rvalid === 1'b1) begin
          store_read_edges = -1;
        end else begin
          store_read_edges++;
          if (store_read_edges == STORE_ANSWER_EDGES)
            fail($sformatf("store read not answered by the %0dth clk_reg edge after its handshake", STORE_ANSWER_EDGES));
        end
      end
      if (store_write_edges >= 0) begin
        if (s_axi_bvalid === 1'b1) begin
          store_write_edges = -1;
        end else begin
          store_write_edges++;
          if (store_write_edges == STORE_ANSWER_EDGES)
            fail($sformatf("store write not answered by the %0dth clk_reg edge after its handshake", STORE_ANSWER_EDGES));
        end
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1 && s_axi_araddr[11:10] == 2'b01) store_read_edges = 0;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        store_aw_taken = 1'b1;
        store_aw_window = (s_axi_awaddr[11:10] == 2'b01);
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) store_w_taken = 1'b1;
      if (store_aw_taken && store_w_taken) begin
        if (store_aw_window) store_write_edges = 0;
        store_aw_taken = 1'b0;
        store_w_taken = 1'b0;
      end
    end
  end

  // Time steps
  // Inputs are set and outputs read at falling clk_core edges, so a value set
  // there is sampled by the next rising edge.
  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk_core);
  endtask

  // To the falling clk_core edge just before the next clk_reg edge
  task automatic reg_tick(input int n = 1);
    repeat (n) begin
      do @(negedge clk_core); while (clk_reg !== 1'b0);
    end
  endtask

  // AXI4-Lite master
  // One process drives the pins for the tasks below, as in the top-level
  // testbench. axi_start hands it an access and returns at once, and
  // axi_finish waits for the response, so a test can act on the core side
  // while the access is under way.
  bit axi_busy = 1'b0;
  bit axi_go = 1'b0;
  bit axi_is_write = 1'b0;
  logic [11:0] axi_addr = '0;
  logic [31:0] axi_wdata = '0;
  logic [31:0] axi_rdata = '0;
  logic [3:0] axi_strb = '0;
  logic [1:0] axi_resp = '0;

  task automatic axi_lock();
    while (axi_busy) tick();
    axi_busy = 1'b1;
  endtask

  task automatic axi_start(input bit is_write, input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF);
    axi_lock();
    axi_is_write = is_write;
    axi_addr = addr;
    axi_wdata = data;
    axi_strb = strb;
    axi_go = 1'b1;
  endtask

  task automatic axi_finish(output logic [31:0] data, output logic [1:0] resp);
    wait (!axi_go);
    data = axi_rdata;
    resp = axi_resp;
    axi_busy = 1'b0;
  endtask

  initial begin : axi_master
    bit aw_fire, w_fire, b_fire, aw_done, w_done, b_held;
    bit ar_fire, r_fire, ar_done, r_held;
    logic [1:0] bresp, rresp;
    logic [31:0] rdata;
    int n;
    forever begin
      wait (axi_go);
      reg_tick();
      n = 0;
      axi_resp = 2'bxx;
      axi_rdata = 'x;
      if (axi_is_write) begin
        s_axi_awaddr = axi_addr;
        s_axi_wdata = axi_wdata;
        s_axi_wstrb = axi_strb;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        b_held = 1'b0;
        bresp = '0;
        forever begin
          aw_fire = s_axi_awvalid && (s_axi_awready === 1'b1);
          w_fire = s_axi_wvalid && (s_axi_wready === 1'b1);
          b_fire = s_axi_bready && (s_axi_bvalid === 1'b1);
          bresp = s_axi_bresp;
          if (s_axi_bvalid === 1'b1 && !(aw_done && w_done))
            fail($sformatf("write response at %0h before address and data", axi_addr));
          reg_tick();
          n++;
          if (aw_fire) begin s_axi_awvalid = 1'b0; aw_done = 1'b1; end
          if (w_fire) begin s_axi_wvalid = 1'b0; w_done = 1'b1; end
          if (b_fire) begin axi_resp = bresp; break; end
          if (n > AXI_TIMEOUT) begin
            fail($sformatf("write to %0h not answered in %0d clk_reg cycles", axi_addr, AXI_TIMEOUT));
            break;
          end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
      end else begin
        s_axi_araddr = axi_addr;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        ar_done = 1'b0;
        forever begin
          ar_fire = s_axi_arvalid && (s_axi_arready === 1'b1);
          r_fire = s_axi_rready && (s_axi_rvalid === 1'b1);
          rdata = s_axi_rdata;
          rresp = s_axi_rresp;
          if (s_axi_rvalid === 1'b1 && !ar_done) fail($sformatf("read data at %0h before the address", axi_addr));
          reg_tick();
          n++;
          if (ar_fire) begin s_axi_arvalid = 1'b0; ar_done = 1'b1; end
          if (r_fire) begin axi_rdata = rdata; axi_resp = rresp; break; end
          if (n > AXI_TIMEOUT) begin
            fail($sformatf("read of %0h not answered in %0d clk_reg cycles", axi_addr, AXI_TIMEOUT));
            break;
          end
        end
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
      end
      axi_go = 1'b0;
    end
  end

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] want = OKAY);
    logic [31:0] unused;
    logic [1:0] resp;
    axi_start(1'b1, addr, data);
    axi_finish(unused, resp);
    if (resp !== want) fail($sformatf("write %0h to %0h answered %0d, expected %0d", data, addr, resp, want));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] resp;
    axi_start(1'b0, addr, 32'h0);
    axi_finish(data, resp);
    if (resp !== want) fail($sformatf("read of %0h answered %0d, expected %0d", addr, resp, want));
  endtask

  task automatic read_count(input logic [11:0] addr, output int value);
    logic [31:0] data;
    read_reg(addr, data);
    value = int'(data[15:0]);
  endtask

  task automatic command(input logic [31:0] bits);
    write_reg(A_CMD, bits);
  endtask

  function automatic logic [11:0] store_address(input int word, input bit high);
    return A_MTX + 12'(word * 8 + (high ? 4 : 0));
  endfunction

  task automatic store_write(input int word, input logic [63:0] value);
    write_reg(store_address(word, 1'b0), value[31:0]);
    write_reg(store_address(word, 1'b1), value[63:32]);
  endtask

  task automatic store_read(input int word, output logic [63:0] value);
    logic [31:0] low, high;
    read_reg(store_address(word, 1'b0), low);
    read_reg(store_address(word, 1'b1), high);
    value = {high, low};
  endtask

  // Status
  task automatic expect_window(input int state, input string where);
    logic [31:0] status;
    read_reg(A_STATUS, status);
    if (status[1:0] !== 2'(state)) fail($sformatf("%s: window state %0d, expected %0d", where, status[1:0], state));
  endtask

  task automatic expect_engine(input int state, input string where);
    logic [31:0] status;
    read_reg(A_STATUS, status);
    if (status[4:2] !== 3'(state)) fail($sformatf("%s: engine state %0d, expected %0d", where, status[4:2], state));
  endtask

  int lanes = 4;

  task automatic read_lanes();
    logic [31:0] id;
    read_reg(A_ID, id);
    check(id[31:16] === 16'h4E50, $sformatf("ID reads %0h", id));
    lanes = int'(id[7:0]);
    if (lanes < 2 || lanes > 4) begin
      fail($sformatf("LANES reads %0d", lanes));
      lanes = 4;
    end
  endtask

  function automatic int pass_cycles();
    return (4096 + lanes - 1) / lanes;
  endfunction

  // Resets
  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    tick(12);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    tick(8);
    check(llr_ready === 1'b1, "llr_ready low after reset");
    check(mtx_valid === 1'b0, "mtx_valid high after reset");
    check(s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0, "AXI response valid after reset");
  endtask

  task automatic wait_core_running(input string where);
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      read_reg(A_STATUS, status);
      if (status[13] === 1'b0) return;
    end
    fail($sformatf("%s: STATUS still shows the core in reset", where));
  endtask

  task automatic core_reset(input int edges, input string where);
    rst_core_n = 1'b0;
    tick(edges);
    rst_core_n = 1'b1;
    tick(8);
    wait_core_running(where);
  endtask

  // Sample and LLR ports
  function automatic logic [63:0] beat_data(input int b);
    logic [63:0] value;
    for (int i = 0; i < 8; i++) value[8*i +: 8] = 8'((b * 3 + i * 29) % 97) - 8'd48;
    return value;
  endfunction

  task automatic send_beats(input int first, input int count, input bit marked);
    for (int b = first; b < first + count; b++) begin
      smp_valid = 1'b1;
      smp_first = marked && (b == first);
      smp_data = beat_data(b);
      tick();
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
  endtask

  function automatic logic [127:0] llr_word(input int w);
    logic [127:0] value;
    for (int i = 0; i < 16; i++) value[8*i +: 8] = 8'((w * 5 + i * 11) % 61) - 8'd30;
    return value;
  endfunction

  task automatic write_llrs();
    for (int w = 0; w < 256; w++) begin
      int n;
      n = 0;
      llr_valid = 1'b1;
      llr_addr = 8'(w);
      llr_data = llr_word(w);
      while (llr_ready !== 1'b1 && n < 20000) begin
        tick();
        n++;
      end
      tick();
      llr_valid = 1'b0;
    end
  endtask

  task automatic pulse_done();
    llr_iter_done = 1'b1;
    tick();
    llr_iter_done = 1'b0;
  endtask

  // ARM against the sample port
  // E is the clk_reg edge at which BVALID of the CMD write rises, found at the
  // falling edge after it. An input set offset - 1 core cycles later is
  // sampled at clk_core edge E + offset.
  task automatic arm_timed(input int offset, input bit beat, input bit done, input string label);
    logic [31:0] unused;
    logic [1:0] resp;
    int n;
    axi_start(1'b1, A_CMD, C_ARM);
    n = 0;
    while (s_axi_bvalid !== 1'b1 && n < 2 * AXI_TIMEOUT) begin
      tick();
      n++;
    end
    check(s_axi_bvalid === 1'b1, $sformatf("%s: CMD write gave no BVALID", label));
    tick(offset - 1);
    if (beat) begin
      smp_valid = 1'b1;
      smp_first = 1'b1;
      smp_data = beat_data(0);
    end
    llr_iter_done = done;
    tick();
    llr_iter_done = 1'b0;
    if (beat) send_beats(1, 1023, 1'b0);
    axi_finish(unused, resp);
    check(resp === OKAY, $sformatf("%s: ARM answered %0d", label, resp));
  endtask

  task automatic arm_case(input bit capturing, input int offset);
    string label;
    logic [31:0] status;
    int refused_before, refused_after, arm_before, arm_after;
    if (capturing) label = $sformatf("arm_late from CAPTURING, marked beat sampled at E+%0d", offset);
    else label = $sformatf("arm_late from EMPTY, marked beat sampled at E+%0d", offset);
    if (capturing) begin
      command(C_ARM);
      tick(8);
      send_beats(0, 10, 1'b1);
      tick(4);
      expect_window(W_CAPTURING, {label, ", before the ARM"});
    end else begin
      core_reset(10, label);
      expect_window(W_EMPTY, {label, ", before the ARM"});
    end
    read_count(A_BEAT_REFUSED, refused_before);
    read_count(A_ARM_REFUSED, arm_before);

    arm_timed(offset, 1'b1, 1'b0, label);
    tick(4);
    read_reg(A_STATUS, status);
    check(status[1:0] === 2'(W_FULL),
          $sformatf("%s: window state %0d after 1,024 beats, expected FULL (3)", label, status[1:0]));
    read_count(A_BEAT_REFUSED, refused_after);
    check(refused_after == refused_before,
          $sformatf("%s: BEAT_REFUSED rose by %0d, expected 0", label, refused_after - refused_before));
    read_count(A_ARM_REFUSED, arm_after);
    check(arm_after == arm_before, $sformatf("%s: ARM_REFUSED rose by %0d", label, arm_after - arm_before));
  endtask

  // The window is FULL and the engine IDLE, so only the ARM stops this
  // iteration-done from starting a pass.
  task automatic arm_done_case();
    string label;
    logic [31:0] status;
    int dropped_before, dropped_after, arm_before, arm_after;
    label = "arm_late from FULL, iteration-done sampled at E+3";
    command(C_ARM);
    tick(8);
    send_beats(0, 1024, 1'b1);
    tick(4);
    read_reg(A_STATUS, status);
    check(status[1:0] === 2'(W_FULL) && status[4:2] === 3'(E_IDLE),
          $sformatf("%s, before the ARM: STATUS reads %0h", label, status));
    read_count(A_DONE_DROPPED, dropped_before);
    read_count(A_ARM_REFUSED, arm_before);

    arm_timed(3, 1'b0, 1'b1, label);
    tick(4);
    check(llr_ready === 1'b1, {label, ": llr_ready fell, so a pass started"});
    read_reg(A_STATUS, status);
    check(status[1:0] === 2'(W_ARMED) && status[4:2] === 3'(E_IDLE),
          $sformatf("%s: window %0d engine %0d, expected ARMED (1) and IDLE (0)", label, status[1:0], status[4:2]));
    read_count(A_DONE_DROPPED, dropped_after);
    check(dropped_after == dropped_before + 1,
          $sformatf("%s: DONE_DROPPED rose by %0d, expected 1", label, dropped_after - dropped_before));
    read_count(A_ARM_REFUSED, arm_after);
    check(arm_after == arm_before, $sformatf("%s: ARM_REFUSED rose by %0d", label, arm_after - arm_before));
  endtask

  task automatic test_arm_late();
    read_lanes();
    arm_case(1'b0, 3);
    arm_case(1'b1, 3);

    // controls: the marked beat one edge later, behind the ARM
    arm_case(1'b0, 4);
    arm_case(1'b1, 4);

    arm_done_case();
  endtask

  // Held set
  int sets_out = 0;
  int sets_held = 0;
  bit detector_released = 1'b0;

  always @(posedge clk_core)
    if (mtx_valid === 1'b1 && mtx_ready === 1'b1 && mtx_last === 1'b1) sets_out <= sets_out + 1;

  task automatic hold_set(input string label);
    int n;
    mtx_ready = 1'b0;
    detector_released = 1'b0;
    sets_held = sets_out;
    pulse_done();
    n = 0;
    while (mtx_valid !== 1'b1 && n < 3 * pass_cycles() + 2000) begin
      tick();
      n++;
    end
    check(mtx_valid === 1'b1, {label, ": no matrix beat after the iteration-done"});
    tick(4);
    expect_engine(E_OUTPUT, {label, ", set held by mtx_ready"});
  endtask

  // The detector takes the set once an access is late, so that the run can go on.
  task automatic release_detector(input string label);
    if (!detector_released) begin
      $display("%s: mtx_ready raised at edge %0d", label, edge_no);
      mtx_ready = 1'b1;
      detector_released = 1'b1;
    end
  endtask

  task automatic release_set(input string label);
    int n;
    mtx_ready = 1'b1;
    n = 0;
    while (sets_out == sets_held && n < 2000) begin
      tick();
      n++;
    end
    check(sets_out == sets_held + 1, $sformatf("%s: %0d sets went out, expected 1", label, sets_out - sets_held));
    tick(8);
    expect_engine(E_IDLE, {label, ", after the detector took the set"});
  endtask

  // Reads, the second offered gap clk_reg cycles after the first, each bound
  // to ACCESS_BOUND cycles from its offer. The pins are driven here because
  // the second address is offered while the first read is open.
  logic [31:0] bound_data [2];
  logic [1:0] bound_resp [2];
  bit bound_after_release [2];

  task automatic bounded_reads(input int count, input logic [11:0] addr0, input logic [11:0] addr1, input int gap,
                               input string name0, input string name1);
    int offered [2];
    bit late [2];
    int answered;
    bit ar_fire, open, all_late;
    axi_lock();
    reg_tick();
    for (int i = 0; i < 2; i++) begin
      offered[i] = -1;
      late[i] = 1'b0;
      bound_data[i] = 'x;
      bound_resp[i] = 2'bxx;
      bound_after_release[i] = 1'b0;
    end
    s_axi_araddr = addr0;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    offered[0] = 0;
    answered = 0;
    for (int n = 0; n < AXI_TIMEOUT && answered < count; n++) begin
      ar_fire = s_axi_arvalid && (s_axi_arready === 1'b1);
      if (s_axi_rvalid === 1'b1) begin
        bound_data[answered] = s_axi_rdata;
        bound_resp[answered] = s_axi_rresp;
        bound_after_release[answered] = detector_released;
        answered++;
      end
      reg_tick();
      if (ar_fire) s_axi_arvalid = 1'b0;
      if (count > 1 && offered[1] < 0 && n + 1 >= gap && !s_axi_arvalid) begin
        s_axi_araddr = addr1;
        s_axi_arvalid = 1'b1;
        offered[1] = n + 1;
      end

      // late reads
      open = 1'b0;
      all_late = 1'b1;
      for (int i = 0; i < count; i++) begin
        if (i >= answered && offered[i] >= 0) begin
          open = 1'b1;
          if (n + 1 - offered[i] > ACCESS_BOUND) begin
            if (!late[i]) begin
              late[i] = 1'b1;
              fail($sformatf("%s: not answered within %0d clk_reg cycles", (i == 0) ? name0 : name1, ACCESS_BOUND));
            end
          end else begin
            all_late = 1'b0;
          end
        end
      end
      if (open && all_late && (offered[count - 1] >= 0 || n + 1 > gap + ACCESS_BOUND)) release_detector(name0);
    end
    if (answered < count) fail($sformatf("%s: not answered at all", (answered == 0) ? name0 : name1));
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic bounded_write(input logic [11:0] addr, input logic [31:0] data, input string label,
                               output logic [1:0] resp);
    logic [31:0] unused;
    int unsigned start;
    bit late;
    axi_start(1'b1, addr, data);
    start = edge_no;
    late = 1'b0;
    while (axi_go) begin
      tick();
      if (axi_go && !late && edge_no - start > 2 * ACCESS_BOUND + 2) begin
        late = 1'b1;
        fail($sformatf("%s: not answered within %0d clk_reg cycles", label, ACCESS_BOUND));
        release_detector(label);
      end
    end
    axi_finish(unused, resp);
  endtask

  task automatic test_store_held();
    logic [63:0] old_value, new_value, word;
    logic [1:0] resp, high_resp;
    string name;
    read_lanes();
    for (int i = 0; i < 16; i++) store_write(i, {32'(i * 32'h01010101), 32'(~i)});
    old_value = 64'h0123456789ABCDEF;
    new_value = 64'hFEDCBA9876543210;
    store_write(TEST_WORD, old_value);
    write_llrs();
    command(C_ARM);
    tick(8);
    send_beats(0, 1024, 1'b1);
    tick(4);
    expect_window(W_FULL, "store_held, before the pass");

    // store read, then STATUS
    hold_set("store_held read");
    name = $sformatf("store_held: store read of %0h behind the held set", store_address(TEST_WORD, 1'b0));
    bounded_reads(2, store_address(TEST_WORD, 1'b0), A_STATUS, 20, name,
                  "store_held: STATUS read offered 20 clk_reg cycles after the store read");
    check((bound_resp[0] === OKAY && bound_data[0] === old_value[31:0])
          || (bound_resp[0] === SLVERR && bound_data[0] === 32'h0),
          $sformatf("%s: answered %0d with %0h", name, bound_resp[0], bound_data[0]));
    check(bound_resp[1] === OKAY, $sformatf("store_held: STATUS read answered %0d", bound_resp[1]));
    if (!bound_after_release[1])
      check(bound_data[1][4:2] === 3'(E_OUTPUT) && bound_data[1][1:0] === 2'(W_FULL),
            $sformatf("store_held: STATUS reads %0h behind the held set, expected OUTPUT and FULL", bound_data[1]));
    release_set("store_held read");

    // store write, low half then high half
    hold_set("store_held write");
    bounded_write(store_address(TEST_WORD, 1'b0), new_value[31:0], "store_held: store write low half", resp);
    check(resp === OKAY, $sformatf("store_held: store write low half answered %0d, expected OKAY", resp));
    bounded_write(store_address(TEST_WORD, 1'b1), new_value[63:32], "store_held: store write high half", high_resp);
    check(high_resp === OKAY || high_resp === SLVERR,
          $sformatf("store_held: store write high half answered %0d", high_resp));
    bounded_reads(1, A_STATUS, A_STATUS, 0, "store_held: STATUS read after the store write", "");
    check(bound_resp[0] === OKAY, $sformatf("store_held: STATUS read after the store write answered %0d", bound_resp[0]));
    release_set("store_held write");
    store_read(TEST_WORD, word);
    if (high_resp === SLVERR)
      check(word === old_value, $sformatf("store_held: high half refused with SLVERR, yet word %0d reads %016h, expected %016h",
                                          TEST_WORD, word, old_value));
    else if (high_resp === OKAY)
      check(word === new_value, $sformatf("store_held: high half answered OKAY, yet word %0d reads %016h, expected %016h",
                                          TEST_WORD, word, new_value));
  endtask

  // Handshake abandoned at a register reset
  // A is the clk_reg edge at which the ready is first sampled high. The valid
  // is dropped and rst_reg_n asserted for that edge, and no response may
  // follow.
  task automatic abandon(input bit is_write, input logic [11:0] addr, input logic [31:0] data, input string label);
    int n;
    int unsigned hand_edge;
    bit seen;
    axi_lock();
    reg_tick();
    if (is_write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
    end
    n = 0;
    while (n < 50 && (is_write ? (s_axi_awready !== 1'b1 && s_axi_wready !== 1'b1) : (s_axi_arready !== 1'b1))) begin
      reg_tick();
      n++;
    end
    check(n < 50, {label, ": ready never rose"});
    hand_edge = edge_no + 1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    rst_reg_n = 1'b0;

    // reset sampled low at A to A+5, then ten clk_reg cycles out of it
    seen = 1'b0;
    for (int i = 0; i < 2 * 16; i++) begin
      tick();
      if (!seen && (is_write ? s_axi_bvalid : s_axi_rvalid) === 1'b1) begin
        seen = 1'b1;
        fail($sformatf("%s: %s high from clk_reg edge A+%0d", label, is_write ? "BVALID" : "RVALID",
                       (edge_no - hand_edge) / 2));
      end
      if (i == 2 * 6 - 1) rst_reg_n = 1'b1;
    end

    // a response that came anyway is taken, so that the next access finds the slave free
    if (is_write) s_axi_bready = 1'b1;
    else s_axi_rready = 1'b1;
    reg_tick(2);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic test_read_abandoned();
    logic [31:0] status;
    int count;
    read_lanes();
    abandon(1'b0, A_STATUS, 32'h0, "read_abandoned: STATUS read");

    // first access after the reset
    read_reg(A_STATUS, status);

    // An ARM is the write that leaves a trace the register reset cannot clear.
    abandon(1'b1, A_CMD, C_ARM, "read_abandoned: CMD write of ARM");
    tick(10);
    expect_window(W_EMPTY, "read_abandoned: after the abandoned ARM");
    read_count(A_ARM_REFUSED, count);
    check(count == 0, $sformatf("read_abandoned: ARM_REFUSED reads %0d after the abandoned ARM", count));
    read_count(A_CMD_REFUSED, count);
    check(count == 0, $sformatf("read_abandoned: CMD_REFUSED reads %0d after the abandoned ARM", count));
  endtask

  // Access against a core reset
  // H is the clk_core edge of the address handshake, the clk_reg edge just
  // after the ready is seen high. rst_core_n is first sampled low at H + k and
  // held low for ten edges.
  task automatic race_access(input bit is_write, input logic [11:0] addr, input logic [31:0] data, input int k,
                             input string label, output logic [31:0] rdata, output logic [1:0] resp);
    int n;
    axi_start(is_write, addr, data);
    n = 0;
    while (n < 400 && !(clk_reg === 1'b0 && (is_write ? s_axi_awready : s_axi_arready) === 1'b1)) begin
      tick();
      n++;
    end
    check(n < 400, {label, ": no address handshake"});
    tick(k);
    rst_core_n = 1'b0;
    tick(10);
    rst_core_n = 1'b1;
    axi_finish(rdata, resp);
    tick(8);
    wait_core_running(label);
  endtask

  task automatic test_store_reset_race();
    logic [63:0] old_value, new_value, word;
    logic [31:0] data, want;
    logic [1:0] resp;
    string label;
    read_lanes();

    // store write, high half
    for (int k = 1; k <= 8; k++) begin
      label = $sformatf("store_reset_race: store write, core reset first sampled low at H+%0d", k);
      old_value = {32'h5A5A0000 + 32'(k), 32'hA5A50000 + 32'(k)};
      new_value = ~old_value;
      store_write(TEST_WORD, old_value);
      write_reg(store_address(TEST_WORD, 1'b0), new_value[31:0]);
      race_access(1'b1, store_address(TEST_WORD, 1'b1), new_value[63:32], k, label, data, resp);
      store_read(TEST_WORD, word);
      $display("store write H+%0d: BRESP %0d, word %016h", k, resp, word);
      if (resp === SLVERR)
        check(word === old_value, $sformatf("%s: BRESP SLVERR, yet word %0d reads %016h, expected %016h unchanged",
                                            label, TEST_WORD, word, old_value));
      else if (resp === OKAY)
        check(word === new_value, $sformatf("%s: BRESP OKAY, yet word %0d reads %016h, expected %016h",
                                            label, TEST_WORD, word, new_value));
      else
        fail($sformatf("%s: BRESP %0d", label, resp));
    end

    // store read, the half alternating with k
    for (int k = 1; k <= 8; k++) begin
      label = $sformatf("store_reset_race: store read, core reset first sampled low at H+%0d", k);
      old_value = {32'h69690000 + 32'(k), 32'h96960000 + 32'(k)};
      store_write(TEST_WORD, old_value);
      want = k[0] ? old_value[63:32] : old_value[31:0];
      race_access(1'b0, store_address(TEST_WORD, k[0]), 32'h0, k, label, data, resp);
      $display("store read H+%0d: RRESP %0d, data %08h", k, resp, data);
      check((resp === OKAY && data === want) || (resp === SLVERR && data === 32'h0),
            $sformatf("%s: RRESP %0d with %0h, expected OKAY with %0h or SLVERR with 0", label, resp, data, want));
    end

    // CMD and IRQ_STATUS writes; after the reset only a refused ARM is visible
    for (int k = 1; k <= 8; k++) begin
      label = $sformatf("store_reset_race: CMD write of ARM, core reset first sampled low at H+%0d", k);
      race_access(1'b1, A_CMD, C_ARM, k, label, data, resp);
      $display("CMD write H+%0d: BRESP %0d", k, resp);
      check(resp === OKAY || resp === SLVERR, $sformatf("%s: BRESP %0d", label, resp));
      if (resp === SLVERR) expect_window(W_EMPTY, {label, ", ARM refused"});

      label = $sformatf("store_reset_race: IRQ_STATUS write, core reset first sampled low at H+%0d", k);
      pulse_done();
      tick(6);
      race_access(1'b1, A_IRQ_STATUS, 32'h7, k, label, data, resp);
      $display("IRQ_STATUS write H+%0d: BRESP %0d", k, resp);
      check(resp === OKAY || resp === SLVERR, $sformatf("%s: BRESP %0d", label, resp));
      read_reg(A_IRQ_STATUS, data);
      check(data[2:0] === 3'd0, $sformatf("%s: IRQ_STATUS reads %0h after the reset", label, data));
    end
  endtask

  // Run selection
  string test_name = "";
  int unsigned watchdog_cycles = 200000;

  initial begin : watchdog
    tick(1);
    tick(watchdog_cycles);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // Each run is a process of its own, as in the top-level testbench.
  int test_id = 0;
  bit test_done = 1'b0;

  initial begin : run_arm_late
    wait (test_id == 1);
    test_arm_late();
    test_done = 1'b1;
  end

  initial begin : run_store_held
    wait (test_id == 2);
    test_store_held();
    test_done = 1'b1;
  end

  initial begin : run_read_abandoned
    wait (test_id == 3);
    test_read_abandoned();
    test_done = 1'b1;
  end

  initial begin : run_store_reset_race
    wait (test_id == 4);
    test_store_reset_race();
    test_done = 1'b1;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    $display("test %s, clk_core period %0.5f ns", test_name, period_ns);
    reset_both();
    case (test_name)
      "arm_late": test_id = 1;
      "store_held": test_id = 2;
      "read_abandoned": test_id = 3;
      "store_reset_race": test_id = 4;
      default: fail($sformatf("no run named %s", test_name));
    endcase
    if (test_id != 0) wait (test_done);
    tick(4);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
