`timescale 1ns/1ps
module four_state_reset_tb;

  localparam real CLK_HALF = 4.255;
  localparam real RING_HALF = 25.0;
  localparam real RESET_START = 2.002;   // before the first edge of either clock
  localparam real RESET_LOW = 100.0;      // minimum low time of rst_n
  localparam int  CLK_CYCLES = 2000;
  localparam int  RING_CYCLES = 340;
  localparam int  REGISTERS = 14;
  localparam int  FRAME_SPACING = 16;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [8:0]  ring_in = 9'd0;
  logic [31:0] result_data;
  logic        result_valid;
  logic [8:0]  ring_out;
  logic [7:0]  scan_out;

  // Every input but rst_n and ring_in sits at its idle value in the func
  // mode. result_ready stays low, so that a hold register left unknown by
  // reset keeps its unknown value instead of being flushed by the port.
  prach_detector dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .sample_data  (32'd0),
    .sample_valid (1'b0),
    .slot_strobe  (1'b0),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (1'b0),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // Every edge of clk, and every flop output behind it, falls on a multiple
  // of 5 ps. The ring_clk edges and rst_n stay off that grid, so no event of
  // one clock shares a time step with the other clock.
  always #CLK_HALF clk = ~clk;

  initial begin
    #1.234;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // CHECKS
  // Control outputs, which must be known in every cycle after reset:
  //   result_valid   qualifies result_data
  //   ring_out       every byte is acted on by the next copy on the ring,
  //                  and the flag, the hop byte and the command steer it
  // rst_n clears the whole block, the port flops included, and holds
  // result_valid and ring_out at 0, so result_data must be 0 as well during
  // reset and when the clk domain leaves it. result_data is data at other
  // times, and scan_out is used in the shift mode alone.
  bit failed = 1'b0;
  int served = 0;

  task automatic fail(input string message);
    if (!failed) $display("RESET FAIL: %s at %0.3f ns", message, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  task automatic expect_reset_values(input string when);
    if (result_valid !== 1'b0) fail($sformatf("result_valid is %b %s", result_valid, when));
    if (result_data !== 32'd0) fail($sformatf("result_data is %h %s", result_data, when));
    if (ring_out !== 9'd0) fail($sformatf("ring_out is %b %s", ring_out, when));
  endtask

  initial begin
    // UNKNOWN START
    // No clock edge comes before rst_n falls, so result_valid is still
    // unknown here unless the run started from known state.
    #RESET_START;
    if (!$isunknown(result_valid)) fail("result_valid is known before rst_n, so the run did not start from X");

    // RESET OF MINIMUM LENGTH
    // rst_n asserts asynchronously, so the reset values are due before the
    // next edge of either clock as well as at the end.
    rst_n = 1'b0;
    #1;
    expect_reset_values("1 ns after rst_n falls");
    #(RESET_LOW - 1);
    expect_reset_values("at the end of reset");
    rst_n = 1'b1;

    // AFTER RELEASE
    // Each domain leaves reset at the second rising edge of its clock after
    // rst_n rises, so the reset values are checked once more half a cycle later.
    fork
      for (int edge_count = 1; edge_count <= CLK_CYCLES; edge_count++) begin
        @(posedge clk);
        @(negedge clk);
        if ($isunknown(result_valid)) fail($sformatf("result_valid is %b", result_valid));
        if (edge_count == 2) begin
          if (result_valid !== 1'b0) fail($sformatf("result_valid is %b as clk leaves reset", result_valid));
          if (result_data !== 32'd0) fail($sformatf("result_data is %h as clk leaves reset", result_data));
        end
      end

      for (int edge_count = 1; edge_count <= RING_CYCLES; edge_count++) begin
        @(posedge ring_clk);
        @(negedge ring_clk);
        if ($isunknown(ring_out)) fail($sformatf("ring_out is %b", ring_out));
        if (edge_count == 2 && ring_out !== 9'd0) fail($sformatf("ring_out is %b as ring_clk leaves reset", ring_out));
        if (ring_out === {1'b1, 8'h80}) served++;
      end

      // RING READS
      // Idle bytes of 0 pass through unknown frame state unseen, so every
      // register is read once, the first frame at the third ring_clk edge.
      begin
        repeat (2) @(posedge ring_clk);
        for (int address = 0; address < REGISTERS; address++) begin
          for (int byte_index = 0; byte_index < FRAME_SPACING; byte_index++) begin
            @(negedge ring_clk);
            case (byte_index)
              0:       ring_in = {1'b1, 8'h00};
              1:       ring_in = {1'b0, 3'b000, 5'(address)};
              default: ring_in = 9'd0;
            endcase
          end
        end
      end
    join

    if (served != REGISTERS) fail($sformatf("%0d of %0d register reads were served", served, REGISTERS));
    $display("checked %0d clk and %0d ring_clk cycles after rst_n, %0d register reads", CLK_CYCLES, RING_CYCLES, served);
    if (!failed) $display("RESET PASS");
    $finish;
  end

endmodule
