--- a/tb/npa_tb.sv
+++ b/tb/npa_tb.sv
@@ -938,7 +938,7 @@
   task automatic read_lanes();
     logic [31:0] id;
     read_reg(A_ID, id);
-    check_eq(id[31:8], 24'h4E5002, "ID");
+    check_eq(id[31:8], 24'h4E5003, "ID");
     lanes = id[7:0];
     if (lanes < 2 || lanes > 4) begin
       fail($sformatf("LANES reads %0d", lanes));
@@ -1059,7 +1059,7 @@
   endtask
 
   task automatic check_reset_values(input string where);
-    expect_reg(A_ID, {16'h4E50, 8'd2, 8'(lanes)}, 32'hFFFFFFFF, {where, ": ID"});
+    expect_reg(A_ID, {16'h4E50, 8'd3, 8'(lanes)}, 32'hFFFFFFFF, {where, ": ID"});
     expect_reg(A_CMD, 32'h0, 32'hFFFFFFFF, {where, ": CMD"});
     expect_reg(A_STATUS, 32'h0, 32'h00FF3F7F, {where, ": STATUS"});
     expect_reg(A_OFFSET, 32'h0, 32'h3F3F, {where, ": OFFSET"});
@@ -1130,10 +1130,10 @@
     expect_reg(A_OFFSET, 32'h3030, 32'h3F3F, "OFFSET d_A = -16");
     write_reg(A_OFFSET, 32'h0);
 
-    // read-only registers
+    // read-only registers, and IRQ_STATUS, write-one-to-clear from release 1.5
     expect_resp(A_ID, 32'h0, 4'hF, SLVERR, "write to ID");
     expect_resp(A_STATUS, 32'hFFFFFFFF, 4'hF, SLVERR, "write to STATUS");
-    expect_resp(A_IRQ_STATUS, 32'h7, 4'hF, SLVERR, "write to IRQ_STATUS");
+    expect_resp(A_IRQ_STATUS, 32'h7, 4'hF, OKAY, "acknowledge of IRQ_STATUS with no bit set");
     expect_resp(A_LATENCY, 32'hFF, 4'hF, SLVERR, "write to LATENCY");
     expect_resp(A_TURNAROUND, 32'hFFFF, 4'hF, SLVERR, "write to TURNAROUND");
     expect_resp(A_BEAT_REFUSED, 32'h5, 4'hF, SLVERR, "write to BEAT_REFUSED");
@@ -2091,7 +2091,7 @@
     axi_move = 1'b1;
     load_case("contexts");
     read_lanes();
-    expect_reg(A_ID, {16'h4E50, 8'd2, 8'(lanes)}, 32'hFFFFFFFF, "ID");
+    expect_reg(A_ID, {16'h4E50, 8'd3, 8'(lanes)}, 32'hFFFFFFFF, "ID");
     check_counts("after reset");
     load_r0();
     write_reg(A_IRQ_ENABLE, 32'h1);
@@ -2257,6 +2257,665 @@
     check(count_fails_seen >= 20, $sformatf("only %0d contexts below MIN_COUNT were read", count_fails_seen));
   endtask
 
+  // Interrupt acknowledge (release 1.5)
+  // IRQ_STATUS is write-one-to-clear (Patina-NPA interface, Registers). With E
+  // the clk_reg edge at which BVALID of an acknowledge rises, the bits written
+  // as 1 clear at the third clk_core edge after E, and an event of a bit at
+  // that same edge leaves it set. Bit 0's event is at the second clk_core edge
+  // after the edge at which a set's last beat transfers. A read returns
+  // IRQ_STATUS as it is just before the edge that raises RVALID, and irq after
+  // a clk_reg edge follows IRQ_STATUS and IRQ_ENABLE just before that edge, so
+  // irq is low from the second clk_reg edge after E when no enabled bit is
+  // left. Edges here are clk_core edges as edge_no numbers them; clk_reg rises
+  // with every other one. The monitor keeps, from the ports alone, every rise
+  // of BVALID, the last rise of RVALID and of irq, and irq after each clk_reg
+  // edge while irq_watch is set.
+  int unsigned b_rises [$];
+  int unsigned b_rise_edge = 0;
+  int unsigned r_rise_edge = 0;
+  int unsigned irq_rise_edge = 0;
+  bit irq_watch = 1'b0;
+  int unsigned irq_edges [$];
+  bit irq_vals [$];
+
+  initial begin : ack_monitor
+    logic b_was, r_was, irq_was;
+    b_was = 1'b0;
+    r_was = 1'b0;
+    irq_was = 1'b0;
+    forever begin
+      @(negedge clk_core);
+      if (s_axi_bvalid === 1'b1 && b_was !== 1'b1) begin
+        b_rise_edge = edge_no;
+        b_rises.push_back(edge_no);
+      end
+      if (s_axi_rvalid === 1'b1 && r_was !== 1'b1) r_rise_edge = edge_no;
+      if (irq === 1'b1 && irq_was !== 1'b1) irq_rise_edge = edge_no;
+      if (irq_watch) begin
+        if (irq !== 1'b0 && irq !== 1'b1) fail("irq is unknown");
+        if (clk_reg !== 1'b1 && irq !== irq_was) fail("irq changed at an edge of clk_core alone");
+        if (clk_reg === 1'b1) begin
+          irq_edges.push_back(edge_no);
+          irq_vals.push_back(irq === 1'b1);
+        end
+      end
+      b_was = s_axi_bvalid;
+      r_was = s_axi_rvalid;
+      irq_was = irq;
+    end
+  end
+
+  // irq after clk_reg edge k, or -1 if it was not logged
+  function automatic int irq_after(input int unsigned k);
+    for (int i = irq_edges.size() - 1; i >= 0; i--)
+      if (irq_edges[i] == k) return irq_vals[i] ? 1 : 0;
+    return -1;
+  endfunction
+
+  // An acknowledge through the AXI master, with its BVALID edge in ack_edge.
+  // An OKAY one with WSTRB[0] set clears in the model the bits written as 1.
+  int unsigned ack_edge = 0;
+
+  task automatic ack_write(input logic [31:0] data, input string what, input logic [3:0] strb = 4'hF,
+                           input logic [1:0] want = OKAY, input int order = 0, input int b_delay = 0);
+    logic [1:0] resp;
+    int n;
+    n = b_rises.size();
+    axi_write(A_IRQ_STATUS, data, strb, resp, order, b_delay);
+    if (resp !== want) fail($sformatf("%s: write answered %0d, expected %0d", what, resp, want));
+    if (b_rises.size() <= n) begin
+      fail({what, ": BVALID not seen to rise"});
+      ack_edge = 0;
+    end else begin
+      ack_edge = b_rises[n];
+    end
+    if (want == OKAY && strb[0]) m_irq = m_irq & ~data[2:0];
+  endtask
+
+  // An acknowledge with IRQ_STATUS settled and no event near it, the read
+  // right after its response, and irq at the first and second clk_reg edges
+  // after E, with en the value of IRQ_ENABLE.
+  task automatic ack_check(input logic [31:0] data, input logic [2:0] en, input string what,
+                           input logic [3:0] strb = 4'hF, input int order = 0, input int b_delay = 0);
+    logic [31:0] before_word, value;
+    logic [2:0] was;
+    int unsigned e;
+    int first, second;
+    was = m_irq;
+    read_reg(A_IRQ_STATUS, before_word);
+    check_eq(before_word[2:0], was, {what, ": IRQ_STATUS before the acknowledge"});
+    ack_write(data, what, strb, OKAY, order, b_delay);
+    e = ack_edge;
+    read_reg(A_IRQ_STATUS, value);
+    check(r_rise_edge >= e + 8, $sformatf("%s: the read after the response raised RVALID %0d clk_core edges after BVALID",
+                                          what, r_rise_edge - e));
+    check_eq(value, {before_word[31:3], m_irq}, {what, ": IRQ_STATUS read after the response"});
+    first = irq_after(e + 2);
+    second = irq_after(e + 4);
+    if (first != int'(|(was & en)) || second != int'(|(m_irq & en)))
+      fail($sformatf("%s: irq %0d and %0d at the first and second clk_reg edges after BVALID, expected %0d and %0d",
+                     what, first, second, |(was & en), |(m_irq & en)));
+  endtask
+
+  // Bit 0 of IRQ_STATUS after edge n, from its events and clears since
+  // timeline_start, an event winning against a clear at the same edge
+  int unsigned ev0_edges [$];
+  int unsigned clr0_edges [$];
+  bit bit0_start = 1'b0;
+
+  task automatic timeline_start();
+    ev0_edges.delete();
+    clr0_edges.delete();
+    irq_edges.delete();
+    irq_vals.delete();
+    bit0_start = m_irq[0];
+  endtask
+
+  function automatic bit bit0_after(input int unsigned n);
+    int last_ev, last_clr;
+    last_ev = -1;
+    last_clr = -1;
+    for (int i = 0; i < ev0_edges.size(); i++)
+      if (ev0_edges[i] <= n && int'(ev0_edges[i]) > last_ev) last_ev = ev0_edges[i];
+    for (int i = 0; i < clr0_edges.size(); i++)
+      if (clr0_edges[i] <= n && int'(clr0_edges[i]) > last_clr) last_clr = clr0_edges[i];
+    if (last_ev < 0 && last_clr < 0) return bit0_start;
+    return last_ev >= last_clr;
+  endfunction
+
+  // irq after every clk_reg edge in (from, to] against bit 0, with IRQ_ENABLE = 1
+  task automatic check_irq_bit0(input int unsigned from, input int unsigned to, input string where);
+    int checked;
+    checked = 0;
+    for (int i = 0; i < irq_edges.size(); i++)
+      if (irq_edges[i] > from && irq_edges[i] <= to) begin
+        checked++;
+        if (irq_vals[i] !== bit0_after(irq_edges[i] - 1)) begin
+          fail($sformatf("%s: irq %0d after edge %0d, IRQ_STATUS[0] %0d just before it", where, irq_vals[i],
+                         irq_edges[i], bit0_after(irq_edges[i] - 1)));
+          return;
+        end
+      end
+    check(2 * checked + 2 >= int'(to - from), $sformatf("%s: irq logged at %0d clk_reg edges only", where, checked));
+  endtask
+
+  // A resent set of the current region; its last beat's edge in t
+  task automatic resend_edge(output int unsigned t, input string what);
+    logic [1023:0] want, got;
+    for (int i = 0; i < 16; i++) want[64 * i +: 64] = store[32 * cur + i];
+    wait_set(got, t);
+    compare_set(got, want, what);
+    m_set_count = sat16(m_set_count + 1);
+  endtask
+
+  // An acknowledge offered together with a read of IRQ_STATUS: the write is
+  // served first, and the read shows the clear if RVALID rises at the second
+  // clk_reg edge after E or later, the value before it otherwise.
+  task automatic ack_beside_read(input logic [31:0] data, input string what);
+    logic [2:0] was;
+    logic [31:0] value;
+    int unsigned e, r;
+    int n;
+    bit r_seen;
+    was = m_irq;
+    n = b_rises.size();
+    axi_lock();
+    reg_tick();
+    s_axi_awaddr = A_IRQ_STATUS;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    s_axi_araddr = A_IRQ_STATUS;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b1;
+    r_seen = 1'b0;
+    value = 'x;
+    for (int i = 0; i < 200 && !r_seen; i++) begin
+      bit aw_fire, w_fire, ar_fire;
+      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
+      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
+      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
+      if (s_axi_bvalid === 1'b1)
+        check(s_axi_bresp === OKAY, {what, ": acknowledge beside a read answered with an error"});
+      if (s_axi_rvalid === 1'b1) begin
+        check(s_axi_rresp === OKAY, {what, ": read beside an acknowledge answered with an error"});
+        value = s_axi_rdata;
+        r_seen = 1'b1;
+      end
+      reg_tick();
+      if (aw_fire) s_axi_awvalid = 1'b0;
+      if (w_fire) s_axi_wvalid = 1'b0;
+      if (ar_fire) s_axi_arvalid = 1'b0;
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    axi_busy = 1'b0;
+    m_irq = m_irq & ~data[2:0];
+    if (!r_seen || b_rises.size() <= n) begin
+      fail({what, ": the acknowledge and the read were not both answered"});
+      return;
+    end
+    e = b_rises[n];
+    r = r_rise_edge;
+    check(r > e, $sformatf("%s: read answered at edge %0d, before the acknowledge at %0d", what, r, e));
+    check_eq(value[2:0], (r >= e + 4) ? m_irq : was,
+             $sformatf("%s: IRQ_STATUS read with RVALID %0d edges after BVALID", what, r - e));
+    $display("%s: RVALID %0d clk_core edges after BVALID, reads %0h", what, r - e, value[2:0]);
+  endtask
+
+  // Bits alone and together, strobes, bits [31:3], responses, irq, the
+  // counters, CLEAR and ID
+  task automatic test_irq_ack();
+    logic [31:0] data;
+    load_case("failures");
+    read_lanes();
+    expect_reg(A_ID, {16'h4E50, 8'd3, 8'(lanes)}, 32'hFFFFFFFF, "ID");
+    irq_watch = 1'b1;
+    load_r0();
+    write_reg(A_IRQ_ENABLE, 32'h7);
+    ack_check(32'h7, 3'h7, "acknowledge with no bit set");
+    check_counters("after an acknowledge with no bit set");
+
+    // bit 2, with three counters stepped
+    send_junk_beats(3);
+    count_beat_refused(3);
+    pulse_done();
+    done_dropped(1'b1, "EMPTY window");
+    command(C_ROLLBACK);
+    count_cmd_refused();
+    reg_tick(4);
+    check_counters("with bit 2 set");
+    ack_check(32'h3, 3'h7, "bits 0 and 1 written as 1 while clear, bit 2 as 0");
+    ack_check(32'hFFFFFFF8, 3'h7, "bits [31:3] written as 1");
+    ack_check(32'h7, 3'h7, "every bit with WSTRB[0] clear", 4'b1110);
+    ack_check(32'h7, 3'h7, "every bit with no strobe", 4'b0000);
+    check_counters("after acknowledges that change nothing");
+    ack_check(32'h4, 3'h7, "bit 2 alone with WSTRB[0] alone", 4'b0001);
+    check_counters("after bit 2 acknowledged");
+
+    // every bit: a set out (bit 0), a solve with failed contexts (bits 1 and
+    // 0) and an ARM refused during its pass (bit 2)
+    command(C_RESTORE);
+    model_restore();
+    expect_resend("R0 after RESTORE");
+    setup_window(0);
+    write_llrs(0);
+    for (int round = 0; round < 3; round++) begin
+      pulse_done();
+      done_taken($sformatf("failures pass 0, round %0d", round));
+      command(C_ARM);
+      count_arm_refused();
+      expect_new_set(0, done_edge, $sformatf("round %0d", round));
+      reg_tick(4);
+      check_counters($sformatf("with every bit set, round %0d", round));
+      case (round)
+        0: begin
+          ack_check(32'h1, 3'h7, "bit 0 alone");
+          ack_check(32'h2, 3'h7, "bit 1 alone");
+          command(C_RESTORE);
+          model_restore();
+          expect_resend("RESTORE after bit 1 acknowledged");
+          reg_tick(4);
+          ack_check(32'h4, 3'h7, "bit 2 alone, bit 0 left enabled");
+          write_reg(A_IRQ_ENABLE, 32'h1);
+          ack_check(32'h1, 3'h1, "bit 0 alone, the only bit set and enabled", 4'hF, 0, 6);
+          write_reg(A_IRQ_ENABLE, 32'h7);
+        end
+        1: begin
+          ack_check(32'hFFFFFFF8, 3'h7, "bits [31:3] written as 1 with every bit set");
+          ack_check(32'h7, 3'h7, "every bit with WSTRB[0] clear and every bit set", 4'b1110);
+          ack_check(32'h7, 3'h7, "every bit together");
+        end
+        default: begin
+          write_reg(A_IRQ_ENABLE, 32'h2);
+          ack_check(32'h5, 3'h2, "bits 0 and 2, bit 1 left enabled", 4'hF, 1);
+          command(C_RESTORE);
+          model_restore();
+          expect_resend("RESTORE after bits 0 and 2 acknowledged");
+          reg_tick(4);
+          ack_check(32'h2, 3'h2, "bit 1, bit 0 left but not enabled", 4'hF, 2);
+          ack_beside_read(32'h1, "bit 0 with a read of IRQ_STATUS waiting beside it");
+        end
+      endcase
+      check_counters($sformatf("after acknowledges, round %0d", round));
+    end
+
+    // CLEAR clears every bit and the six counters
+    write_reg(A_IRQ_ENABLE, 32'h7);
+    command(C_RESTORE);
+    model_restore();
+    expect_resend("RESTORE before CLEAR");
+    send_junk_beats(2);
+    count_beat_refused(2);
+    reg_tick(4);
+    check(m_irq == 3'h5 && m_set_count > 0 && m_arm_refused > 0 && m_done_dropped > 0 && m_cmd_refused > 0,
+          "the counters and bits before CLEAR are not as the test needs");
+    check_counters("before CLEAR");
+    check(irq === 1'b1, "irq low before CLEAR");
+    command(C_CLEAR);
+    model_clear();
+    reg_tick(4);
+    check(irq === 1'b0, "irq high after CLEAR");
+    check_counters("after CLEAR");
+    ack_check(32'h7, 3'h7, "acknowledge after CLEAR");
+    check_counters("at the end");
+    check_pointers("at the end");
+    read_reg(A_ID, data);
+    check(data[31:8] === 24'h4E5003 && data[7:0] === 8'(lanes), $sformatf("ID reads %0h at the end", data));
+  endtask
+
+  // The acknowledge swept across bit 0's event one clk_reg cycle at a time,
+  // with the set released at either phase of clk_reg. The outcome at each
+  // offset follows from E and the last beat's edge; the offsets at which the
+  // clear and the event meet at one edge are counted.
+  int sweep_trials = 0;
+  int sweep_hits = 0;
+  int sweep_kept = 0;
+  int sweep_cleared = 0;
+
+  task automatic ack_race_trial(input int phase, input int offset);
+    logic [31:0] value, final_value;
+    int unsigned t, e, r, from;
+    bit want_now, want_final;
+    string where;
+    where = $sformatf("sweep phase %0d offset %0d", phase, offset);
+    ready_mode = 2;
+    command(C_RESTORE);
+    model_restore();
+    wait_mtx_valid(400, where);
+    timeline_start();
+    reg_tick();
+    tick(phase);
+    from = edge_no;
+    ready_mode = 0;
+    reg_tick(offset);
+    ack_write(32'h1, where);
+    e = ack_edge;
+    clr0_edges.push_back(e + 3);
+    read_reg(A_IRQ_STATUS, value);
+    r = r_rise_edge;
+    resend_edge(t, where);
+    ev0_edges.push_back(t + 2);
+    reg_tick(4);
+    read_reg(A_IRQ_STATUS, final_value);
+    want_now = bit0_after(r - 1);
+    want_final = bit0_after(edge_no);
+    check(value[0] === want_now && value[2:1] === m_irq[2:1],
+          $sformatf("%s: IRQ_STATUS %0h read at edge %0d, last beat at %0d, BVALID at %0d", where, value, r, t, e));
+    check(final_value[0] === want_final && final_value[2:1] === m_irq[2:1],
+          $sformatf("%s: IRQ_STATUS %0h at the end, last beat at %0d, BVALID at %0d", where, final_value, t, e));
+    check(r >= e + 8, $sformatf("%s: the read after the response raised RVALID %0d edges after BVALID", where, r - e));
+    $display("%s: last beat at edge %0d, BVALID at %0d, read at %0d sees %0d, bit 0 at the end %0d",
+             where, t, e, r, value[0], final_value[0]);
+    check_irq_bit0(from, edge_no, where);
+    sweep_trials++;
+    if (t + 2 == e + 3) begin
+      sweep_hits++;
+      $display("%s: event and clear at edge %0d, bit 0 reads %0d", where, t + 2, final_value[0]);
+    end
+    if (want_final) sweep_kept++;
+    else sweep_cleared++;
+    m_irq[0] = want_final;
+  endtask
+
+  int during_set_acks = 0;
+  int unsigned traffic_edges [$];
+  logic [31:0] traffic_values [$];
+
+  task automatic traffic_read();
+    logic [31:0] value;
+    read_reg(A_IRQ_STATUS, value);
+    traffic_edges.push_back(r_rise_edge);
+    traffic_values.push_back(value);
+  endtask
+
+  task automatic test_irq_ack_race();
+    logic [31:0] data;
+    int unsigned t, from, to;
+    int n, acks_before;
+    load_case("workload");
+    read_lanes();
+    load_r0();
+    irq_watch = 1'b1;
+    write_reg(A_IRQ_ENABLE, 32'h1);
+    for (int phase = 0; phase < 2; phase++)
+      for (int offset = 0; offset < 14; offset++)
+        ack_race_trial(phase, offset);
+    $display("acknowledge against bit 0's event: %0d trials, %0d at one edge, %0d left set, %0d cleared",
+             sweep_trials, sweep_hits, sweep_kept, sweep_cleared);
+    check(sweep_hits >= 1, "no offset put the clear and bit 0's event at one edge");
+    check(sweep_kept >= 1 && sweep_cleared >= 1, "the sweep did not reach both outcomes");
+    check_counters("after the sweep");
+    check_pointers("after the sweep");
+
+    // Acknowledges of bit 0 while sets stream with stalls, beside reads, a
+    // held read and a held write. Every read and irq at every clk_reg edge
+    // are checked against the events and clears seen at the ports.
+    timeline_start();
+    traffic_edges.delete();
+    traffic_values.delete();
+    from = edge_no;
+    stall_pct = 40;
+    ready_mode = 1;
+    for (int i = 0; i < 6; i++) begin
+      command(C_RESTORE);
+      model_restore();
+      acks_before = clr0_edges.size();
+      case (i % 3)
+        0: begin
+          ack_write(32'h1, $sformatf("acknowledge %0d in mid-traffic", i));
+          clr0_edges.push_back(ack_edge + 3);
+        end
+        1: begin
+          n = b_rises.size();
+          axi_overlap(1'b1, A_SET_COUNT, 32'h0, A_IRQ_STATUS, 32'h1, 2 - i, 2 + i, data);
+          check(b_rises.size() > n, "acknowledge behind a held read: BVALID not seen to rise");
+          if (b_rises.size() > n) clr0_edges.push_back(b_rises[n] + 3);
+        end
+        default: begin
+          n = b_rises.size();
+          axi_overlap(1'b0, A_IRQ_STATUS, 32'h1, A_TAP_A, 32'h00010203 * i, i - 4, 2 + i, data);
+          check(b_rises.size() > n, "held acknowledge: BVALID not seen to rise");
+          if (b_rises.size() > n) clr0_edges.push_back(b_rises[n] + 3);
+        end
+      endcase
+      traffic_read();
+      read_reg(A_STATUS, data);
+      traffic_read();
+      resend_edge(t, $sformatf("set %0d in mid-traffic", i));
+      ev0_edges.push_back(t + 2);
+      for (int k = acks_before; k < clr0_edges.size(); k++)
+        if (clr0_edges[k] < t + 2) during_set_acks++;
+      ack_write(32'h1, $sformatf("acknowledge after set %0d", i));
+      clr0_edges.push_back(ack_edge + 3);
+      traffic_read();
+    end
+    ready_mode = 0;
+    reg_tick(4);
+    to = edge_no;
+    for (int i = 0; i < traffic_edges.size(); i++)
+      check(traffic_values[i][0] === bit0_after(traffic_edges[i] - 1) && traffic_values[i][2:1] === m_irq[2:1],
+            $sformatf("IRQ_STATUS %0h read in mid-traffic at edge %0d, expected bit 0 %0d", traffic_values[i],
+                      traffic_edges[i], bit0_after(traffic_edges[i] - 1)));
+    check_irq_bit0(from, to, "mid-traffic");
+    check(during_set_acks >= 3, $sformatf("only %0d acknowledges cleared while a set streamed", during_set_acks));
+    n = 0;
+    for (int i = 0; i < traffic_values.size(); i++) n += traffic_values[i][0];
+    $display("mid-traffic: %0d acknowledges, %0d of them cleared while a set streamed, %0d reads of IRQ_STATUS, %0d with bit 0 set",
+             clr0_edges.size(), during_set_acks, traffic_edges.size(), n);
+    check(n > 0 && n < traffic_values.size(), "reads in mid-traffic did not see bit 0 both set and clear");
+    m_irq[0] = bit0_after(to);
+    check_counters("after acknowledges in mid-traffic");
+    check_pointers("at the end");
+  endtask
+
+  // Resets: SLVERR in core reset, the first cycle after each reset, no
+  // acknowledge from either reset, and a register reset with an acknowledge
+  // in flight
+  bit reset_writes_done = 1'b0;
+  bit beat_sent = 1'b0;
+  int refused_acks = 0;
+  int acks_kept = 0;
+  int acks_lost = 0;
+
+  // A register reset asserted offset clk_reg cycles after an acknowledge of
+  // bit 2 is offered. The acknowledge takes effect if its BVALID rose before
+  // the register file entered reset, which the port shows; otherwise it is
+  // lost. The register file is in reset from the second clk_reg edge that
+  // samples the reset low, so its outputs hold reset values from the edge
+  // after that one on, as the register reset test has it. The bus is reset
+  // with the register file, so a request not yet taken is withdrawn.
+  task automatic reg_reset_ack_trial(input int offset);
+    bit b_seen;
+    int unsigned z, e;
+    logic [1:0] bresp;
+    logic [31:0] value;
+    string where;
+    where = $sformatf("register reset %0d clk_reg cycles into an acknowledge", offset);
+    send_junk_beats(1);
+    count_beat_refused(1);
+    reg_tick(4);
+    axi_lock();
+    reg_tick();
+    s_axi_awaddr = A_IRQ_STATUS;
+    s_axi_wdata = 32'h4;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    b_seen = 1'b0;
+    bresp = 2'bxx;
+    z = 0;
+    for (int n = 0; n < offset + 14; n++) begin
+      bit aw_fire, w_fire;
+      if (n == offset) begin
+        rst_reg_n = 1'b0;
+        z = next_edge() + 4;
+      end
+      if (n == offset + 8) rst_reg_n = 1'b1;
+      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
+      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
+      reg_tick();
+      if (aw_fire) s_axi_awvalid = 1'b0;
+      if (w_fire) s_axi_wvalid = 1'b0;
+      if (n >= offset) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+      end
+      // BVALID as the clk_reg edge just passed (edge_no - 1) left it
+      if (s_axi_bvalid === 1'b1) begin
+        if (z != 0 && edge_no - 1 >= z && n < offset + 8)
+          fail($sformatf("%s: BVALID high in register reset", where));
+        if (!b_seen) begin
+          bresp = s_axi_bresp;
+          e = edge_no - 1;
+        end
+        b_seen = 1'b1;
+      end
+    end
+    s_axi_bready = 1'b0;
+    axi_busy = 1'b0;
+    check(!b_seen || bresp === OKAY, $sformatf("%s: answered %0d", where, bresp));
+    if (b_seen) begin
+      m_irq[2] = 1'b0;
+      acks_kept++;
+    end else begin
+      acks_lost++;
+    end
+    read_reg(A_IRQ_STATUS, value);
+    check_eq(value[2:0], m_irq, {where, ": IRQ_STATUS in the first access after it"});
+    if (b_seen) $display("%s: BVALID at edge %0d, reset low from edge %0d, taken", where, e, z - 4);
+    else $display("%s: reset low from edge %0d, not answered, lost", where, z - 4);
+  endtask
+
+  task automatic test_irq_ack_reset();
+    logic [31:0] data, status;
+    int unsigned e, reset_end;
+    load_case("workload");
+    read_lanes();
+    load_r0();
+    irq_watch = 1'b1;
+    write_reg(A_IRQ_ENABLE, 32'h4);
+    send_junk_beats(2);
+    count_beat_refused(2);
+    reg_tick(4);
+    ack_check(32'h4, 3'h4, "bit 2 before the resets");
+    send_junk_beats(1);
+    count_beat_refused(1);
+    reg_tick(4);
+    check_counters("before core reset");
+
+    // in core reset every IRQ_STATUS write and every CMD write, an empty one
+    // too, is refused whatever its data and strobes
+    reset_writes_done = 1'b0;
+    fork
+      begin
+        wait (core_in_reset);
+        tick(4);
+        read_status(status);
+        check(status[13] === 1'b1, "STATUS does not show the core in reset");
+        ack_write(32'h7, "acknowledge of every bit in core reset", 4'hF, SLVERR);
+        ack_write(32'h0, "data 0 and WSTRB 0 in core reset", 4'h0, SLVERR);
+        ack_write(32'h0, "data 0 in core reset", 4'hF, SLVERR);
+        ack_write(32'h7, "WSTRB 0 in core reset", 4'h0, SLVERR);
+        ack_write(32'hFFFFFFF8, "bits [31:3] in core reset", 4'hF, SLVERR);
+        ack_write(32'h7, "WSTRB[0] clear in core reset", 4'b1110, SLVERR);
+        ack_write(32'h4, "WSTRB[0] alone in core reset", 4'b0001, SLVERR, 1);
+        expect_resp(A_CMD, 32'h0, 4'hF, SLVERR, "empty CMD write in core reset");
+        expect_resp(A_CMD, 32'h1, 4'b1110, SLVERR, "CMD write with byte 0 not strobed in core reset");
+        expect_resp(A_CMD, 32'h0, 4'h0, SLVERR, "CMD write with no strobe in core reset");
+        check(core_in_reset, "writes during core reset took too long for the test");
+        reset_writes_done = 1'b1;
+      end
+    join_none
+    core_reset(200);
+    wait (reset_writes_done);
+    check(irq === 1'b0, "irq high as core reset ends");
+
+    // the first cycle after core reset: a refused beat sets bit 2 and an
+    // acknowledge offered at once clears it, its event seen on irq before
+    // the clear's edge
+    reset_end = edge_no;
+    beat_sent = 1'b0;
+    fork
+      begin
+        send_junk_beats(1);
+        beat_sent = 1'b1;
+      end
+    join_none
+    count_beat_refused(1);
+    ack_write(32'h4, "acknowledge in the first cycle after core reset");
+    e = ack_edge;
+    wait (beat_sent);
+    read_reg(A_IRQ_STATUS, data);
+    check(irq_rise_edge > reset_end && irq_rise_edge <= e + 2,
+          $sformatf("bit 2 after core reset raised irq at edge %0d, BVALID rose at %0d: its event is not before the clear",
+                    irq_rise_edge, e));
+    check_eq(data[2:0], m_irq, "IRQ_STATUS after the acknowledge in the first cycle after core reset");
+    $display("first cycle after core reset (edge %0d): irq rose at edge %0d, BVALID at %0d", reset_end, irq_rise_edge, e);
+    check(irq_after(e + 4) == 0, "irq not low at the second clk_reg edge after the acknowledge after core reset");
+    check_counters("after the acknowledge after core reset");
+    expect_window(W_EMPTY, "after core reset with refused commands");
+    check_pointers("after core reset with refused commands");
+
+    // Core reset makes no acknowledge, after an even and an odd number of
+    // them, and the acknowledges refused in it make none either.
+    for (int k = 0; k < 2; k++) begin
+      reset_writes_done = 1'b0;
+      refused_acks = k + 1;
+      fork
+        begin
+          wait (core_in_reset);
+          tick(4);
+          for (int i = 0; i < refused_acks; i++)
+            ack_write(32'h7, "acknowledge in core reset", 4'hF, SLVERR);
+          check(core_in_reset, "acknowledges during core reset took too long for the test");
+          reset_writes_done = 1'b1;
+        end
+      join_none
+      core_reset(60);
+      wait (reset_writes_done);
+      send_junk_beats(1);
+      count_beat_refused(1);
+      tick(60);
+      check(irq === 1'b1, $sformatf("irq low after core reset %0d and an event", k));
+      check_counters($sformatf("core reset %0d with no acknowledge", k));
+      if (k == 0) ack_check(32'h4, 3'h4, "bit 2 between core resets");
+    end
+
+    // register reset makes no acknowledge, and one offered in the first cycle
+    // after it is taken
+    command(C_RESTORE);
+    model_restore();
+    expect_resend("RESTORE before register reset");
+    reg_tick(4);
+    for (int k = 0; k < 2; k++) begin
+      reg_reset(8);
+      tick(20);
+      check_counters($sformatf("register reset %0d with no acknowledge", k));
+      if (k == 0) ack_check(32'h2, 3'h0, "bit 1, not set, between register resets");
+    end
+    reg_reset(8);
+    ack_write(32'h1, "acknowledge in the first cycle after register reset");
+    e = ack_edge;
+    read_reg(A_IRQ_STATUS, data);
+    check(r_rise_edge >= e + 8, "the read after the acknowledge after register reset came too early");
+    check_eq(data[2:0], m_irq, "IRQ_STATUS after the acknowledge after register reset");
+    check_counters("after the acknowledge after register reset");
+
+    // a register reset with an acknowledge in flight
+    for (int offset = 0; offset < 8; offset++) reg_reset_ack_trial(offset);
+    check(acks_kept >= 1 && acks_lost >= 1,
+          $sformatf("register reset sweep: %0d acknowledges taken and %0d lost", acks_kept, acks_lost));
+    check_counters("at the end");
+    check_pointers("at the end");
+  endtask
+
   // Run selection
   string test_name = "workload";
   int unsigned watchdog_cycles = 200000;
@@ -2282,6 +2941,8 @@
   initial begin : run_axi
     wait (test_id == 2);
     test_axi();
+    reset_both();
+    test_irq_ack();
     test_done = 1'b1;
   end
 
@@ -2312,6 +2973,8 @@
   initial begin : run_collisions
     wait (test_id == 7);
     test_collisions();
+    reset_both();
+    test_irq_ack_race();
     test_done = 1'b1;
   end
 
@@ -2330,6 +2993,8 @@
   initial begin : run_core_reset
     wait (test_id == 8);
     test_core_reset();
+    reset_both();
+    test_irq_ack_reset();
     test_done = 1'b1;
   end
 
