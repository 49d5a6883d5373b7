--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -94,8 +94,8 @@
   logic        base_written;
   logic        sum_clock;
   logic [39:6] x_load_base;
-  logic        irq_enable;
-  logic        irq_status;
+  logic [1:0]  irq_enable;
+  logic [1:0]  irq_status;
   logic        status_done;
   logic        status_column_error;
   logic        status_response_error;
@@ -106,6 +106,8 @@
   logic        status_clear;
   logic        job_ended;
   logic        abort_event;
+  logic        error_event;
+  logic        irq_status_clear;
   logic        busy_seen;
   logic        column_error_seen;
   logic        response_error_seen;
@@ -229,7 +231,7 @@
       column_base <= '0;
       cfg_x_load_beats <= '0;
       cfg_tile_count <= '0;
-      irq_enable <= 1'b0;
+      irq_enable <= 2'b00;
     end
     else if (write_fire) begin
       case (write_word)
@@ -244,7 +246,7 @@
         COLUMN_BASE: column_base <= (column_base & ~byte_mask[31:4]) | write_bits[31:4];
         X_LOAD_BEATS: cfg_x_load_beats <= (cfg_x_load_beats & ~byte_mask[8:0]) | write_bits[8:0];
         TILE_COUNT: cfg_tile_count <= (cfg_tile_count & ~byte_mask[3:0]) | write_bits[3:0];
-        IRQ_ENABLE: irq_enable <= (irq_enable && !byte_mask[0]) || write_bits[0];
+        IRQ_ENABLE: irq_enable <= (irq_enable & ~byte_mask[1:0]) | write_bits[1:0];
         default: ;
       endcase
     end
@@ -308,6 +310,10 @@
 
   // sticky status, cleared by a start ahead of any late event of the last job
   assign status_clear = write_fire && write_word == STATUS && write_strobe[0];
+  assign irq_status_clear = write_fire && write_word == IRQ_STATUS && write_strobe[0];
+
+  // the error interrupt takes the cycle in which an error bit of STATUS rises, not its level
+  assign error_event = !start_accept && ((core_column_error && !column_error_seen && !status_column_error) || (core_response_error && !response_error_seen && !status_response_error));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -315,7 +321,7 @@
       status_column_error <= 1'b0;
       status_response_error <= 1'b0;
       status_abort <= 1'b0;
-      irq_status <= 1'b0;
+      irq_status <= 2'b00;
       cfg_irq <= 1'b0;
     end
     else begin
@@ -331,8 +337,18 @@
         status_response_error <= (core_response_error && !response_error_seen) || (status_response_error && !(status_clear && write_data[3]));
         status_abort <= abort_event || (status_abort && !(status_clear && write_data[4]));
       end
-      irq_status <= job_ended || abort_event || (irq_status && !(write_fire && write_word == IRQ_STATUS && write_strobe[0] && write_data[0]));
-      cfg_irq <= irq_status && irq_enable;
+      irq_status[0] <= job_ended || abort_event || (irq_status[0] && !(irq_status_clear && write_data[0]));
+      irq_status[1] <= error_event || (irq_status[1] && !(irq_status_clear && write_data[1]));
+      cfg_irq <= (irq_status & irq_enable) != 2'b00;
+    end
+  end
+
+  // ERROR takes the rise of a STATUS error bit, so it loses no error only while a set term
+  // never fires on a bit that is already 1. The core's error bits stay high until START.
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(core_column_error && !column_error_seen && status_column_error)) else $error("column error set while STATUS.COLUMN_ERROR is 1");
+      assert (!(core_response_error && !response_error_seen && status_response_error)) else $error("response error set while STATUS.RESPONSE_ERROR is 1");
     end
   end
 
@@ -340,8 +356,8 @@
   always_comb begin
     case (araddr_edge[11:2])
       STATUS: read_value = {27'd0, status_abort, status_response_error, status_column_error, status_done, busy};
-      IRQ_ENABLE: read_value = {31'd0, irq_enable};
-      IRQ_STATUS: read_value = {31'd0, irq_status};
+      IRQ_ENABLE: read_value = {30'd0, irq_enable};
+      IRQ_STATUS: read_value = {30'd0, irq_status};
       MATRIX_BASE_LO: read_value = {matrix_base_low, 6'd0};
       MATRIX_BASE_HI: read_value = {24'd0, matrix_base_high};
       X_BASE_LO: read_value = {x_base_low, 6'd0};
