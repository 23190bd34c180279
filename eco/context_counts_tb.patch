--- a/tb/npa_tb.sv
+++ b/tb/npa_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] A_CMD_REFUSED  = 12'h03C;
   localparam logic [11:0] A_SAT_COUNT    = 12'h040;
   localparam logic [11:0] A_SET_COUNT    = 12'h044;
+  localparam logic [11:0] A_CTX_COUNT    = 12'h080;
   localparam logic [11:0] A_MTX          = 12'h400;
 
   localparam logic [31:0] C_ARM = 32'h1, C_ROLLBACK = 32'h2, C_RESTORE = 32'h4, C_CLEAR = 32'h8;
@@ -179,6 +180,7 @@
   logic [63:0]  init_mem [0:15];
   logic [63:0]  exp_mem  [0:MAX_PASSES*16-1];
   logic [31:0]  res_mem  [0:MAX_PASSES-1];
+  logic [15:0]  cnt_mem  [0:MAX_PASSES*8-1];
   logic [7:0]   passes_mem [0:0];
 
   task automatic need_file(input string path);
@@ -199,6 +201,7 @@
     need_file({dir, "init.hex"});
     need_file({dir, "expect.hex"});
     need_file({dir, "result.hex"});
+    need_file({dir, "counts.hex"});
     passes_mem[0] = 8'd0;
     $readmemh({dir, "passes.hex"}, passes_mem);
     passes = passes_mem[0];
@@ -213,6 +216,7 @@
     $readmemh({dir, "init.hex"}, init_mem);
     $readmemh({dir, "expect.hex"}, exp_mem, 0, passes * 16 - 1);
     $readmemh({dir, "result.hex"}, res_mem, 0, passes - 1);
+    $readmemh({dir, "counts.hex"}, cnt_mem, 0, passes * 8 - 1);
     $display("case %s: %0d passes", name, passes);
   endtask
 
@@ -229,6 +233,7 @@
   int m_set_count = 0;
   logic [2:0] m_irq = '0;
   logic [7:0] m_fail_mask = '0;
+  logic [12:0] m_counts [0:7];
   int lanes = 2;
   int unsigned last_turnaround = 0;
 
@@ -274,6 +279,7 @@
     m_set_count = 0;
     m_irq = '0;
     m_fail_mask = '0;
+    for (int c = 0; c < 8; c++) m_counts[c] = '0;
   endtask
 
   task automatic model_clear();
@@ -313,6 +319,7 @@
   logic [1:0] axi_resp = '0;
   int axi_order = 0;
   int axi_delay = 0;
+  bit axi_move = 1'b0;
 
   task automatic axi_lock();
     while (axi_busy) tick();
@@ -383,8 +390,8 @@
             fail($sformatf("write response at %0h before address and data", axi_addr));
           reg_tick();
           n++;
-          if (aw_fire) begin s_axi_awvalid = 1'b0; aw_done = 1'b1; end
-          if (w_fire) begin s_axi_wvalid = 1'b0; w_done = 1'b1; end
+          if (aw_fire) begin s_axi_awvalid = 1'b0; aw_done = 1'b1; if (axi_move) s_axi_awaddr = ~axi_addr; end
+          if (w_fire) begin s_axi_wvalid = 1'b0; w_done = 1'b1; if (axi_move) s_axi_wdata = ~axi_wdata; end
           if (b_fire) begin axi_resp = bresp; break; end
           if (n == 3 && axi_order == 1 && !w_done) s_axi_wvalid = 1'b1;
           if (n == 3 && axi_order == 2 && !aw_done) s_axi_awvalid = 1'b1;
