`timescale 1ns/1ps
module four_state_reset_tb;

  localparam real CLK_HALF = 4.255;
  localparam real RING_HALF = 25.0;
  localparam real RESET_START = 2.002;   // before the first edge of either clock
  localparam real RESET_LOW = 100.0;      // minimum low time of rst_n
  localparam int  REGISTERS = 14;
  localparam int  FRAME_SPACING = 16;
  localparam int  SAMPLE_SPACING = 24;    // closest legal spacing of sample_valid
  localparam int  CLK_LIMIT = 125000;     // fill of one window and a whole search
  localparam int  READY_PERIOD = 7;
  localparam int  READY_HIGH = 4;

  // REGISTER ADDRESSES
  localparam logic [4:0] CONTROL = 5'h00;
  localparam logic [4:0] THRESHOLD = 5'h01;
  localparam logic [4:0] WINDOW_LENGTH = 5'h03;
  localparam logic [4:0] STATUS = 5'h06;
  localparam logic [4:0] CHIP_COUNT = 5'h07;
  localparam logic [4:0] SEARCHES = 5'h08;
  localparam logic [4:0] DETECTIONS_1 = 5'h09;
  localparam logic [4:0] DETECTIONS_2 = 5'h0A;
  localparam logic [4:0] DROPPED_RECORDS = 5'h0D;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] sample_data = 32'd0;
  logic        sample_valid = 1'b0;
  logic        slot_strobe = 1'b0;
  logic        result_ready = 1'b0;
  logic [8:0]  ring_in = 9'd0;
  logic [31:0] result_data;
  logic        result_valid;
  logic [8:0]  ring_out;
  logic [7:0]  scan_out;

  prach_detector dut (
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
  //   result_data    while result_valid is 1, since every bit of a record
  //                  steers the controller
  //   ring_out       every byte is acted on by the next copy on the ring,
  //                  and the flag, the hop byte and the command steer it
  // rst_n clears the whole block, the port flops included, and holds
  // result_valid and ring_out at 0, so result_data must be 0 as well during
  // reset and when the clk domain leaves it. scan_out is used in the shift
  // mode alone.
  bit failed = 1'b0;
  bit configured = 1'b0;
  bit search_ended = 1'b0;
  bit finished = 1'b0;
  int clk_cycles = 0;
  int ring_cycles = 0;
  int chips = 0;
  int strobes = 0;
  int records = 0;
  int detections [2] = '{0, 0};
  int end_cycle = 0;
  int frames = 0;
  int served = 0;
  int ring_byte = FRAME_SPACING;
  logic [7:0] ring_command;
  logic [31:0] ring_data;
  logic [31:0] register_value [REGISTERS];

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

  // RECORD DECODE
  task automatic take_record(input logic [31:0] record);
    int pass;

    pass = record[28];
    records++;
    if (record[15:0] != 16'd0) begin
      detections[pass]++;
    end else begin
      if (record[23:16] != 8'(detections[pass]))
        fail($sformatf("pass %0d end record %h counts %0d detections, %0d were sent", pass + 1, record, record[23:16], detections[pass]));
      if (pass == 1) begin
        search_ended = 1'b1;
        end_cycle = clk_cycles;
      end
    end
  endtask

  // RING FRAMES
  task automatic send_frame(input logic write, input logic [4:0] address, input logic [31:0] data);
    for (int byte_index = 0; byte_index < FRAME_SPACING; byte_index++) begin
      @(negedge ring_clk);
      case (byte_index)
        0:       ring_in = {1'b1, 8'h00};
        1:       ring_in = {1'b0, write, 2'b00, address};
        6:       ring_in = {1'b0, data[31:24]};
        7:       ring_in = {1'b0, data[23:16]};
        8:       ring_in = {1'b0, data[15:8]};
        9:       ring_in = {1'b0, data[7:0]};
        default: ring_in = 9'd0;
      endcase
    end
    frames++;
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
      // CLK SIDE
      // Chips arrive from the first cycle that takes them. result_ready
      // stays low until the first record, so that a port register left
      // unknown by reset keeps its unknown value instead of being flushed.
      while (!finished) begin
        @(posedge clk);
        @(negedge clk);
        clk_cycles++;

        sample_valid = (clk_cycles >= 2) && ((clk_cycles - 2) % SAMPLE_SPACING == 0);
        sample_data = sample_valid ? $urandom() : 32'd0;
        chips += sample_valid;
        slot_strobe = configured && (strobes == 0);
        strobes += slot_strobe;
        if (records > 0 || result_valid === 1'b1)
          result_ready = (clk_cycles % READY_PERIOD) < READY_HIGH;

        if ($isunknown(result_valid)) fail($sformatf("result_valid is %b", result_valid));
        if (clk_cycles == 2) begin
          if (result_valid !== 1'b0) fail($sformatf("result_valid is %b as clk leaves reset", result_valid));
          if (result_data !== 32'd0) fail($sformatf("result_data is %h as clk leaves reset", result_data));
        end
        if (result_valid && $isunknown(result_data)) fail($sformatf("result_data is %h with result_valid", result_data));
        if (result_valid && result_ready) take_record(result_data);

        if (clk_cycles == CLK_LIMIT && !search_ended)
          fail($sformatf("the search has not ended after %0d clk cycles, %0d records", CLK_LIMIT, records));
      end

      // RING OUTPUT
      while (!finished) begin
        @(posedge ring_clk);
        @(negedge ring_clk);
        ring_cycles++;
        if ($isunknown(ring_out)) fail($sformatf("ring_out is %b", ring_out));
        if (ring_cycles == 2 && ring_out !== 9'd0) fail($sformatf("ring_out is %b as ring_clk leaves reset", ring_out));

        if (ring_out[8]) ring_byte = 0;
        else if (ring_byte < FRAME_SPACING) ring_byte++;
        if (ring_byte == 0 && ring_out === {1'b1, 8'h80}) served++;
        if (ring_byte == 1) ring_command = ring_out[7:0];
        if (ring_byte >= 6 && ring_byte <= 9) ring_data = {ring_data[23:0], ring_out[7:0]};
        if (ring_byte == 9 && !ring_command[7] && ring_command[4:0] < REGISTERS) register_value[ring_command[4:0]] = ring_data;
      end

      // RING FRAMES
      // The first frame arrives at the third ring_clk edge. The smallest
      // window and a threshold of 0 give the shortest search that still
      // reports detections in both passes.
      begin
        repeat (2) @(posedge ring_clk);
        send_frame(1'b1, WINDOW_LENGTH, 32'd1);
        send_frame(1'b1, THRESHOLD, 32'd0);
        send_frame(1'b1, CONTROL, 32'd1);
        repeat (FRAME_SPACING) @(posedge ring_clk);
        configured = 1'b1;

        // Idle bytes of 0 pass through unknown frame state unseen, so every
        // register is read once the search has ended.
        wait (search_ended);
        for (int address = 0; address < REGISTERS; address++) send_frame(1'b0, 5'(address), 32'd0);
        repeat (FRAME_SPACING) @(posedge ring_clk);
        finished = 1'b1;
      end
    join

    // SUMMARY
    if (served != frames) fail($sformatf("%0d of %0d ring frames were served", served, frames));
    if (register_value[SEARCHES] !== 32'd1) fail($sformatf("SEARCHES reads %h after the search", register_value[SEARCHES]));
    if (register_value[DROPPED_RECORDS] !== 32'd0) fail($sformatf("DROPPED_RECORDS reads %h", register_value[DROPPED_RECORDS]));
    $display("checked %0d clk and %0d ring_clk cycles after rst_n, %0d ring frames", clk_cycles, ring_cycles, frames);
    $display("checked %0d chips and %0d strobe, search 0 ended at clk cycle %0d with %0d records (%0d and %0d detections)",
             chips, strobes, end_cycle, records, detections[0], detections[1]);
    $display("checked registers: STATUS %h, CHIP_COUNT %0d, SEARCHES %0d, DETECTIONS_1 %0d, DETECTIONS_2 %0d",
             register_value[STATUS], register_value[CHIP_COUNT], register_value[SEARCHES],
             register_value[DETECTIONS_1], register_value[DETECTIONS_2]);
    if (!failed) $display("RESET PASS");
    $finish;
  end

endmodule
