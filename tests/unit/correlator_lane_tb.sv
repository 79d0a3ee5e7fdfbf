// Unit testbench of one correlator lane against partial sums computed from the buffer chips.
module correlator_lane_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         blk_valid = 1'b0;
  logic [7:0]   blk_tag = '0;
  logic [511:0] blk_data = '0;
  logic [15:0]  code_bits = '0;
  logic [7:0]   cfg_hyp = '0;
  logic [4:0]   cfg_shift = '0;
  logic         cfg_active = 1'b0;
  logic         snap_valid;
  logic [1:0]   snap_seg;
  logic [7:0]   snap_hyp;
  logic         snap_active;
  logic [703:0] snap_data;
  int           errors = 0;

  always #5 clk = ~clk;

  correlator_lane #(.INDEX(0)) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .blk_valid   (blk_valid),
    .blk_tag     (blk_tag),
    .blk_data    (blk_data),
    .code_bits   (code_bits),
    .cfg_hyp     (cfg_hyp),
    .cfg_shift   (cfg_shift),
    .cfg_active  (cfg_active),
    .snap_valid  (snap_valid),
    .snap_seg    (snap_seg),
    .snap_hyp    (snap_hyp),
    .snap_active (snap_active),
    .snap_data   (snap_data)
  );

  // BUFFER AND CODE OF A GROUP
  logic [31:0] chip_word [8192];
  bit          code [4096];

  function automatic logic [511:0] block_word(input int block);
    logic [511:0] word;
    for (int i = 0; i < 16; i++) begin
      word[32*i +: 32] = chip_word[16*(block % 512)+i];
    end
    return word;
  endfunction

  function automatic logic [15:0] code_block(input int index);
    logic [15:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[i] = code[16*index+i];
    end
    return bits;
  endfunction

  // REFERENCE PARTIAL SUMS
  typedef struct {
    logic [1:0]   segment;
    logic [7:0]   hyp;
    logic         active;
    logic [703:0] data;
  } snapshot_t;

  snapshot_t expected [$];

  task automatic add_expected(input int base, input int shift, input logic [7:0] hyp, input logic active);
    int total_i [2][16];
    int total_q [2][16];
    for (int segment = 0; segment < 4; segment++) begin
      snapshot_t snapshot;
      for (int a = 0; a < 2; a++) begin
        for (int q = 0; q < 16; q++) begin
          total_i[a][q] = 0;
          total_q[a][q] = 0;
        end
      end
      for (int k = 1024 * segment; k < 1024 * (segment + 1); k++) begin
        int chip;
        chip = (16 * base + shift + k) % 8192;
        for (int a = 0; a < 2; a++) begin
          logic [7:0] sample;
          int         in_phase;
          int         quadrature;
          int         swap;
          sample = chip_word[chip][16*a+8*hyp[0] +: 8];
          in_phase = $signed(sample[3:0]);
          quadrature = $signed(sample[7:4]);
          // multiply by (-j) once for each quarter turn
          for (int turn = 0; turn < k % 4; turn++) begin
            swap = in_phase;
            in_phase = quadrature;
            quadrature = -swap;
          end
          if (code[k]) begin
            in_phase = -in_phase;
            quadrature = -quadrature;
          end
          total_i[a][k%16] += in_phase;
          total_q[a][k%16] += quadrature;
        end
      end
      snapshot.segment = 2'(segment);
      snapshot.hyp = hyp;
      snapshot.active = active;
      for (int a = 0; a < 2; a++) begin
        for (int q = 0; q < 16; q++) begin
          snapshot.data[22*(16*a+q) +: 11] = 11'(total_i[a][q]);
          snapshot.data[22*(16*a+q)+11 +: 11] = 11'(total_q[a][q]);
        end
      end
      expected.push_back(snapshot);
    end
  endtask

  // CYCLE SCHEDULE
  typedef struct {
    logic         valid;
    logic [7:0]   tag;
    logic [511:0] data;
    logic [15:0]  code;
    logic         set_config;
    logic [7:0]   hyp;
    logic [4:0]   shift;
    logic         active;
  } cycle_t;

  cycle_t schedule [$];

  function automatic cycle_t idle_cycle();
    cycle_t cycle;
    cycle.valid = 1'b0;
    cycle.tag = 8'($urandom);
    cycle.data = 'x;
    cycle.code = 'x;
    cycle.set_config = 1'b0;
    cycle.hyp = '0;
    cycle.shift = '0;
    cycle.active = 1'b0;
    return cycle;
  endfunction

  function automatic cycle_t foreign_read();
    cycle_t cycle;
    cycle = idle_cycle();
    cycle.valid = 1'b1;
    cycle.tag[7:6] = 2'($urandom_range(1, 3));
    for (int i = 0; i < 16; i++) begin
      cycle.data[32*i +: 32] = $urandom;
    end
    return cycle;
  endfunction

  // Settings change up to three cycles ahead of the first return of a group,
  // as they do when the sequencer issues that read.
  task automatic add_group(input int base, input int shift, input logic [7:0] hyp, input logic active,
                           input int stall_percent, input int advance);
    int     first;
    cycle_t cycle;

    add_expected(base, shift, hyp, active);
    first = 0;
    for (int k = 0; k <= 256; k++) begin
      while ($urandom_range(0, 99) < stall_percent) begin
        schedule.push_back(($urandom_range(0, 3) == 0) ? foreign_read() : idle_cycle());
      end
      cycle = idle_cycle();
      cycle.valid = 1'b1;
      cycle.tag = {2'b00, 2'(k == 0 ? $urandom : (k - 1) / 64), k == 256, k > 0 && k % 64 == 0,
                   k > 0, k == 0};
      cycle.data = block_word(base + k);
      cycle.code = (k > 0) ? code_block(k - 1) : 'x;
      if (k == 0) begin
        first = schedule.size();
      end
      schedule.push_back(cycle);
    end
    if (first - advance < 0) begin
      advance = first;
    end
    schedule[first-advance].set_config = 1'b1;
    schedule[first-advance].hyp = hyp;
    schedule[first-advance].shift = 5'(shift);
    schedule[first-advance].active = active;
  endtask

  task automatic fill_random(input int base);
    for (int c = 16 * base; c < 16 * base + 4128; c++) begin
      chip_word[c % 8192] = $urandom;
    end
    for (int k = 0; k < 4096; k++) begin
      code[k] = $urandom_range(0, 1);
    end
  endtask

  task automatic fill_constant(input int base, input logic [31:0] word, input bit bit_value);
    for (int c = 16 * base; c < 16 * base + 4128; c++) begin
      chip_word[c % 8192] = word;
    end
    for (int k = 0; k < 4096; k++) begin
      code[k] = bit_value;
    end
  endtask

  // DRIVER
  int          cycle_count = 0;
  int          return_cycle [$];   // cycle of every segment-end return
  logic [15:0] schedule_code = '0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  always @(posedge clk) begin
    if (blk_valid && blk_tag[7:6] == 2'd0 && blk_tag[1]) begin
      code_bits <= schedule_code;
    end
  end

  task automatic play();
    foreach (schedule[i]) begin
      @(negedge clk);
      blk_valid = schedule[i].valid;
      blk_tag = schedule[i].tag;
      if (schedule[i].valid) begin
        blk_data = schedule[i].data;
      end
      schedule_code = schedule[i].code;
      if (schedule[i].set_config) begin
        cfg_hyp = schedule[i].hyp;
        cfg_shift = schedule[i].shift;
        cfg_active = schedule[i].active;
      end
      if (blk_valid && blk_tag[7:6] == 2'd0 && blk_tag[2]) begin
        return_cycle.push_back(cycle_count);
      end
    end
    @(negedge clk);
    blk_valid = 1'b0;
    repeat (8) @(negedge clk);
    schedule.delete();
  endtask

  // MONITOR
  int           snapshots = 0;
  logic [703:0] last_data = '0;
  logic         last_valid = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (snap_valid) begin
        snapshot_t want;
        int        latency;
        if (last_valid) begin
          errors++;
          $error("snap_valid high for two cycles");
        end
        if (expected.size() == 0) begin
          errors++;
          $error("unexpected snapshot");
        end else begin
          want = expected.pop_front();
          latency = cycle_count - return_cycle.pop_front();
          if (latency != 2) begin
            errors++;
            $error("snapshot %0d came %0d cycles after its return", snapshots, latency);
          end
          if (snap_seg !== want.segment || snap_hyp !== want.hyp || snap_active !== want.active) begin
            errors++;
            $error("snapshot %0d: segment %0d hyp %0d active %0d, expected %0d %0d %0d", snapshots,
                   snap_seg, snap_hyp, snap_active, want.segment, want.hyp, want.active);
          end
          for (int value = 0; value < 64; value++) begin
            if (snap_data[11*value +: 11] !== want.data[11*value +: 11]) begin
              errors++;
              $error("snapshot %0d value %0d: got %0d, expected %0d", snapshots, value,
                     $signed(snap_data[11*value +: 11]), $signed(want.data[11*value +: 11]));
            end
          end
        end
        snapshots++;
      end else if (snap_data !== last_data && snapshots > 0) begin
        errors++;
        $error("snapshot data changed without snap_valid");
      end
      last_data = snap_data;
      last_valid = snap_valid;
    end
  end

  // TESTS
  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (snap_valid !== 1'b0 || snap_seg !== '0 || snap_hyp !== '0 || snap_active !== 1'b0) begin
      errors++;
      $error("snapshot controls not cleared by reset");
    end

    // shift 0, phase 0, no stalls
    fill_random(10);
    add_group(10, 0, 8'd20, 1'b1, 0, 3);
    play();

    // shift 16 and shift 7 back to back with stalls and foreign reads
    fill_random(100);
    add_group(100, 16, 8'd37, 1'b0, 20, 3);
    fill_random(101);
    add_group(101, 7, 8'd38, 1'b1, 20, 2);
    fill_random(400);
    add_group(400, 12, 8'd255, 1'b1, 5, 0);
    play();

    // settings change while the last blocks of the previous group return
    fill_random(20);
    add_group(20, 4, 8'd10, 1'b1, 0, 3);
    fill_random(40);
    add_group(40, 11, 8'd11, 1'b1, 0, 3);
    play();

    // largest sums: every term of a position has the same value
    fill_constant(200, 32'h8888_8888, 1'b1);
    add_group(200, 3, 8'd1, 1'b1, 10, 1);
    play();
    fill_constant(300, 32'h8888_8888, 1'b0);
    add_group(300, 9, 8'd2, 1'b1, 10, 3);
    play();

    // window across the end of the buffer
    fill_random(450);
    add_group(450, 5, 8'd101, 1'b1, 10, 3);
    play();

    // random groups
    for (int trial = 0; trial < 6; trial++) begin
      int base;
      int shift;
      base = $urandom_range(0, 511);
      shift = $urandom_range(0, 16);
      fill_random(base);
      add_group(base, shift, 8'($urandom), 1'($urandom), $urandom_range(0, 30), $urandom_range(0, 3));
      play();
    end

    if (expected.size() != 0) begin
      errors++;
      $error("%0d snapshots missing", expected.size());
    end
    if (errors == 0) begin
      $display("PASS correlator_lane_tb, %0d snapshots", snapshots);
    end else begin
      $error("FAIL correlator_lane_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