@@ -416,7 +423,7 @@
           if (s_axi_rvalid === 1'b1 && !ar_done) fail($sformatf("read data at %0h before the address", axi_addr));
           reg_tick();
           n++;
-          if (ar_fire) begin s_axi_arvalid = 1'b0; ar_done = 1'b1; end
+          if (ar_fire) begin s_axi_arvalid = 1'b0; ar_done = 1'b1; if (axi_move) s_axi_araddr = ~axi_addr; end
           if (axi_delay > 0 && ar_done && n >= axi_delay + 2) s_axi_rready = 1'b1;
           if (r_fire) begin axi_rdata = rdata; axi_resp = rresp; break; end
           if (n > AXI_TIMEOUT) begin
@@ -721,6 +728,7 @@
     m_set_count = sat16(m_set_count + 1);
     m_sat = sat16(m_sat + int'(res_mem[p][15:8]));
     m_fail_mask = mask;
+    for (int c = 0; c < 8; c++) m_counts[c] = cnt_mem[8 * p + c][12:0];
     m_irq[0] = 1'b1;
     if (mask != 0) m_irq[1] = 1'b1;
     last_turnaround = last_edge - done_at;
@@ -930,7 +938,7 @@
   task automatic read_lanes();
     logic [31:0] id;
     read_reg(A_ID, id);
-    check_eq(id[31:8], 24'h4E5001, "ID");
+    check_eq(id[31:8], 24'h4E5002, "ID");
     lanes = id[7:0];
     if (lanes < 2 || lanes > 4) begin
       fail($sformatf("LANES reads %0d", lanes));
@@ -1051,7 +1059,7 @@
   endtask
 
   task automatic check_reset_values(input string where);
-    expect_reg(A_ID, {16'h4E50, 8'd1, 8'(lanes)}, 32'hFFFFFFFF, {where, ": ID"});
+    expect_reg(A_ID, {16'h4E50, 8'd2, 8'(lanes)}, 32'hFFFFFFFF, {where, ": ID"});
     expect_reg(A_CMD, 32'h0, 32'hFFFFFFFF, {where, ": CMD"});
     expect_reg(A_STATUS, 32'h0, 32'h00FF3F7F, {where, ": STATUS"});
     expect_reg(A_OFFSET, 32'h0, 32'h3F3F, {where, ": OFFSET"});
@@ -1062,6 +1070,8 @@
     expect_reg(A_IRQ_STATUS, 32'h0, 32'h7, {where, ": IRQ_STATUS"});
     expect_reg(A_LATENCY, 32'h0, 32'hFF, {where, ": LATENCY"});
     expect_reg(A_TURNAROUND, 32'h0, 32'hFFFF, {where, ": TURNAROUND"});
+    for (int c = 0; c < 8; c++)
+      expect_reg(A_CTX_COUNT + 12'(4 * c), 32'h0, 32'hFFFFFFFF, $sformatf("%s: CTX_COUNT%0d", where, c));
     check_counters(where);
   endtask
 
@@ -2023,6 +2033,230 @@
     check_counters("at the end");
   endtask
 
+  // Context counts
+  int count_fails_seen = 0;
+  bit reset_reads_done = 1'b0;
+
+  // The eight counts against the model. With a pass given, STATUS is read
+  // first, as firmware would, and every context that reads below that pass's
+  // MIN_COUNT must have its FAIL_MASK bit set.
+  task automatic check_counts(input string where, input int p = -1);
+    logic [31:0] status, data;
+    status = '0;
+    if (p >= 0) read_status(status);
+    for (int c = 0; c < 8; c++) begin
+      read_reg(A_CTX_COUNT + 12'(4 * c), data);
+      check_eq(data, {19'h0, m_counts[c]}, $sformatf("%s: CTX_COUNT%0d", where, c));
+      if (p >= 0 && data[12:0] < cfg_mem[p][108:96]) begin
+        count_fails_seen++;
+        check(status[16 + c] === 1'b1, $sformatf("%s: context %0d below MIN_COUNT not in FAIL_MASK", where, c));
+      end
+    end
+    if (p >= 0) check_eq(status[23:16], m_fail_mask, {where, ": FAIL_MASK"});
+  endtask
+
+  task automatic wait_irq(input string where);
+    int n;
+    n = 0;
+    while (irq !== 1'b1 && n <= SET_TIMEOUT) begin
+      tick();
+      n++;
+    end
+    check(irq === 1'b1, {where, ": no interrupt"});
+  endtask
+
+  task automatic clear_irq();
+    command(C_CLEAR);
+    model_clear();
+    reg_tick(4);
+    check(irq === 1'b0, "irq high after CLEAR");
+  endtask
+
+  task automatic counted_pass(input int p, input string where);
+    pulse_done();
+    done_taken(where);
+    wait_irq(where);
+    expect_new_set(p, done_edge);
+    check_counts(where, p);
+    clear_irq();
+  endtask
+
+  task automatic test_context_counts();
+    logic [31:0] data, status;
+    logic [1:0] resp;
+    int unsigned first_done, held_done;
+
+    // Addresses and write data change as soon as they are taken, which AXI
+    // allows, so the register file must hold what it took.
+    axi_move = 1'b1;
+    load_case("contexts");
+    read_lanes();
+    expect_reg(A_ID, {16'h4E50, 8'd2, 8'(lanes)}, 32'hFFFFFFFF, "ID");
+    check_counts("after reset");
+    load_r0();
+    write_reg(A_IRQ_ENABLE, 32'h1);
+
+    // counts of 0, 1,022, 1,023 and 4,091, failures on count
+    setup_window(0);
+    write_llrs(0);
+    counted_pass(0, "contexts pass 0");
+    write_llrs(1);
+    counted_pass(1, "contexts pass 1");
+    check_counts("after CLEAR", 1);
+
+    // Both passes of failures read the same LLRs, so the second iteration-done
+    // can be held during the first solve. Its pass starts as the set goes out,
+    // and the counts are read while it runs.
+    load_case("failures");
+    setup_window(0);
+    write_llrs(0);
+    pulse_done();
+    first_done = done_edge;
+    done_taken("failures pass 0");
+    write_config(1);
+    wait_engine(E_SOLVE, 2 * pass_cycles(), "failures pass 0");
+    pulse_done();
+    held_done = done_edge;
+    done_taken("held in SOLVE");
+    read_status(status);
+    check(status[4:2] == 3'(E_SOLVE) && status[5] === 1'b1, "iteration-done not held during the solve");
+    wait_irq("failures pass 0");
+    expect_new_set(0, first_done);
+    expect_engine(E_PASS, "at the interrupt before the held pass");
+    check_counts("at the interrupt before the held pass", 0);
+    check_turnaround("during the held pass");
+    expect_engine(E_PASS, "after the counts were read");
+    clear_irq();
+    wait_irq("held pass");
+    expect_new_set(1, held_done, "held");
+    check_counts("after the held pass", 1);
+    clear_irq();
+
+    // resends, an ARM and a dropped iteration-done
+    command(C_ROLLBACK);
+    model_rollback();
+    expect_resend("ROLLBACK");
+    check_counts("after ROLLBACK", 1);
+    command(C_RESTORE);
+    model_restore();
+    expect_resend("RESTORE");
+
+    // A RESTORE that arrives in the cycle in which a resend ends must still
+    // apply. That cycle cannot be seen at the ports, so the end of a resend
+    // whose first beat waits for mtx_ready is swept one core cycle at a time
+    // across a RESTORE written at a fixed time.
+    for (int delay = 0; delay < 24; delay++) begin
+      ready_mode = 2;
+      command(C_RESTORE);
+      model_restore();
+      tick(4);
+      fork
+        begin
+          tick(delay);
+          ready_mode = 0;
+        end
+      join_none
+      tick(16);
+      command(C_RESTORE);
+      model_restore();
+      expect_resend($sformatf("RESTORE stalled, delay %0d", delay));
+      expect_resend($sformatf("RESTORE at its end, delay %0d", delay));
+    end
+    check_pointers("after the RESTORE sweep");
+    check_counts("after the RESTORE sweep", 1);
+    command(C_ARM);
+    tick(8);
+    pulse_done();
+    done_dropped(1'b1, "ARMED window");
+    check_counts("after RESTORE, ARM and a drop", 1);
+    clear_irq();
+
+    // N = MIN_COUNT passes the count test, and a ROLLBACK held through the pass
+    load_case("lowcount");
+    setup_window(3);
+    write_llrs(3);
+    pulse_done();
+    done_taken("lowcount pass 3");
+    command(C_ROLLBACK);
+    wait_irq("lowcount pass 3");
+    expect_new_set(3, done_edge);
+    model_rollback();
+    expect_resend("ROLLBACK held through the pass");
+    check_counts("after the held ROLLBACK", 3);
+    check_pointers("after the held ROLLBACK");
+    clear_irq();
+
+    // contexts 1 and 4 differ by one here
+    load_case("saturation");
+    setup_window(0);
+    write_llrs(0);
+    counted_pass(0, "saturation pass 0");
+
+    // writes refused, the end of the map
+    for (int c = 0; c < 8; c++)
+      expect_resp(A_CTX_COUNT + 12'(4 * c), ~{19'h0, m_counts[c]}, 4'hF, SLVERR, $sformatf("write to CTX_COUNT%0d", c), c % 3);
+    expect_resp(A_CTX_COUNT + 12'h1C, 32'h1FFF, 4'b0011, SLVERR, "write to CTX_COUNT7 with two strobes");
+    check_counts("after refused writes", 0);
+    expect_resp(12'h0A0, 32'h1, 4'hF, DECERR, "write to 0x0A0");
+    expect_read_resp(12'h0A0, DECERR, "read of 0x0A0");
+    expect_resp(12'h07C, 32'h1, 4'hF, DECERR, "write to 0x07C");
+    expect_read_resp(12'h07C, DECERR, "read of 0x07C");
+    expect_reg(A_CTX_COUNT + 12'h1E, m_counts[7], 32'hFFFFFFFF, "CTX_COUNT7 with address bits [1:0] set");
+
+    // register reset alone, read back from its first cycle on
+    expect_resp(A_MIN_COUNT, 32'd100, 4'hF, OKAY, "MIN_COUNT address first", 1);
+    expect_resp(A_IRQ_ENABLE, 32'h5, 4'hF, OKAY, "IRQ_ENABLE data first", 2);
+    expect_reg(A_MIN_COUNT, 32'd100, 32'h1FFF, "MIN_COUNT written address first");
+    expect_reg(A_IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE written data first");
+    reg_reset(8);
+    axi_read(A_CTX_COUNT + 12'h4, data, resp);
+    check(resp === OKAY && data === {19'h0, m_counts[1]},
+          $sformatf("CTX_COUNT1 in the first cycle after register reset answered %0d with %0h", resp, data));
+    check_counts("after register reset", 0);
+    expect_reg(A_MIN_COUNT, 32'd16, 32'h1FFF, "MIN_COUNT after register reset");
+    check_counters("after register reset");
+
+    // core reset in a pass, counts 0 during it and from its first cycle on
+    write_config(1);
+    write_reg(A_IRQ_ENABLE, 32'h1);
+    write_llrs(1);
+    pulse_done();
+    done_taken("saturation pass 1");
+    tick(pass_cycles() / 2);
+    reset_reads_done = 1'b0;
+    fork
+      begin
+        wait (core_in_reset);
+        tick(4);
+        for (int c = 0; c < 8; c++) begin
+          axi_read(A_CTX_COUNT + 12'(4 * c), data, resp);
+          check(resp === OKAY && data === 32'h0,
+                $sformatf("CTX_COUNT%0d during core reset answered %0d with %0h", c, resp, data));
+        end
+        check(core_in_reset, "reads during core reset took too long for the test");
+        wait (rst_core_n === 1'b1);
+        tick();
+        axi_read(A_CTX_COUNT, data, resp);
+        check(resp === OKAY && data === 32'h0,
+              $sformatf("CTX_COUNT0 in the first cycle after core reset answered %0d with %0h", resp, data));
+        reset_reads_done = 1'b1;
+      end
+    join_none
+    core_reset(150);
+    wait (reset_reads_done);
+    check_counts("after core reset");
+    check_fail_mask("after core reset");
+
+    // a pass after the reset, on the LLRs written before it
+    command(C_ARM);
+    send_window();
+    tick(4);
+    counted_pass(1, "saturation pass 1 after core reset");
+    check_pointers("at the end");
+    check_counters("at the end");
+    check(count_fails_seen >= 20, $sformatf("only %0d contexts below MIN_COUNT were read", count_fails_seen));
+  endtask
+
   // Run selection
   string test_name = "workload";
   int unsigned watchdog_cycles = 200000;
@@ -2105,6 +2339,12 @@
     test_done = 1'b1;
   end
 
+  initial begin : run_context_counts
+    wait (test_id == 12);
+    test_context_counts();
+    test_done = 1'b1;
+  end
+
   initial begin : main
     int seed;
     for (int i = 0; i < 128; i++) store[i] = '0;
@@ -2125,6 +2365,7 @@
       "core_reset": test_id = 8;
       "reg_reset": test_id = 9;
       "llr_hold": test_id = 11;
+      "context_counts": test_id = 12;
       default: fail($sformatf("no run named %s", test_name));
     endcase
     if (test_id != 0) wait (test_done);
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=arm_race",
       "+test=core_reset",
       "+test=reg_reset",
-      "+test=llr_hold"
+      "+test=llr_hold",
+      "+test=context_counts"
     ]
   },
   "spec": "doc/plan.rst",
