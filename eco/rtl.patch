diff --git a/rtl/ild_apb_regs.sv b/rtl/ild_apb_regs.sv
index d313fb8..47ff73c 100644
--- a/rtl/ild_apb_regs.sv
+++ b/rtl/ild_apb_regs.sv
@@ -37,7 +37,7 @@ module ild_apb_regs (
 
   always_comb begin
     case (word_address)
-      10'h002, 10'h004, 10'h005: select_core = 1'b1;
+      10'h002, 10'h004, 10'h005, 10'h008, 10'h009: select_core = 1'b1;
       10'h040, 10'h041, 10'h042, 10'h043, 10'h044, 10'h045: select_core = 1'b1;
       10'h048, 10'h049, 10'h04A, 10'h04B, 10'h04C, 10'h04D: select_core = 1'b1;
       default: select_core = 1'b0;
diff --git a/rtl/ild_core_regs.sv b/rtl/ild_core_regs.sv
index 375e9d7..453d27c 100644
--- a/rtl/ild_core_regs.sv
+++ b/rtl/ild_core_regs.sv
@@ -55,11 +55,13 @@ module ild_core_regs (
   logic [1:0] open_event [2];
   logic [1:0] rewrite_event [2];
   logic [1:0] redirect_event;
+  logic [1:0] perr_event;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stall_event <= 2'b00;
       redirect_event <= 2'b00;
+      perr_event <= 2'b00;
       for (int t = 0; t < 2; t++) begin
         chunk_event[t] <= 2'd0;
         byte_event[t] <= 6'd0;
@@ -68,6 +70,8 @@ module ild_core_regs (
       end
     end else begin
       redirect_event <= redirect;
+      perr_event[0] <= perr_valid && !perr_thread;
+      perr_event[1] <= perr_valid && perr_thread;
       for (int t = 0; t < 2; t++) begin
         chunk_event[t] <= 2'(take[2*t]) + 2'(take[2*t + 1]);
         byte_event[t] <= (done_valid && (done_tid == 1'(t))) ? done_count : 6'd0;
@@ -219,6 +223,34 @@ module ild_core_regs (
     assign redirects[t] = redirect_count;
   end
 
+  // count parity errors per thread
+  logic [31:0] perrs [2];
+  logic [1:0]  perrs_enable;
+  logic [1:0]  perrs_clock;
+
+  for (genvar t = 0; t < 2; t++) begin : g_perrs
+    assign perrs_enable[t] = perr_event[t] || !rst_n;
+
+    ild_clock_gate u_perrs_gate (
+      .clk(clk),
+      .enable(perrs_enable[t]),
+      .test_mode(test_mode),
+      .gclk(perrs_clock[t])
+    );
+
+    logic [31:0] perr_count;
+
+    always_ff @(posedge perrs_clock[t]) begin
+      if (!rst_n) begin
+        perr_count <= 32'd0;
+      end else begin
+        perr_count <= perr_count + 32'd1;
+      end
+    end
+
+    assign perrs[t] = perr_count;
+  end
+
   // handshake with the APB side
   logic request_sync;
   logic start;
@@ -297,6 +329,8 @@ module ild_core_regs (
         3'd4: word = rewrites[thread];
         default: word = redirects[thread];
       endcase
+    end else if (request_address[3]) begin
+      word = perrs[request_address[0]];
     end else begin
       case (request_address[2:0])
         3'd2: word = {19'd0, error_byte, 6'd0, error_thread, error_valid};
