// Unit test of the register ring: frames, handshake, registers and counters.
module register_ring_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLOCK_PERIOD = 8.51;
  localparam real RING_PERIOD = 50.0;

  localparam logic [6:0] CONTROL          = 7'h00;
  localparam logic [6:0] THRESHOLD        = 7'h01;
  localparam logic [6:0] WINDOW_OFFSET    = 7'h02;
  localparam logic [6:0] WINDOW_LENGTH    = 7'h03;
  localparam logic [6:0] CODE_NUMBER      = 7'h04;
  localparam logic [6:0] SIGNATURE_MASK   = 7'h05;
  localparam logic [6:0] STATUS           = 7'h06;
  localparam logic [6:0] CHIP_COUNT       = 7'h07;
  localparam logic [6:0] SEARCHES         = 7'h08;
  localparam logic [6:0] DETECTIONS_1     = 7'h09;
  localparam logic [6:0] DETECTIONS_2     = 7'h0A;
  localparam logic [6:0] DROPPED_STROBES  = 7'h0B;
  localparam logic [6:0] OVERRUNS         = 7'h0C;
  localparam logic [6:0] DROPPED_RECORDS  = 7'h0D;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic pin_rst_n;
  logic clk_rst_n;
  logic ring_rst_n;
  real  clock_phase;
  real  ring_phase;

  initial begin
    clock_phase = $urandom_range(8509) / 1000.0;
    #(clock_phase);
    forever #(CLOCK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_phase = $urandom_range(49999) / 1000.0;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (pin_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (clk_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (pin_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (ring_rst_n)
  );

  // DEVICE UNDER TEST
  logic [8:0]  ring_in = '0;
  logic [8:0]  ring_out;
  logic        enable;
  logic [15:0] threshold;
  logic [12:0] window_offset;
  logic [7:0]  window_length;
  logic [12:0] code_number;
  logic [15:0] sig_mask;
  logic        core_reset;
  logic        inc_searches = 1'b0;
  logic [2:0]  inc_det1 = '0;
  logic [2:0]  inc_det2 = '0;
  logic        inc_dropped_strobe = 1'b0;
  logic        inc_overrun = 1'b0;
  logic        inc_dropped_record = 1'b0;
  logic        status_active = 1'b0;
  logic [1:0]  status_slots = '0;
  logic        status_core_reset = 1'b0;
  logic [1:0]  status_next_search = '0;
  logic [12:0] chip_count = '0;

  register_ring u_dut (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .clk                (clk),
    .clk_rst_n          (clk_rst_n),
    .scan_en            (1'b0),
    .enable             (enable),
    .threshold          (threshold),
    .window_offset      (window_offset),
    .window_length      (window_length),
    .code_number        (code_number),
    .sig_mask           (sig_mask),
    .core_reset         (core_reset),
    .inc_searches       (inc_searches),
    .inc_det1           (inc_det1),
    .inc_det2           (inc_det2),
    .inc_dropped_strobe (inc_dropped_strobe),
    .inc_overrun        (inc_overrun),
    .inc_dropped_record (inc_dropped_record),
    .status_active      (status_active),
    .status_slots       (status_slots),
    .status_core_reset  (status_core_reset),
    .status_next_search (status_next_search),
    .chip_count         (chip_count)
  );

  // REGISTER MODEL
  int          errors = 0;
  logic        model_enable;
  logic [15:0] model_threshold;
  logic [12:0] model_window_offset;
  logic [7:0]  model_window_length;
  logic [12:0] model_code_number;
  logic [15:0] model_sig_mask;
  int          model_count [6];

  task automatic fail(input string message);
    errors++;
    $error("%t: %s", $realtime, message);
  endtask

  task automatic reset_model;
    model_enable = 1'b0;
    model_threshold = 16'h0200;
    model_window_offset = '0;
    model_window_length = 8'd128;
    model_code_number = '0;
    model_sig_mask = 16'hFFFF;
    for (int i = 0; i < 6; i++) begin
      model_count[i] = 0;
    end
  endtask

  function automatic logic [31:0] model_value(input logic [6:0] address);
    case (address)
      CONTROL:         return {31'd0, model_enable};
      THRESHOLD:       return {16'd0, model_threshold};
      WINDOW_OFFSET:   return {19'd0, model_window_offset};
      WINDOW_LENGTH:   return {24'd0, model_window_length};
      CODE_NUMBER:     return {19'd0, model_code_number};
      SIGNATURE_MASK:  return {16'd0, model_sig_mask};
      STATUS:          return {26'd0, status_next_search, status_core_reset, status_slots, status_active};
      CHIP_COUNT:      return {19'd0, chip_count};
      SEARCHES:        return model_count[0] % 65536;
      DETECTIONS_1:    return model_count[1] % 65536;
      DETECTIONS_2:    return model_count[2] % 65536;
      DROPPED_STROBES: return model_count[3] % 65536;
      OVERRUNS:        return model_count[4] % 65536;
      DROPPED_RECORDS: return model_count[5] % 65536;
      default:         return 32'd0;
    endcase
  endfunction

  task automatic model_write(input logic [6:0] address, input logic [31:0] value);
    case (address)
      CONTROL:        model_enable = value[0];
      THRESHOLD:      model_threshold = value[15:0];
      WINDOW_OFFSET:  model_window_offset = (value > 32'd5119) ? 13'd5119 : value[12:0];
      WINDOW_LENGTH:  model_window_length = (value > 32'd128) ? 8'd128 : ((value == 32'd0) ? 8'd1 : value[7:0]);
      CODE_NUMBER:    model_code_number = value[12:0];
      SIGNATURE_MASK: model_sig_mask = value[15:0];
      default:        ;
    endcase
  endtask

  task automatic check_outputs;
    if (enable !== model_enable) fail($sformatf("enable %b, expected %b", enable, model_enable));
    if (threshold !== model_threshold) fail($sformatf("threshold %h, expected %h", threshold, model_threshold));
    if (window_offset !== model_window_offset) fail($sformatf("window_offset %0d, expected %0d", window_offset, model_window_offset));
    if (window_length !== model_window_length) fail($sformatf("window_length %0d, expected %0d", window_length, model_window_length));
    if (code_number !== model_code_number) fail($sformatf("code_number %0d, expected %0d", code_number, model_code_number));
    if (sig_mask !== model_sig_mask) fail($sformatf("sig_mask %h, expected %h", sig_mask, model_sig_mask));
  endtask

  // RING MONITOR
  // Every ring_clk cycle the driver sets the byte and what must leave for it
  // two edges later. Read data bytes are captured instead of compared.
  typedef struct {
    logic [8:0] expected;
    bit         check;
    int         capture;
  } ring_expect_t;

  ring_expect_t drive_entry = '{9'd0, 1'b0, -1};
  ring_expect_t ring_pipe [$];
  logic [31:0]  captured_word;
  int           bytes_checked = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_pipe.delete();
      if (ring_out !== 9'd0 && ring_rst_n === 1'b0) begin
        fail("ring_out not 0 in ring reset");
      end
    end else begin
      if ($isunknown(ring_out)) begin
        fail("ring_out unknown");
      end
      if (ring_pipe.size() == 2) begin
        ring_expect_t head;
        head = ring_pipe.pop_front();
        if (head.capture >= 0) begin
          captured_word[8*(3 - head.capture) +: 8] = ring_out[7:0];
          if (ring_out[8] !== 1'b0) fail("flag set on a read data byte");
        end else if (head.check) begin
          bytes_checked++;
          if (ring_out !== head.expected) begin
            fail($sformatf("ring_out %h, expected %h", ring_out, head.expected));
          end
        end
      end
      ring_pipe.push_back(drive_entry);
    end
  end

  // RING DRIVER
  task automatic ring_cycle(input logic [8:0] value, input logic [8:0] expected, input bit check, input int capture);
    @(posedge ring_clk);
    #5;
    ring_in = value;
    drive_entry.expected = expected;
    drive_entry.check = check;
    drive_entry.capture = capture;
  endtask

  task automatic idle(input int count);
    logic [8:0] value;
    repeat (count) begin
      value = {1'b0, 8'($urandom)};
      ring_cycle(value, value, 1'b1, -1);
    end
  endtask

  // A frame shorter than ten bytes must be followed by a new first byte,
  // which abandons it.
  task automatic frame(input logic [7:0] hop, input logic [7:0] hop_expected, input logic [7:0] command,
                       input logic [31:0] data, input bit insert, input int length);
    logic [7:0] filler;
    ring_cycle({1'b1, hop}, {1'b1, hop_expected}, 1'b1, -1);
    if (length > 1) begin
      ring_cycle({1'b0, command}, {1'b0, command}, 1'b1, -1);
    end
    for (int i = 2; i < 6 && i < length; i++) begin
      filler = $urandom;
      ring_cycle({1'b0, filler}, {1'b0, filler}, 1'b1, -1);
    end
    for (int i = 6; i < 10 && i < length; i++) begin
      if (insert) begin
        ring_cycle({1'b0, data[8*(9 - i) +: 8]}, 9'd0, 1'b0, i - 6);
      end else begin
        ring_cycle({1'b0, data[8*(9 - i) +: 8]}, {1'b0, data[8*(9 - i) +: 8]}, 1'b1, -1);
      end
    end
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] value);
    frame(8'h00, 8'h80, {1'b1, address}, value, 1'b0, 10);
    idle(4);
    model_write(address, value);
  endtask

  task automatic ring_read_command(input logic [7:0] command, output logic [31:0] value);
    captured_word = 'x;
    frame(8'h00, 8'h80, command, $urandom, 1'b1, 10);
    idle(4);
    value = captured_word;
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    ring_read_command({1'b0, address}, value);
  endtask

  task automatic read_check(input logic [6:0] address);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== model_value(address)) begin
      fail($sformatf("register %h read %h, expected %h", address, value, model_value(address)));
    end
  endtask

  // COUNTER DRIVER
  logic counting = 1'b0;
  logic burst_searches = 1'b0;
  int   counter_percent = 30;

  always @(posedge clk) begin
    #1;
    inc_searches = 1'b0;
    inc_det1 = '0;
    inc_det2 = '0;
    inc_dropped_strobe = 1'b0;
    inc_overrun = 1'b0;
    inc_dropped_record = 1'b0;
    if (clk_rst_n === 1'b1 && burst_searches) begin
      inc_searches = 1'b1;
      model_count[0]++;
    end else if (clk_rst_n === 1'b1 && counting) begin
      if ($urandom_range(99) < counter_percent) begin
        inc_searches = 1'b1;
        model_count[0]++;
      end
      if ($urandom_range(99) < counter_percent) begin
        inc_det1 = $urandom_range(4);
        model_count[1] += inc_det1;
      end
      if ($urandom_range(99) < counter_percent) begin
        inc_det2 = $urandom_range(4);
        model_count[2] += inc_det2;
      end
      if ($urandom_range(99) < counter_percent) begin
        inc_dropped_strobe = 1'b1;
        model_count[3]++;
      end
      if ($urandom_range(99) < counter_percent) begin
        inc_overrun = 1'b1;
        model_count[4]++;
      end
      if ($urandom_range(99) < counter_percent) begin
        inc_dropped_record = 1'b1;
        model_count[5]++;
      end
    end
  end

  // CORE RESET MONITOR
  int core_reset_run = 0;
  int core_reset_lengths [$];

  always @(posedge clk) begin
    if (clk_rst_n === 1'b1) begin
      if ($isunknown({core_reset, enable, threshold, window_offset, window_length, code_number, sig_mask})) begin
        fail("register output unknown");
      end
      if (core_reset) begin
        core_reset_run++;
      end else if (core_reset_run > 0) begin
        core_reset_lengths.push_back(core_reset_run);
        core_reset_run = 0;
      end
    end else begin
      core_reset_run = 0;
    end
  end

  // HANDSHAKE CHECKS
  // The held request may change only while no request is outstanding, and
  // the clk side may act on it only once it has been stable for two edges.
  logic [39:0] held_ring_q;
  logic        busy_ring_q = 1'b0;
  logic [39:0] held_clk_q1;
  logic [39:0] held_clk_q2;
  logic [39:0] held_now;

  assign held_now = {u_dut.request_write, u_dut.request_address, u_dut.request_data};

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1 && busy_ring_q && held_now !== held_ring_q) begin
      fail("held request changed while outstanding");
    end
    held_ring_q = held_now;
    busy_ring_q = (ring_rst_n === 1'b1) && u_dut.u_shifter.busy;
  end

  always @(posedge clk) begin
    if (clk_rst_n === 1'b1 && u_dut.u_registers.access && (held_now !== held_clk_q1 || held_now !== held_clk_q2)) begin
      fail("register file took a request that was not stable");
    end
    held_clk_q2 = held_clk_q1;
    held_clk_q1 = held_now;
  end

  // STEPS
  task automatic pin_reset(input real length);
    pin_rst_n = 1'b0;
    #(length);
    pin_rst_n = 1'b1;
    reset_model();
  endtask

  logic [6:0] rw_addresses [6] = '{CONTROL, THRESHOLD, WINDOW_OFFSET, WINDOW_LENGTH, CODE_NUMBER, SIGNATURE_MASK};

  initial begin
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] values [$];
    int          start_count;

    reset_model();
    pin_rst_n = 1'b0;
    #1;
    $display("clk phase %0.3f ns, ring_clk phase %0.3f ns", clock_phase, ring_phase);
    #($urandom_range(200000, 100000) / 1000.0);
    pin_rst_n = 1'b1;

    // first frame byte at the third ring_clk edge after reset release
    @(posedge ring_clk);
    @(posedge ring_clk);
    #5;
    ring_in = {1'b1, 8'h00};
    drive_entry = '{{1'b1, 8'h80}, 1'b1, -1};
    ring_cycle({1'b0, 1'b1, THRESHOLD}, {1'b0, 1'b1, THRESHOLD}, 1'b1, -1);
    idle(4);
    ring_cycle(9'h012, 9'h012, 1'b1, -1);
    ring_cycle(9'h034, 9'h034, 1'b1, -1);
    ring_cycle(9'h056, 9'h056, 1'b1, -1);
    ring_cycle(9'h078, 9'h078, 1'b1, -1);
    idle(4);
    model_write(THRESHOLD, 32'h12345678);
    check_outputs();

    // reset values of every register, and unused addresses
    status_active = 1'b1;
    status_slots = 2'd2;
    status_core_reset = 1'b1;
    status_next_search = 2'd3;
    chip_count = 13'h1ABC;
    for (int address = 0; address < 14; address++) begin
      read_check(7'(address));
    end
    for (int address = 14; address < 32; address++) begin
      read_check(7'(address));
    end
    ring_read_command(8'h21, value);
    if (value !== 32'd0) fail("address with command bits 6:5 set did not read 0");
    ring_read_command(8'h41, value);
    if (value !== 32'd0) fail("address with command bits 6:5 set did not read 0");

    // write and read back every read-write register
    for (int round = 0; round < 6; round++) begin
      foreach (rw_addresses[i]) begin
        value = $urandom;
        if (rw_addresses[i] == CONTROL) begin
          value[1] = 1'b0;
        end
        ring_write(rw_addresses[i], value);
        read_check(rw_addresses[i]);
      end
      check_outputs();
    end

    // clamping of WINDOW_OFFSET and WINDOW_LENGTH
    values = '{32'd0, 32'd5118, 32'd5119, 32'd5120, 32'd8191, 32'h0001_0000, 32'hFFFF_FFFF, 32'd17};
    foreach (values[i]) begin
      ring_write(WINDOW_OFFSET, values[i]);
      read_check(WINDOW_OFFSET);
    end
    values = '{32'd0, 32'd1, 32'd127, 32'd128, 32'd129, 32'd255, 32'h0000_0100, 32'h8000_0001, 32'd64};
    foreach (values[i]) begin
      ring_write(WINDOW_LENGTH, values[i]);
      read_check(WINDOW_LENGTH);
    end
    check_outputs();

    // writes to read-only and unused addresses change nothing
    for (int address = 6; address < 32; address++) begin
      ring_write(7'(address), $urandom);
    end
    ring_cycle(9'h100, 9'h180, 1'b1, -1);
    ring_cycle(9'h0E3, 9'h0E3, 1'b1, -1);
    idle(8);
    ring_cycle(9'h111, 9'h110, 1'b1, -1);
    idle(9);
    for (int address = 0; address < 32; address++) begin
      read_check(7'(address));
    end
    check_outputs();

    // counters under random increments, read when quiet
    counting = 1'b1;
    repeat (300) @(posedge clk);
    counting = 1'b0;
    repeat (2) @(posedge clk);
    for (int address = 8; address < 14; address++) begin
      read_check(7'(address));
    end

    // counter wrap at 65536
    start_count = model_count[0];
    burst_searches = 1'b1;
    while (model_count[0] < start_count + 65536 + 5) begin
      @(posedge clk);
    end
    burst_searches = 1'b0;
    repeat (2) @(posedge clk);
    read_check(SEARCHES);

    // reads of a counter during a long burst of increments
    burst_searches = 1'b1;
    ring_read(SEARCHES, previous);
    for (int i = 0; i < 20; i++) begin
      start_count = model_count[0];
      ring_read(SEARCHES, value);
      if (value[15:0] == previous[15:0] || 16'(value[15:0] - 16'(start_count)) > 16'd200 || value[31:16] != 0) begin
        fail($sformatf("counter read %0d during increments, previous %0d, model at frame start %0d", value, previous, start_count % 65536));
      end
      previous = value;
    end
    burst_searches = 1'b0;
    repeat (2) @(posedge clk);
    read_check(SEARCHES);

    // a read between writes at the minimum frame spacing
    for (int i = 0; i < 20; i++) begin
      frame(8'h00, 8'h80, {1'b1, THRESHOLD}, 32'(i * 7919), 1'b0, 10);
      idle(4);
      model_write(THRESHOLD, 32'(i * 7919));
      if (i % 5 == 2) begin
        read_check(THRESHOLD);
      end
    end
    check_outputs();

    // frames for other instances leave one hop nearer
    frame(8'h01, 8'h00, {1'b1, THRESHOLD}, 32'hDEAD_BEEF, 1'b0, 10);
    idle(4);
    frame(8'h05, 8'h04, {1'b0, CHIP_COUNT}, 32'h0102_0304, 1'b0, 10);
    idle(4);
    frame(8'h7F, 8'h7E, {1'b1, SIGNATURE_MASK}, 32'h0, 1'b0, 10);
    idle(4);
    read_check(THRESHOLD);
    read_check(SIGNATURE_MASK);

    // served frames pass unchanged
    frame(8'h80, 8'h80, {1'b1, THRESHOLD}, 32'hCAFE_F00D, 1'b0, 10);
    idle(4);
    frame(8'hC0, 8'hC0, {1'b0, THRESHOLD}, 32'h1111_2222, 1'b0, 10);
    idle(4);
    frame(8'hFF, 8'hFF, {1'b1, CODE_NUMBER}, 32'h0000_0777, 1'b0, 10);
    idle(4);
    read_check(THRESHOLD);
    read_check(CODE_NUMBER);

    // a target frame right behind a write is refused
    frame(8'h00, 8'h80, {1'b1, THRESHOLD}, 32'h0000_A5A5, 1'b0, 10);
    frame(8'h00, 8'hC0, {1'b1, THRESHOLD}, 32'h0000_5A5A, 1'b0, 10);
    idle(4);
    model_write(THRESHOLD, 32'h0000_A5A5);
    read_check(THRESHOLD);
    frame(8'h00, 8'h80, {1'b1, WINDOW_LENGTH}, 32'd77, 1'b0, 10);
    idle(1);
    frame(8'h00, 8'hC0, {1'b0, WINDOW_LENGTH}, 32'h3344_5566, 1'b0, 10);
    idle(4);
    model_write(WINDOW_LENGTH, 32'd77);
    read_check(WINDOW_LENGTH);

    // partial frames are abandoned by a new first byte
    frame(8'h00, 8'h80, {1'b1, WINDOW_OFFSET}, 32'd999, 1'b0, 9);
    frame(8'h00, 8'h80, {1'b1, CODE_NUMBER}, 32'd4321, 1'b0, 10);
    idle(4);
    model_write(CODE_NUMBER, 32'd4321);
    read_check(WINDOW_OFFSET);
    read_check(CODE_NUMBER);
    frame(8'h00, 8'h80, {1'b1, THRESHOLD}, 32'h0000_1357, 1'b0, 7);
    read_check(THRESHOLD);
    frame(8'h00, 8'h80, {1'b0, THRESHOLD}, 32'h0, 1'b0, 3);
    frame(8'h00, 8'hC0, {1'b1, THRESHOLD}, 32'h0000_2468, 1'b0, 10);
    idle(4);
    read_check(THRESHOLD);
    frame(8'h02, 8'h01, {1'b1, THRESHOLD}, 32'h0000_2468, 1'b0, 4);
    frame(8'h00, 8'h80, {1'b1, THRESHOLD}, 32'h0000_3579, 1'b0, 10);
    idle(4);
    model_write(THRESHOLD, 32'h0000_3579);
    read_check(THRESHOLD);
    check_outputs();

    // core reset lasts exactly four clk cycles and leaves the registers alone
    core_reset_lengths.delete();
    ring_write(CONTROL, 32'h0000_0003);
    read_check(CONTROL);
    ring_write(CONTROL, 32'h0000_0002);
    read_check(CONTROL);
    ring_write(CONTROL, 32'h0000_0001);
    read_check(CONTROL);
    if (core_reset_lengths.size() != 2) begin
      fail($sformatf("%0d core resets seen, expected 2", core_reset_lengths.size()));
    end
    foreach (core_reset_lengths[i]) begin
      if (core_reset_lengths[i] != 4) fail($sformatf("core reset lasted %0d cycles", core_reset_lengths[i]));
    end
    check_outputs();

    // pin reset in the middle of a write frame
    ring_write(SIGNATURE_MASK, 32'h0000_1234);
    fork
      frame(8'h00, 8'h80, {1'b1, THRESHOLD}, 32'h0000_7777, 1'b0, 10);
      begin
        #($urandom_range(400000, 150000) / 1000.0);
        pin_reset(100.0);
      end
    join
    ring_in = '0;
    drive_entry = '{9'd0, 1'b0, -1};
    repeat (4) @(posedge ring_clk);
    idle(2);
    for (int address = 0; address < 14; address++) begin
      read_check(7'(address));
    end
    check_outputs();
    ring_write(THRESHOLD, 32'h0000_4242);
    read_check(THRESHOLD);

    // SUMMARY
    $display("ring bytes checked %0d", bytes_checked);
    if (bytes_checked < 3000) begin
      fail("too few ring bytes checked");
    end
    if (errors == 0) begin
      $display("PASS register_ring_tb");
    end else begin
      $display("FAIL register_ring_tb with %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $error("watchdog expired");
    $finish;
  end

endmodule
