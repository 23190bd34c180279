--- a/rtl/npa.sv
+++ b/rtl/npa.sv
@@ -76,6 +76,8 @@
   // Register file
   logic        register_reset_n;
   logic [3:0]  command_toggle;
+  logic        irq_ack_toggle;
+  logic [2:0]  irq_ack_bits;
   logic [5:0]  offset_a;
   logic [5:0]  offset_b;
   logic [23:0] tap_a;
@@ -135,6 +137,8 @@
     .irq                   (irq),
     .register_reset_n      (register_reset_n),
     .command_toggle        (command_toggle),
+    .irq_ack_toggle        (irq_ack_toggle),
+    .irq_ack_bits          (irq_ack_bits),
     .offset_a              (offset_a),
     .offset_b              (offset_b),
     .tap_a                 (tap_a),
@@ -194,6 +198,8 @@
     .llr_ready             (llr_ready),
     .register_reset_n      (register_reset_n),
     .command_toggle        (command_toggle),
+    .irq_ack_toggle        (irq_ack_toggle),
+    .irq_ack_bits          (irq_ack_bits),
     .min_count             (min_count),
     .core_in_reset         (core_in_reset),
     .toggle_quiet          (toggle_quiet),
--- a/rtl/npa_ctrl.sv
+++ b/rtl/npa_ctrl.sv
@@ -17,6 +17,8 @@
   // Register file
   input  logic        register_reset_n,
   input  logic [3:0]  command_toggle,
+  input  logic        irq_ack_toggle,
+  input  logic [2:0]  irq_ack_bits,
   input  logic [12:0] min_count,
   output logic        core_in_reset,
   output logic        toggle_quiet,
@@ -155,6 +157,29 @@
     end
   end
 
+  // Interrupt acknowledge
+  // The acknowledge's toggle is copied like the command toggles and makes
+  // one pulse, suppressed in the same quiet time, which covers a core reset
+  // from its second edge on; irq_status is held at 0 through a core reset
+  // anyway. The bits to clear are read from the register file while the
+  // pulse stands, and they stay until the next write's data is collected.
+  logic ack_sample;
+  logic ack_seen;
+  logic acknowledge;
+
+  always_ff @(posedge clk) begin
+    ack_sample <= irq_ack_toggle;
+    ack_seen <= ack_sample;
+  end
+
+  always_ff @(posedge clk) begin
+    if (toggle_quiet) begin
+      acknowledge <= 1'b0;
+    end else begin
+      acknowledge <= ack_sample ^ ack_seen;
+    end
+  end
+
   // Window as the engine sees it
   // An accepted ARM reaches the window state one edge after the arm pulse,
   // so the window already counts as armed in the cycle of the pulse.
@@ -457,12 +482,14 @@
   end
 
   // Interrupt status and fail mask
+  // An event of a bit in the cycle of its clear, by CLEAR or by an
+  // acknowledge, leaves the bit set.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       irq_status <= 3'd0;
       fail_mask_last <= 8'd0;
     end else begin
-      irq_status <= (event_clear ? 3'd0 : irq_status) | event_irq;
+      irq_status <= ((event_clear ? 3'd0 : irq_status) & ~(acknowledge ? irq_ack_bits : 3'd0)) | event_irq;
       if (solve_end) begin
         fail_mask_last <= fail_mask;
       end
--- a/rtl/npa_regs.sv
+++ b/rtl/npa_regs.sv
@@ -35,6 +35,8 @@
   // Register values for the core
   output logic        register_reset_n,
   output logic [3:0]  command_toggle,
+  output logic        irq_ack_toggle,
+  output logic [2:0]  irq_ack_bits,
   output logic [5:0]  offset_a,
   output logic [5:0]  offset_b,
   output logic [23:0] tap_a,
@@ -103,7 +105,7 @@
   localparam logic [9:0] CTX_COUNT6   = 10'h026;
   localparam logic [9:0] CTX_COUNT7   = 10'h027;
 
-  localparam logic [31:0] ID_VALUE = {16'h4e50, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4e50, 8'h03, 8'(LANES)};
 
   typedef enum logic [2:0] {
     WAIT,
@@ -254,6 +256,7 @@
   logic         access_waiting;
 
   assign access_waiting = (access_toggle != access_done_toggle);
+  assign irq_ack_bits = write_data[2:0];
   assign access_write_data = {write_data, staged_low};
 
   // Write decode
@@ -262,6 +265,7 @@
   logic [2:0]  write_select;
   logic [31:0] write_value;
   logic [3:0]  write_command;
+  logic        write_acknowledge;
   logic        write_access;
   logic [31:0] offset_merged;
   logic [3:0]  command_bits;
@@ -275,6 +279,7 @@
     write_select = SELECT_STAGED;
     write_value = write_data;
     write_command = 4'd0;
+    write_acknowledge = 1'b0;
     write_access = 1'b0;
     if (write_address[11:10] == 2'b01) begin
       if (write_strobes != 4'hf) begin
@@ -324,7 +329,17 @@
           write_select = SELECT_IRQ_ENABLE;
           write_value = with_strobes({29'd0, irq_enable}, write_data, write_strobes);
         end
-        ID, STATUS, IRQ_STATUS, LATENCY, TURNAROUND, BEAT_REFUSED, ARM_REFUSED, DONE_DROPPED,
+        // Write one to clear: the bits to clear stay in the write data
+        // register, which no other write loads before the core has taken
+        // them, and a toggle carries the acknowledge as one pulse.
+        IRQ_STATUS: begin
+          if (core_in_reset) begin
+            write_response = SLVERR;
+          end else begin
+            write_acknowledge = write_strobes[0];
+          end
+        end
+        ID, STATUS, LATENCY, TURNAROUND, BEAT_REFUSED, ARM_REFUSED, DONE_DROPPED,
         CMD_REFUSED, SAT_COUNT, SET_COUNT, CTX_COUNT0, CTX_COUNT1, CTX_COUNT2, CTX_COUNT3,
         CTX_COUNT4, CTX_COUNT5, CTX_COUNT6, CTX_COUNT7: begin
           write_response = SLVERR;
@@ -399,6 +414,7 @@
       w_have <= 1'b0;
       register_write <= 1'b0;
       command_toggle <= 4'd0;
+      irq_ack_toggle <= 1'b0;
       access_toggle <= 1'b0;
     end else begin
       register_write <= 1'b0;
@@ -440,6 +456,7 @@
         WRITE_EXECUTE: begin
           register_write <= write_register;
           command_toggle <= command_toggle ^ write_command;
+          irq_ack_toggle <= irq_ack_toggle ^ write_acknowledge;
           if (write_access) begin
             access_toggle <= !access_toggle;
             state <= STORE_WAIT;
