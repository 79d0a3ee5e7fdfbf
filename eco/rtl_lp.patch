diff -ruN a/rtl/cancellation.sv b/rtl/cancellation.sv
--- a/rtl/cancellation.sv
+++ b/rtl/cancellation.sv
@@ -20,6 +20,7 @@
   output logic         rd_req,
   output logic [8:0]   rd_addr,
   output logic [7:0]   rd_tag,
+  output logic [1:0]   rd_half,
   input  logic         rd_grant,
   input  logic         rd_valid,
   input  logic [7:0]   rd_return_tag,
@@ -97,6 +98,7 @@
   // READ REQUESTS
   // The first read only loads the code generator and is not a block of the range. It keeps
   // the code one block ahead, so that the signs of every block are known when it returns.
+  // It enables no macro, and every other read takes both halves.
   logic       read_slot_q;
   logic [8:0] read_count_q;
   logic [8:0] write_count_q;
@@ -165,6 +167,7 @@
   end
 
   assign rd_tag = {2'b01, 4'b0000, !first_read_q, first_read_q};
+  assign rd_half = {2{!first_read_q}};
 
   // PASS CONTROL
   // A pass goes through three registers: the pass chosen next, its setup with operands and
diff -ruN a/rtl/correlator_lane.sv b/rtl/correlator_lane.sv
--- a/rtl/correlator_lane.sv
+++ b/rtl/correlator_lane.sv
@@ -64,6 +64,7 @@
   logic         step_stage1;
   logic         end_stage1;
   logic [1:0]   segment_stage1;
+  logic         current_clk;
   logic         previous_clk;
 
   assign phase = group_start ? cfg_hyp[0] : hyp_q[0];
@@ -77,7 +78,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  clock_gate u_current_gate (
+    .clk         (clk),
+    .enable      (returned),
+    .test_enable (scan_en),
+    .gated_clk   (current_clk)
+  );
+
+  always_ff @(posedge current_clk) begin
     current_q <= phase_data;
   end
 
diff -ruN a/rtl/energy_map.sv b/rtl/energy_map.sv
--- a/rtl/energy_map.sv
+++ b/rtl/energy_map.sv
@@ -30,12 +30,14 @@
 
     sram_512x64 u_ram (
       .clk      (clk),
+      .rst_n    (rst_n),
       .scan_en  (scan_en),
       .req_men  (write_select[m] | read_select[m]),
       .req_wen  (write_select[m]),
       .req_ren  (read_select[m]),
       .req_addr (wr_valid ? wr_addr : rd_addr),
       .req_din  (wr_data),
+      .req_half (2'b11),
       .dout     (macro_data[m])
     );
   end
diff -ruN a/rtl/group_control.sv b/rtl/group_control.sv
--- a/rtl/group_control.sv
+++ b/rtl/group_control.sv
@@ -15,6 +15,7 @@
   output logic               rd_req,
   output logic [8:0]         rd_addr,
   output logic [7:0]         rd_tag,
+  output logic [1:0]         rd_half,
   input  logic               rd_grant,
 
   output logic [LANES*8-1:0] cfg_hyp,
@@ -23,7 +24,11 @@
 );
 
   // NEXT GROUP
+  // The lanes of a group take one phase at consecutive delays, hypotheses
+  // lead + 2l. Groups come in pairs, the lead's phase and then the other
+  // phase at the same delays, so the lead steps by 1 and then by 2 LANES - 1.
   logic [8:0]  lead_hyp;
+  logic        lead_second;   // lead is the second group of its pair
   logic [8:0]  end_hyp;
   logic [12:0] lead_sum;
   logic [8:0]  step_hyp;
@@ -37,7 +42,7 @@
   logic        lead_load;
   logic        lead_clk;
 
