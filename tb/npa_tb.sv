// Top-level testbench of npa, checked against the reference model's cases

`timescale 1ns/1ps

module npa_tb;

  // Register map
  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CMD          = 12'h004;
  localparam logic [11:0] A_STATUS       = 12'h008;
  localparam logic [11:0] A_OFFSET       = 12'h00C;
  localparam logic [11:0] A_TAP_A        = 12'h010;
  localparam logic [11:0] A_TAP_B        = 12'h014;
  localparam logic [11:0] A_MIN_COUNT    = 12'h018;
  localparam logic [11:0] A_IRQ_ENABLE   = 12'h01C;
  localparam logic [11:0] A_IRQ_STATUS   = 12'h020;
  localparam logic [11:0] A_LATENCY      = 12'h024;
  localparam logic [11:0] A_TURNAROUND   = 12'h028;
  localparam logic [11:0] A_BEAT_REFUSED = 12'h030;
  localparam logic [11:0] A_ARM_REFUSED  = 12'h034;
  localparam logic [11:0] A_DONE_DROPPED = 12'h038;
  localparam logic [11:0] A_CMD_REFUSED  = 12'h03C;
  localparam logic [11:0] A_SAT_COUNT    = 12'h040;
  localparam logic [11:0] A_SET_COUNT    = 12'h044;
  localparam logic [11:0] A_MTX          = 12'h400;

  localparam logic [31:0] C_ARM = 32'h1, C_ROLLBACK = 32'h2, C_RESTORE = 32'h4, C_CLEAR = 32'h8;
  localparam logic [1:0] OKAY = 2'd0, SLVERR = 2'd2, DECERR = 2'd3;
  localparam int W_EMPTY = 0, W_ARMED = 1, W_CAPTURING = 2, W_FULL = 3;
  localparam int E_IDLE = 0, E_PASS = 1, E_SOLVE = 2, E_OUTPUT = 3, E_RESEND = 4;

  localparam int MAX_PASSES = 8;
  localparam int AXI_TIMEOUT = 6000;
  localparam int SET_TIMEOUT = 8000;

  // Clocks
  real period_ns = 0.88888;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  // clk_reg toggles in the same step as each clk_core rise, so both domains
  // see one common edge and every crossing path is sampled race-free.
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
  logic         mtx_ready = 1'b0;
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

  task automatic check_eq(input logic [63:0] got, input logic [63:0] want, input string what);
    if (got !== want) fail($sformatf("%s: read %0h, expected %0h", what, got, want));
  endtask

  // Time steps
  // Every task runs at falling clk_core edges. Inputs set there are sampled at
  // the next rising edge, and outputs read there are the values that edge samples.
  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic reg_tick(input int n = 1);
    repeat (n) begin
      do @(negedge clk_core); while (clk_reg !== 1'b0);
    end
  endtask

  function automatic int unsigned next_edge();
    return edge_no + 1;
  endfunction

  // Case data
  string case_root = "tests/cases";
  string case_name = "";
  int passes = 0;
  logic [63:0]  win_mem  [0:1023];
  logic [127:0] llr_mem  [0:MAX_PASSES*256-1];
  logic [127:0] cfg_mem  [0:MAX_PASSES-1];
  logic [63:0]  init_mem [0:15];
  logic [63:0]  exp_mem  [0:MAX_PASSES*16-1];
  logic [31:0]  res_mem  [0:MAX_PASSES-1];
  logic [7:0]   passes_mem [0:0];

  task automatic need_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("case file %s cannot be read", path));
    else $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    dir = {case_root, "/", name, "/"};
    case_name = name;
    need_file({dir, "passes.hex"});
    need_file({dir, "window.hex"});
    need_file({dir, "llr.hex"});
    need_file({dir, "config.hex"});
    need_file({dir, "init.hex"});
    need_file({dir, "expect.hex"});
    need_file({dir, "result.hex"});
    passes_mem[0] = 8'd0;
    $readmemh({dir, "passes.hex"}, passes_mem);
    passes = passes_mem[0];
    if (passes < 1 || passes > MAX_PASSES) begin
      fail($sformatf("case %s has %0d passes", name, passes));
      passes = 0;
      return;
    end
    $readmemh({dir, "window.hex"}, win_mem);
    $readmemh({dir, "llr.hex"}, llr_mem, 0, passes * 256 - 1);
    $readmemh({dir, "config.hex"}, cfg_mem, 0, passes - 1);
    $readmemh({dir, "init.hex"}, init_mem);
    $readmemh({dir, "expect.hex"}, exp_mem, 0, passes * 16 - 1);
    $readmemh({dir, "result.hex"}, res_mem, 0, passes - 1);
    $display("case %s: %0d passes", name, passes);
  endtask

  // Model of the block's visible state
  logic [63:0] store [0:127];
  int cur = 0;
  int prev = 0;
  bit prev_valid = 1'b0;
  int m_beat_refused = 0;
  int m_arm_refused = 0;
  int m_done_dropped = 0;
  int m_cmd_refused = 0;
  int m_sat = 0;
  int m_set_count = 0;
  logic [2:0] m_irq = '0;
  logic [7:0] m_fail_mask = '0;
  int lanes = 2;
  int unsigned last_turnaround = 0;

  function automatic int sat16(input int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic int scratch_region();
    for (int r = 1; r < 4; r++)
      if (r != cur && r != prev) return r;
    return -1;
  endfunction

  task automatic count_beat_refused(input int n = 1);
    m_beat_refused = sat16(m_beat_refused + n);
    if (n > 0) m_irq[2] = 1'b1;
  endtask

  task automatic count_arm_refused();
    m_arm_refused = sat16(m_arm_refused + 1);
    m_irq[2] = 1'b1;
  endtask

  task automatic count_done_dropped(input int n = 1);
    m_done_dropped = sat16(m_done_dropped + n);
    if (n > 0) m_irq[2] = 1'b1;
  endtask

  task automatic count_cmd_refused();
    m_cmd_refused = sat16(m_cmd_refused + 1);
    m_irq[2] = 1'b1;
  endtask

  task automatic model_core_reset();
    cur = 0;
    prev = 0;
    prev_valid = 1'b0;
    m_beat_refused = 0;
    m_arm_refused = 0;
    m_done_dropped = 0;
    m_cmd_refused = 0;
    m_sat = 0;
    m_set_count = 0;
    m_irq = '0;
    m_fail_mask = '0;
  endtask

  task automatic model_clear();
    m_beat_refused = 0;
    m_arm_refused = 0;
    m_done_dropped = 0;
    m_cmd_refused = 0;
    m_sat = 0;
    m_set_count = 0;
    m_irq = '0;
  endtask

  task automatic model_rollback();
    int r;
    r = cur;
    cur = prev;
    prev = r;
  endtask

  task automatic model_restore();
    prev = cur;
    prev_valid = 1'b1;
    cur = 0;
  endtask

  // AXI4-Lite master
  // One process drives the AXI pins and the tasks below hand it requests.
  // Task calls are inlined at every call site, and keeping the handshake in
  // one place keeps the compiled bench small.
  bit axi_busy = 1'b0;
  bit axi_go = 1'b0;
  bit axi_is_write = 1'b0;
  logic [11:0] axi_addr = '0;
  logic [31:0] axi_wdata = '0;
  logic [31:0] axi_rdata = '0;
  logic [3:0] axi_strb = '0;
  logic [1:0] axi_resp = '0;
  int axi_order = 0;
  int axi_delay = 0;

  task automatic axi_lock();
    while (axi_busy) tick();
    axi_busy = 1'b1;
  endtask

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int order = 0, input int b_delay = 0);
    axi_lock();
    axi_is_write = 1'b1;
    axi_addr = addr;
    axi_wdata = data;
    axi_strb = strb;
    axi_order = order;
    axi_delay = b_delay;
    axi_go = 1'b1;
    wait (!axi_go);
    resp = axi_resp;
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int r_delay = 0);
    axi_lock();
    axi_is_write = 1'b0;
    axi_addr = addr;
    axi_delay = r_delay;
    axi_go = 1'b1;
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
        s_axi_awvalid = (axi_order != 2);
        s_axi_wvalid = (axi_order != 1);
        s_axi_bready = (axi_delay == 0);
        aw_done = 1'b0;
        w_done = 1'b0;
        b_held = 1'b0;
        bresp = '0;
        forever begin
          aw_fire = s_axi_awvalid && (s_axi_awready === 1'b1);
          w_fire = s_axi_wvalid && (s_axi_wready === 1'b1);
          b_fire = s_axi_bready && (s_axi_bvalid === 1'b1);
          if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp))
            fail($sformatf("write response to %0h changed before bready", axi_addr));
          bresp = s_axi_bresp;
          b_held = (s_axi_bvalid === 1'b1) && !s_axi_bready;
          if (s_axi_bvalid === 1'b1 && !(aw_done && w_done))
            fail($sformatf("write response at %0h before address and data", axi_addr));
          reg_tick();
          n++;
          if (aw_fire) begin s_axi_awvalid = 1'b0; aw_done = 1'b1; end
          if (w_fire) begin s_axi_wvalid = 1'b0; w_done = 1'b1; end
          if (b_fire) begin axi_resp = bresp; break; end
          if (n == 3 && axi_order == 1 && !w_done) s_axi_wvalid = 1'b1;
          if (n == 3 && axi_order == 2 && !aw_done) s_axi_awvalid = 1'b1;
          if (axi_delay > 0 && aw_done && w_done && n >= axi_delay + 4) s_axi_bready = 1'b1;
          if (n > AXI_TIMEOUT) begin
            fail($sformatf("write to %0h not answered", axi_addr));
            break;
          end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
      end else begin
        s_axi_araddr = axi_addr;
        s_axi_arvalid = 1'b1;
        s_axi_rready = (axi_delay == 0);
        ar_done = 1'b0;
        r_held = 1'b0;
        rdata = '0;
        rresp = '0;
        forever begin
          ar_fire = s_axi_arvalid && (s_axi_arready === 1'b1);
          r_fire = s_axi_rready && (s_axi_rvalid === 1'b1);
          if (r_held && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== rdata || s_axi_rresp !== rresp))
            fail($sformatf("read data of %0h changed before rready", axi_addr));
          rdata = s_axi_rdata;
          rresp = s_axi_rresp;
          r_held = (s_axi_rvalid === 1'b1) && !s_axi_rready;
          if (s_axi_rvalid === 1'b1 && !ar_done) fail($sformatf("read data at %0h before the address", axi_addr));
          reg_tick();
          n++;
          if (ar_fire) begin s_axi_arvalid = 1'b0; ar_done = 1'b1; end
          if (axi_delay > 0 && ar_done && n >= axi_delay + 2) s_axi_rready = 1'b1;
          if (r_fire) begin axi_rdata = rdata; axi_resp = rresp; break; end
          if (n > AXI_TIMEOUT) begin
            fail($sformatf("read of %0h not answered", axi_addr));
            break;
          end
        end
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
      end
      axi_go = 1'b0;
    end
  end

  // Two accesses that meet at the pins. The first, a read or a write, has its
  // response held for hold cycles once it is valid. A write is offered as
  // soon as the first has its address and data, with its data lead cycles
  // ahead of its address (behind it when lead is negative). The slave serves
  // one access at a time, so the second response must follow the first.
  task automatic axi_overlap(input bit first_read, input logic [11:0] first_addr, input logic [31:0] first_data,
                             input logic [11:0] second_addr, input logic [31:0] second_data,
                             input int lead, input int hold, output logic [31:0] read_data);
    bit first_sent, first_done, second_done, w_offered, aw_offered;
    int since_sent, since_valid;
    axi_lock();
    reg_tick();
    read_data = 'x;
    s_axi_wstrb = 4'hF;
    if (first_read) begin
      s_axi_araddr = first_addr;
      s_axi_arvalid = 1'b1;
    end else begin
      s_axi_awaddr = first_addr;
      s_axi_wdata = first_data;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end
    first_sent = 1'b0;
    first_done = 1'b0;
    second_done = 1'b0;
    w_offered = 1'b0;
    aw_offered = 1'b0;
    since_sent = 0;
    since_valid = 0;
    for (int n = 0; n < AXI_TIMEOUT && !second_done; n++) begin
      bit aw_fire, w_fire, ar_fire, b_fire, r_fire;
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      b_fire = s_axi_bready && s_axi_bvalid === 1'b1;
      r_fire = s_axi_rready && s_axi_rvalid === 1'b1;
      if (b_fire)
        check(s_axi_bresp === OKAY, $sformatf("write to %0h beside another access answered %0d",
                                              first_done ? second_addr : first_addr, s_axi_bresp));
      if (r_fire) begin
        check(s_axi_rresp === OKAY, $sformatf("read of %0h held beside a write answered %0d", first_addr, s_axi_rresp));
        read_data = s_axi_rdata;
      end
      if (first_sent && !first_done && (first_read ? s_axi_rvalid : s_axi_bvalid) === 1'b1) since_valid++;
      reg_tick();

      if (aw_fire) s_axi_awvalid = 1'b0;
      if (w_fire) s_axi_wvalid = 1'b0;
      if (ar_fire) s_axi_arvalid = 1'b0;
      if (first_done && b_fire) second_done = 1'b1;
      if (!first_done && (r_fire || b_fire)) begin
        first_done = 1'b1;
        if (first_read && b_fire) fail($sformatf("write to %0h answered before the read of %0h", second_addr, first_addr));
      end

      // the second write, from the cycle after the first has its address and data
      if (!first_sent) begin
        first_sent = !s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid;
      end else begin
        if (!w_offered && since_sent >= (lead < 0 ? -lead : 0)) begin
          s_axi_wdata = second_data;
          s_axi_wvalid = 1'b1;
          w_offered = 1'b1;
        end
        if (!aw_offered && since_sent >= (lead > 0 ? lead : 0)) begin
          s_axi_awaddr = second_addr;
          s_axi_awvalid = 1'b1;
          aw_offered = 1'b1;
        end
        since_sent++;
      end
      s_axi_rready = first_read && !first_done && since_valid > hold;
      s_axi_bready = first_done || (!first_read && since_valid > hold);
    end
    check(second_done, $sformatf("write to %0h offered beside an access to %0h not answered", second_addr, first_addr));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data,
                           input logic [1:0] want = OKAY, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== want) fail($sformatf("write %0h to %0h answered %0d, expected %0d", data, addr, resp, want));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== want) fail($sformatf("read of %0h answered %0d, expected %0d", addr, resp, want));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (want & mask)) fail($sformatf("%s: read %0h, expected %0h", what, data & mask, want & mask));
  endtask

  task automatic command(input logic [31:0] bits, input logic [1:0] want = OKAY);
    write_reg(A_CMD, bits, want);
  endtask

  // Matrix store over AXI
  task automatic store_write(input int word, input logic [63:0] value, input logic [1:0] want = OKAY);
    write_reg(A_MTX + 12'(word * 8), value[31:0], OKAY);
    write_reg(A_MTX + 12'(word * 8 + 4), value[63:32], want);
  endtask

  task automatic store_read(input int word, output logic [63:0] value);
    logic [31:0] low, high;
    read_reg(A_MTX + 12'(word * 8), low);
    read_reg(A_MTX + 12'(word * 8 + 4), high);
    value = {high, low};
  endtask

  task automatic check_region(input int region, input int words = 16);
    logic [63:0] value;
    for (int i = 0; i < words; i++) begin
      store_read(32 * region + i, value);
      check_eq(value, store[32 * region + i], $sformatf("store R%0d word %0d", region, i));
    end
  endtask

  task automatic load_r0();
    for (int i = 0; i < 16; i++) begin
      store_write(i, init_mem[i]);
      store[i] = init_mem[i];
    end
  endtask

  task automatic write_config(input int p);
    write_reg(A_OFFSET, cfg_mem[p][31:0]);
    write_reg(A_TAP_A, cfg_mem[p][63:32]);
    write_reg(A_TAP_B, cfg_mem[p][95:64]);
    write_reg(A_MIN_COUNT, cfg_mem[p][127:96]);
  endtask

  // Status and counters
  task automatic read_status(output logic [31:0] status);
    read_reg(A_STATUS, status);
  endtask

  task automatic expect_window(input int state, input string where);
    logic [31:0] status;
    read_status(status);
    if (status[1:0] !== 2'(state)) fail($sformatf("%s: window state %0d, expected %0d", where, status[1:0], state));
  endtask

  task automatic expect_engine(input int state, input string where);
    logic [31:0] status;
    read_status(status);
    if (status[4:2] !== 3'(state)) fail($sformatf("%s: engine state %0d, expected %0d", where, status[4:2], state));
  endtask

  task automatic check_pointers(input string where);
    logic [31:0] status;
    read_status(status);
    if (status[9:8] !== 2'(cur) || status[11:10] !== 2'(prev) || status[12] !== prev_valid)
      fail($sformatf("%s: CUR %0d PREV %0d valid %0d, expected %0d %0d %0d", where,
                     status[9:8], status[11:10], status[12], cur, prev, prev_valid));
  endtask

  task automatic check_fail_mask(input string where);
    logic [31:0] status;
    read_status(status);
    if (status[23:16] !== m_fail_mask)
      fail($sformatf("%s: FAIL_MASK %0h, expected %0h", where, status[23:16], m_fail_mask));
  endtask

  task automatic check_counters(input string where);
    expect_reg(A_BEAT_REFUSED, m_beat_refused, 32'hFFFF, {where, ": BEAT_REFUSED"});
    expect_reg(A_ARM_REFUSED, m_arm_refused, 32'hFFFF, {where, ": ARM_REFUSED"});
    expect_reg(A_DONE_DROPPED, m_done_dropped, 32'hFFFF, {where, ": DONE_DROPPED"});
    expect_reg(A_CMD_REFUSED, m_cmd_refused, 32'hFFFF, {where, ": CMD_REFUSED"});
    expect_reg(A_SAT_COUNT, m_sat, 32'hFFFF, {where, ": SAT_COUNT"});
    expect_reg(A_SET_COUNT, m_set_count, 32'hFFFF, {where, ": SET_COUNT"});
    expect_reg(A_IRQ_STATUS, m_irq, 32'h7, {where, ": IRQ_STATUS"});
  endtask

  // Matrix output monitor
  logic [1023:0] got_sets [$];
  int unsigned got_last_edge [$];
  bit mon_on = 1'b0;
  bit core_reset_busy = 1'b0;
  int ready_mode = 0;
  int stall_pct = 0;
  int beat_idx = 0;
  int stalls_seen = 0;

  initial begin : mtx_monitor
    logic [1023:0] set_buf;
    bit held;
    logic [68:0] held_beat;
    held = 1'b0;
    set_buf = '0;
    held_beat = '0;
    forever begin
      @(negedge clk_core);
      case (ready_mode)
        0: mtx_ready = 1'b1;
        1: mtx_ready = ($urandom_range(99) >= stall_pct);
        default: mtx_ready = 1'b0;
      endcase
      if (!mon_on || core_reset_busy) begin
        beat_idx = 0;
        held = 1'b0;
      end else begin
        if (held) begin
          if (mtx_valid !== 1'b1) fail("mtx_valid fell before its beat transferred");
          else if ({mtx_data, mtx_ctx, mtx_word, mtx_last} !== held_beat) fail("matrix beat changed while stalled");
        end
        if (mtx_valid === 1'b1) begin
          if (mtx_ctx !== 3'(beat_idx / 2) || mtx_word !== 1'(beat_idx % 2) || mtx_last !== (beat_idx == 15))
            fail($sformatf("beat %0d of a set shows context %0d word %0d last %0d", beat_idx, mtx_ctx, mtx_word, mtx_last));
          if (mtx_ready) begin
            set_buf[64 * beat_idx +: 64] = mtx_data;
            if (beat_idx == 15) begin
              got_sets.push_back(set_buf);
              got_last_edge.push_back(edge_no + 1);
              beat_idx = 0;
            end else begin
              beat_idx++;
            end
          end else begin
            stalls_seen++;
          end
        end else if (mtx_valid !== 1'b0) begin
          fail("mtx_valid is unknown");
        end
        held = (mtx_valid === 1'b1) && !mtx_ready;
        held_beat = {mtx_data, mtx_ctx, mtx_word, mtx_last};
      end
    end
  end

  task automatic wait_set(output logic [1023:0] data, output int unsigned last_edge, input int timeout = SET_TIMEOUT);
    int n;
    n = 0;
    data = 'x;
    last_edge = 0;
    while (got_sets.size() == 0) begin
      tick();
      n++;
      if (n > timeout) begin
        fail("no set came out");
        return;
      end
    end
    data = got_sets.pop_front();
    last_edge = got_last_edge.pop_front();
  endtask

  task automatic compare_set(input logic [1023:0] got, input logic [1023:0] want, input string what);
    for (int i = 0; i < 16; i++)
      if (got[64 * i +: 64] !== want[64 * i +: 64]) begin
        fail($sformatf("%s: context %0d word %0d is %016h, expected %016h", what, i / 2, i % 2,
                       got[64 * i +: 64], want[64 * i +: 64]));
        return;
      end
  endtask

  // New set of pass p of the loaded case, in which a failed context keeps
  // its two words from the current set
  task automatic expect_new_set(input int p, input int unsigned done_at, input string what = "");
    logic [1023:0] want, got;
    logic [7:0] mask;
    int unsigned last_edge;
    int s;
    string label;
    mask = res_mem[p][7:0];
    for (int i = 0; i < 16; i++)
      want[64 * i +: 64] = mask[i / 2] ? store[32 * cur + i] : exp_mem[16 * p + i];
    wait_set(got, last_edge);
    label = $sformatf("set of %s pass %0d", case_name, p);
    if (what != "") label = {what, " ", label};
    compare_set(got, want, label);
    s = scratch_region();
    for (int i = 0; i < 16; i++) store[32 * s + i] = want[64 * i +: 64];
    prev = cur;
    cur = s;
    prev_valid = 1'b1;
    m_set_count = sat16(m_set_count + 1);
    m_sat = sat16(m_sat + int'(res_mem[p][15:8]));
    m_fail_mask = mask;
    m_irq[0] = 1'b1;
    if (mask != 0) m_irq[1] = 1'b1;
    last_turnaround = last_edge - done_at;
  endtask

  task automatic expect_resend(input string what = "resent set");
    logic [1023:0] want, got;
    int unsigned last_edge;
    for (int i = 0; i < 16; i++) want[64 * i +: 64] = store[32 * cur + i];
    wait_set(got, last_edge);
    compare_set(got, want, what);
    m_set_count = sat16(m_set_count + 1);
    m_irq[0] = 1'b1;
  endtask

  task automatic expect_no_set(input int cycles, input string where);
    tick(cycles);
    if (got_sets.size() != 0) begin
      fail($sformatf("%s: %0d unexpected set(s) came out", where, got_sets.size()));
      got_sets.delete();
      got_last_edge.delete();
    end
  endtask

  task automatic check_turnaround(input string where);
    expect_reg(A_TURNAROUND, last_turnaround, 32'hFFFF, {where, ": TURNAROUND"});
  endtask

  // Sample and LLR ports
  task automatic send_window(input int gap_pct = 0, input int marker_again = -1);
    for (int b = 0; b < 1024; b++) begin
      while (gap_pct > 0 && $urandom_range(99) < gap_pct) begin
        smp_valid = 1'b0;
        smp_first = 1'b0;
        smp_data = {$urandom, $urandom};
        tick();
      end
      smp_valid = 1'b1;
      smp_first = (b == 0) || (b == marker_again);
      smp_data = win_mem[b];
      tick();
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
  endtask

  task automatic send_junk_beats(input int n, input bit first = 1'b0);
    for (int b = 0; b < n; b++) begin
      smp_valid = 1'b1;
      smp_first = first;
      smp_data = {$urandom, $urandom};
      tick();
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
  endtask

  task automatic write_llr_word(input int addr, input logic [127:0] data);
    int n;
    n = 0;
    llr_valid = 1'b1;
    llr_addr = 8'(addr);
    llr_data = data;
    while (llr_ready !== 1'b1) begin
      tick();
      n++;
      if (n > 3 * SET_TIMEOUT) begin
        fail("llr_ready stayed low");
        break;
      end
    end
    tick();
    llr_valid = 1'b0;
  endtask

  task automatic write_llrs(input int p, input int first = 0, input int last = 255, input int gap_pct = 0);
    for (int w = first; w <= last; w++) begin
      while (gap_pct > 0 && $urandom_range(99) < gap_pct) begin
        llr_valid = 1'b0;
        tick();
      end
      write_llr_word(w, llr_mem[256 * p + w]);
    end
  endtask

  // Requests offered only at edges that sample llr_ready low, each with the
  // inverse of the window's word, until llr_ready reads high or the limit is
  // reached. None of them may transfer.
  int refused_offers = 0;

  task automatic offer_refused_llrs(input int limit);
    int w;
    w = 0;
    for (int n = 0; n < limit && llr_ready !== 1'b1; n++) begin
      llr_valid = 1'b1;
      llr_addr = 8'(w);
      llr_data = ~llr_mem[w];
      refused_offers++;
      w = (w + 37) % 256;
      tick();
    end
    llr_valid = 1'b0;
    llr_addr = '0;
    llr_data = '0;
  endtask

  int unsigned done_edge = 0;

  task automatic pulse_done();
    llr_iter_done = 1'b1;
    done_edge = next_edge();
    tick();
    llr_iter_done = 1'b0;
  endtask

  task automatic wait_llr_ready(input logic level, input int timeout, input string where);
    int n;
    n = 0;
    while (llr_ready !== level) begin
      tick();
      n++;
      if (n > timeout) begin
        fail($sformatf("%s: llr_ready did not reach %0d", where, level));
        return;
      end
    end
  endtask

  // Iteration-done that starts or is held: llr_ready is sampled low from the
  // second edge on. The caller is at the edge after the event.
  task automatic done_taken(input string where);
    tick();
    if (llr_ready !== 1'b0) fail($sformatf("%s: llr_ready still high two edges after iteration-done", where));
  endtask

  // Iteration-done that is dropped leaves llr_ready as it was.
  task automatic done_dropped(input logic level, input string where);
    for (int i = 0; i < 4; i++) begin
      if (llr_ready !== level) fail($sformatf("%s: llr_ready changed after a dropped iteration-done", where));
      tick();
    end
    count_done_dropped();
  endtask

  function automatic int pass_cycles();
    return (4096 + lanes - 1) / lanes;
  endfunction

  // Resets
  bit core_in_reset = 1'b0;

  task automatic reset_both();
    mon_on = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    tick(12);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    tick(8);
    check(llr_ready === 1'b1, "llr_ready low after reset");
    check(mtx_valid === 1'b0, "mtx_valid high after reset");
    check(s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0, "AXI response valid after reset");
    model_core_reset();
    mon_on = 1'b1;
  endtask

  // Core reset held for the given number of edges. Outputs are checked from
  // the third edge sampled low until the logic leaves reset.
  task automatic core_reset(input int edges);
    int unsigned first;
    core_reset_busy = 1'b1;
    core_in_reset = 1'b1;
    rst_core_n = 1'b0;
    first = next_edge();
    for (int i = 0; i < edges; i++) begin
      tick();
      if (i >= 2) begin
        if (llr_ready !== 1'b0) fail("llr_ready high during core reset");
        if (mtx_valid !== 1'b0) fail("mtx_valid high during core reset");
      end
    end
    rst_core_n = 1'b1;
    tick();
    if (llr_ready !== 1'b0 || mtx_valid !== 1'b0) fail("llr_ready or mtx_valid high as core reset ends");
    tick();
    core_reset_busy = 1'b0;
    core_in_reset = 1'b0;
    tick();
    if (llr_ready !== 1'b1) fail("llr_ready not high again after core reset");
    if (got_sets.size() != 0) fail("a set cut short by core reset was completed");
    model_core_reset();
  endtask

  // Workload
  task automatic setup_window(input int p, input int gap_pct = 0);
    write_config(p);
    command(C_ARM);
    tick(8);
    expect_window(W_ARMED, "after ARM");
    send_window(gap_pct);
    tick(4);
    expect_window(W_FULL, "after 1,024 beats");
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    read_reg(A_ID, id);
    check_eq(id[31:8], 24'h4E5001, "ID");
    lanes = id[7:0];
    if (lanes < 2 || lanes > 4) begin
      fail($sformatf("LANES reads %0d", lanes));
      lanes = 2;
    end
  endtask

  // Processes beside a test are forked with join_none, and the test waits
  // for a flag. Verilator's split of a long process can separate a fork from
  // its join, and it cannot wait on a task's local variable that a forked
  // process has taken, so these flags live at module level.
  int unsigned done_at [0:MAX_PASSES-1];
  bit driver_done = 1'b0;

  task automatic test_workload();
    int unsigned first_turnaround;
    logic [31:0] latency;
    load_case("workload");
    read_lanes();
    load_r0();
    check_region(0);
    setup_window(0);
    write_llrs(0);
    check_counters("before the first pass");

    first_turnaround = 0;
    driver_done = 1'b0;
    for (int p = 0; p < MAX_PASSES; p++) done_at[p] = 0;
    fork
      begin : pass_driver
        for (int p = 0; p < passes; p++) begin
          pulse_done();
          done_at[p] = done_edge;
          done_taken($sformatf("pass %0d", p));
          if (p + 1 < passes) begin
            write_config(p + 1);
            wait_llr_ready(1'b1, pass_cycles() + 100, $sformatf("pass %0d", p));
            write_llrs(p + 1);
          end
        end
        driver_done = 1'b1;
      end
    join_none

    for (int p = 0; p < passes; p++) begin
      while (done_at[p] == 0) tick();
      expect_new_set(p, done_at[p]);
      if (p == 0) first_turnaround = last_turnaround;
      check_turnaround($sformatf("after pass %0d", p));
      check_fail_mask($sformatf("after pass %0d", p));
      check_pointers($sformatf("after pass %0d", p));
      check_region(cur);
    end
    wait (driver_done);

    read_reg(A_LATENCY, latency);
    $display("FIGURE turnaround_cycles %0d", first_turnaround);
    $display("FIGURE latency_cycles %0d", latency[7:0]);
    check(latency[7:0] == 8'd11, $sformatf("LATENCY reads %0d, the stage plan gives 11", latency[7:0]));
    check(first_turnaround <= 2300, $sformatf("turnaround %0d cycles is over 2,300", first_turnaround));
    expect_no_set(20, "after the last pass");
    check_counters("after the workload");
    expect_window(W_FULL, "after the workload");
    expect_engine(E_IDLE, "after the workload");
    check(irq === 1'b0, "irq high with IRQ_ENABLE 0");
    write_reg(A_IRQ_ENABLE, 32'h1);
    reg_tick(2);
    check(irq === 1'b1, "irq low with a set sent and IRQ_ENABLE[0] set");
    command(C_CLEAR);
    model_clear();
    reg_tick(4);
    check(irq === 1'b0, "irq high after CLEAR");
    check_counters("after CLEAR");
  endtask

  // Polling helpers
  task automatic wait_engine(input int state, input int timeout, input string where);
    logic [31:0] status;
    int start;
    start = edge_no;
    forever begin
      read_status(status);
      if (status[4:2] == 3'(state)) return;
      if (edge_no - start > timeout) begin
        fail($sformatf("%s: engine never reached state %0d", where, state));
        return;
      end
    end
  endtask

  task automatic wait_mtx_valid(input int timeout, input string where);
    int n;
    n = 0;
    while (mtx_valid !== 1'b1) begin
      tick();
      n++;
      if (n > timeout) begin
        fail($sformatf("%s: no matrix beat", where));
        return;
      end
    end
  endtask

  // AXI register file
  task automatic expect_resp(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input logic [1:0] want, input string what, input int order = 0);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp, order);
    if (resp !== want) fail($sformatf("%s: write answered %0d, expected %0d", what, resp, want));
  endtask

  task automatic expect_read_resp(input logic [11:0] addr, input logic [1:0] want, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== want) fail($sformatf("%s: read answered %0d, expected %0d", what, resp, want));
    if (want != OKAY && data !== 32'h0) fail($sformatf("%s: refused read returned %0h", what, data));
  endtask

  task automatic check_reset_values(input string where);
    expect_reg(A_ID, {16'h4E50, 8'd1, 8'(lanes)}, 32'hFFFFFFFF, {where, ": ID"});
    expect_reg(A_CMD, 32'h0, 32'hFFFFFFFF, {where, ": CMD"});
    expect_reg(A_STATUS, 32'h0, 32'h00FF3F7F, {where, ": STATUS"});
    expect_reg(A_OFFSET, 32'h0, 32'h3F3F, {where, ": OFFSET"});
    expect_reg(A_TAP_A, 32'h0, 32'hFFFFFF, {where, ": TAP_A"});
    expect_reg(A_TAP_B, 32'h0, 32'hFFFFFF, {where, ": TAP_B"});
    expect_reg(A_MIN_COUNT, 32'd16, 32'h1FFF, {where, ": MIN_COUNT"});
    expect_reg(A_IRQ_ENABLE, 32'h0, 32'h7, {where, ": IRQ_ENABLE"});
    expect_reg(A_IRQ_STATUS, 32'h0, 32'h7, {where, ": IRQ_STATUS"});
    expect_reg(A_LATENCY, 32'h0, 32'hFF, {where, ": LATENCY"});
    expect_reg(A_TURNAROUND, 32'h0, 32'hFFFF, {where, ": TURNAROUND"});
    check_counters(where);
  endtask

  bit stream_done = 1'b0;

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] resp;
    logic [63:0] word;
    int unsigned b_edge, r_edge;
    int stream;
    logic [11:0] rw_addr [3];
    logic [31:0] rw_mask [3];
    logic [31:0] rw_value [3];
    read_lanes();
    check_reset_values("after reset");

    // RW fields with byte strobes
    write_reg(A_TAP_A, 32'h00112233);
    expect_reg(A_TAP_A, 32'h00112233, 32'hFFFFFF, "TAP_A");
    write_reg(A_TAP_A, 32'h00AABBCC, OKAY, 4'b0101);
    expect_reg(A_TAP_A, 32'h00AA22CC, 32'hFFFFFF, "TAP_A bytes 0 and 2");
    write_reg(A_TAP_A, 32'hFFFFFFFF, OKAY, 4'b1000);
    expect_reg(A_TAP_A, 32'h00AA22CC, 32'hFFFFFF, "TAP_A byte 3");
    write_reg(A_TAP_B, 32'h00445566);
    write_reg(A_TAP_B, 32'h00007700, OKAY, 4'b0010);
    expect_reg(A_TAP_B, 32'h00447766, 32'hFFFFFF, "TAP_B byte 1");
    write_reg(A_TAP_B, 32'h00FF0000, OKAY, 4'b0100);
    expect_reg(A_TAP_B, 32'h00FF7766, 32'hFFFFFF, "TAP_B byte 2");
    write_reg(A_MIN_COUNT, 32'h00001234);
    expect_reg(A_MIN_COUNT, 32'h1234, 32'h1FFF, "MIN_COUNT");
    write_reg(A_MIN_COUNT, 32'h000000FF, OKAY, 4'b0001);
    expect_reg(A_MIN_COUNT, 32'h12FF, 32'h1FFF, "MIN_COUNT byte 0");
    write_reg(A_MIN_COUNT, 32'h00000500, OKAY, 4'b0010);
    expect_reg(A_MIN_COUNT, 32'h05FF, 32'h1FFF, "MIN_COUNT byte 1");
    write_reg(A_IRQ_ENABLE, 32'h5);
    expect_reg(A_IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE");
    write_reg(A_IRQ_ENABLE, 32'h2, OKAY, 4'b1110);
    expect_reg(A_IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE with byte 0 off");
    write_reg(A_IRQ_ENABLE, 32'h0);

    // OFFSET range
    write_reg(A_OFFSET, 32'h00000F10);
    expect_reg(A_OFFSET, 32'h0F10, 32'h3F3F, "OFFSET +16 and +15");
    write_reg(A_OFFSET, 32'h00000511, SLVERR);
    expect_reg(A_OFFSET, 32'h0F10, 32'h3F3F, "OFFSET after d_A = +17");
    write_reg(A_OFFSET, 32'h0000302F, SLVERR);
    expect_reg(A_OFFSET, 32'h0F10, 32'h3F3F, "OFFSET after d_A = -17");
    write_reg(A_OFFSET, 32'h00000020, SLVERR, 4'b0001);
    write_reg(A_OFFSET, 32'h00001100, SLVERR, 4'b0010);
    write_reg(A_OFFSET, 32'h00002F00, SLVERR, 4'b0010);
    expect_reg(A_OFFSET, 32'h0F10, 32'h3F3F, "OFFSET after refused writes");
    write_reg(A_OFFSET, 32'h00003000, OKAY, 4'b0010);
    expect_reg(A_OFFSET, 32'h3010, 32'h3F3F, "OFFSET d_B = -16");
    write_reg(A_OFFSET, 32'h00000030, OKAY, 4'b0001);
    expect_reg(A_OFFSET, 32'h3030, 32'h3F3F, "OFFSET d_A = -16");
    write_reg(A_OFFSET, 32'h0);

    // read-only registers
    expect_resp(A_ID, 32'h0, 4'hF, SLVERR, "write to ID");
    expect_resp(A_STATUS, 32'hFFFFFFFF, 4'hF, SLVERR, "write to STATUS");
    expect_resp(A_IRQ_STATUS, 32'h7, 4'hF, SLVERR, "write to IRQ_STATUS");
    expect_resp(A_LATENCY, 32'hFF, 4'hF, SLVERR, "write to LATENCY");
    expect_resp(A_TURNAROUND, 32'hFFFF, 4'hF, SLVERR, "write to TURNAROUND");
    expect_resp(A_BEAT_REFUSED, 32'h5, 4'hF, SLVERR, "write to BEAT_REFUSED");
    expect_resp(A_ARM_REFUSED, 32'h5, 4'hF, SLVERR, "write to ARM_REFUSED");
    expect_resp(A_DONE_DROPPED, 32'h5, 4'hF, SLVERR, "write to DONE_DROPPED");
    expect_resp(A_CMD_REFUSED, 32'h5, 4'hF, SLVERR, "write to CMD_REFUSED");
    expect_resp(A_SAT_COUNT, 32'h5, 4'hF, SLVERR, "write to SAT_COUNT");
    expect_resp(A_SET_COUNT, 32'h5, 4'hF, SLVERR, "write to SET_COUNT");

    // CMD with no bit or with two bits
    command(32'h0);
    command(C_ARM | C_ROLLBACK, SLVERR);
    command(C_RESTORE | C_CLEAR, SLVERR);
    command(C_ARM | C_CLEAR, SLVERR);
    command(32'hF, SLVERR);
    tick(10);
    expect_reg(A_STATUS, 32'h0, 32'h00FF3F7F, "STATUS after empty and refused commands");
    check_counters("after empty and refused commands");

    // unmapped offsets
    expect_read_resp(12'h02C, DECERR, "read of 0x02C");
    expect_read_resp(12'h048, DECERR, "read of 0x048");
    expect_read_resp(12'h0FC, DECERR, "read of 0x0FC");
    expect_read_resp(12'h3FC, DECERR, "read of 0x3FC");
    expect_resp(12'h02C, 32'h1, 4'hF, DECERR, "write to 0x02C");
    expect_resp(12'h200, 32'h1, 4'hF, DECERR, "write to 0x200");
    expect_read_resp(A_STATUS + 12'h2, OKAY, "read of STATUS with address bits [1:0] set");

    // AW before W and W before AW
    expect_resp(A_TAP_A, 32'h00123456, 4'hF, OKAY, "address first", 1);
    expect_reg(A_TAP_A, 32'h00123456, 32'hFFFFFF, "TAP_A written address first");
    expect_resp(A_TAP_B, 32'h00654321, 4'hF, OKAY, "data first", 2);
    expect_reg(A_TAP_B, 32'h00654321, 32'hFFFFFF, "TAP_B written data first");
    axi_write(A_MIN_COUNT, 32'h77, 4'hF, resp, 0, 5);
    check(resp === OKAY, "write with a late bready");
    axi_read(A_MIN_COUNT, data, resp, 5);
    check(resp === OKAY && data[12:0] === 13'h77, "read with a late rready");

    // a read and a write waiting together: the write goes first
    axi_lock();
    reg_tick();
    s_axi_awaddr = A_TAP_B;
    s_axi_wdata = 32'h00ABCDEF;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = A_TAP_B;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    b_edge = 0;
    r_edge = 0;
    for (int n = 0; n < 200 && (b_edge == 0 || r_edge == 0); n++) begin
      bit aw_fire, w_fire, ar_fire, b_fire, r_fire;
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      b_fire = s_axi_bvalid === 1'b1 && b_edge == 0;
      r_fire = s_axi_rvalid === 1'b1 && r_edge == 0;
      if (b_fire) check(s_axi_bresp === OKAY, "write beside a read answered with an error");
      if (r_fire) begin
        check(s_axi_rresp === OKAY, "read beside a write answered with an error");
        check(s_axi_rdata[23:0] === 24'hABCDEF, $sformatf("read beside a write returned %0h", s_axi_rdata));
      end
      reg_tick();
      if (aw_fire) s_axi_awvalid = 1'b0;
      if (w_fire) s_axi_wvalid = 1'b0;
      if (ar_fire) s_axi_arvalid = 1'b0;
      if (b_fire) begin b_edge = edge_no; s_axi_bready = 1'b0; end
      if (r_fire) begin r_edge = edge_no; s_axi_rready = 1'b0; end
    end
    check(b_edge != 0 && r_edge != 0, "read and write together were not both answered");
    check(b_edge < r_edge, "read answered before the write that waited with it");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_busy = 1'b0;

    // a write offered while a read or a write holds its response, address
    // and data together, data first and address first
    rw_addr = '{A_TAP_A, A_TAP_B, A_MIN_COUNT};
    rw_mask = '{32'hFFFFFF, 32'hFFFFFF, 32'h1FFF};
    for (int r = 0; r < 3; r++) begin
      read_reg(rw_addr[r], data);
      rw_value[r] = data & rw_mask[r];
    end
    for (int i = 0; i < 6; i++) begin
      bit first_read;
      int first, second, lead, hold;
      logic [31:0] first_value, second_value;
      first_read = (i >= 3);
      first = i % 3;
      second = (i + 1) % 3;
      lead = (i % 3 == 0) ? 0 : (i % 3 == 1) ? 4 + i : -2 - i;
      hold = 4 + 2 * i;
      first_value = $urandom & rw_mask[first];
      second_value = $urandom & rw_mask[second];
      axi_overlap(first_read, rw_addr[first], first_value, rw_addr[second], second_value, lead, hold, data);
      if (first_read)
        check((data & rw_mask[first]) === rw_value[first],
              $sformatf("read of %0h held beside a write returned %0h, expected %0h", rw_addr[first], data, rw_value[first]));
      else
        rw_value[first] = first_value;
      rw_value[second] = second_value;
      for (int r = 0; r < 3; r++)
        expect_reg(rw_addr[r], rw_value[r], rw_mask[r], $sformatf("register %0h after overlap %0d", rw_addr[r], i));
    end

    // matrix store: every word, both halves
    for (int i = 0; i < 128; i++) begin
      store[i] = {$urandom, $urandom};
      store_write(i, store[i]);
    end
    for (int i = 0; i < 128; i++) begin
      store_read(i, word);
      check_eq(word, store[i], $sformatf("store word %0d", i));
    end

    // store window: strobes not all set, and the staged low half
    store_write(40, 64'h1111222233334444);
    store[40] = 64'h1111222233334444;
    expect_resp(A_MTX + 12'(41 * 8), 32'h55555555, 4'b0111, SLVERR, "store low half with three strobes");
    expect_resp(A_MTX + 12'(41 * 8 + 4), 32'h66666666, 4'hF, OKAY, "store high half after a refused low half");
    store[41] = 64'h6666666633334444;
    expect_resp(A_MTX + 12'(42 * 8 + 4), 32'h77777777, 4'b1110, SLVERR, "store high half with three strobes");
    for (int i = 40; i < 43; i++) begin
      store_read(i, word);
      check_eq(word, store[i], $sformatf("store word %0d after partial strobes", i));
    end
    // interrupt
    check(irq === 1'b0, "irq high after reset");
    write_reg(A_IRQ_ENABLE, 32'h4);
    pulse_done();
    done_dropped(1'b1, "EMPTY window");
    reg_tick(4);
    check(irq === 1'b1, "irq low with a drop counted and IRQ_ENABLE[2] set");
    write_reg(A_IRQ_ENABLE, 32'h3);
    reg_tick(2);
    check(irq === 1'b0, "irq high with IRQ_ENABLE[2] clear");
    write_reg(A_IRQ_ENABLE, 32'h4);
    reg_tick(2);
    check(irq === 1'b1, "irq low after IRQ_ENABLE[2] set again");
    check_counters("after a dropped iteration-done");
    command(C_CLEAR);
    model_clear();
    reg_tick(4);
    check(irq === 1'b0, "irq high after CLEAR");
    check_counters("after CLEAR");

    // set out, from a RESTORE in IDLE
    write_reg(A_IRQ_ENABLE, 32'h1);
    command(C_RESTORE);
    model_restore();
    expect_resend("R0 resent by RESTORE");
    reg_tick(4);
    check(irq === 1'b1, "irq low after a set went out");
    check_counters("after RESTORE");
    check_pointers("after RESTORE");

    // One drop is counted per edge of llr_iter_done. The core cycle of a CLEAR
    // is not visible at the ports, so after a CLEAR inside a stream of drops
    // the count must lie strictly between the two ends.
    command(C_CLEAR);
    model_clear();
    llr_iter_done = 1'b1;
    tick(10);
    llr_iter_done = 1'b0;
    tick(4);
    count_done_dropped(10);
    check_counters("after ten edges of llr_iter_done");
    stream_done = 1'b0;
    fork
      begin
        llr_iter_done = 1'b1;
        tick(80);
        llr_iter_done = 1'b0;
        stream_done = 1'b1;
      end
    join_none
    tick(20);
    command(C_CLEAR);
    wait (stream_done);
    tick(4);
    read_reg(A_DONE_DROPPED, data);
    stream = data[15:0];
    check(stream > 0 && stream < 80, $sformatf("DONE_DROPPED reads %0d after a CLEAR during 80 drops", stream));
    expect_reg(A_IRQ_STATUS, 32'h4, 32'h7, "IRQ_STATUS after drops that followed a CLEAR");
    model_clear();
    count_done_dropped(stream);
    check_counters("after the stream");
  endtask

  // Case runs
  // Each case starts with a RESTORE, so that pass 0 solves from the case's own
  // R0. Sample beats and LLR writes come with random gaps, and mtx_ready stalls.
  task automatic run_case(input string name, input int max_passes);
    int n;
    load_case(name);
    n = (passes < max_passes) ? passes : max_passes;
    load_r0();
    check_region(0);
    write_reg(A_IRQ_ENABLE, 32'h2);
    command(C_RESTORE);
    model_restore();
    expect_resend({"initial set of ", name});
    setup_window(0, 25);
    write_llrs(0, 0, 255, 25);
    stall_pct = 30;
    ready_mode = 1;
    for (int p = 0; p < n; p++) begin
      if (p > 0) write_config(p);
      pulse_done();
      done_taken($sformatf("%s pass %0d", name, p));
      expect_new_set(p, done_edge);
      reg_tick(3);
      check(irq === m_irq[1], $sformatf("%s pass %0d: irq is %0d with IRQ_ENABLE[1] set", name, p, irq));
      check_fail_mask($sformatf("%s pass %0d", name, p));
      check_turnaround($sformatf("%s pass %0d", name, p));
      check_pointers($sformatf("%s pass %0d", name, p));
      if (p + 1 < n) write_llrs(p + 1, 0, 255, 25);
    end
    ready_mode = 0;
    check_region(cur);
    check_counters({"after case ", name});
  endtask

  task automatic test_cases(input string first, input int first_passes, input string second = "",
                            input int second_passes = 0);
    read_lanes();
    run_case(first, first_passes);
    if (second != "") run_case(second, second_passes);
  endtask

  // Set rotation
  bit read_done = 1'b0;
  bit low_done = 1'b0;
  bit high_done = 1'b0;
  logic [1:0] high_resp = 2'b00;

  task automatic test_rotation();
    logic [63:0] word;
    logic [31:0] data;
    logic [1:0] resp;
    int unsigned held_done;
    load_case("workload");
    read_lanes();
    load_r0();

    // ROLLBACK right after reset is refused
    command(C_ROLLBACK);
    count_cmd_refused();
    expect_no_set(60, "ROLLBACK with PREV not valid");
    check_pointers("after a refused ROLLBACK");
    check_counters("after a refused ROLLBACK");

    // RESTORE, three solves, RESTORE: the detector gets R0 both times
    command(C_RESTORE);
    model_restore();
    expect_resend("R0 after RESTORE");
    check_pointers("after RESTORE");
    setup_window(0);
    write_llrs(0);
    for (int p = 0; p < 3; p++) begin
      if (p > 0) write_config(p % passes);
      pulse_done();
      done_taken($sformatf("solve %0d", p));
      expect_new_set(p % passes, done_edge);
      check_pointers($sformatf("after solve %0d", p));
      if (p < 2) write_llrs((p + 1) % passes);
    end
    check(cur == 3 && prev == 2, "rotation model did not reach R3 and R2");
    for (int r = 0; r < 4; r++) check_region(r);
    command(C_RESTORE);
    model_restore();
    expect_resend("R0 after the second RESTORE");
    check_pointers("after the second RESTORE");

    // one ROLLBACK swaps once and sends one set
    command(C_ROLLBACK);
    model_rollback();
    expect_resend("set after ROLLBACK");
    expect_no_set(200, "after one ROLLBACK");
    check_pointers("after ROLLBACK");
    command(C_ROLLBACK);
    model_rollback();
    expect_resend("set after the second ROLLBACK");
    expect_no_set(60, "after the second ROLLBACK");
    check_pointers("after the second ROLLBACK");
    check_counters("after the rollbacks");

    // store access while the engine holds the store: served with its data,
    // or refused with SLVERR and 0
    write_llrs(3 % passes);
    write_config(3 % passes);
    ready_mode = 2;
    pulse_done();
    done_taken("solve 3");
    wait_mtx_valid(3 * pass_cycles(), "solve 3");
    expect_engine(E_OUTPUT, "set held by mtx_ready");
    read_done = 1'b0;
    fork
      begin
        axi_read(A_MTX + 12'(5 * 8 + 4), data, resp);
        read_done = 1'b1;
        check(resp === OKAY || (resp === SLVERR && data === 32'h0),
              $sformatf("store read behind the engine answered %0d with %0h", resp, data));
        if (resp === OKAY) check_eq(data, store[5][63:32], "store read behind the engine");
      end
    join_none
    tick(120);
    ready_mode = 0;
    expect_new_set(3 % passes, done_edge, "held-store");
    wait (read_done);

    // A store write during a resend has its low half answered at once; its
    // high half writes the word, or is refused with SLVERR and changes nothing.
    ready_mode = 2;
    command(C_RESTORE);
    model_restore();
    wait_mtx_valid(400, "resend");
    expect_engine(E_RESEND, "resend held by mtx_ready");

    // requests during the resend
    pulse_done();
    held_done = done_edge;
    done_taken("held in RESEND");
    command(C_ROLLBACK);
    command(C_RESTORE);
    count_cmd_refused();
    low_done = 1'b0;
    high_done = 1'b0;
    fork
      begin
        axi_write(A_MTX + 12'(20 * 8), 32'hCAFEF00D, 4'hF, resp);
        low_done = 1'b1;
        check(resp === OKAY, "staged low half answered with an error");
        axi_write(A_MTX + 12'(20 * 8 + 4), 32'h0BADBEEF, 4'hF, resp);
        high_resp = resp;
        high_done = 1'b1;
        check(resp === OKAY || resp === SLVERR,
              $sformatf("store write behind the engine answered %0d", resp));
      end
    join_none
    tick(80);
    check(low_done, "staged low half not answered while the engine held the store");
    ready_mode = 0;
    expect_resend("R0 after RESTORE with a store write waiting");
    wait (high_done);
    model_rollback();
    expect_resend("ROLLBACK held through a resend");
    expect_new_set(3 % passes, held_done, "held through two resends");
    check_pointers("after the held resends");
    if (high_resp === OKAY) store[20] = 64'h0BADBEEFCAFEF00D;
    check_pointers("after the held store accesses");

    // store reads and writes over AXI
    for (int r = 0; r < 4; r++)
      for (int i = 16; i < 32; i++) begin
        store[32 * r + i] = {$urandom, $urandom};
        store_write(32 * r + i, store[32 * r + i]);
      end
    for (int r = 0; r < 4; r++) check_region(r, 32);
    for (int i = 0; i < 16; i++) begin
      store[i] = ~init_mem[i];
      store_write(i, store[i]);
    end
    command(C_RESTORE);
    model_restore();
    expect_resend("rewritten R0 after RESTORE");
    check_pointers("at the end");
    check_counters("at the end");
  endtask

  // Collisions
  bit capture_done = 1'b0;

  task automatic test_collisions();
    logic [31:0] status;
    int unsigned first_done, held_done;
    load_case("workload");
    read_lanes();
    load_r0();
    write_config(0);
    write_llrs(0, 0, 253);

    // beats on an EMPTY window are refused
    send_junk_beats(7, 1'b1);
    count_beat_refused(7);

    // iteration-done on EMPTY and ARMED is dropped
    pulse_done();
    done_dropped(1'b1, "EMPTY window");
    command(C_ARM);
    tick(8);
    expect_window(W_ARMED, "after ARM");
    pulse_done();
    done_dropped(1'b1, "ARMED window");

    // start marker, with refused beats before it and a second marker at beat 700
    send_junk_beats(5);
    count_beat_refused(5);
    tick(4);
    expect_window(W_ARMED, "after unmarked beats");
    capture_done = 1'b0;
    fork
      begin
        send_window(0, 700);
        capture_done = 1'b1;
      end
    join_none
    tick(300);
    pulse_done();
    done_dropped(1'b1, "CAPTURING window");
    expect_window(W_CAPTURING, "during capture");
    wait (capture_done);
    tick(4);
    expect_window(W_FULL, "after capture");
    check_counters("after capture");

    // 100 refused beats read back as 100
    command(C_CLEAR);
    model_clear();
    tick(6);
    send_junk_beats(50, 1'b1);
    send_junk_beats(50);
    count_beat_refused(100);
    check_counters("after 100 beats on a full window");
    expect_window(W_FULL, "after refused beats");

    // LLR writes at edges t and t+1 belong to the pass, and the one offered
    // at t+2 waits until the pass has read its last LLR word.
    llr_valid = 1'b1;
    llr_addr = 8'd254;
    llr_data = llr_mem[254];
    llr_iter_done = 1'b1;
    first_done = next_edge();
    check(llr_ready === 1'b1, "llr_ready low before the first pass");
    tick();
    llr_iter_done = 1'b0;
    llr_addr = 8'd255;
    llr_data = llr_mem[255];
    check(llr_ready === 1'b1, "llr_ready low at the edge after iteration-done");
    tick();
    llr_addr = 8'd0;
    llr_data = llr_mem[0];
    check(llr_ready === 1'b0, "llr_ready high at the second edge after iteration-done");
    fork
      write_llr_word(0, llr_mem[0]);
    join_none

    // requests during the pass
    tick(60);
    pulse_done();
    done_dropped(1'b0, "during a pass");
    command(C_ARM);
    count_arm_refused();
    command(C_ROLLBACK);
    command(C_RESTORE);
    count_cmd_refused();
    read_status(status);
    check(status[4:2] == 3'(E_PASS) && status[1:0] == 2'(W_FULL), "STATUS during the pass");
    check(status[6] === 1'b1 && status[5] === 1'b0, "held command not shown during the pass");
    check_counters("during the first pass");

    // requests during the solve
    ready_mode = 2;
    wait_engine(E_SOLVE, 2 * pass_cycles(), "first pass");
    pulse_done();
    held_done = done_edge;
    done_taken("held in SOLVE");
    pulse_done();
    done_dropped(1'b0, "second while one is held");
    command(C_ARM);
    count_arm_refused();
    read_status(status);
    check(status[5] === 1'b1 && status[6] === 1'b1, "held iteration-done and command not shown");
    check_counters("with an iteration-done held");

    // back-pressure on both ports
    fork
      write_llr_word(17, llr_mem[17]);
    join_none
    wait_mtx_valid(600, "first pass");
    tick(40);
    check(llr_ready === 1'b0, "llr_ready high with an iteration-done held");
    stall_pct = 50;
    ready_mode = 1;
    expect_new_set(0, first_done, "stalled");
    check_turnaround("after the first pass");
    model_rollback();
    expect_resend("ROLLBACK held through the pass");

    // The held iteration-done starts its pass after the resend. A RESTORE
    // during its solve is held, and so is an iteration-done during its output,
    // which must wait for the RESTORE's resend.
    tick(100);
    read_status(status);
    check(status[4:2] == 3'(E_PASS) && status[5] === 1'b0 && status[6] === 1'b0, "STATUS in the held pass");
    ready_mode = 2;
    wait_engine(E_SOLVE, 2 * pass_cycles(), "held pass");
    command(C_RESTORE);
    wait_mtx_valid(600, "held pass");
    pulse_done();
    first_done = done_edge;
    done_taken("held in OUTPUT");
    ready_mode = 1;
    expect_new_set(0, held_done, "held pass");
    check_turnaround("after the held pass");
    model_restore();
    expect_resend("RESTORE held through the solve");
    check_pointers("after the held RESTORE");

    // An ARM during a solve with nothing held is taken, and the iteration-done
    // that follows is dropped on the ARMED window although the engine is busy.
    ready_mode = 2;
    wait_engine(E_SOLVE, 2 * pass_cycles(), "third pass");
    command(C_ARM);
    tick(6);
    pulse_done();
    done_dropped(1'b1, "ARMED window during a solve");
    read_status(status);
    check(status[1:0] == 2'(W_ARMED) && status[5] === 1'b0, "ARM during a solve not taken");
    ready_mode = 0;
    expect_new_set(0, first_done, "third");
    check_turnaround("after the third pass");
    expect_no_set(200, "after the third pass");
    expect_window(W_ARMED, "at the end");
    expect_engine(E_IDLE, "at the end");
    check_pointers("at the end");
    check_counters("at the end");
    check(stalls_seen > 20, "mtx_ready stalls never met a valid beat");
  endtask

  // LLR requests held while llr_ready is low, through a pass and through a
  // core reset. The passes after them run on the LLRs written before.
  bit offers_done = 1'b0;

  task automatic test_llr_hold();
    load_case("workload");
    read_lanes();
    load_r0();
    setup_window(0);
    write_llrs(0);

    // through a pass, from the second edge after iteration-done
    pulse_done();
    done_taken("pass with held requests");
    offer_refused_llrs(pass_cycles() + 100);
    check(llr_ready === 1'b1, "llr_ready did not rise after the pass");
    check(refused_offers > pass_cycles() / 2, $sformatf("%0d requests offered during the pass", refused_offers));
    expect_new_set(0, done_edge, "held requests");
    check_pointers("after the pass with held requests");

    // the next pass reads every word again
    pulse_done();
    done_taken("pass after held requests");
    wait_llr_ready(1'b1, pass_cycles() + 100, "pass after held requests");
    expect_new_set(0, done_edge, "after held requests");

    // through a core reset
    refused_offers = 0;
    offers_done = 1'b0;
    fork
      begin
        wait_llr_ready(1'b0, 8, "core reset");
        offer_refused_llrs(200);
        offers_done = 1'b1;
      end
    join_none
    core_reset(40);
    wait (offers_done);
    check(refused_offers > 30, $sformatf("%0d requests offered during the core reset", refused_offers));
    command(C_ARM);
    send_window();
    tick(4);
    expect_window(W_FULL, "after core reset");
    pulse_done();
    done_taken("pass after core reset");
    expect_new_set(0, done_edge, "after held requests in core reset");
    check_pointers("at the end");
    check_counters("at the end");
  endtask

  // ARM and iteration-done in one core cycle. The CMD path's latency is not
  // visible at the ports, so the iteration-done is swept against the CMD write
  // until two neighbouring offsets give the two outcomes, and one of them lands
  // in the ARM's own cycle. Every trial must give exactly one of the outcomes.
  int race_outcome [0:63];
  bit pulse_sent = 1'b0;

  task automatic race_trial(input int offset, output bit arm_won);
    logic [31:0] before_arm, before_done, after_arm, after_done, status;
    read_reg(A_ARM_REFUSED, before_arm);
    read_reg(A_DONE_DROPPED, before_done);
    pulse_sent = 1'b0;
    fork
      begin
        reg_tick();
        tick(offset);
        pulse_done();
        pulse_sent = 1'b1;
      end
    join_none
    command(C_ARM);
    wait (pulse_sent);
    tick(12);
    read_reg(A_ARM_REFUSED, after_arm);
    read_reg(A_DONE_DROPPED, after_done);
    read_status(status);
    arm_won = (status[1:0] == 2'(W_ARMED));
    race_outcome[offset] = arm_won ? 1 : 2;
    if (arm_won) begin
      check(after_arm == before_arm && after_done == before_done + 1 && status[4:2] == 3'(E_IDLE),
            $sformatf("offset %0d: ARM taken but iteration-done not dropped alone", offset));
      check(llr_ready === 1'b1, $sformatf("offset %0d: llr_ready fell for a dropped iteration-done", offset));
      count_done_dropped();
      send_window();
      tick(4);
      expect_window(W_FULL, "refill after a taken ARM");
    end else begin
      check(after_arm == before_arm + 1 && after_done == before_done && status[1:0] == 2'(W_FULL)
            && status[4:2] == 3'(E_PASS),
            $sformatf("offset %0d: iteration-done started no pass or the ARM was not refused", offset));
      count_arm_refused();
      expect_new_set(0, done_edge, $sformatf("offset %0d", offset));
      expect_window(W_FULL, "after a refused ARM");
    end
  endtask

  task automatic test_arm_race();
    int low, high, mid;
    bit arm_won;
    load_case("workload");
    read_lanes();
    load_r0();
    setup_window(0);
    write_llrs(0);
    for (int i = 0; i < 64; i++) race_outcome[i] = 0;
    low = 0;
    high = 24;
    race_trial(high, arm_won);
    while (!arm_won && high < 56) begin
      low = high;
      high = high + 8;
      race_trial(high, arm_won);
    end
    if (!arm_won) begin
      fail("ARM never won against a late iteration-done");
      return;
    end
    while (high - low > 1) begin
      mid = (low + high) / 2;
      race_trial(mid, arm_won);
      if (arm_won) high = mid;
      else low = mid;
    end
    if (race_outcome[low] == 0) race_trial(low, arm_won);
    check(race_outcome[low] == 2 && race_outcome[high] == 1, "the sweep found no boundary");
    $display("ARM against iteration-done: boundary between offsets %0d and %0d", low, high);
    check_counters("after the sweep");
    check_pointers("after the sweep");
  endtask

  // Core reset
  task automatic check_after_core_reset(input string where, input int p, input int window = W_EMPTY);
    logic [31:0] status;
    read_status(status);
    if (status[1:0] !== 2'(window) || status[4:2] !== 3'(E_IDLE) || status[6:5] !== 2'b00
        || status[13:8] !== 6'h0 || status[23:16] !== 8'h0)
      fail($sformatf("%s: STATUS reads %0h", where, status));
    expect_reg(A_LATENCY, 32'h0, 32'hFF, {where, ": LATENCY"});
    expect_reg(A_TURNAROUND, 32'h0, 32'hFFFF, {where, ": TURNAROUND"});
    check_counters(where);
    expect_reg(A_OFFSET, cfg_mem[p][31:0], 32'h3F3F, {where, ": OFFSET"});
    expect_reg(A_TAP_A, cfg_mem[p][63:32], 32'hFFFFFF, {where, ": TAP_A"});
    expect_reg(A_TAP_B, cfg_mem[p][95:64], 32'hFFFFFF, {where, ": TAP_B"});
    expect_reg(A_MIN_COUNT, cfg_mem[p][127:96], 32'h1FFF, {where, ": MIN_COUNT"});
    expect_reg(A_IRQ_ENABLE, 32'h5, 32'h7, {where, ": IRQ_ENABLE"});
    check(irq === 1'b0, {where, ": irq high"});
    check(llr_ready === 1'b1, {where, ": llr_ready low"});
    expect_no_set(40, where);
  endtask

  bit waiting_done = 1'b0;
  bit during_done = 1'b0;
  bit after_done = 1'b0;

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] resp;
    logic [63:0] word;
    load_case("workload");
    read_lanes();
    load_r0();
    write_reg(A_IRQ_ENABLE, 32'h5);

    // one of each command, so that every toggle differs from its reset value
    setup_window(0);
    write_llrs(0);
    pulse_done();
    done_taken("first pass");
    expect_new_set(0, done_edge);
    command(C_ROLLBACK);
    model_rollback();
    expect_resend("ROLLBACK");
    command(C_RESTORE);
    model_restore();
    expect_resend("RESTORE");
    command(C_CLEAR);
    model_clear();
    send_junk_beats(3);
    count_beat_refused(3);
    tick(4);
    check_pointers("before the first core reset");
    check_counters("before the first core reset");

    // in the middle of a pass
    pulse_done();
    done_taken("pass cut by core reset");
    tick(pass_cycles() / 2);
    core_reset(10);
    check_after_core_reset("after core reset in a pass", 0);

    // in the middle of a solve
    command(C_ARM);
    send_window();
    pulse_done();
    done_taken("solve cut by core reset");
    wait_engine(E_SOLVE, 2 * pass_cycles(), "solve cut by core reset");
    core_reset(10);
    check_after_core_reset("after core reset in a solve", 0);

    // in the middle of the output, with a store read behind the engine,
    // accesses during the reset and accesses in the first cycle after it
    command(C_ARM);
    send_window();
    pulse_done();
    done_taken("output cut by core reset");
    ready_mode = 2;
    wait_mtx_valid(2 * pass_cycles(), "output cut by core reset");
    ready_mode = 0;
    tick(4);
    ready_mode = 2;
    waiting_done = 1'b0;
    during_done = 1'b0;
    after_done = 1'b0;
    fork
      begin
        axi_read(A_MTX + 12'(1 * 8), data, resp);
        waiting_done = 1'b1;
        if (core_in_reset)
          check(resp === SLVERR && data === 32'h0,
                $sformatf("store read waiting at core reset answered %0d with %0h", resp, data));
        else
          check((resp === OKAY && data === store[1][31:0]) || (resp === SLVERR && data === 32'h0),
                $sformatf("store read behind the engine answered %0d with %0h", resp, data));
      end
    join_none
    tick(30);
    fork
      begin
        wait (waiting_done);
        wait (rst_core_n === 1'b0);
        tick(4);
        read_status(data);
        check(data[13] === 1'b1, "STATUS does not show the core in reset");
        command(C_ARM, SLVERR);
        write_reg(A_MTX + 12'(3 * 8), 32'h12345678);
        write_reg(A_MTX + 12'(3 * 8 + 4), 32'h9ABCDEF0, SLVERR);
        axi_read(A_MTX + 12'(2 * 8 + 4), data, resp);
        check(resp === SLVERR && data === 32'h0, "store read during core reset not refused");
        check(core_in_reset, "accesses during core reset took too long for the test");
        during_done = 1'b1;
      end
      begin
        wait (rst_core_n === 1'b0);
        wait (rst_core_n === 1'b1);
        tick();
        axi_read(A_MTX + 12'(6 * 8), data, resp);
        check(resp === OKAY, "store read just after core reset refused");
        check_eq(data, store[6][31:0], "store read just after core reset");
        command(C_ARM);
        after_done = 1'b1;
      end
    join_none
    core_reset(100);
    wait (during_done && after_done);
    ready_mode = 0;
    tick(10);
    check_after_core_reset("after core reset in the output", 0, W_ARMED);
    for (int i = 0; i < 16; i++) begin
      store_read(i, word);
      check_eq(word, store[i], $sformatf("R0 word %0d after core reset", i));
    end

    // a normal pass on the LLRs written before the resets
    send_window();
    tick(4);
    expect_window(W_FULL, "after core reset");
    pulse_done();
    done_taken("pass after core reset");
    expect_new_set(0, done_edge, "after core reset");
    check_turnaround("after core reset");
    check_pointers("after core reset");
    check_counters("after core reset");
  endtask

  // Register reset
  task automatic reg_reset(input int edges);
    reg_tick();
    rst_reg_n = 1'b0;
    for (int i = 0; i < edges; i++) begin
      reg_tick();
      if (i >= 2 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                     || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail("AXI ready or valid high during register reset");
    end
    rst_reg_n = 1'b1;
    reg_tick();
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
        || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
      fail("AXI ready or valid high as register reset ends");
  endtask

  bit held_read_done = 1'b0;

  task automatic test_reg_reset();
    logic [31:0] data, status;
    logic [1:0] resp;
    int unsigned pass_done;
    load_case("workload");
    read_lanes();
    load_r0();

    // one of each command
    command(C_ROLLBACK);
    count_cmd_refused();
    command(C_CLEAR);
    model_clear();
    command(C_RESTORE);
    model_restore();
    expect_resend("RESTORE");
    write_config(0);
    command(C_ARM);
    tick(8);
    expect_window(W_ARMED, "after ARM");
    pulse_done();
    done_dropped(1'b1, "ARMED window");
    send_window();
    write_llrs(0);
    write_reg(A_IRQ_ENABLE, 32'h7);
    reg_tick(2);
    check(irq === 1'b1, "irq low with IRQ_STATUS set");

    // register writes and a register reset during a pass
    pulse_done();
    pass_done = done_edge;
    done_taken("pass across register reset");
    tick(100);
    write_reg(A_OFFSET, 32'h00000A0B);
    write_reg(A_TAP_A, 32'h00010203);
    write_reg(A_TAP_B, 32'h00040506);
    write_reg(A_MIN_COUNT, 32'd4000);
    held_read_done = 1'b0;
    fork
      begin
        reg_tick(3);
        axi_read(A_MIN_COUNT, data, resp);
        check(resp === OKAY && data[12:0] === 13'd16,
              $sformatf("read held across register reset answered %0d with %0h", resp, data));
        held_read_done = 1'b1;
      end
    join_none
    reg_reset(8);
    wait (held_read_done);
    check(irq === 1'b0, "irq high after register reset");
    expect_reg(A_OFFSET, 32'h0, 32'h3F3F, "OFFSET after register reset");
    expect_reg(A_TAP_A, 32'h0, 32'hFFFFFF, "TAP_A after register reset");
    expect_reg(A_TAP_B, 32'h0, 32'hFFFFFF, "TAP_B after register reset");
    expect_reg(A_MIN_COUNT, 32'd16, 32'h1FFF, "MIN_COUNT after register reset");
    expect_reg(A_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after register reset");
    read_status(status);
    check(status[1:0] == 2'(W_FULL) && status[4:2] == 3'(E_PASS) && status[6:5] == 2'b00,
          $sformatf("STATUS after register reset reads %0h", status));
    check_pointers("after register reset");
    check_counters("after register reset");
    expect_new_set(0, pass_done, "register reset");
    check_turnaround("after register reset");
    check_fail_mask("after register reset");
    expect_no_set(200, "after register reset");

    // the register file works again
    write_config(1);
    write_llrs(1);
    pulse_done();
    done_taken("pass after register reset");
    expect_new_set(1, done_edge, "after register reset");
    command(C_ROLLBACK);
    model_rollback();
    expect_resend("ROLLBACK after register reset");
    check_pointers("at the end");
    check_counters("at the end");
  endtask

  // Run selection
  string test_name = "workload";
  int unsigned watchdog_cycles = 200000;

  initial begin : watchdog
    tick(1);
    tick(watchdog_cycles);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // Each run is its own process, which keeps every compiled coroutine small.
  int test_id = 0;
  bit test_done = 1'b0;

  initial begin : run_workload
    wait (test_id == 1);
    test_workload();
    test_done = 1'b1;
  end

  initial begin : run_axi
    wait (test_id == 2);
    test_axi();
    test_done = 1'b1;
  end

  initial begin : run_offsets
    wait (test_id == 3);
    test_cases("offsets", 6);
    test_done = 1'b1;
  end

  initial begin : run_contexts_failures
    wait (test_id == 4);
    test_cases("contexts", 2, "failures", 2);
    test_done = 1'b1;
  end

  initial begin : run_saturation_lowcount
    wait (test_id == 5);
    test_cases("saturation", 2, "lowcount", 4);
    test_done = 1'b1;
  end

  initial begin : run_rotation
    wait (test_id == 6);
    test_rotation();
    test_done = 1'b1;
  end

  initial begin : run_collisions
    wait (test_id == 7);
    test_collisions();
    test_done = 1'b1;
  end

  initial begin : run_arm_race
    wait (test_id == 10);
    test_arm_race();
    test_done = 1'b1;
  end

  initial begin : run_llr_hold
    wait (test_id == 11);
    test_llr_hold();
    test_done = 1'b1;
  end

  initial begin : run_core_reset
    wait (test_id == 8);
    test_core_reset();
    test_done = 1'b1;
  end

  initial begin : run_reg_reset
    wait (test_id == 9);
    test_reg_reset();
    test_done = 1'b1;
  end

  initial begin : main
    int seed;
    for (int i = 0; i < 128; i++) store[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("cases=%s", case_root)) ;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s, clk_core period %0.5f ns", test_name, period_ns);
    reset_both();
    case (test_name)
      "workload": test_id = 1;
      "axi": test_id = 2;
      "offsets": test_id = 3;
      "contexts_failures": test_id = 4;
      "saturation_lowcount": test_id = 5;
      "rotation": test_id = 6;
      "collisions": test_id = 7;
      "arm_race": test_id = 10;
      "core_reset": test_id = 8;
      "reg_reset": test_id = 9;
      "llr_hold": test_id = 11;
      default: fail($sformatf("no run named %s", test_name));
    endcase
    if (test_id != 0) wait (test_done);
    tick(4);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
