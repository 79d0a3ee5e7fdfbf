`timescale 1ns / 1ps

module prach_detector_lanes3_tb;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic [31:0] sample_data;
  logic        sample_valid;
  logic        slot_strobe;
  logic [31:0] result_data;
  logic        result_valid;
  logic        result_ready;
  logic [8:0]  ring_in;
  logic [8:0]  ring_out;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  prach_detector #(.LANES(3)) dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .slot_strobe  (slot_strobe),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  detector_tester tester (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .slot_strobe  (slot_strobe),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in)
  );

endmodule
