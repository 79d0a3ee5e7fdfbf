diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -321,6 +321,29 @@
     end
   end
 
+  // ERROR WRAP FLAG
+  // Release 1.3. Set at the edge at which DROPPED_STROBES, OVERRUNS or
+  // DROPPED_RECORDS wraps from 0xFFFF to 0, that is when the counter's event
+  // arrives while all 16 bits are 1. A CONTROL write with CLEAR_WRAP (bit 2)
+  // clears it, and a wrap at the edge of the clear leaves it set. Only rst_n
+  // clears it, like the counters. The counters keep wrapping.
+  logic counter_wrap;
+  logic clear_wrap;
+  logic error_wrap;
+
+  assign counter_wrap = (inc_dropped_strobe & (&counter_value[3]))
+                      | (inc_overrun & (&counter_value[4]))
+                      | (inc_dropped_record & (&counter_value[5]));
+  assign clear_wrap = write_control & request_data[2];
+
+  always_ff @(posedge clk or negedge clk_rst_n) begin
+    if (!clk_rst_n) begin
+      error_wrap <= 1'b0;
+    end else begin
+      error_wrap <= counter_wrap | (error_wrap & ~clear_wrap);
+    end
+  end
+
   // READ DATA
   // Every register fits in 16 bits, so only the low half crosses to ring_clk.
   logic [15:0] read_value;
@@ -334,7 +357,7 @@
       WINDOW_LENGTH_ADDRESS:   read_value = {8'd0, window_length};
       CODE_NUMBER_ADDRESS:     read_value = {3'd0, code_number};
       SIGNATURE_MASK_ADDRESS:  read_value = sig_mask;
-      STATUS_ADDRESS:          read_value = {10'd0, status_next_search, status_core_reset, status_slots, status_active};
+      STATUS_ADDRESS:          read_value = {9'd0, error_wrap, status_next_search, status_core_reset, status_slots, status_active};
       CHIP_COUNT_ADDRESS:      read_value = {3'd0, chip_count};
       SEARCHES_ADDRESS:        read_value = counter_value[0];
       DETECTIONS_1_ADDRESS:    read_value = counter_value[1];
