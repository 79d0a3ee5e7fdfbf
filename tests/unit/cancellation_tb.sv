// Unit testbench of the cancellation against a model written from the specification.
module cancellation_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  // DUT
  logic         gain_clear = 1'b0;
  logic [7:0]   det_hyp = '0;
  logic [3:0]   det_sig = '0;
  logic         gain_valid = 1'b0;
  logic [7:0]   gain_hyp = '0;
  logic         gain_ant = 1'b0;
  logic [1:0]   gain_seg = '0;
  logic [14:0]  gain_i = '0;
  logic [14:0]  gain_q = '0;
  logic         cancel_start = 1'b0;
  logic [12:0]  window_start = '0;
  logic         rd_req;
  logic [8:0]   rd_addr;
  logic [7:0]   rd_tag;
  logic         rd_grant;
  logic         rd_valid;
  logic [7:0]   rd_return_tag;
  logic [511:0] rd_data;
  logic         wr_req;
  logic [8:0]   wr_addr;
  logic [511:0] wr_data;
  logic         wr_grant;
  logic [15:0]  code_bits;
  logic [15:0]  code_ahead;
  logic         done;

  cancellation u_cancel (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .gain_clear    (gain_clear),
    .det_hyp       (det_hyp),
    .det_sig       (det_sig),
    .gain_valid    (gain_valid),
    .gain_hyp      (gain_hyp),
    .gain_ant      (gain_ant),
    .gain_seg      (gain_seg),
    .gain_i        (gain_i),
    .gain_q        (gain_q),
    .cancel_start  (cancel_start),
    .window_start  (window_start),
    .cap_wr_valid  (1'b0),
    .cap_wr_pair   (3'd0),
    .cap_wr_addr   (9'd0),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_tag        (rd_tag),
    .rd_grant      (rd_grant),
    .rd_valid      (rd_valid),
    .rd_return_tag (rd_return_tag),
    .rd_data       (rd_data),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_keep       (),
    .wr_grant      (wr_grant),
    .code_bits     (code_bits),
    .code_ahead    (code_ahead),
    .done          (done)
  );

  // BUFFER MODEL
  // Capture writes take the port at random (stall_mode 1 at most once in 48 cycles as capture
  // can, stall_mode 2 in 30% of cycles) and go to a block outside the cancelled range.
  logic [511:0] memory [512];
  logic [511:0] expected [512];
  logic [511:0] original [512];
  logic         capture_busy = 1'b0;
  int           stall_mode = 0;
  int           since_capture = 100;
  logic [8:0]   spare_block = '0;
  logic         return_valid [2];
  logic [7:0]   return_tag [2];
  logic [511:0] return_data [2];

  assign wr_grant = wr_req & !capture_busy;
  assign rd_grant = rd_req & !capture_busy & !wr_req;

  initial begin
    for (int stage = 0; stage < 2; stage++) begin
      return_valid[stage] = 1'b0;
    end
    rd_valid = 1'b0;
  end

  always @(posedge clk) begin
    logic busy;
    int   macro;
    logic [63:0] word;

    if (capture_busy) begin
      macro = $urandom_range(7);
      word = {$urandom, $urandom};
      memory[spare_block][64*macro +: 64] <= word;
      expected[spare_block][64*macro +: 64] <= word;
    end
    if (wr_grant) begin
      memory[wr_addr] <= wr_data;
    end
    return_valid[0] <= rd_grant & rst_n;
    return_tag[0] <= rd_tag;
    return_data[0] <= memory[rd_addr];
    return_valid[1] <= return_valid[0] & rst_n;
    return_tag[1] <= return_tag[0];
    return_data[1] <= return_data[0];
    if (return_valid[1]) begin
      rd_data <= #1 return_data[1];
    end
    rd_valid <= #1 return_valid[1] & rst_n;
    rd_return_tag <= #1 return_tag[1];

    busy = 1'b0;
    case (stall_mode)
      1: busy = since_capture >= 47 && $urandom_range(40) == 0;
      2: busy = $urandom_range(9) < 3;
      default: busy = 1'b0;
    endcase
    capture_busy <= #1 busy;
    since_capture <= busy ? 0 : since_capture + 1;
  end

  // CODE GENERATOR MODEL
  logic z [4128];
  int   code_block = 0;

  function automatic void make_code(input int number);
    logic [24:0] x;
    logic [24:0] y;
    logic x_new;
    logic y_new;
    x = {1'b1, 24'(number)};
    y = '1;
    for (int chip = 0; chip < 4128; chip++) begin
      z[chip] = x[0] ^ y[0];
      x_new = x[3] ^ x[0];
      y_new = y[3] ^ y[2] ^ y[1] ^ y[0];
      x = {x_new, x[24:1]};
      y = {y_new, y[24:1]};
    end
  endfunction

  function automatic logic [15:0] code_of_block(input int block);
    logic [15:0] bits;
    for (int chip = 0; chip < 16; chip++) begin
      bits[chip] = z[16*block + chip];
    end
    return bits;
  endfunction

  always @(posedge clk) begin
    if (rd_valid && rd_return_tag[0]) begin
      code_block <= #1 0;
      code_ahead <= #1 code_of_block(0);
    end else if (rd_valid && rd_return_tag[1]) begin
      code_bits <= #1 code_of_block(code_block);
      code_ahead <= #1 code_of_block(code_block + 1);
      code_block <= #1 code_block + 1;
    end
  end

  // REFERENCE MODEL
  int gain_value [3][2][4][2];         // [slot][antenna][segment][I, Q], quantized
  int measured [3][2][4][2];           // as driven

  function automatic int floor_div(input int value, input int divisor);
    int quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && value < 0) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  function automatic int nibble(input logic [3:0] value);
    return value[3] ? int'(value) - 16 : int'(value);
  endfunction

  task automatic cancel_model(input int hypothesis, input int signature, input int window);
    int delay_least;
    int base_block;
    int feedback [2][2][2];
    int regenerated [2];
    int chip_index;
    int block;
    int index;
    int delay;
    int k;
    int sigma;
    int v_i;
    int v_q;
    int quotient;
    int old;

    delay_least = 1000;
    for (int slot = 0; slot < 3; slot++) begin
      index = hypothesis - 1 + slot;
      if (index >= 0 && index <= 255 && index / 2 < delay_least) begin
        delay_least = index / 2;
      end
    end
    base_block = (window + delay_least) / 16;
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int phase = 0; phase < 2; phase++) begin
        feedback[antenna][phase][0] = 8;
        feedback[antenna][phase][1] = 8;
      end
    end

    for (int m = 0; m < 257; m++) begin
      block = (base_block + m) % 512;
      for (int chip = 0; chip < 16; chip++) begin
        chip_index = 16 * (base_block + m) + chip;
        for (int antenna = 0; antenna < 2; antenna++) begin
          for (int phase = 0; phase < 2; phase++) begin
            regenerated[0] = 0;
            regenerated[1] = 0;
            for (int slot = 0; slot < 3; slot++) begin
              index = hypothesis - 1 + slot;
              if (index < 0 || index > 255 || index % 2 != phase) begin
                continue;
              end
              delay = index / 2;
              k = chip_index - window - delay;
              if (k < 0 || k > 4095) begin
                continue;
              end
              sigma = (z[k] ? -1 : 1) * ($countones(signature & (k % 16)) % 2 == 1 ? -1 : 1);
              v_i = gain_value[slot][antenna][k / 1024][0];
              v_q = gain_value[slot][antenna][k / 1024][1];
              case (k % 4)
                0: begin regenerated[0] += sigma * v_i; regenerated[1] += sigma * v_q; end
                1: begin regenerated[0] -= sigma * v_q; regenerated[1] += sigma * v_i; end
                2: begin regenerated[0] -= sigma * v_i; regenerated[1] -= sigma * v_q; end
                default: begin regenerated[0] += sigma * v_q; regenerated[1] -= sigma * v_i; end
              endcase
            end
            for (int component = 0; component < 2; component++) begin
              quotient = floor_div(regenerated[component] + feedback[antenna][phase][component], 16);
              feedback[antenna][phase][component] = regenerated[component] + feedback[antenna][phase][component] - 16 * quotient;
              old = nibble(expected[block][32*chip + 8*(2*antenna + phase) + 4*component +: 4]);
              old = old - quotient;
              old = old > 7 ? 7 : (old < -8 ? -8 : old);
              expected[block][32*chip + 8*(2*antenna + phase) + 4*component +: 4] = 4'(old);
            end
          end
        end
      end
    end
  endtask

  // STIMULUS
  int errors = 0;
  int detections = 0;
  int cycles_worst [3];
  int cycles_total [3];
  int cycles_count [3];

  task automatic send_gain(input int hypothesis_sent, input int antenna, input int segment, input int value_i, input int value_q);
    @(negedge clk);
    gain_valid <= 1'b1;
    gain_hyp <= 8'(hypothesis_sent);
    gain_ant <= antenna[0];
    gain_seg <= 2'(segment);
    gain_i <= 15'(value_i);
    gain_q <= 15'(value_q);
    @(negedge clk);
    gain_valid <= 1'b0;
  endtask

  task automatic run_detection(input int hypothesis, input int signature, input int window, input int code_number,
                               input int magnitude, input int missing_slot);
    int value_i;
    int value_q;
    int cycles;
    int first_block;

    make_code(code_number);
    @(negedge clk);
    gain_clear <= 1'b1;
    det_hyp <= 8'(hypothesis);
    det_sig <= 4'(signature);
    @(negedge clk);
    gain_clear <= 1'b0;

    for (int slot = 0; slot < 3; slot++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        for (int segment = 0; segment < 4; segment++) begin
          gain_value[slot][antenna][segment][0] = 0;
          gain_value[slot][antenna][segment][1] = 0;
          if (hypothesis - 1 + slot < 0 || hypothesis - 1 + slot > 255 || slot == missing_slot) begin
            continue;
          end
          value_i = $urandom_range(2 * magnitude) - magnitude;
          value_q = $urandom_range(2 * magnitude) - magnitude;
          send_gain(hypothesis - 1 + slot, antenna, segment, value_i, value_q);
          gain_value[slot][antenna][segment][0] = floor_div(value_i + 32, 64);
          gain_value[slot][antenna][segment][1] = floor_div(value_q + 32, 64);
        end
      end
    end

    // Gains of hypotheses outside the detection's set must be ignored.
    send_gain((hypothesis + 2) % 256, 0, 0, 8000, -8000);
    send_gain((hypothesis + 254) % 256, 1, 3, -8000, 8000);
    if (hypothesis == 0) begin
      send_gain(255, 0, 1, 8000, 8000);
    end
    if (hypothesis == 255) begin
      send_gain(0, 1, 2, -8000, -8000);
    end

    first_block = (window + ((hypothesis == 0 ? 0 : hypothesis - 1) / 2)) / 16;
    base_address = 9'(first_block);
    spare_block = 9'(first_block + 300);
    for (int block = 0; block < 512; block++) begin
      expected[block] = memory[block];
      original[block] = memory[block];
    end
    cancel_model(hypothesis, signature, window);

    @(negedge clk);
    cancel_start <= 1'b1;
    window_start <= 13'(window);
    @(negedge clk);
    cancel_start <= 1'b0;
    window_start <= 13'(window ^ 13'h1555);
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        $error("detection %0d: no done after %0d cycles", detections, cycles);
        errors++;
        break;
      end
    end
    repeat (2) @(negedge clk);

    if (reads_granted != 258 || writes_granted != 257) begin
      errors++;
      $error("detection %0d: %0d reads and %0d writes, expected 258 and 257", detections, reads_granted, writes_granted);
    end

    for (int block = 0; block < 512; block++) begin
      if (memory[block] !== expected[block]) begin
        errors++;
        if (errors < 10) begin
          $error("detection %0d (h %0d, s %0d, W %0d, stall mode %0d): block %0d differs", detections, hypothesis,
                 signature, window, stall_mode, block);
          for (int chip = 0; chip < 16; chip++) begin
            if (memory[block][32*chip +: 32] !== expected[block][32*chip +: 32]) begin
              $display("  chip %0d: before %h expected %h written %h", chip, original[block][32*chip +: 32],
                       expected[block][32*chip +: 32], memory[block][32*chip +: 32]);
            end
          end
        end
      end
    end
    $display("detection %0d: h %0d s %0d W %0d offset %0d stall mode %0d magnitude %0d: %0d cycles", detections,
             hypothesis, signature, window, (window + ((hypothesis == 0 ? 0 : hypothesis - 1) / 2)) % 16, stall_mode,
             magnitude, cycles);
    cycles_worst[stall_mode] = cycles > cycles_worst[stall_mode] ? cycles : cycles_worst[stall_mode];
    cycles_total[stall_mode] += cycles;
    cycles_count[stall_mode]++;
    detections++;
  endtask

  // A reset in the middle of a cancellation must leave the unit idle and ready for the next one.
  task automatic reset_during_cancellation(input int hypothesis, input int window, input int delay);
    base_address = 9'((window + (hypothesis - 1) / 2) / 16);
    @(negedge clk);
    gain_clear <= 1'b1;
    det_hyp <= 8'(hypothesis);
    @(negedge clk);
    gain_clear <= 1'b0;
    cancel_start <= 1'b1;
    window_start <= 13'(window);
    @(negedge clk);
    cancel_start <= 1'b0;
    repeat (delay) @(negedge clk);
    rst_n <= 1'b0;
    repeat (2) @(negedge clk);
    if (rd_req !== 1'b0 || wr_req !== 1'b0 || done !== 1'b0) begin
      $error("requests or done not cleared by the reset");
      errors++;
    end
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    if (rd_req !== 1'b0 || wr_req !== 1'b0 || done !== 1'b0) begin
      $error("requests or done raised after the reset");
      errors++;
    end
    $display("reset after %0d cycles of a cancellation", delay);
  endtask

  // REQUEST CHECKS
  // A cancellation first reads block B0 once to load the code generator, then reads and
  // writes blocks B0 to B0 + 256 in order.
  logic       held_read = 1'b0;
  logic [8:0] held_read_addr;
  logic       held_write = 1'b0;
  logic [8:0] held_write_addr;
  logic [8:0] base_address = '0;
  int         reads_granted = 0;
  int         writes_granted = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_read && (!rd_req || rd_addr != held_read_addr)) begin
        $error("read request dropped before its grant");
        errors++;
      end
      if (held_write && (!wr_req || wr_addr != held_write_addr)) begin
        $error("write request dropped before its grant");
        errors++;
      end
      if (rd_req && rd_tag[7:6] != 2'b01) begin
        $error("read tag without the cancellation user field");
        errors++;
      end
    end
    if (cancel_start) begin
      reads_granted <= 0;
      writes_granted <= 0;
    end else if (rst_n) begin
      if (rd_grant) begin
        if (reads_granted == 0 && (rd_tag[1:0] != 2'b01 || rd_addr != base_address)) begin
          $error("first read is not the load read of block %0d", base_address);
          errors++;
        end
        if (reads_granted > 0 && (rd_tag[1:0] != 2'b10 || rd_addr != 9'(base_address + reads_granted - 1))) begin
          $error("read %0d of block %0d with tag %h, expected block %0d", reads_granted, rd_addr, rd_tag,
                 9'(base_address + reads_granted - 1));
          errors++;
        end
        reads_granted <= reads_granted + 1;
      end
      if (wr_grant) begin
        if (wr_addr != 9'(base_address + writes_granted)) begin
          $error("write %0d of block %0d, expected block %0d", writes_granted, wr_addr, 9'(base_address + writes_granted));
          errors++;
        end
        writes_granted <= writes_granted + 1;
      end
    end
    held_read <= rd_req & !rd_grant;
    held_read_addr <= rd_addr;
    held_write <= wr_req & !wr_grant;
    held_write_addr <= wr_addr;
  end

  // SEQUENCE
  int hypotheses [12] = '{0, 1, 2, 127, 128, 253, 254, 255, 37, 90, 200, 161};

  initial begin
    for (int block = 0; block < 512; block++) begin
      for (int word = 0; word < 16; word++) begin
        memory[block][32*word +: 32] = $urandom;
      end
    end
    for (int mode = 0; mode < 3; mode++) begin
      cycles_worst[mode] = 0;
      cycles_total[mode] = 0;
      cycles_count[mode] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    for (int mode = 0; mode < 3; mode++) begin
      stall_mode = mode;
      for (int test = 0; test < 12; test++) begin
        run_detection(hypotheses[(test + 5 * mode) % 12], $urandom_range(15),
                      test == 3 ? 8191 - $urandom_range(100) : $urandom_range(8191), $urandom_range(8191),
                      test % 3 == 0 ? 300 : 8192, test == 7 ? 2 : -1);
      end
    end

    stall_mode = 1;
    reset_during_cancellation(77, $urandom_range(8191), 1 + $urandom_range(400));
    run_detection(78, $urandom_range(15), $urandom_range(8191), $urandom_range(8191), 8192, -1);

    for (int mode = 0; mode < 3; mode++) begin
      $display("stall mode %0d: %0d detections, mean %0d cycles, worst %0d cycles", mode, cycles_count[mode],
               cycles_total[mode] / cycles_count[mode], cycles_worst[mode]);
    end
    if (errors == 0) begin
      $display("PASS cancellation_tb: %0d detections", detections);
    end else begin
      $error("FAIL cancellation_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
