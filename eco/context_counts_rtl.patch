--- a/rtl/npa.sv
+++ b/rtl/npa.sv
@@ -98,6 +98,7 @@
   logic [1:0]  previous_region;
   logic        previous_valid;
   logic [7:0]  fail_mask_last;
+  logic [103:0] context_counts;
   logic [2:0]  irq_status;
   logic [7:0]  latency;
   logic [15:0] turnaround;
@@ -155,6 +156,7 @@
     .previous_region       (previous_region),
     .previous_valid        (previous_valid),
     .fail_mask             (fail_mask_last),
+    .context_counts        (context_counts),
     .irq_status            (irq_status),
     .latency               (latency),
     .turnaround            (turnaround),
@@ -522,6 +524,39 @@
     .saturation_count   (saturation_count)
   );
 
+  // Context counts of the last solve
+  // The next pass clears the accumulator counts a few cycles after the set
+  // goes out, before firmware can answer its interrupt, so a copy is taken
+  // at the edge that loads FAIL_MASK and held until the next solve ends.
+  localparam logic [2:0] ENGINE_SOLVE = 3'd2;
+
+  logic count_reset_n;
+  logic count_enable;
+  logic count_clk;
+
+  npa_reset_reg u_count_reset (
+    .clk        (clk_core),
+    .reset_in_n (core_reset_port_n),
+    .reset_n    (count_reset_n)
+  );
+
+  assign count_enable = ((engine_state == ENGINE_SOLVE) && solve_done) || !count_reset_n;
+
+  npa_clock_gate u_count_gate (
+    .clk         (clk_core),
+    .enable      (count_enable),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (!count_reset_n) begin
+      context_counts <= '0;
+    end else begin
+      context_counts <= acc_count;
+    end
+  end
+
   // Matrix store and output
   logic        store_enable;
   logic        store_write;
--- a/rtl/npa_regs.sv
+++ b/rtl/npa_regs.sv
@@ -60,6 +60,7 @@
   input  logic [1:0]  previous_region,
   input  logic        previous_valid,
   input  logic [7:0]  fail_mask,
+  input  logic [103:0] context_counts,
   input  logic [2:0]  irq_status,
   input  logic [7:0]  latency,
   input  logic [15:0] turnaround,
@@ -93,8 +94,16 @@
   localparam logic [9:0] CMD_REFUSED  = 10'h00f;
   localparam logic [9:0] SAT_COUNT    = 10'h010;
   localparam logic [9:0] SET_COUNT    = 10'h011;
+  localparam logic [9:0] CTX_COUNT0   = 10'h020;
+  localparam logic [9:0] CTX_COUNT1   = 10'h021;
+  localparam logic [9:0] CTX_COUNT2   = 10'h022;
+  localparam logic [9:0] CTX_COUNT3   = 10'h023;
+  localparam logic [9:0] CTX_COUNT4   = 10'h024;
+  localparam logic [9:0] CTX_COUNT5   = 10'h025;
+  localparam logic [9:0] CTX_COUNT6   = 10'h026;
+  localparam logic [9:0] CTX_COUNT7   = 10'h027;
 
-  localparam logic [31:0] ID_VALUE = {16'h4e50, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4e50, 8'h02, 8'(LANES)};
 
   typedef enum logic [2:0] {
     WAIT,
@@ -316,7 +325,8 @@
           write_value = with_strobes({29'd0, irq_enable}, write_data, write_strobes);
         end
         ID, STATUS, IRQ_STATUS, LATENCY, TURNAROUND, BEAT_REFUSED, ARM_REFUSED, DONE_DROPPED,
-        CMD_REFUSED, SAT_COUNT, SET_COUNT: begin
+        CMD_REFUSED, SAT_COUNT, SET_COUNT, CTX_COUNT0, CTX_COUNT1, CTX_COUNT2, CTX_COUNT3,
+        CTX_COUNT4, CTX_COUNT5, CTX_COUNT6, CTX_COUNT7: begin
           write_response = SLVERR;
         end
         default: begin
@@ -360,6 +370,14 @@
         CMD_REFUSED:  read_value = {16'd0, command_refused_count};
         SAT_COUNT:    read_value = {16'd0, saturation_total};
         SET_COUNT:    read_value = {16'd0, set_count};
+        CTX_COUNT0:   read_value = {19'd0, context_counts[12:0]};
+        CTX_COUNT1:   read_value = {19'd0, context_counts[25:13]};
+        CTX_COUNT2:   read_value = {19'd0, context_counts[38:26]};
+        CTX_COUNT3:   read_value = {19'd0, context_counts[51:39]};
+        CTX_COUNT4:   read_value = {19'd0, context_counts[64:52]};
+        CTX_COUNT5:   read_value = {19'd0, context_counts[77:65]};
+        CTX_COUNT6:   read_value = {19'd0, context_counts[90:78]};
+        CTX_COUNT7:   read_value = {19'd0, context_counts[103:91]};
         default:      read_response = DECERR;
       endcase
     end
