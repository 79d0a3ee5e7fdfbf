diff -ruN a/rtl/peak_search.sv b/rtl/peak_search.sv
--- a/rtl/peak_search.sv
+++ b/rtl/peak_search.sv
@@ -21,6 +21,8 @@
   output logic [2:0]  det_count,
   output logic [31:0] det_hyp,
   output logic [15:0] det_sig,
+  output logic        floor_strobe,
+  output logic [15:0] floor_value,
   output logic        done
 );
 
@@ -132,6 +134,12 @@
   assign level_over = |accumulator[15:2];
   assign level = {accumulator[1:0], quotient[21:8]};
 
+  // NOISE FLOOR
+  // The quotient holds F only in the first cycle of the product, before the
+  // product shifts it out. F fits 16 bits at every window length.
+  assign floor_strobe = multiplying & (step == 13'd0);
+  assign floor_value = quotient[15:0];
+
   // MAP READS
   // Each group of four signatures reads its own row and, except in the last
   // row, the next row from the other macro. The data returns three cycles
diff -ruN a/rtl/prach_detector.sv b/rtl/prach_detector.sv
--- a/rtl/prach_detector.sv
+++ b/rtl/prach_detector.sv
@@ -255,6 +255,8 @@
   logic [2:0]  det_count;
   logic [31:0] det_hyp;
   logic [15:0] det_sig;
+  logic        floor_strobe;
+  logic [15:0] floor_value;
   logic        peak_done;
 
   peak_search u_peak (
@@ -279,6 +281,8 @@
     .det_count     (det_count),
     .det_hyp       (det_hyp),
     .det_sig       (det_sig),
+    .floor_strobe  (floor_strobe),
+    .floor_value   (floor_value),
     .done          (peak_done)
   );
 
@@ -425,7 +429,10 @@
     .status_slots       (status_slots),
     .status_core_reset  (core_reset_q),
     .status_next_search (status_next_search),
-    .chip_count         (chip_count)
+    .chip_count         (chip_count),
+    .floor_strobe       (floor_strobe),
+    .floor_pass         (peak_pass),
+    .floor_value        (floor_value)
   );
 
   // RESULT PORT
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -26,7 +26,10 @@
   input  logic [1:0]  status_slots,
   input  logic        status_core_reset,
   input  logic [1:0]  status_next_search,
-  input  logic [12:0] chip_count
+  input  logic [12:0] chip_count,
+  input  logic        floor_strobe,
+  input  logic        floor_pass,
+  input  logic [15:0] floor_value
 );
 
   localparam logic [6:0] CONTROL_ADDRESS          = 7'h00;
@@ -43,6 +46,8 @@
   localparam logic [6:0] DROPPED_STROBES_ADDRESS  = 7'h0B;
   localparam logic [6:0] OVERRUNS_ADDRESS         = 7'h0C;
   localparam logic [6:0] DROPPED_RECORDS_ADDRESS  = 7'h0D;
+  localparam logic [6:0] FLOOR_1_ADDRESS          = 7'h0E;
+  localparam logic [6:0] FLOOR_2_ADDRESS          = 7'h0F;
 
   // REQUEST SYNCHRONIZER
   // The held request from ring_clk is read only in the cycle after the
@@ -244,6 +249,78 @@
     assign counter_value[i] = count_q;
   end
 
+  // NOISE FLOORS
+  // The pair is loaded by the pulse that counts SEARCHES. A search that a
+  // core reset abandons never sends that pulse and loads neither register.
+  logic [15:0] staged_floor_1;
+  logic [15:0] staged_floor_2;
+  logic [15:0] floor_1;
+  logic [15:0] floor_2;
+  logic        staged_floor_1_clk;
+  logic        staged_floor_2_clk;
+  logic        floor_1_clk;
+  logic        floor_2_clk;
+
+  clock_gate u_staged_floor_1_gate (
+    .clk         (clk),
+    .enable      (floor_strobe & ~floor_pass),
+    .test_enable (scan_en),
+    .gated_clk   (staged_floor_1_clk)
+  );
+
+  clock_gate u_staged_floor_2_gate (
+    .clk         (clk),
+    .enable      (floor_strobe & floor_pass),
+    .test_enable (scan_en),
+    .gated_clk   (staged_floor_2_clk)
+  );
+
+  clock_gate u_floor_1_gate (
+    .clk         (clk),
+    .enable      (inc_searches),
+    .test_enable (scan_en),
+    .gated_clk   (floor_1_clk)
+  );
+
+  clock_gate u_floor_2_gate (
+    .clk         (clk),
+    .enable      (inc_searches),
+    .test_enable (scan_en),
+    .gated_clk   (floor_2_clk)
+  );
+
+  always_ff @(posedge staged_floor_1_clk or negedge clk_rst_n) begin
+    if (!clk_rst_n) begin
+      staged_floor_1 <= '0;
+    end else begin
+      staged_floor_1 <= floor_value;
+    end
+  end
+
+  always_ff @(posedge staged_floor_2_clk or negedge clk_rst_n) begin
+    if (!clk_rst_n) begin
+      staged_floor_2 <= '0;
+    end else begin
+      staged_floor_2 <= floor_value;
+    end
+  end
+
+  always_ff @(posedge floor_1_clk or negedge clk_rst_n) begin
+    if (!clk_rst_n) begin
+      floor_1 <= '0;
+    end else begin
+      floor_1 <= staged_floor_1;
+    end
+  end
+
+  always_ff @(posedge floor_2_clk or negedge clk_rst_n) begin
+    if (!clk_rst_n) begin
+      floor_2 <= '0;
+    end else begin
+      floor_2 <= staged_floor_2;
+    end
+  end
+
   // READ DATA
   // Every register fits in 16 bits, so only the low half crosses to ring_clk.
   logic [15:0] read_value;
@@ -265,6 +342,8 @@
       DROPPED_STROBES_ADDRESS: read_value = counter_value[3];
       OVERRUNS_ADDRESS:        read_value = counter_value[4];
       DROPPED_RECORDS_ADDRESS: read_value = counter_value[5];
+      FLOOR_1_ADDRESS:         read_value = floor_1;
+      FLOOR_2_ADDRESS:         read_value = floor_2;
       default:                 read_value = '0;
     endcase
   end
diff -ruN a/rtl/register_ring.sv b/rtl/register_ring.sv
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -24,7 +24,10 @@
   input  logic [1:0]  status_slots,
   input  logic        status_core_reset,
   input  logic [1:0]  status_next_search,
-  input  logic [12:0] chip_count
+  input  logic [12:0] chip_count,
+  input  logic        floor_strobe,
+  input  logic        floor_pass,
+  input  logic [15:0] floor_value
 );
 
   // CROSSING SIGNALS
@@ -78,7 +81,10 @@
     .status_slots       (status_slots),
     .status_core_reset  (status_core_reset),
     .status_next_search (status_next_search),
-    .chip_count         (chip_count)
+    .chip_count         (chip_count),
+    .floor_strobe       (floor_strobe),
+    .floor_pass         (floor_pass),
+    .floor_value        (floor_value)
   );
 
 endmodule
