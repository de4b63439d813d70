--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -115,7 +115,7 @@
   logic        search_command;
   logic        abort_command;
 
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_enable;
   logic [31:0] nco_word;
   logic [2:0]  window_offset;
   logic [4:0]  segments;
@@ -132,6 +132,7 @@
   logic        sending;
   logic        done_flag;
   logic        error_flag;
+  logic        captured_flag;
   logic [2:0]  error_cause;
   logic        capture_valid;
   logic [4:0]  captured_segments;
@@ -149,6 +150,8 @@
   logic [2:0]  error_set_cause;
   logic        clear_done;
   logic        clear_error;
+  logic        captured_set;
+  logic        clear_captured;
 
   logic        shadow_clk;
   logic        result_clk;
@@ -227,7 +230,7 @@
   // programmable registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_enable <= 2'd0;
+      irq_enable <= 3'd0;
       nco_word <= 32'd0;
       window_offset <= 3'd0;
       segments <= 5'd20;
@@ -240,7 +243,7 @@
     end else if (register_write) begin
       case (access_address)
         ADDR_IRQ_ENABLE: begin
-          irq_enable <= access_wdata[1:0];
+          irq_enable <= access_wdata[2:0];
         end
         ADDR_NCO_WORD: begin
           nco_word <= access_wdata;
@@ -390,15 +393,20 @@
     end
   end
 
-  // DONE and ERROR, a set wins over a clear in the same cycle
+  // DONE, ERROR and CAPTURED, a set wins over a clear in the same cycle
   assign clear_done = register_write && (access_address == ADDR_STATUS) && access_wdata[4];
   assign clear_error = register_write && (access_address == ADDR_STATUS) && access_wdata[5];
+  assign clear_captured = register_write && (access_address == ADDR_STATUS) && access_wdata[7];
+
+  // the event that sets capture_valid, and never under an abort
+  assign captured_set = (pass_state == CAPTURE_RUN) && capture_done_sync && !pass_aborted;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       done_flag <= 1'b0;
       error_flag <= 1'b0;
       error_cause <= 3'd0;
+      captured_flag <= 1'b0;
     end else begin
       if (pass_finished) begin
         done_flag <= 1'b1;
@@ -412,6 +420,12 @@
       end else if (clear_error) begin
         error_flag <= 1'b0;
       end
+
+      if (captured_set) begin
+        captured_flag <= 1'b1;
+      end else if (clear_captured) begin
+        captured_flag <= 1'b0;
+      end
     end
   end
 
@@ -419,7 +433,7 @@
     if (!rst_n) begin
       irq_level <= 1'b0;
     end else begin
-      irq_level <= (done_flag && irq_enable[0]) || (error_flag && irq_enable[1]);
+      irq_level <= (done_flag && irq_enable[0]) || (error_flag && irq_enable[1]) || (captured_flag && irq_enable[2]);
     end
   end
 
@@ -495,7 +509,7 @@
   assign result_send = result_marked;
 
   // read data
-  assign status_value = {7'd0, search_block_index, 5'd0, error_cause, 1'b0, capture_valid, error_flag, done_flag, sending, searching, capturing, pass_busy};
+  assign status_value = {7'd0, search_block_index, 5'd0, error_cause, captured_flag, capture_valid, error_flag, done_flag, sending, searching, capturing, pass_busy};
 
   always_comb begin
     read_value = 32'd0;
@@ -503,7 +517,7 @@
       ADDR_ID: read_value = ID_VALUE;
       ADDR_LANES: read_value = {24'd0, LANES_FIELD};
       ADDR_STATUS: read_value = status_value;
-      ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable};
+      ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
       ADDR_NCO_WORD: read_value = nco_word;
       ADDR_CAPTURE: read_value = {19'd0, segments, 5'd0, window_offset};
       ADDR_SEARCH: read_value = {7'd0, blocks, 1'b0, first_phase};
