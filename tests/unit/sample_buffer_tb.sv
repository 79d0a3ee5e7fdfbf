// Unit test of sample capture and the sample buffer against a chip-level model.
module sample_buffer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLOCK_PERIOD = 8.51;
  localparam int  CHIPS = 8192;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic pin_rst_n;
  logic clk_rst_n;
  logic core_reset_q = 1'b0;
  logic rst_n;

  always #(CLOCK_PERIOD / 2.0) clk = ~clk;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (pin_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (clk_rst_n)
  );

  assign rst_n = clk_rst_n & ~core_reset_q;

  // DEVICES UNDER TEST
  logic         scan_en = 1'b0;
  logic [31:0]  sample_data = '0;
  logic         sample_valid = 1'b0;
  logic         search_armed = 1'b0;
  logic [8:0]   search_block = '0;
  logic         cap_wr_valid;
  logic [2:0]   cap_wr_macro;
  logic [8:0]   cap_wr_addr;
  logic [63:0]  cap_wr_data;
  logic [12:0]  chip_count;
  logic         chip_pulse;
  logic         overrun;
  logic         wr_req = 1'b0;
  logic [8:0]   wr_addr = '0;
  logic [511:0] wr_data = '0;
  logic         wr_grant;
  logic         rd_req = 1'b0;
  logic [8:0]   rd_addr = '0;
  logic [7:0]   rd_tag = '0;
  logic         rd_grant;
  logic         rd_valid;
  logic [7:0]   rd_return_tag;
  logic [511:0] rd_data;

  sample_capture u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .search_armed (search_armed),
    .search_block (search_block),
    .cap_wr_valid (cap_wr_valid),
    .cap_wr_macro (cap_wr_macro),
    .cap_wr_addr  (cap_wr_addr),
    .cap_wr_data  (cap_wr_data),
    .chip_count   (chip_count),
    .chip_pulse   (chip_pulse),
    .overrun      (overrun)
  );

  sample_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cap_wr_valid  (cap_wr_valid),
    .cap_wr_macro  (cap_wr_macro),
    .cap_wr_addr   (cap_wr_addr),
    .cap_wr_data   (cap_wr_data),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_keep       (8'hFF),
    .wr_grant      (wr_grant),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_tag        (rd_tag),
    .rd_grant      (rd_grant),
    .rd_valid      (rd_valid),
    .rd_return_tag (rd_return_tag),
    .rd_data       (rd_data)
  );

  // TEST CONTROLS
  int   errors = 0;
  int   cycle = 0;
  logic source_enable = 1'b0;
  int   gap_min = 1;
  int   gap_max = 4;
  logic traffic_enable = 1'b0;
  int   read_percent = 40;
  int   write_percent = 10;
  logic read_granted_seen = 1'b0;
  logic write_granted_seen = 1'b0;
  logic [8:0] last_write_addr = '0;

  // SCOREBOARD STATE
  logic [31:0] chip_model [CHIPS];
  bit          chip_known [CHIPS];
  int          expected_count = 0;
  logic [31:0] pair_even = '0;
  bit          write_stage1 = 0;
  bit          write_stage2 = 0;
  logic [63:0] write_data_stage1;
  logic [63:0] write_data_stage2;
  int          write_chip_stage1;
  int          write_chip_stage2;
  bit          pulse_stage1 = 0;
  bit          pulse_stage2 = 0;
  int          count_stage1 = 0;
  int          count_stage2 = 0;
  logic        overrun_expected = 1'b0;

  typedef struct {
    int           due;
    logic [7:0]   tag;
    logic [511:0] data;
    logic [15:0]  known;
  } read_expect_t;

  read_expect_t read_queue [$];

  int reads_checked = 0;
  int capture_writes_checked = 0;
  int block_writes = 0;
  int reads_after_write = 0;
  int overrun_rises = 0;
  int last_write_cycle = -10;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // SAMPLE SOURCE
  int gap_left = 0;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (source_enable) begin
        if (gap_left == 0) begin
          sample_valid = 1'b1;
          sample_data = $urandom;
          gap_left = $urandom_range(gap_max, gap_min) - 1;
        end else begin
          sample_valid = 1'b0;
          gap_left--;
        end
      end
    end
  end

  // BLOCK READ REQUESTER
  initial begin
    forever begin
      @(posedge clk);
      #2;
      if (!rst_n) begin
        rd_req = 1'b0;
      end else if (!rd_req || read_granted_seen) begin
        rd_req = 1'b0;
        if (traffic_enable && ($urandom_range(99) < read_percent)) begin
          rd_req = 1'b1;
          rd_tag = $urandom;
          if ($urandom_range(3) == 0) begin
            rd_addr = last_write_addr;
          end else begin
            rd_addr = $urandom;
          end
        end
      end
    end
  end

  // BLOCK WRITE REQUESTER
  initial begin
    forever begin
      @(posedge clk);
      #2;
      if (!rst_n) begin
        wr_req = 1'b0;
      end else if (!wr_req || write_granted_seen) begin
        wr_req = 1'b0;
        if (traffic_enable && ($urandom_range(99) < write_percent)) begin
          wr_req = 1'b1;
          wr_addr = $urandom;
          for (int i = 0; i < 16; i++) begin
            wr_data[32*i +: 32] = $urandom;
          end
        end
      end
    end
  end

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    read_granted_seen = rd_grant;
    write_granted_seen = wr_grant;

    // grants
    if (wr_grant !== (wr_req & ~cap_wr_valid)) begin
      fail("wr_grant does not follow wr_req and the capture write");
    end
    if (rd_grant !== (rd_req & ~cap_wr_valid & ~wr_req)) begin
      fail("rd_grant does not follow rd_req, wr_req and the capture write");
    end

    if (rst_n !== 1'b1) begin
      expected_count = 0;
      pair_even = '0;
      write_stage1 = 0;
      write_stage2 = 0;
      pulse_stage1 = 0;
      pulse_stage2 = 0;
      count_stage1 = 0;
      count_stage2 = 0;
      overrun_expected = 1'b0;
      read_queue.delete();
    end else begin
      // capture outputs
      if ($isunknown({cap_wr_valid, chip_pulse, chip_count, overrun, rd_valid, wr_grant, rd_grant})) begin
        fail("control output unknown");
      end
      if (cap_wr_valid !== write_stage2) begin
        fail($sformatf("cap_wr_valid %b, expected %b", cap_wr_valid, write_stage2));
      end else if (write_stage2) begin
        capture_writes_checked++;
        if (cap_wr_data !== write_data_stage2) begin
          fail($sformatf("capture data %h, expected %h", cap_wr_data, write_data_stage2));
        end
        if (cap_wr_macro !== write_chip_stage2[3:1]) begin
          fail($sformatf("capture macro %0d for chip %0d", cap_wr_macro, write_chip_stage2));
        end
        if (cap_wr_addr !== write_chip_stage2[12:4]) begin
          fail($sformatf("capture address %0d for chip %0d", cap_wr_addr, write_chip_stage2));
        end
      end
      if (chip_pulse !== pulse_stage2) begin
        fail($sformatf("chip_pulse %b, expected %b", chip_pulse, pulse_stage2));
      end
      if (chip_count !== count_stage2[12:0]) begin
        fail($sformatf("chip_count %0d, expected %0d", chip_count, count_stage2[12:0]));
      end
      if (overrun !== overrun_expected) begin
        fail($sformatf("overrun %b, expected %b", overrun, overrun_expected));
      end

      // read returns
      if (read_queue.size() > 0 && read_queue[0].due == cycle) begin
        read_expect_t head;
        head = read_queue.pop_front();
        reads_checked++;
        if (rd_valid !== 1'b1) begin
          fail("rd_valid missing three cycles after the grant");
        end
        if (rd_return_tag !== head.tag) begin
          fail($sformatf("rd_return_tag %h, expected %h", rd_return_tag, head.tag));
        end
        for (int i = 0; i < 16; i++) begin
          if (head.known[i] && (rd_data[32*i +: 32] !== head.data[32*i +: 32])) begin
            fail($sformatf("read chip %0d of the block is %h, expected %h", i, rd_data[32*i +: 32], head.data[32*i +: 32]));
          end
        end
      end else if (rd_valid !== 1'b0) begin
        fail("rd_valid without a granted read");
      end

      // overrun model, one cycle behind the capture write
      overrun_expected = search_armed & (overrun_expected | (cap_wr_valid & (cap_wr_addr == 9'(search_block - 9'd1))));
      if (overrun_expected && !overrun) begin
        overrun_rises++;
      end

      // capture pipeline model
      write_stage2 = write_stage1;
      write_data_stage2 = write_data_stage1;
      write_chip_stage2 = write_chip_stage1;
      pulse_stage2 = pulse_stage1;
      count_stage2 = count_stage1;
      write_stage1 = 0;
      pulse_stage1 = 0;
      if (sample_valid) begin
        pulse_stage1 = 1;
        if (expected_count % 2 == 0) begin
          pair_even = sample_data;
        end else begin
          write_stage1 = 1;
          write_data_stage1 = {sample_data, pair_even};
          write_chip_stage1 = expected_count;
        end
        expected_count = (expected_count + 1) % CHIPS;
      end
      count_stage1 = expected_count;

      // granted reads see every earlier write
      if (rd_grant) begin
        read_expect_t entry;
        entry.due = cycle + 3;
        entry.tag = rd_tag;
        for (int i = 0; i < 16; i++) begin
          entry.data[32*i +: 32] = chip_model[16*rd_addr + i];
          entry.known[i] = chip_known[16*rd_addr + i];
        end
        if ((rd_addr == last_write_addr) && (cycle - last_write_cycle <= 2)) begin
          reads_after_write++;
        end
        read_queue.push_back(entry);
      end
    end

    // buffer model, which writes whether or not the unit is in reset
    if (cap_wr_valid === 1'b1) begin
      chip_model[16*cap_wr_addr + 2*cap_wr_macro] = cap_wr_data[31:0];
      chip_model[16*cap_wr_addr + 2*cap_wr_macro + 1] = cap_wr_data[63:32];
      chip_known[16*cap_wr_addr + 2*cap_wr_macro] = 1;
      chip_known[16*cap_wr_addr + 2*cap_wr_macro + 1] = 1;
    end
    if (wr_grant === 1'b1) begin
      block_writes++;
      last_write_addr = wr_addr;
      last_write_cycle = cycle;
      for (int i = 0; i < 16; i++) begin
        chip_model[16*wr_addr + i] = wr_data[32*i +: 32];
        chip_known[16*wr_addr + i] = 1;
      end
    end
  end

  // STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic wait_chips(input int count);
    int target;
    target = (chip_count + count) % CHIPS;
    while (chip_count != target) begin
      @(posedge clk);
    end
    #1;
  endtask

  task automatic drain;
    traffic_enable = 1'b0;
    source_enable = 1'b0;
    wait_cycles(2);
    sample_valid = 1'b0;
    while (rd_req || wr_req || read_queue.size() > 0) begin
      wait_cycles(1);
    end
    wait_cycles(4);
  endtask

  task automatic core_reset(input int length);
    core_reset_q = 1'b1;
    wait_cycles(length);
    core_reset_q = 1'b0;
  endtask

  initial begin
    int first_count;

    // pin reset release, with valids sampled at E2 (ignored) and E3 (taken)
    pin_rst_n = 1'b0;
    #(3.3 * CLOCK_PERIOD);
    pin_rst_n = 1'b1;
    @(posedge clk);
    #1;
    sample_valid = 1'b1;
    sample_data = 32'h0BAD_0E20;
    @(posedge clk);
    #1;
    if (rst_n !== 1'b1) begin
      fail("core reset not released at E2");
    end
    sample_data = 32'h600D_0E30;
    @(posedge clk);
    #1;
    sample_valid = 1'b0;
    wait_cycles(3);
    if (chip_count !== 13'd1) begin
      fail($sformatf("after reset release chip_count is %0d, expected 1", chip_count));
    end
    if (u_capture.even_chip_q !== 32'h600D_0E30) begin
      fail("the chip sampled at E3 was not the one kept");
    end

    // capture alone, then with block traffic, past one wrap of the buffer
    gap_min = 1;
    gap_max = 4;
    source_enable = 1'b1;
    wait_chips(1000);
    traffic_enable = 1'b1;
    wait_chips(7500);

    // core reset in mid-traffic, with a chip in the first cycle after it
    wait_cycles($urandom_range(40, 1));
    core_reset(4);
    if (chip_count !== 13'd0) begin
      fail("core reset did not clear the capture pointer");
    end
    wait_chips(600);

    // legal rate, with heavy read traffic
    gap_min = 24;
    gap_max = 40;
    read_percent = 90;
    write_percent = 5;
    wait_chips(200);
    drain();

    // a chip in the first cycle after a core reset is taken
    core_reset(4);
    sample_valid = 1'b1;
    sample_data = 32'h1234_5678;
    wait_cycles(1);
    sample_valid = 1'b0;
    wait_cycles(3);
    if (chip_count !== 13'd1) begin
      fail("the chip in the first cycle after core reset was not taken");
    end

    // overrun with the guard block two blocks ahead of capture
    gap_min = 1;
    gap_max = 3;
    source_enable = 1'b1;
    wait_chips(40);
    search_block = 9'(chip_count[12:4] + 9'd3);
    search_armed = 1'b1;
    first_count = overrun_rises;
    wait_chips(64);
    if (overrun !== 1'b1 || overrun_rises != first_count + 1) begin
      fail("overrun not set by a write to the guard block");
    end
    search_block = 9'(chip_count[12:4] + 9'd200);
    wait_chips(32);
    if (overrun !== 1'b1) begin
      fail("overrun did not hold while armed");
    end
    search_armed = 1'b0;
    wait_cycles(2);
    if (overrun !== 1'b0) begin
      fail("overrun not cleared when disarmed");
    end
    search_armed = 1'b1;
    wait_chips(600);
    if (overrun !== 1'b0) begin
      fail("overrun set away from the guard block");
    end

    // guard block wraps to 511 when the window starts at block 0
    search_block = 9'd0;
    while (chip_count[12:4] != 9'd509) begin
      wait_cycles(1);
    end
    if (overrun !== 1'b0) begin
      fail("overrun set early with the window at block 0");
    end
    wait_chips(48);
    if (overrun !== 1'b1) begin
      fail("overrun not set by block 511 with the window at block 0");
    end
    search_armed = 1'b0;
    drain();

    // pin reset in mid-traffic
    source_enable = 1'b1;
    traffic_enable = 1'b1;
    wait_chips(300);
    #($urandom_range(8000) / 1000.0);
    pin_rst_n = 1'b0;
    #100;
    pin_rst_n = 1'b1;
    wait_cycles(2);
    if (chip_count !== 13'd0) begin
      fail("pin reset did not clear the capture pointer");
    end
    wait_chips(300);
    drain();

    // SUMMARY
    $display("capture writes %0d, block writes %0d, reads %0d, reads after a write %0d, overrun rises %0d",
             capture_writes_checked, block_writes, reads_checked, reads_after_write, overrun_rises);
    if (reads_checked < 1000 || reads_after_write < 10 || capture_writes_checked < 4500 || overrun_rises < 2) begin
      fail("too little traffic was checked");
    end
    if (errors == 0) begin
      $display("PASS sample_buffer_tb");
    end else begin
      $display("FAIL sample_buffer_tb with %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400000 * CLOCK_PERIOD);
    $error("watchdog expired");
    $finish;
  end

endmodule
