diff --git b/rtl/acq_regs.sv a/rtl/acq_regs.sv
index ce746c8..e78f313 100644
--- b/rtl/acq_regs.sv
+++ a/rtl/acq_regs.sv
@@ -115,7 +115,7 @@ module acq_regs #(
   logic        search_command;
   logic        abort_command;
 
-  logic [3:0]  irq_enable;
+  logic [2:0]  irq_enable;
   logic [31:0] nco_word;
   logic [2:0]  window_offset;
   logic [4:0]  segments;
@@ -133,7 +133,6 @@ module acq_regs #(
   logic        done_flag;
   logic        error_flag;
   logic        captured_flag;
-  logic        irq_test_flag;
   logic [2:0]  error_cause;
   logic        capture_valid;
   logic [4:0]  captured_segments;
@@ -153,8 +152,6 @@ module acq_regs #(
   logic        clear_error;
   logic        captured_set;
   logic        clear_captured;
-  logic        irq_test_set;
-  logic        clear_irq_test;
 
   logic        shadow_clk;
   logic        result_clk;
@@ -233,7 +230,7 @@ module acq_regs #(
   // programmable registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_enable <= 4'd0;
+      irq_enable <= 3'd0;
       nco_word <= 32'd0;
       window_offset <= 3'd0;
       segments <= 5'd20;
@@ -246,7 +243,7 @@ module acq_regs #(
     end else if (register_write) begin
       case (access_address)
         ADDR_IRQ_ENABLE: begin
-          irq_enable <= access_wdata[3:0];
+          irq_enable <= access_wdata[2:0];
         end
         ADDR_NCO_WORD: begin
           nco_word <= access_wdata;
@@ -401,11 +398,6 @@ module acq_regs #(
   assign clear_error = register_write && (access_address == ADDR_STATUS) && access_wdata[5];
   assign clear_captured = register_write && (access_address == ADDR_STATUS) && access_wdata[7];
 
-  // IRQ_TEST (release 2.1): set by CTRL bit 3 whatever the pass does, cleared
-  // by writing 1 to STATUS bit 11; it touches no pass, search or result
-  assign irq_test_set = register_write && (access_address == ADDR_CTRL) && access_wdata[3];
-  assign clear_irq_test = register_write && (access_address == ADDR_STATUS) && access_wdata[11];
-
   // the event that sets capture_valid, and never under an abort
   assign captured_set = (pass_state == CAPTURE_RUN) && capture_done_sync && !pass_aborted;
 
@@ -437,22 +429,11 @@ module acq_regs #(
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      irq_test_flag <= 1'b0;
-    end else if (irq_test_set) begin
-      irq_test_flag <= 1'b1;
-    end else if (clear_irq_test) begin
-      irq_test_flag <= 1'b0;
-    end
-  end
-
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_level <= 1'b0;
     end else begin
-      irq_level <= (done_flag && irq_enable[0]) || (error_flag && irq_enable[1]) || (captured_flag && irq_enable[2])
-                   || (irq_test_flag && irq_enable[3]);
+      irq_level <= (done_flag && irq_enable[0]) || (error_flag && irq_enable[1]) || (captured_flag && irq_enable[2]);
     end
   end
 
@@ -528,7 +509,7 @@ module acq_regs #(
   assign result_send = result_marked;
 
   // read data
-  assign status_value = {7'd0, search_block_index, 4'd0, irq_test_flag, error_cause, captured_flag, capture_valid, error_flag, done_flag, sending, searching, capturing, pass_busy};
+  assign status_value = {7'd0, search_block_index, 5'd0, error_cause, captured_flag, capture_valid, error_flag, done_flag, sending, searching, capturing, pass_busy};
 
   always_comb begin
     read_value = 32'd0;
@@ -536,7 +517,7 @@ module acq_regs #(
       ADDR_ID: read_value = ID_VALUE;
       ADDR_LANES: read_value = {24'd0, LANES_FIELD};
       ADDR_STATUS: read_value = status_value;
-      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
+      ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
       ADDR_NCO_WORD: read_value = nco_word;
       ADDR_CAPTURE: read_value = {19'd0, segments, 5'd0, window_offset};
       ADDR_SEARCH: read_value = {7'd0, blocks, 1'b0, first_phase};