-  assign step_hyp = lead_hyp + 9'(LANES);
+  assign step_hyp = lead_hyp + (lead_second ? 9'(2*LANES-1) : 9'd1);
   assign base_hyp = run_start ? run_first : step_hyp;
 
   assign last_block = (block_count == 9'd256);
@@ -54,12 +59,14 @@
 
   always_ff @(posedge lead_clk or negedge rst_n) begin
     if (!rst_n) begin
-      lead_hyp <= '0;
-      lead_sum <= '0;
-      end_hyp  <= '0;
+      lead_hyp    <= '0;
+      lead_second <= 1'b0;
+      lead_sum    <= '0;
+      end_hyp     <= '0;
     end else begin
-      lead_hyp <= base_hyp;
-      lead_sum <= window_start + {5'd0, base_hyp[8:1]};
+      lead_hyp    <= base_hyp;
+      lead_second <= ~run_start & ~lead_second;
+      lead_sum    <= window_start + {5'd0, base_hyp[8:1]};
       if (run_start) begin
         end_hyp <= run_end;
       end
@@ -83,8 +90,8 @@
     logic [4:0] shift_q;
     logic       active_q;
 
-    assign hyp   = lead_hyp + 9'(l);
-    assign shift = {1'b0, lead_sum[3:0]} + 5'((lead_hyp[0] + l) >> 1);
+    assign hyp   = lead_hyp + 9'(2*l);
+    assign shift = {1'b0, lead_sum[3:0]} + 5'(l);
 
     always_ff @(posedge lane_clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -112,6 +119,7 @@
       rd_req       <= 1'b0;
       rd_addr      <= '0;
       rd_tag       <= '0;
+      rd_half      <= '0;
       run_done     <= 1'b0;
     end else begin
       load_pending <= run_start;
@@ -123,6 +131,7 @@
         rd_req      <= 1'b1;
         rd_addr     <= lead_sum[12:4];
         rd_tag      <= 8'h01;
+        rd_half     <= {lead_hyp[0], ~lead_hyp[0]};
       end else if (read_taken) begin
         if (last_block) begin
           rd_req <= 1'b0;
diff -ruN a/rtl/prach_detector.sv b/rtl/prach_detector.sv
--- a/rtl/prach_detector.sv
+++ b/rtl/prach_detector.sv
@@ -56,7 +56,8 @@
 
   // CAPTURE
   logic        cap_wr_valid;
-  logic [2:0]  cap_wr_macro;
+  logic [1:0]  cap_wr_slot;
+  logic        cap_wr_upper;
   logic [8:0]  cap_wr_addr;
   logic [63:0] cap_wr_data;
   logic [12:0] chip_count;
@@ -74,7 +75,8 @@
     .search_armed (search_armed),
     .search_block (search_block),
     .cap_wr_valid (cap_wr_valid),
-    .cap_wr_macro (cap_wr_macro),
+    .cap_wr_slot  (cap_wr_slot),
+    .cap_wr_upper (cap_wr_upper),
     .cap_wr_addr  (cap_wr_addr),
     .cap_wr_data  (cap_wr_data),
     .chip_count   (chip_count),
@@ -86,9 +88,11 @@
   logic         seq_rd_req;
   logic [8:0]   seq_rd_addr;
   logic [7:0]   seq_rd_tag;
+  logic [1:0]   seq_rd_half;
   logic         cancel_rd_req;
   logic [8:0]   cancel_rd_addr;
   logic [7:0]   cancel_rd_tag;
+  logic [1:0]   cancel_rd_half;
   logic         cancel_wr_req;
   logic [8:0]   cancel_wr_addr;
   logic [511:0] cancel_wr_data;
@@ -96,6 +100,7 @@
   logic         buf_rd_req;
   logic [8:0]   buf_rd_addr;
   logic [7:0]   buf_rd_tag;
+  logic [1:0]   buf_rd_half;
   logic         buf_rd_grant;
   logic         buf_wr_grant;
   logic         blk_valid;
@@ -107,13 +112,15 @@
   assign buf_rd_req  = seq_rd_req | cancel_rd_req;
   assign buf_rd_addr = seq_rd_req ? seq_rd_addr : cancel_rd_addr;
   assign buf_rd_tag  = seq_rd_req ? seq_rd_tag : cancel_rd_tag;
+  assign buf_rd_half = seq_rd_req ? seq_rd_half : cancel_rd_half;
 
   sample_buffer u_buffer (
     .clk           (clk),
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
     .cap_wr_valid  (cap_wr_valid),
-    .cap_wr_macro  (cap_wr_macro),
+    .cap_wr_slot   (cap_wr_slot),
+    .cap_wr_upper  (cap_wr_upper),
     .cap_wr_addr   (cap_wr_addr),
     .cap_wr_data   (cap_wr_data),
     .wr_req        (cancel_wr_req),
@@ -124,6 +131,7 @@
     .rd_req        (buf_rd_req),
     .rd_addr       (buf_rd_addr),
     .rd_tag        (buf_rd_tag),
+    .rd_half       (buf_rd_half),
     .rd_grant      (buf_rd_grant),
     .rd_valid      (blk_valid),
     .rd_return_tag (blk_tag),
@@ -312,11 +320,12 @@
     .cancel_start (cancel_start),
     .window_start (window_start),
     .cap_wr_valid (cap_wr_valid),
-    .cap_wr_pair  (cap_wr_macro),
+    .cap_wr_pair  ({cap_wr_slot, cap_wr_upper}),
     .cap_wr_addr  (cap_wr_addr),
     .rd_req       (cancel_rd_req),
     .rd_addr      (cancel_rd_addr),
     .rd_tag       (cancel_rd_tag),
+    .rd_half      (cancel_rd_half),
     .rd_grant     (buf_rd_grant & ~seq_rd_req),
     .rd_valid     (blk_valid),
     .rd_return_tag (blk_tag),
@@ -363,7 +372,8 @@
     .chip_count           (chip_count),
     .chip_pulse           (chip_pulse),
     .cap_wr_valid         (cap_wr_valid),
-    .cap_wr_macro         (cap_wr_macro),
+    .cap_wr_slot          (cap_wr_slot),
+    .cap_wr_upper         (cap_wr_upper),
     .cap_wr_addr          (cap_wr_addr),
     .overrun              (overrun),
     .search_armed         (search_armed),
@@ -372,6 +382,7 @@
     .rd_req               (seq_rd_req),
     .rd_addr              (seq_rd_addr),
     .rd_tag               (seq_rd_tag),
+    .rd_half              (seq_rd_half),
     .rd_grant             (buf_rd_grant & seq_rd_req),
     .cfg_hyp              (cfg_hyp),
     .cfg_shift            (cfg_shift),
diff -ruN a/rtl/sample_buffer.sv b/rtl/sample_buffer.sv
--- a/rtl/sample_buffer.sv
+++ b/rtl/sample_buffer.sv
@@ -1,10 +1,11 @@
-// Eight-macro chip buffer with capture priority and the read return pipeline.
+// Eight-macro chip buffer split by phase, with capture priority and the read return pipeline.
 module sample_buffer (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
   input  logic         cap_wr_valid,
-  input  logic [2:0]   cap_wr_macro,
+  input  logic [1:0]   cap_wr_slot,
+  input  logic         cap_wr_upper,
   input  logic [8:0]   cap_wr_addr,
   input  logic [63:0]  cap_wr_data,
   input  logic         wr_req,
@@ -15,6 +16,7 @@
   input  logic         rd_req,
   input  logic [8:0]   rd_addr,
   input  logic [7:0]   rd_tag,
+  input  logic [1:0]   rd_half,
   output logic         rd_grant,
   output logic         rd_valid,
   output logic [7:0]   rd_return_tag,
@@ -25,29 +27,66 @@
   assign wr_grant = wr_req & ~cap_wr_valid;
   assign rd_grant = rd_req & ~cap_wr_valid & ~wr_req;
 
+  // CAPTURE BYTES
+  // Each phase of the pair goes to its own macro, in the 32 bits that the
+  // half mask selects, so the other pair of the word is kept.
+  logic [1:0][31:0] pair_bytes;
+
+  for (genvar p = 0; p < 2; p++) begin : capture_phase
+    for (genvar k = 0; k < 2; k++) begin : chip
+      for (genvar a = 0; a < 2; a++) begin : antenna
+        assign pair_bytes[p][16*k+8*a +: 8] = cap_wr_data[32*k+16*a+8*p +: 8];
+      end
+    end
+  end
+
   // MACROS
+  // Macro 4p + s holds phase p of chips 4s to 4s + 3 of every block, 16 bits
+  // a chip. The buses keep the sample format, so the bytes are only rewired.
+  // A block write leaves out the half of a pair that capture wrote after
+  // the block was read.
   for (genvar m = 0; m < 8; m++) begin : sram
+    localparam int P = m / 4;
+    localparam int S = m % 4;
+
     logic        capture_hit;
+    logic        read_hit;
+    logic [1:0]  write_half;
     logic        request_write;
     logic        request_enable;
     logic [8:0]  request_addr;
+    logic [63:0] block_word;
     logic [63:0] request_data;
+    logic [1:0]  request_half;
+    logic [63:0] macro_data;
+
+    for (genvar j = 0; j < 4; j++) begin : chip
+      for (genvar a = 0; a < 2; a++) begin : antenna
+        assign block_word[16*j+8*a +: 8] = wr_data[32*(4*S+j)+16*a+8*P +: 8];
+        assign rd_data[32*(4*S+j)+16*a+8*P +: 8] = macro_data[16*j+8*a +: 8];
+      end
+    end
 
-    assign capture_hit = cap_wr_valid & (cap_wr_macro == m);
-    assign request_write = capture_hit | (wr_grant & wr_keep[m]);
-    assign request_enable = request_write | rd_grant;
+    assign capture_hit = cap_wr_valid & (cap_wr_slot == 2'(S));
+    assign read_hit = rd_grant & rd_half[P];
+    assign write_half = wr_keep[2*S +: 2];
+    assign request_write = capture_hit | (wr_grant & |write_half);
+    assign request_enable = request_write | read_hit;
     assign request_addr = cap_wr_valid ? cap_wr_addr : (wr_req ? wr_addr : rd_addr);
-    assign request_data = cap_wr_valid ? cap_wr_data : wr_data[64*m +: 64];
+    assign request_data = cap_wr_valid ? {2{pair_bytes[P]}} : block_word;
+    assign request_half = cap_wr_valid ? {cap_wr_upper, ~cap_wr_upper} : write_half;
 
     sram_512x64 u_ram (
       .clk      (clk),
+      .rst_n    (rst_n),
       .scan_en  (scan_en),
       .req_men  (request_enable),
       .req_wen  (request_write),
-      .req_ren  (rd_grant),
+      .req_ren  (read_hit),
       .req_addr (request_addr),
       .req_din  (request_data),
-      .dout     (rd_data[64*m +: 64])
+      .req_half (request_half),
+      .dout     (macro_data)
     );
   end
 
diff -ruN a/rtl/sample_capture.sv b/rtl/sample_capture.sv
--- a/rtl/sample_capture.sv
+++ b/rtl/sample_capture.sv
@@ -8,7 +8,8 @@
   input  logic        search_armed,
   input  logic [8:0]  search_block,
   output logic        cap_wr_valid,
-  output logic [2:0]  cap_wr_macro,
+  output logic [1:0]  cap_wr_slot,
+  output logic        cap_wr_upper,
   output logic [8:0]  cap_wr_addr,
   output logic [63:0] cap_wr_data,
   output logic [12:0] chip_count,
@@ -98,11 +99,13 @@
     if (!rst_n) begin
       cap_wr_data  <= '0;
       cap_wr_addr  <= '0;
-      cap_wr_macro <= '0;
+      cap_wr_slot  <= '0;
+      cap_wr_upper <= 1'b0;
     end else begin
       cap_wr_data  <= {sample_data_q, even_chip_q};
       cap_wr_addr  <= chip_count[12:4];
-      cap_wr_macro <= chip_count[3:1];
+      cap_wr_slot  <= chip_count[3:2];
+      cap_wr_upper <= chip_count[1];
     end
   end
 
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -17,7 +17,8 @@
   input  logic [12:0]        chip_count,
   input  logic               chip_pulse,
   input  logic               cap_wr_valid,
-  input  logic [2:0]         cap_wr_macro,
+  input  logic [1:0]         cap_wr_slot,
+  input  logic               cap_wr_upper,
   input  logic [8:0]         cap_wr_addr,
   input  logic               overrun,
   output logic               search_armed,
@@ -27,6 +28,7 @@
   output logic               rd_req,
   output logic [8:0]         rd_addr,
   output logic [7:0]         rd_tag,
+  output logic [1:0]         rd_half,
   input  logic               rd_grant,
   output logic [LANES*8-1:0] cfg_hyp,
   output logic [LANES*5-1:0] cfg_shift,
@@ -123,7 +125,7 @@
 
     assign record_alloc[r] = alloc & tail[r];
     assign wait_done       = (wait_q == '0);
-    assign pair_written    = cap_wr_valid & (cap_wr_macro == last_q[3:1]) & (cap_wr_addr == last_q[12:4]);
+    assign pair_written    = cap_wr_valid & ({cap_wr_slot, cap_wr_upper} == last_q[3:1]) & (cap_wr_addr == last_q[12:4]);
 
     clock_gate u_last_gate (
       .clk         (clk),
@@ -442,6 +444,7 @@
     .rd_req       (rd_req),
     .rd_addr      (rd_addr),
     .rd_tag       (rd_tag),
+    .rd_half      (rd_half),
     .rd_grant     (rd_grant),
     .cfg_hyp      (cfg_hyp),
     .cfg_shift    (cfg_shift),
diff -ruN a/rtl/sram_512x64.sv b/rtl/sram_512x64.sv
--- a/rtl/sram_512x64.sv
+++ b/rtl/sram_512x64.sv
@@ -1,35 +1,68 @@
 // Single-port 512x64 SRAM with its request and read data registered at the macro.
 module sram_512x64 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        scan_en,
   input  logic        req_men,
   input  logic        req_wen,
   input  logic        req_ren,
   input  logic [8:0]  req_addr,
   input  logic [63:0] req_din,
+  input  logic [1:0]  req_half,
   output logic [63:0] dout
 );
 
+  // ENABLE AND READ FLAG
+  logic men_q;
+  logic ren_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      men_q <= 1'b0;
+      ren_q <= 1'b0;
+    end else begin
+      men_q <= req_men;
+      ren_q <= req_ren;
+    end
+  end
+
   // REQUEST REGISTERS
-  logic        men_q;
+  // The gate stays open for one cycle after the last access, so the
+  // registers take the idle inputs and then hold.
+  logic        request_clk;
   logic        wen_q;
-  logic        ren_q;
   logic [8:0]  addr_q;
   logic [63:0] din_q;
-  logic        read_q;
-  logic [63:0] macro_dout;
+  logic [1:0]  half_q;
+
+  clock_gate u_request_gate (
+    .clk         (clk),
+    .enable      (req_men | men_q),
+    .test_enable (scan_en),
+    .gated_clk   (request_clk)
+  );
 
-  always_ff @(posedge clk) begin
-    men_q  <= req_men;
-    wen_q  <= req_wen;
-    ren_q  <= req_ren;
+  // The write flag resets too, so that no macro sees a write flag it cannot
+  // take before its first access.
+  always_ff @(posedge request_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wen_q <= 1'b0;
+    end else begin
+      wen_q <= req_wen;
+    end
+  end
+
+  always_ff @(posedge request_clk) begin
     addr_q <= req_addr;
     din_q  <= req_din;
+    half_q <= req_half;
   end
 
   // MACRO
   // The enable is forced low during scan shift so that shifting patterns
   // never writes or reads the array.
+  logic [63:0] macro_dout;
+
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (men_q & ~scan_en),
@@ -39,7 +72,7 @@
     .A_DIN       (din_q),
     .A_DLY       (1'b1),
     .A_DOUT      (macro_dout),
-    .A_BM        ({64{1'b1}}),
+    .A_BM        ({{32{half_q[1]}}, {32{half_q[0]}}}),
     .A_BIST_CLK  (1'b0),
     .A_BIST_EN   (1'b0),
     .A_BIST_MEN  (1'b0),
@@ -51,10 +84,15 @@
   );
 
   // READ DATA REGISTER
+  logic read_q;
   logic read_clk;
 
-  always_ff @(posedge clk) begin
-    read_q <= men_q & ren_q & ~wen_q;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_q <= 1'b0;
+    end else begin
+      read_q <= men_q & ren_q & ~wen_q;
+    end
   end
 
   clock_gate u_read_gate (
