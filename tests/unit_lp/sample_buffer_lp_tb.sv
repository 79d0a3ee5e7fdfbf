// Unit test of the low-power derivative's sample buffer, its SRAM wrappers and the buffer map.
module sample_buffer_lp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLOCK_PERIOD = 8.51;
  localparam int  CHIPS = 8192;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n;

  always #(CLOCK_PERIOD / 2.0) clk = ~clk;

  // DEVICE UNDER TEST
  logic         scan_en = 1'b0;
  logic         cap_wr_valid = 1'b0;
  logic [1:0]   cap_wr_slot = '0;
  logic         cap_wr_upper = 1'b0;
  logic [8:0]   cap_wr_addr = '0;
  logic [63:0]  cap_wr_data = '0;
  logic         wr_req = 1'b0;
  logic [8:0]   wr_addr = '0;
  logic [511:0] wr_data = '0;
  logic         wr_grant;
  logic         rd_req = 1'b0;
  logic [8:0]   rd_addr = '0;
  logic [7:0]   rd_tag = '0;
  logic [1:0]   rd_half = 2'b11;
  logic         rd_grant;
  logic         rd_valid;
  logic [7:0]   rd_return_tag;
  logic [511:0] rd_data;

  sample_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cap_wr_valid  (cap_wr_valid),
    .cap_wr_slot   (cap_wr_slot),
    .cap_wr_upper  (cap_wr_upper),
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
    .rd_half       (rd_half),
    .rd_grant      (rd_grant),
    .rd_valid      (rd_valid),
    .rd_return_tag (rd_return_tag),
    .rd_data       (rd_data)
  );

  // MACRO PINS AND CONTENTS
  // The contents are read from the kit's functional model, so that the map is
  // checked where the chips lie and not only through the read bus.
  logic [7:0]  macro_enable;
  logic [63:0] macro_image [8][512];
  event        image_request;

  for (genvar m = 0; m < 8; m++) begin : watch
    assign macro_enable[m] = u_buffer.sram[m].u_ram.u_macro.A_MEN;

    always @(image_request) begin
      for (int address = 0; address < 512; address++) begin
        macro_image[m][address] = u_buffer.sram[m].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      end
    end
  end

  // BUFFER MAP
  function automatic int macro_of(input int chip, input int phase);
    return 4 * phase + (chip >> 2) % 4;
  endfunction

  function automatic int bit_of(input int chip, input int antenna);
    return 16 * (chip % 4) + 8 * antenna;
  endfunction

  // Byte b = 2a + p of a chip is antenna a, phase p in the sample format.
  function automatic int byte_of(input int antenna, input int phase);
    return 2 * antenna + phase;
  endfunction

  // TEST STATE
  int cycle = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= 50) begin
      $fatal(1, "FAIL sample_buffer_lp_tb: stopped after %0d errors", errors);
    end
  endtask

  always @(posedge clk) cycle++;

  // CHIP MODEL
  // Every byte of every chip, with a known flag a byte. A byte is unknown
  // until written, and again after a write that scan or reset may have cut.
  logic [31:0] chip_value [CHIPS];
  logic [3:0]  chip_known [CHIPS];
  bit          chip_captured [CHIPS];

  initial begin
    for (int chip = 0; chip < CHIPS; chip++) begin
      chip_known[chip] = '0;
      chip_captured[chip] = 0;
    end
  end

  typedef struct {
    int           kind;                  // 0 none, 1 capture pair, 2 block
    int           first_chip;
    logic [511:0] data;
  } write_t;

  typedef struct {
    int           due;
    logic [7:0]   tag;
    logic [1:0]   half;
    logic [511:0] value;
    logic [63:0]  known;
    logic [15:0]  captured;
    int           block;
  } read_t;

  write_t       pending_write = '{kind: 0, first_chip: 0, data: '0};
  read_t        read_queue [$];
  logic [7:0]   enable_expected = '0;
  logic [511:0] held_value = '0;
  logic [63:0]  held_known = '0;
  logic         write_taken = 1'b0;
  logic         read_taken = 1'b0;

  // COVERAGE COUNTS
  int reads_checked = 0;
  int bytes_compared = 0;
  int held_bytes_compared = 0;
  int image_bytes_compared = 0;
  int block_writes = 0;
  int capture_writes = 0;
  int reads_after_write = 0;
  int reads_after_capture = 0;
  bit pair_after_capture [8];
  bit capture_seen [4][2][4];            // slot, upper, read half
  int kept_pairs [2];
  int one_phase_cycles [2];
  int burst_ends = 0;
  int reset_idle_cycles = 0;
  int scan_cut_accesses = 0;
  int scan_cycles = 0;
  int priority_all = 0;
  int priority_capture_write = 0;
  int priority_write_read = 0;
  int priority_capture_read = 0;
  int last_capture_cycle = -10;
  int last_capture_block = -1;
  int last_capture_pair = 0;
  int last_write_cycle = -10;
  int last_write_block = -1;
  bit request_since_reset = 0;

  // WRITE MODEL
  task automatic apply_write(input write_t write, input bit cut);
    int chips;
    chips = (write.kind == 1) ? 2 : 16;
    for (int i = 0; i < chips; i++) begin
      int chip;
      chip = write.first_chip + i;
      chip_value[chip] = write.data[32*i +: 32];
      chip_known[chip] = cut ? 4'h0 : 4'hf;
      chip_captured[chip] = (write.kind == 1);
    end
    if (write.kind == 1 && !cut && chip_known[write.first_chip ^ 2] == 4'hf) begin
      kept_pairs[(write.first_chip >> 1) % 2]++;
    end
  endtask

  // MONITOR
  // Samples in the middle of each cycle, where requests, grants and macro
  // pins are settled.
  always @(negedge clk) begin
    logic [7:0] enable_next;
    enable_next = '0;
    write_taken = 1'b0;
    read_taken = 1'b0;

    if (rst_n !== 1'b1) begin
      if (macro_enable !== 8'h00) begin
        fail($sformatf("A_MEN %b in reset", macro_enable));
      end else begin
        reset_idle_cycles++;
      end
      if (rd_valid !== 1'b0) begin
        fail("rd_valid not low in reset");
      end
      if (pending_write.kind != 0) begin
        apply_write(pending_write, 1);
      end
      pending_write.kind = 0;
      read_queue.delete();
      held_known = '0;
      request_since_reset = 0;
      enable_expected = '0;
    end else begin
      // macro enables of the accesses requested last cycle
      if (scan_en === 1'b1) begin
        scan_cycles++;
        if (enable_expected != 0) begin
          scan_cut_accesses++;
        end
        enable_expected = '0;
      end
      for (int m = 0; m < 8; m++) begin
        if (macro_enable[m] !== enable_expected[m]) begin
          fail($sformatf("macro %0d A_MEN %b, expected %b (A_MEN %b)", m, macro_enable[m], enable_expected[m], macro_enable));
        end
      end
      if (!request_since_reset && macro_enable === 8'h00) begin
        reset_idle_cycles++;
      end

      // write run this cycle
      if (pending_write.kind != 0) begin
        apply_write(pending_write, scan_en === 1'b1);
      end
      pending_write.kind = 0;

      // read return
      if (read_queue.size() > 0 && read_queue[0].due == cycle) begin
        read_t head;
        head = read_queue.pop_front();
        reads_checked++;
        if (rd_valid !== 1'b1) begin
          fail($sformatf("rd_valid missing three cycles after the grant of tag %h", head.tag));
        end
        if (rd_return_tag !== head.tag) begin
          fail($sformatf("rd_return_tag %h, expected %h", rd_return_tag, head.tag));
        end
        for (int chip = 0; chip < 16; chip++) begin
          for (int antenna = 0; antenna < 2; antenna++) begin
            for (int phase = 0; phase < 2; phase++) begin
              int index;
              index = 4 * chip + byte_of(antenna, phase);
              if (head.half[phase]) begin
                held_value[8*index +: 8] = head.value[8*index +: 8];
                held_known[index] = head.known[index];
                if (head.known[index]) begin
                  bytes_compared++;
                  if (head.captured[chip]) begin
                    capture_seen[chip / 4][(chip / 2) % 2][head.half] = 1;
                  end
                end
              end else if (held_known[index]) begin
                held_bytes_compared++;
              end
              if (held_known[index] && rd_data[8*index +: 8] !== held_value[8*index +: 8]) begin
                fail($sformatf("block %0d half %b: chip %0d antenna %0d phase %0d is %h, expected %h%s",
                               head.block, head.half, 16 * head.block + chip, antenna, phase,
                               rd_data[8*index +: 8], held_value[8*index +: 8],
                               head.half[phase] ? "" : " (held)"));
              end
            end
          end
        end
      end else if (rd_valid !== 1'b0) begin
        fail("rd_valid without a granted read");
      end

      // grants
      if ($isunknown({wr_grant, rd_grant})) begin
        fail("grant unknown");
      end
      if (wr_grant !== (wr_req & ~cap_wr_valid)) begin
        fail($sformatf("wr_grant %b with cap_wr_valid %b, wr_req %b", wr_grant, cap_wr_valid, wr_req));
      end
      if (rd_grant !== (rd_req & ~cap_wr_valid & ~wr_req)) begin
        fail($sformatf("rd_grant %b with cap_wr_valid %b, wr_req %b, rd_req %b", rd_grant, cap_wr_valid, wr_req, rd_req));
      end
      priority_all += cap_wr_valid & wr_req & rd_req;
      priority_capture_write += cap_wr_valid & wr_req;
      priority_write_read += ~cap_wr_valid & wr_req & rd_req;
      priority_capture_read += cap_wr_valid & ~wr_req & rd_req;
      write_taken = wr_grant;
      read_taken = rd_grant;

      // new requests
      if (cap_wr_valid === 1'b1) begin
        int first_chip;
        first_chip = 16 * cap_wr_addr + 4 * cap_wr_slot + 2 * cap_wr_upper;
        pending_write.kind = 1;
        pending_write.first_chip = first_chip;
        pending_write.data = '0;
        pending_write.data[63:0] = cap_wr_data;
        enable_next[macro_of(first_chip, 0)] = 1'b1;
        enable_next[macro_of(first_chip, 1)] = 1'b1;
        capture_writes++;
        last_capture_cycle = cycle;
        last_capture_block = cap_wr_addr;
        last_capture_pair = (first_chip % 16) / 2;
        request_since_reset = 1;
      end
      if (wr_grant === 1'b1) begin
        pending_write.kind = 2;
        pending_write.first_chip = 16 * wr_addr;
        pending_write.data = wr_data;
        enable_next = '1;
        block_writes++;
        last_write_cycle = cycle;
        last_write_block = wr_addr;
        request_since_reset = 1;
      end
      if (rd_grant === 1'b1) begin
        read_t entry;
        entry.due = cycle + 3;
        entry.tag = rd_tag;
        entry.half = rd_half;
        entry.block = rd_addr;
        for (int chip = 0; chip < 16; chip++) begin
          entry.value[32*chip +: 32] = chip_value[16 * rd_addr + chip];
          entry.known[4*chip +: 4] = chip_known[16 * rd_addr + chip];
          entry.captured[chip] = chip_captured[16 * rd_addr + chip];
          for (int phase = 0; phase < 2; phase++) begin
            if (rd_half[phase]) begin
              enable_next[macro_of(16 * rd_addr + chip, phase)] = 1'b1;
            end
          end
        end
        if (rd_half == 2'b01 || rd_half == 2'b10) begin
          one_phase_cycles[rd_half[1]]++;
        end
        if (cycle == last_write_cycle + 1 && rd_addr == last_write_block) begin
          reads_after_write++;
        end
        if (cycle == last_capture_cycle + 1 && rd_addr == last_capture_block) begin
          reads_after_capture++;
          pair_after_capture[last_capture_pair] = 1;
        end
        read_queue.push_back(entry);
        request_since_reset = 1;
      end

      for (int m = 0; m < 8; m++) begin
        burst_ends += enable_expected[m] & ~enable_next[m];
      end
      enable_expected = enable_next;
    end
  end

  // STIMULUS
  logic [7:0] next_tag = 8'h00;

  task automatic next_cycle;
    @(posedge clk);
    #1;
    cap_wr_valid = 1'b0;
    if (write_taken) begin
      wr_req = 1'b0;
    end
    if (read_taken) begin
      rd_req = 1'b0;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  function automatic logic [63:0] random_pair;
    return {$urandom, $urandom};
  endfunction

  // The pair is given by its even chip. The request stands for the current cycle only.
  task automatic capture_pair(input int chip, input logic [63:0] data);
    cap_wr_valid = 1'b1;
    cap_wr_addr = 9'(chip >> 4);
    cap_wr_slot = 2'((chip >> 2) % 4);
    cap_wr_upper = (chip >> 1) % 2;
    cap_wr_data = data;
  endtask

  // Waits for the grant of an earlier read and then requests. The request holds until granted.
  task automatic read_block(input int block, input logic [1:0] half);
    while (rd_req) begin
      next_cycle();
    end
    rd_req = 1'b1;
    rd_addr = 9'(block);
    rd_half = half;
    rd_tag = next_tag;
    next_tag++;
  endtask

  task automatic write_block(input int block);
    while (wr_req) begin
      next_cycle();
    end
    wr_req = 1'b1;
    wr_addr = 9'(block);
    for (int i = 0; i < 16; i++) begin
      wr_data[32*i +: 32] = $urandom;
    end
  endtask

  task automatic settle;
    while (rd_req || wr_req) begin
      next_cycle();
    end
    wait_cycles(5);
  endtask

  // Compares every known byte of the model with the macro that the map names.
  task automatic check_images;
    -> image_request;
    #0.1;
    for (int chip = 0; chip < CHIPS; chip++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        for (int phase = 0; phase < 2; phase++) begin
          int index;
          logic [7:0] stored;
          index = byte_of(antenna, phase);
          stored = macro_image[macro_of(chip, phase)][chip >> 4][bit_of(chip, antenna) +: 8];
          if (chip_known[chip][index]) begin
            image_bytes_compared++;
            if (stored !== chip_value[chip][8*index +: 8]) begin
              fail($sformatf("macro %0d address %0d bits %0d: %h, expected chip %0d antenna %0d phase %0d %h",
                             macro_of(chip, phase), chip >> 4, bit_of(chip, antenna), stored,
                             chip, antenna, phase, chip_value[chip][8*index +: 8]));
            end
          end
        end
      end
    end
  endtask

  // Asserts rst_n in the middle of the next cycle and releases it early in a later one.
  task automatic reset_for(input int length);
    next_cycle();
    #2;
    rst_n = 1'b0;
    cap_wr_valid = 1'b0;
    wr_req = 1'b0;
    rd_req = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  initial begin
    int blocks [4];
    logic [1:0] half;

    // RESET AND IDLE
    // rst_n falls from unknown at time 0, as an asynchronous reset at power-up.
    rst_n = 1'b0;
    #1;
    if (macro_enable !== 8'h00) begin
      fail($sformatf("A_MEN %b at power-up in reset", macro_enable));
    end
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(10);
    if (reset_idle_cycles < 13) begin
      fail($sformatf("A_MEN checked low in only %0d cycles before the first request", reset_idle_cycles));
    end

    // BLOCK WRITES AND READ BACK
    for (int block = 0; block < 8; block++) begin
      write_block(block);
    end
    for (int block = 0; block < 8; block++) begin
      read_block(block, 2'b11);
      read_block(block, 2'b01);
      read_block(block, 2'b10);
    end
    settle();

    // CAPTURE PAIRS, EACH SLOT AND HALF, READ BY PHASE
    blocks = '{1, 2, 300, 511};
    foreach (blocks[b]) begin
      write_block(blocks[b]);
    end
    settle();
    foreach (blocks[b]) begin
      int order [8];
      order = '{0, 1, 2, 3, 4, 5, 6, 7};
      order.shuffle();
      foreach (order[p]) begin
        capture_pair(16 * blocks[b] + 2 * order[p], random_pair());
        wait_cycles($urandom_range(3, 1));
        read_block(blocks[b], 2'(p % 3 + 1));
        next_cycle();
      end
      read_block(blocks[b], 2'b01);
      read_block(blocks[b], 2'b10);
      read_block(blocks[b], 2'b11);
    end
    settle();
    check_images();

    // BIT MASK, EACH PAIR WRITTEN OVER BESIDE A KNOWN ONE
    for (int slot = 0; slot < 4; slot++) begin
      int word;
      word = 16 * 40 + 4 * slot;
      for (int round = 0; round < 4; round++) begin
        capture_pair(word + 2 * (round % 2), random_pair());
        next_cycle();
        read_block(40, 2'b11);
        next_cycle();
        capture_pair(word + 2 * ((round + 1) % 2), random_pair());
        next_cycle();
        read_block(40, 2'(round % 3 + 1));
        settle();
      end
    end

    // WINDOW END, A READ IN THE CYCLE AFTER THE PAIR'S WRITE
    // Chips arrive in order, so the word of a lower pair still holds chips
    // one buffer turn older. The read is either raised in the cycle after the
    // capture write or already waiting behind it.
    for (int block = 60; block < 66; block++) begin
      write_block(block);
    end
    settle();
    for (int chip = 16 * 60; chip < 16 * 66; chip += 2) begin
      half = 2'((chip / 2) % 3 + 1);
      capture_pair(chip, random_pair());
      if ((chip / 2) % 2 == 0) begin
        next_cycle();
        read_block(chip >> 4, half);
      end else begin
        read_block(chip >> 4, half);
        next_cycle();
      end
      next_cycle();
      wait_cycles($urandom_range(2));
    end
    settle();
    check_images();

    // PRIORITY
    write_block(70);
    capture_pair(16 * 70 + 6, random_pair());
    read_block(70, 2'b11);
    #0.1;
    if (wr_grant !== 1'b0 || rd_grant !== 1'b0) begin
      fail("a grant beside the capture write");
    end
    next_cycle();
    #0.1;
    if (wr_grant !== 1'b1 || rd_grant !== 1'b0) begin
      fail("the block write not granted alone in the cycle after the capture write");
    end
    next_cycle();
    #0.1;
    if (rd_grant !== 1'b1) begin
      fail("the read not granted in the cycle after the block write");
    end
    settle();
    write_block(71);
    read_block(71, 2'b11);
    next_cycle();
    write_block(72);
    capture_pair(16 * 72, random_pair());
    next_cycle();
    capture_pair(16 * 72 + 2, random_pair());
    next_cycle();
    read_block(72, 2'b10);
    settle();

    // ONE PHASE A GROUP
    for (int phase = 0; phase < 2; phase++) begin
      for (int block = 0; block < 32; block++) begin
        read_block(block % 8 + (block / 8) * 64, phase ? 2'b10 : 2'b01);
        next_cycle();
      end
      settle();
    end

    // IDLE HALF HOLDS
    read_block(0, 2'b11);
    read_block(1, 2'b01);
    read_block(2, 2'b10);
    read_block(300, 2'b00);
    read_block(3, 2'b01);
    wait_cycles(3);
    read_block(511, 2'b10);
    settle();

    // SCAN ENABLE CUTS THE MACRO ENABLE
    scan_en = 1'b1;
    wait_cycles(3);
    scan_en = 1'b0;
    write_block(80);
    next_cycle();
    scan_en = 1'b1;
    next_cycle();
    scan_en = 1'b0;
    capture_pair(16 * 81 + 4, random_pair());
    next_cycle();
    scan_en = 1'b1;
    wait_cycles(2);
    scan_en = 1'b0;
    wait_cycles(2);
    write_block(80);
    capture_pair(16 * 81 + 4, random_pair());
    next_cycle();
    settle();
    read_block(80, 2'b11);
    read_block(81, 2'b11);
    settle();

    // RESET IN A READ BURST, AN ACCESS IN THE FIRST CYCLE AFTER
    for (int block = 0; block < 6; block++) begin
      read_block(block, 2'b11);
      next_cycle();
    end
    reset_for(3);
    capture_pair(16 * 90 + 8, random_pair());
    next_cycle();
    read_block(90, 2'b11);
    settle();
    for (int block = 0; block < 4; block++) begin
      write_block(100 + block);
      next_cycle();
    end
    write_block(104);
    reset_for(2);
    read_block(2, 2'b01);
    next_cycle();
    write_block(91);
    settle();
    read_block(91, 2'b11);
    read_block(90, 2'b10);
    settle();

    // RANDOM TRAFFIC ON FEW BLOCKS
    blocks = '{5, 6, 200, 511};
    for (int step = 0; step < 4000; step++) begin
      if ($urandom_range(99) < 25) begin
        capture_pair(16 * blocks[$urandom_range(3)] + 2 * $urandom_range(7), random_pair());
      end
      if (!wr_req && $urandom_range(99) < 10) begin
        write_block(blocks[$urandom_range(3)]);
      end
      if (!rd_req && $urandom_range(99) < 50) begin
        read_block(blocks[$urandom_range(3)], 2'($urandom_range(3)));
      end
      next_cycle();
    end
    settle();
    check_images();

    // SUMMARY
    $display("reads %0d, bytes %0d, held bytes %0d, macro bytes %0d, capture writes %0d, block writes %0d",
             reads_checked, bytes_compared, held_bytes_compared, image_bytes_compared, capture_writes, block_writes);
    $display("reads after a capture %0d, after a block write %0d, kept pairs %0d lower %0d upper",
             reads_after_capture, reads_after_write, kept_pairs[0], kept_pairs[1]);
    $display("one-phase read cycles %0d on-time %0d late, burst ends %0d, scan cuts %0d, grants met capture-write-read %0d",
             one_phase_cycles[0], one_phase_cycles[1], burst_ends, scan_cut_accesses, priority_all);
    for (int slot = 0; slot < 4; slot++) begin
      for (int upper = 0; upper < 2; upper++) begin
        for (int read_half = 1; read_half < 4; read_half++) begin
          if (!capture_seen[slot][upper][read_half]) begin
            fail($sformatf("no captured chip of slot %0d upper %0d read back with half %b", slot, upper, 2'(read_half)));
          end
        end
      end
    end
    foreach (pair_after_capture[pair]) begin
      if (!pair_after_capture[pair]) begin
        fail($sformatf("pair %0d of a block not read in the cycle after its capture write", pair));
      end
    end
    if (reads_checked < 1000 || held_bytes_compared < 5000 || kept_pairs[0] < 8 || kept_pairs[1] < 8
        || one_phase_cycles[0] < 32 || one_phase_cycles[1] < 32 || reads_after_write < 3
        || burst_ends < 100 || scan_cut_accesses < 2 || scan_cycles < 6 || priority_all < 1
        || priority_capture_write < 10 || priority_write_read < 10 || priority_capture_read < 10) begin
      fail("too little traffic was checked");
    end
    if (errors == 0) begin
      $display("PASS sample_buffer_lp_tb: %0d reads, %0d capture writes, %0d block writes", reads_checked, capture_writes, block_writes);
    end else begin
      $fatal(1, "FAIL sample_buffer_lp_tb with %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(100000 * CLOCK_PERIOD);
    $fatal(1, "watchdog expired");
  end

endmodule
