// Top-level bench for capture writes under cancellation, overrun of queued searches and queued latency.
`timescale 1ns / 1ps

module prach_detector_faults_tb;

  import prach_model_pkg::*;

`ifdef LANES3
  localparam int LANES = 3;
`else
  localparam int LANES = 2;
`endif

  // REGISTER MAP
  localparam logic [4:0] CONTROL         = 5'h00;
  localparam logic [4:0] THRESHOLD       = 5'h01;
  localparam logic [4:0] WINDOW_OFFSET   = 5'h02;
  localparam logic [4:0] WINDOW_LENGTH   = 5'h03;
  localparam logic [4:0] CODE_NUMBER     = 5'h04;
  localparam logic [4:0] SIGNATURE_MASK  = 5'h05;
  localparam logic [4:0] STATUS          = 5'h06;
  localparam logic [4:0] CHIP_COUNT      = 5'h07;
  localparam logic [4:0] SEARCHES        = 5'h08;
  localparam logic [4:0] DETECTIONS_1    = 5'h09;
  localparam logic [4:0] DETECTIONS_2    = 5'h0A;
  localparam logic [4:0] DROPPED_STROBES = 5'h0B;
  localparam logic [4:0] OVERRUNS        = 5'h0C;
  localparam logic [4:0] DROPPED_RECORDS = 5'h0D;

  localparam int FRONT_END_SPACING [5] = '{31, 31, 31, 30, 30};
  localparam int BUFFER_BLOCKS = BUFFER_CHIPS / 16;

  // A guard block write this close before a pass's end record may fall on
  // either side of the pass's last block read, so a case must keep clear of it.
  localparam longint CHECK_MARGIN = 5000;

  localparam longint LATENCY_BOUND = 90_000;

  // PORTS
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

  prach_detector #(
    .LANES (LANES)
  ) dut (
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

  longint cycle = 0;

  ring_driver ring (
    .ring_clk  (ring_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .clk_cycle (cycle)
  );

  // STATE
  typedef struct {
    int threshold;
    int length;
    int code;
    int mask;
  } setting_t;

  typedef struct {
    longint   window;
    setting_t setting;
    int       number;
    bit       modelled;
    longint   ready_cycle;          // capture write of the pair that holds the window's last chip
    longint   guard_cycle;          // first capture write to the guard block after that
    longint   last_chip_cycle;      // sample_valid of chip W + 4222
  } search_t;

  detector_model  model;
  preamble_source source;

  string       test_name = "";
  int          seed = 7;
  real         clk_period = 8.51;
  longint      watchdog_cycles = 600_000;
  int          errors = 0;
  int          ring_errors_seen = 0;
  logic [31:0] register_value [16];

  search_t     searches [$];
  int          first_search = 0;    // first search since the last reset
  setting_t    next_setting;
  int          record_search [$];   // model records, by search
  logic [31:0] record_data [$];
  logic [31:0] seen_data [$];       // records taken at the port
  longint      seen_cycle [$];
  longint      pass_end_cycle [$];  // end records taken, in order

  longint      chip_index = 0;
  longint      chip_limit = 0;
  int          spacing = 24;
  int          spacing_step = 0;
  int          gap = 0;
  int          strobe_count = 0;
  longint      strobe_chip = -1;
  longint unsigned filler_state = 64'h94D0_49BB_1331_11EB;

  // Odd chip held back until the cancellation reads a block
  bit          release_armed = 0;
  int          release_block = 0;
  int          release_delay = 0;
  int          release_countdown = -1;
  longint      release_sent_cycle = -1;

  // Cancellation accesses of one block
  int          watch_block = -1;
  longint      block_reads [$];
  longint      block_writes [$];

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #13.705;
    forever begin
      ring_clk = 1'b1;
      #25.0;
      ring_clk = 1'b0;
      #25.0;
    end
  end

  always @(posedge clk)
    cycle++;

  always @(posedge clk)
    if (cycle > watchdog_cycles)
      stop($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));

  // CHECKING
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic void stop(string text);
    fail(text);
    $display("BENCH FAIL");
    $error("%0d errors", errors);
    $finish;
  endfunction

  function automatic void require(bit condition, string text);
    if (!condition)
      stop($sformatf("scenario: %s", text));
  endfunction

  function automatic string describe(logic [31:0] record);
    if (record[15:0] == 0)
      return $sformatf("%h (end, overrun %0d, search %0d, pass %0d, count %0d)",
                       record, record[31], record[30:29], record[28] + 1, record[23:16]);
    return $sformatf("%h (overrun %0d, search %0d, pass %0d, signature %0d, hypothesis %0d, energy %0d)",
                     record, record[31], record[30:29], record[28] + 1, record[27:24], record[23:16], record[15:0]);
  endfunction

  // BUFFER CONTENTS
  function automatic logic [63:0] macro_word(int macro, int address);
    case (macro)
      0: return dut.u_buffer.sram[0].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.u_buffer.sram[1].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.u_buffer.sram[2].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3: return dut.u_buffer.sram[3].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4: return dut.u_buffer.sram[4].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      5: return dut.u_buffer.sram[5].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      6: return dut.u_buffer.sram[6].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_buffer.sram[7].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  function automatic logic [31:0] stored_chip(longint index);
    int          chip = int'(index % BUFFER_CHIPS);
    logic [31:0] value;
`ifdef SPLIT_BUFFER
    for (int p = 0; p < 2; p++) begin
      logic [63:0] word = macro_word(4 * p + ((chip >> 2) & 3), chip >> 4);
      for (int a = 0; a < 2; a++)
        value[16 * a + 8 * p +: 8] = word[16 * (chip & 3) + 8 * a +: 8];
    end
`else
    logic [63:0] word = macro_word((chip >> 1) & 7, chip >> 4);
    value = word[32 * (chip & 1) +: 32];
`endif
    return value;
  endfunction

  // Chips first to last - 1 against the model, with at most a few lines
  function automatic int compare_buffer(longint first, longint last, string context_text);
    int wrong = 0;
    for (longint x = first; x < last; x++) begin
      logic [31:0] value = stored_chip(x);
      logic [31:0] expected = model.read_chip(int'(x % BUFFER_CHIPS));
      if (value !== expected) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: chip %0d (macro word at block %0d) holds %h, expected %h", context_text, x,
                         (x % BUFFER_CHIPS) / 16, value, expected));
      end
    end
    if (wrong > 4)
      fail($sformatf("%s: %0d chips differ in all", context_text, wrong));
    return wrong;
  endfunction

  // REGISTER ACCESS
  // One process runs every frame, so the frame task is built once.
  event        request_start;
  event        request_end;
  logic        request_write;
  logic [4:0]  request_address;
  logic [31:0] request_data;
  logic [31:0] request_value;

  initial forever begin
    longint first;
    @(request_start);
    ring.frame(8'h00, request_write, request_address, request_data, 8'h80, request_value, first);
    -> request_end;
  end

  task automatic ring_access(input logic write, input logic [4:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    request_write = write;
    request_address = address;
    request_data = data;
    -> request_start;
    @(request_end);
    value = request_value;
    if (ring.errors > ring_errors_seen) begin
      ring_errors_seen = ring.errors;
      fail($sformatf("ring: %s", ring.last_error));
    end
  endtask

  task automatic write_register(input logic [4:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
    register_value[address] = data;
  endtask

  task automatic check_register(input logic [4:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ring_access(1'b0, address, 32'd0, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // SAMPLE SOURCE
  function automatic int next_spacing();
    if (spacing != 0)
      return spacing;
    spacing_step = (spacing_step + 1) % 5;
    return FRONT_END_SPACING[spacing_step];
  endfunction

  function automatic int guard_block(longint window);
    return int'(((window % BUFFER_CHIPS) / 16 + BUFFER_BLOCKS - 1) % BUFFER_BLOCKS);
  endfunction

  function automatic void run_model(int index);
    search_t info = searches[index];
    model.threshold = info.setting.threshold;
    model.window_length = info.setting.length;
    model.code_number = info.setting.code;
    model.signature_mask = info.setting.mask;
    model.search(int'(info.window % BUFFER_CHIPS), info.number);
    foreach (model.records[i]) begin
      record_search.push_back(index);
      record_data.push_back(model.records[i]);
    end
    searches[index].modelled = 1'b1;
    $display("search %0d: window %0d, %0d and %0d detections in the model, floors %0d and %0d", index, info.window,
             model.found[0], model.found[1], model.floor_level[0], model.floor_level[1]);
  endfunction

  // Capture writes a pair two cycles after the odd chip is driven.
  function automatic void send_chip();
    logic [31:0] data = source.chip(chip_index);
    longint      write_cycle = cycle + 2;
    sample_data = data;
    sample_valid = 1'b1;
    model.write_chip(int'(chip_index % BUFFER_CHIPS), data);
    if (chip_index % 2 == 1)
      foreach (searches[i]) begin
        if (searches[i].ready_cycle < 0 && chip_index == ((searches[i].window + WINDOW_CHIPS - 1) | 1))
          searches[i].ready_cycle = write_cycle;
        else if (searches[i].ready_cycle >= 0 && searches[i].guard_cycle < 0
                 && (chip_index % BUFFER_CHIPS) / 16 == guard_block(searches[i].window))
          searches[i].guard_cycle = write_cycle;
      end
    foreach (searches[i])
      if (chip_index == searches[i].window + WINDOW_CHIPS - 1)
        searches[i].last_chip_cycle = cycle;
    chip_index++;
    foreach (searches[i])
      if (!searches[i].modelled && chip_index > ((searches[i].window + WINDOW_CHIPS - 1) | 1)) begin
        for (int j = 0; j < i; j++)
          if (!searches[j].modelled)
            return;
        run_model(i);
      end
  endfunction

  function automatic void issue_strobe();
    search_t info;
    slot_strobe = 1'b1;
    strobe_count--;
    info.window = chip_index + register_value[WINDOW_OFFSET];
    info.setting = next_setting;
    info.number = (searches.size() - first_search) % 4;
    info.modelled = 1'b0;
    info.ready_cycle = -1;
    info.guard_cycle = -1;
    info.last_chip_cycle = -1;
    searches.push_back(info);
    $display("strobe at cycle %0d: window %0d, guard block %0d", cycle, info.window, guard_block(info.window));
  endfunction

  function automatic bit cancel_read(int block);
    return dut.u_cancel.rd_req === 1'b1 && dut.u_cancel.rd_grant === 1'b1 && dut.u_cancel.rd_addr == 9'(block);
  endfunction

  function automatic bit cancel_write(int block);
    return dut.u_cancel.wr_req === 1'b1 && dut.u_cancel.wr_grant === 1'b1 && dut.u_cancel.wr_addr == 9'(block);
  endfunction

  always @(negedge clk) begin
    sample_valid = 1'b0;
    slot_strobe = 1'b0;
    filler_state ^= filler_state << 13;
    filler_state ^= filler_state >> 7;
    filler_state ^= filler_state << 17;
    sample_data = filler_state[63:32];

    if (rst_n) begin
      if (strobe_count > 0 && (strobe_chip < 0 || chip_index == strobe_chip))
        issue_strobe();

      if (gap > 0)
        gap--;
      if (release_armed && release_countdown < 0 && cancel_read(release_block)) begin
        release_countdown = release_delay;
      end
      if (release_armed && release_countdown == 0) begin
        if (gap != 0)
          fail("scenario: the held chip is due less than a chip spacing after the one before it");
        send_chip();
        gap = next_spacing();
        release_sent_cycle = cycle;
        release_armed = 1'b0;
        release_countdown = -1;
      end else begin
        if (release_countdown > 0)
          release_countdown--;
        if (!release_armed && gap == 0 && chip_index < chip_limit) begin
          send_chip();
          gap = next_spacing();
        end
      end

      if (watch_block >= 0 && cancel_read(watch_block))
        block_reads.push_back(cycle);
      if (watch_block >= 0 && cancel_write(watch_block))
        block_writes.push_back(cycle);
    end
  end

  // RESULT PORT
  always @(negedge clk) begin
    result_ready = 1'b1;
    if (rst_n && result_valid === 1'b1) begin
      if ($isunknown(result_data))
        fail($sformatf("result_data %h has unknown bits", result_data));
      seen_data.push_back(result_data);
      seen_cycle.push_back(cycle);
      $display("record at cycle %0d: %s", cycle, describe(result_data));
      if (result_data[15:0] == 0)
        pass_end_cycle.push_back(cycle);
    end
  end

  // TRAFFIC
  task automatic cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_chip(input longint index);
    while (chip_index < index)
      @(posedge clk);
  endtask

  task automatic wait_end_records(input int count, input longint limit);
    longint deadline = cycle + limit;
    while (pass_end_cycle.size() < count && cycle < deadline)
      @(posedge clk);
    require(pass_end_cycle.size() >= count, $sformatf("%0d end records after %0d cycles, expected %0d",
                                                      pass_end_cycle.size(), limit, count));
  endtask

  task automatic stream(input int cycles_per_chip, input longint limit);
    spacing = cycles_per_chip;
    chip_limit = limit;
  endtask

  task automatic strobe(input setting_t setting, input int count = 1, input longint at_chip = -1);
    next_setting = setting;
    strobe_chip = at_chip;
    strobe_count = count;
    while (strobe_count > 0)
      @(posedge clk);
  endtask

  function automatic setting_t settings(int threshold, int length, int code, int mask);
    setting_t value;
    value.threshold = threshold;
    value.length = length;
    value.code = code;
    value.mask = mask;
    return value;
  endfunction

  task automatic power_on();
    rst_n = 1'b1;
    cycles(3);
    @(negedge clk);
    #0.001;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    while (ring.edges_since_release < 2)
      @(posedge ring_clk);
    register_value[WINDOW_OFFSET] = 0;
  endtask

  task automatic configure(input setting_t setting, input int offset);
    write_register(CONTROL, 32'd1);
    write_register(THRESHOLD, setting.threshold);
    write_register(WINDOW_LENGTH, setting.length);
    write_register(CODE_NUMBER, setting.code);
    write_register(SIGNATURE_MASK, setting.mask);
    write_register(WINDOW_OFFSET, offset);
  endtask

  task automatic apply(input setting_t setting);
    write_register(THRESHOLD, setting.threshold);
    write_register(WINDOW_LENGTH, setting.length);
    write_register(CODE_NUMBER, setting.code);
    write_register(SIGNATURE_MASK, setting.mask);
  endtask

  // RECORDS AND COUNTERS
  // A pass carries overrun 1 when capture wrote the search's guard block after
  // its window was ready and before the pass's records. Such a pass searched an
  // overwritten window, so only the form of its records is checked. Every
  // other pass must give the model's records exactly.
  task automatic check_results();
    int next = 0;
    int found [2] = '{0, 0};
    int overrun_searches = 0;

    foreach (searches[i]) begin
      bit flagged;
      flagged = 1'b0;
      for (int pass = 0; pass < 2; pass++) begin
        int          first;
        int          last;
        longint      end_cycle;
        longint      guard;
        logic [31:0] expected [$];

        first = next;
        last = -1;
        guard = searches[i].guard_cycle;
        expected.delete();
        for (int j = next; j < seen_data.size(); j++)
          if (seen_data[j][15:0] == 0) begin
            last = j;
            break;
          end
        if (last < 0) begin
          fail($sformatf("search %0d: no end record of pass %0d", i, pass + 1));
          return;
        end
        next = last + 1;
        end_cycle = seen_cycle[last];

        if (guard >= 0 && guard >= end_cycle - CHECK_MARGIN && guard <= end_cycle + 200)
          stop($sformatf("scenario: search %0d's guard block was written at cycle %0d, too close to its pass-%0d end record at %0d",
                         i, guard, pass + 1, end_cycle));
        flagged = flagged || (guard >= 0 && guard < end_cycle);

        foreach (record_data[j])
          if (record_search[j] == i && record_data[j][28] == pass)
            expected.push_back(record_data[j]);

        for (int j = first; j <= last; j++) begin
          logic [31:0] data = seen_data[j];
          if (data[31] != flagged)
            fail($sformatf("search %0d, pass %0d: record %s carries overrun %0d, expected %0d (window ready at cycle %0d, guard block %0d %s)",
                           i, pass + 1, describe(data), data[31], flagged, searches[i].ready_cycle,
                           guard_block(searches[i].window),
                           (guard < 0) ? "not written since" : $sformatf("written at cycle %0d", guard)));
          if (data[30:29] != 2'(searches[i].number) || data[28] != pass)
            fail($sformatf("search %0d, pass %0d: record %s has the wrong search or pass", i, pass + 1, describe(data)));
        end

        if (flagged) begin
          if (last - first > MAX_DETECTIONS)
            fail($sformatf("search %0d, pass %0d: %0d detection records", i, pass + 1, last - first));
          if (seen_data[last][27:16] != 12'(last - first))
            fail($sformatf("search %0d, pass %0d: end record %s after %0d detection records", i, pass + 1,
                           describe(seen_data[last]), last - first));
          found[pass] += last - first;
        end else begin
          if (last - first + 1 != expected.size())
            fail($sformatf("search %0d, pass %0d: %0d records, expected %0d", i, pass + 1, last - first + 1,
                           expected.size()));
          for (int j = 0; j < expected.size() && first + j <= last; j++)
            if (seen_data[first + j][30:0] !== expected[j][30:0])
              fail($sformatf("search %0d, pass %0d: record %s, expected %s", i, pass + 1, describe(seen_data[first + j]),
                             describe({flagged, expected[j][30:0]})));
          found[pass] += expected.size() - 1;
        end
      end
      if (flagged)
        overrun_searches++;
      $display("search %0d: window %0d ready at cycle %0d, guard block %0d %s, overrun %0d expected",
               i, searches[i].window, searches[i].ready_cycle, guard_block(searches[i].window),
               (searches[i].guard_cycle < 0) ? "not written since" : $sformatf("written at cycle %0d", searches[i].guard_cycle),
               flagged);
    end
    if (next != seen_data.size())
      fail($sformatf("%0d records after the last search's, first %s", seen_data.size() - next, describe(seen_data[next])));

    check_register(SEARCHES, searches.size(), "SEARCHES");
    check_register(DETECTIONS_1, found[0], "DETECTIONS_1");
    check_register(DETECTIONS_2, found[1], "DETECTIONS_2");
    check_register(DROPPED_STROBES, 0, "DROPPED_STROBES");
    check_register(OVERRUNS, overrun_searches, "OVERRUNS");
    check_register(DROPPED_RECORDS, 0, "DROPPED_RECORDS");
    check_register(STATUS, 32'((searches.size() % 4) << 4), "STATUS");
  endtask

  // CAPTURE INTO THE LAST CANCELLED BLOCK
  // Four detections at hypothesis 249 of a window at 16k + 4 each cancel
  // blocks k + 8 to k + 264, and the last one holds chips W + 4220 to
  // W + 4235. The source holds the odd chip of one pair past the window until
  // a cancellation reads that block, and sends it the given cycles later. The
  // window lies on the second lap, so a lost pair holds chips of the first.
  task automatic test_capture_cancel();
    const int   delays [4] = '{0, 2, 4, 6};
    setting_t   setting_a = settings('h0180, 128, 321, 'hFFFF);
    setting_t   setting_b = settings('h0180, 1, 1111, 'hFFFF);
    longint     window = BUFFER_CHIPS + 16 * 20 + 4;
    longint     window_b;
    int         last_block = int'(((window + 4220) % BUFFER_CHIPS) / 16);
    int         between = 0;

    watchdog_cycles = 500_000;
    power_on();
    configure(setting_a, 0);
    source.noise_sigma = 1024;

    stream(24, window);
    wait_chip(window);
    cycles(8);
    require(compare_buffer(window - BUFFER_CHIPS, window, "first lap") == 0, "the first lap reads back as sent");

    source.add_user(setting_a.code, 1, window, 249, 2048, 3);
    source.add_user(setting_a.code, 4, window, 249, 2048, 7, 256, 0, 240, 5);
    source.add_user(setting_a.code, 7, window, 249, 2048, 11);
    source.add_user(setting_a.code, 10, window, 249, 2048, 14, 256, 0, 220, 9);
    strobe(setting_a, 1, window);
    require(searches[0].window == window, "the first window starts at 16k + 4");

    write_register(WINDOW_OFFSET, 224);
    window_b = chip_index + 224;
    source.add_user(setting_b.code, 6, window_b, 0, 1500, 5);
    strobe(setting_b);
    require(searches[1].window == window_b, "the second window starts 224 chips after the capture pointer");

    stream(24, window + WINDOW_CHIPS + 1);
    watch_block = last_block;
    wait_chip(window + WINDOW_CHIPS + 1);
    require(model.found[0] == 4 && model.found_hypothesis[0][0] == 249 && model.found_hypothesis[0][1] == 249
            && model.found_hypothesis[0][2] == 249 && model.found_hypothesis[0][3] == 249,
            "the first search finds four detections at hypothesis 249");
    cycles(100);
    apply(setting_b);

    for (int detection = 0; detection < 4; detection++) begin
      longint even = window + WINDOW_CHIPS + 1 + 2 * detection;
      longint deadline = cycle + 100_000;
      longint read_cycle;
      longint write_cycle;
      longint capture_cycle;
      logic [31:0] earlier [2];

      for (int i = 0; i < 2; i++)
        earlier[i] = model.read_chip(int'((even + i) % BUFFER_CHIPS));
      stream(24, even + 1);
      wait_chip(even + 1);
      release_block = last_block;
      release_delay = delays[detection];
      release_countdown = -1;
      release_armed = 1'b1;
      while (release_armed && cycle < deadline)
        @(posedge clk);
      require(!release_armed, $sformatf("cancellation %0d never read block %0d", detection + 1, last_block));
      while (block_writes.size() <= detection && cycle < deadline)
        @(posedge clk);
      require(block_writes.size() > detection, $sformatf("cancellation %0d never wrote block %0d back", detection + 1,
                                                          last_block));
      cycles(8);

      read_cycle = block_reads[detection];
      write_cycle = block_writes[detection];
      capture_cycle = release_sent_cycle + 2;
      if (read_cycle < capture_cycle && capture_cycle < write_cycle)
        between++;
      $display("cancellation %0d: block %0d read at cycle %0d, chips %0d and %0d written by capture at %0d, block written back at %0d",
               detection + 1, last_block, read_cycle, even, even + 1, capture_cycle, write_cycle);
      for (int i = 0; i < 2; i++) begin
        logic [31:0] value = stored_chip(even + i);
        if (value !== model.read_chip(int'((even + i) % BUFFER_CHIPS)))
          fail($sformatf("chip %0d (W + %0d), written by capture at cycle %0d into block %0d, which cancellation %0d read at %0d and wrote back at %0d, holds %h%s, expected %h",
                         even + i, even + i - window, capture_cycle, last_block, detection + 1, read_cycle, write_cycle,
                         value, (value === earlier[i]) ? " as a lap earlier" : "",
                         model.read_chip(int'((even + i) % BUFFER_CHIPS))));
      end
    end
    require(block_reads.size() == 4 && block_writes.size() == 4, "exactly four cancellations reach the last block");
    $display("%0d of 4 captured pairs fell between the block's read and its write-back", between);

    // Pass 2 of the first search is still reading, so the buffer holds still.
    void'(compare_buffer(chip_index - BUFFER_CHIPS, chip_index, "buffer after the four cancellations"));

    stream(24, window_b + WINDOW_CHIPS + 1);
    wait_end_records(4, 400_000);
    chip_limit = chip_index;
    cycles(200);
    check_results();
    require(searches.size() == 2, "two searches");
  endtask

  // QUEUED STROBES
  // Strobes at three consecutive edges queue three searches of one window.
  // The source waits short of the guard block until search 1 has cancelled
  // its pass-1 detections, so capture overwrites the window in search 1's
  // pass 2 and while search 2 waits.
  task automatic test_queued_strobes();
    setting_t setting = settings('h0180, 128, 2047, 'hFFFF);
    longint   window = 16 * 3 + 4;
    longint   guard_chip = window - window % 16 - 16 + BUFFER_CHIPS;

    watchdog_cycles = 600_000;
    power_on();
    configure(setting, 0);
    source.noise_sigma = 1024;
    stream(24, window);
    wait_chip(window);

    source.add_user(setting.code, 2, window, 37, 2400, 1);
    source.add_user(setting.code, 9, window, 120, 2200, 6, 256, 0, 200, 3);
    source.add_user(setting.code, 13, window, 201, 2300, 11);
    source.add_user(setting.code, 5, window, 76, 2100, 14);
    source.add_user(setting.code, 9, window, 150, 700, 4);
    stream(24, guard_chip);
    strobe(setting, 3);
    require(searches.size() == 3 && searches[2].window - searches[0].window <= 1, "three windows within a chip");

    wait_end_records(3, 400_000);
    cycles(6000);
    stream(24, guard_chip + 3 * BUFFER_CHIPS / 2);
    wait_end_records(6, 300_000);
    chip_limit = chip_index;
    cycles(200);
    require(searches[1].guard_cycle > pass_end_cycle[2], "capture reaches the guard block after search 1's pass 1");
    require(searches[2].guard_cycle < pass_end_cycle[3] - CHECK_MARGIN, "capture overwrites the window while search 2 waits");
    check_results();
  endtask

  // QUEUED OFFSETS
  // Search 0's window lies 5,119 chips past its strobe. Search 1's window
  // starts at its strobe on a block edge, so its guard block is completed in
  // the cycle after the strobe, and capture overwrites the window while it
  // waits. Search 1 masks every signature, so that it cancels nothing from the
  // overwritten buffer. Search 2's window lies 4,532 chips past its strobe and
  // waits for search 1, but capture does not come back to it in time.
  // OVERRUNS must count search 1 when it starts, not when its guard block is
  // written.
  task automatic test_queued_offsets();
    setting_t setting_0 = settings('h0180, 128, 4000, 'hFFFF);
    setting_t setting_1 = settings('h0180, 128, 4000, 'h0000);
    setting_t setting_2 = settings('h0180, 16, 812, 'hFFFF);
    longint   window_1 = 16 * 27;
    longint   strobe_2 = 5000;

    watchdog_cycles = 600_000;
    power_on();
    configure(setting_0, 5119);
    source.noise_sigma = 1024;
    stream(24, 32);
    wait_chip(32);

    source.add_user(setting_0.code, 3, 32 + 5119, 40, 2300, 2);
    source.add_user(setting_0.code, 12, 32 + 5119, 131, 2100, 9, 256, 0, 210, 6);
    source.add_user(setting_0.code, 6, 32 + 5119, 222, 2200, 13);
    strobe(setting_0, 1, 32);
    stream(24, window_1 + 40);
    write_register(WINDOW_OFFSET, 0);
    strobe(setting_1, 1, window_1);
    require(searches[1].window == window_1, "search 1's window starts on a block edge at its strobe");

    write_register(WINDOW_OFFSET, 4532);
    source.add_user(setting_2.code, 1, strobe_2 + 4532, 3, 2000, 5);
    source.add_user(setting_2.code, 10, strobe_2 + 4532, 12, 2200, 10, 256, 0, 230, 2);
    source.add_user(setting_2.code, 15, strobe_2 + 4532, 26, 1900, 7);
    stream(24, strobe_2 + 40);
    strobe(setting_2, 1, strobe_2);

    stream(24, 40_000);
    while (searches[0].ready_cycle < 0)
      @(posedge clk);
    cycles(1000);
    apply(setting_1);
    require(searches[1].guard_cycle >= 0, "search 1's guard block is written before search 0's window is ready");
    check_register(OVERRUNS, 0, "OVERRUNS while search 1 waits with its guard block written");
    require(pass_end_cycle.size() < 2, "search 0 runs until after the first OVERRUNS read");

    wait_end_records(2, 200_000);
    cycles(500);
    check_register(OVERRUNS, 1, "OVERRUNS once search 1 has started");
    apply(setting_2);
    require(pass_end_cycle.size() == 2, "search 1 is in its pass 1 at the second OVERRUNS read");
    wait_end_records(6, 300_000);
    chip_limit = chip_index;
    cycles(200);
    require(searches[1].guard_cycle >= 0 && searches[1].guard_cycle < pass_end_cycle[1],
            "search 1's guard block is written before search 0 ends");
    require(searches[2].ready_cycle < pass_end_cycle[3], "search 2's window is ready before search 1 ends");
    check_results();
  endtask

  // CORE RESET OF A FLAGGED RECORD
  // Searches 1 and 2 start at their strobes on block edges and wait behind
  // search 0, whose window lies 5,119 chips past its strobe, so capture writes
  // both guard blocks while they wait. These three mask all signatures and
  // take two bare passes. Search 1 is counted when it starts. A core reset
  // during its pass 1 then clears search 2's flagged record, which must not be
  // counted, and must leave the count of search 1. A search with detections
  // in both passes then runs on a window written after the reset. It must give
  // the model's records numbered as search 0, and the counters must add it to
  // the counts that they kept.
  task automatic test_overrun_reset();
    setting_t    setting = settings('h0180, 128, 4000, 'h0000);
    setting_t    setting_3 = settings('h0180, 128, 2900, 'hFFFF);
    longint      window_1 = 16 * 27;
    longint      window_2 = 16 * 28;
    longint      restart;
    longint      window_3;
    int          found [2] = '{0, 0};
    logic [31:0] status;
    logic [31:0] expected [$];
    logic [31:0] expected_3 [$];

    watchdog_cycles = 750_000;
    power_on();
    configure(setting, 5119);
    source.noise_sigma = 1024;
    stream(24, 32);
    wait_chip(32);

    strobe(setting, 1, 32);
    stream(24, window_1 + 40);
    write_register(WINDOW_OFFSET, 0);
    strobe(setting, 1, window_1);
    strobe(setting, 1, window_2);
    require(searches[1].window == window_1 && searches[2].window == window_2,
            "searches 1 and 2 start their windows at their strobes");

    stream(24, 40_000);
    while (searches[0].ready_cycle < 0)
      @(posedge clk);
    require(searches[1].guard_cycle >= 0 && searches[2].guard_cycle >= 0,
            "capture writes both guard blocks before search 0's window is ready");
    check_register(OVERRUNS, 0, "OVERRUNS while searches 1 and 2 wait with their guard blocks written");

    wait_end_records(2, 200_000);
    cycles(500);
    check_register(OVERRUNS, 1, "OVERRUNS once search 1 has started");
    ring_access(1'b0, STATUS, 32'd0, status);
    require(status == 32'h25, $sformatf("search 1 runs with search 2 waiting before the core reset (STATUS %h)", status));

    // CORE RESET
    chip_limit = chip_index;
    write_register(CONTROL, 32'h3);
    require(pass_end_cycle.size() == 2, "search 1 is in its pass 1 at the core reset");
    cycles(100);
    check_register(STATUS, 32'h0, "STATUS after the core reset");
    check_register(CHIP_COUNT, 32'h0, "CHIP_COUNT after the core reset");
    check_register(OVERRUNS, 1, "OVERRUNS after the core reset");

    // Search 2 would have started about 75,000 cycles after search 1.
    cycles(100_000);
    check_register(OVERRUNS, 1, "OVERRUNS after search 2's start time");
    check_register(SEARCHES, 1, "SEARCHES");
    check_register(DETECTIONS_1, 0, "DETECTIONS_1");
    check_register(DETECTIONS_2, 0, "DETECTIONS_2");
    check_register(DROPPED_STROBES, 0, "DROPPED_STROBES");
    check_register(DROPPED_RECORDS, 0, "DROPPED_RECORDS");

    foreach (record_data[i])
      if (record_search[i] == 0)
        expected.push_back(record_data[i]);
    if (seen_data.size() != expected.size())
      fail($sformatf("%0d records, expected search 0's %0d", seen_data.size(), expected.size()));
    for (int i = 0; i < seen_data.size() && i < expected.size(); i++)
      if (seen_data[i] !== {1'b0, expected[i][30:0]})
        fail($sformatf("record %s, expected %s", describe(seen_data[i]), describe({1'b0, expected[i][30:0]})));

    // SEARCH AFTER THE CORE RESET
    // Capture restarted at buffer chip 0, so the source skips to the next lap
    // boundary, where its chip numbers again equal buffer chips modulo 8,192.
    first_search = searches.size();
    restart = (chip_index / BUFFER_CHIPS + 1) * BUFFER_CHIPS;
    chip_index = restart;
    window_3 = restart + 32 + 700;
    apply(setting_3);
    write_register(WINDOW_OFFSET, 700);
    source.add_user(setting_3.code, 4, window_3, 58, 2300, 3);
    source.add_user(setting_3.code, 11, window_3, 143, 2100, 8, 256, 0, 215, 5);
    source.add_user(setting_3.code, 1, window_3, 231, 2200, 12);
    stream(24, restart + 32);
    wait_chip(restart + 32);
    strobe(setting_3, 1, restart + 32);
    require(searches[3].window == window_3, "the search after the core reset starts its window 700 chips after chip 32");

    stream(24, window_3 + WINDOW_CHIPS + 1);
    wait_end_records(4, 300_000);
    chip_limit = chip_index;
    cycles(200);

    foreach (record_data[i])
      if (record_search[i] == first_search) begin
        expected_3.push_back(record_data[i]);
        if (record_data[i][15:0] != 0)
          found[record_data[i][28]]++;
      end
    require(found[0] > 0 && found[1] > 0, "the search after the core reset has detections in both passes");

    // RECORDS AND COUNTERS AFTER THE CORE RESET
    if (seen_data.size() != expected.size() + expected_3.size())
      fail($sformatf("%0d records after the core reset, expected %0d", seen_data.size() - expected.size(),
                     expected_3.size()));
    for (int i = 0; i < expected_3.size() && expected.size() + i < seen_data.size(); i++)
      if (seen_data[expected.size() + i] !== {1'b0, expected_3[i][30:0]})
        fail($sformatf("after the core reset: record %s, expected %s", describe(seen_data[expected.size() + i]),
                       describe({1'b0, expected_3[i][30:0]})));
    check_register(SEARCHES, 2, "SEARCHES after the search that follows the core reset");
    check_register(DETECTIONS_1, found[0], "DETECTIONS_1 after the search that follows the core reset");
    check_register(DETECTIONS_2, found[1], "DETECTIONS_2 after the search that follows the core reset");
    check_register(DROPPED_STROBES, 0, "DROPPED_STROBES after the search that follows the core reset");
    check_register(OVERRUNS, 1, "OVERRUNS after the search that follows the core reset");
    check_register(DROPPED_RECORDS, 0, "DROPPED_RECORDS after the search that follows the core reset");
    check_register(STATUS, 32'h10, "STATUS after the search that follows the core reset");
  endtask

  // CHAIN OF OFFSET FALLS
  // Strobes 5,120 chips apart at the fastest legal rate, with WINDOW_OFFSET
  // 5119, 5119 - F and 5119 - 2F (+offset_fall=F), queue searches 1 and 2 one
  // behind the other. Every pass has four detections, so each search takes
  // its longest, and each must end within the latency bound without overrun.
  task automatic test_chain();
    setting_t setting = settings('h0180, 128, 4000, 'hFFFF);
    int       fall = 1945;
    longint   strobe_chips [3];
    longint   windows [3];
    longint   guard_chip;
    int       flagged [$];

    void'($value$plusargs("offset_fall=%d", fall));
    require(fall >= 0 && 2 * fall <= 5119, $sformatf("offset fall %0d keeps WINDOW_OFFSET in range", fall));
    watchdog_cycles = 800_000;
    power_on();
    configure(setting, 5119);
    source.noise_sigma = 1024;
    stream(24, 32);
    wait_chip(32);

    for (int i = 0; i < 3; i++) begin
      strobe_chips[i] = 32 + 5120 * i;
      windows[i] = strobe_chips[i] + 5119 - fall * i;
      source.add_user(setting.code, 3, windows[i], 40, 2300, 2);
      source.add_user(setting.code, 12, windows[i], 131, 2100, 9, 256, 0, 210, 6);
      source.add_user(setting.code, 6, windows[i], 222, 2200, 13);
    end
    for (int i = 0; i < 3; i++) begin
      if (i > 0)
        write_register(WINDOW_OFFSET, 5119 - fall * i);
      stream(24, strobe_chips[i] + 40);
      strobe(setting, 1, strobe_chips[i]);
      require(searches[i].window == windows[i], $sformatf("search %0d's window starts at chip %0d", i, windows[i]));
    end

    // Stop the source one block short of search 2's guard block. Past the
    // limit, search 2 ends close to capture's write to that block, and a
    // write within the check margin would stop the run on a scenario check.
    guard_chip = windows[2] - windows[2] % 16 - 16 + BUFFER_CHIPS;
    stream(24, guard_chip);
    wait_end_records(6, 500_000);
    chip_limit = chip_index;
    cycles(200);

    foreach (searches[i]) begin
      int     detections [2] = '{0, 0};
      longint end_cycle = pass_end_cycle[2 * i + 1];
      longint latency = end_cycle - searches[i].last_chip_cycle;

      foreach (record_data[j])
        if (record_search[j] == i && record_data[j][15:0] != 0)
          detections[record_data[j][28]]++;
      require(detections[0] == MAX_DETECTIONS && detections[1] == MAX_DETECTIONS,
              $sformatf("search %0d has four detections in each pass", i));
      $display("search %0d: chip W + 4222 at cycle %0d, pass-2 end record at cycle %0d, latency %0d cycles",
               i, searches[i].last_chip_cycle, end_cycle, latency);
      if (latency > LATENCY_BOUND)
        fail($sformatf("search %0d ends %0d cycles after chip W + 4222 (cycles %0d to %0d), over the latency bound of %0d",
                       i, latency, searches[i].last_chip_cycle, end_cycle, LATENCY_BOUND));
    end

    flagged = seen_data.find_index(item) with (item[31]);
    if (flagged.size() > 0)
      fail($sformatf("%0d records are flagged, first %s, but no search of the chain may be overrun", flagged.size(),
                     describe(seen_data[flagged[0]])));
    check_register(OVERRUNS, 0, "OVERRUNS after the chain");
    check_results();
  endtask

  // RUN SELECTION
  initial begin
    rst_n = 1'b1;
    sample_valid = 1'b0;
    sample_data = '0;
    slot_strobe = 1'b0;
    result_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    foreach (register_value[i])
      register_value[i] = '0;
    model = new();
    source = new();
    void'($value$plusargs("seed=%d", seed));
    source.seed(seed);
    $display("source seed %0d", seed);

    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "capture_cancel": test_capture_cancel();
      "queued_strobes": test_queued_strobes();
      "queued_offsets": test_queued_offsets();
      "overrun_reset":  test_overrun_reset();
      "chain":          test_chain();
      default:          stop($sformatf("no case named %s", test_name));
    endcase

    if (ring.errors > ring_errors_seen)
      fail($sformatf("ring: %s", ring.last_error));
    if (errors == 0) begin
      $display("runs: %0d chips, %0d records, %0d cycles", chip_index, seen_data.size(), cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
