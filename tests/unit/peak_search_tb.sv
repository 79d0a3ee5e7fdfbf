// Unit testbench of peak_search reading energies through energy_map.
module peak_search_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // DESIGN UNDER TEST
  logic        wr_valid = 1'b0;
  logic        wr_macro = 1'b0;
  logic [8:0]  wr_addr = 9'd0;
  logic [63:0] wr_data = 64'd0;
  logic        map_rd_req;
  logic        map_rd_macro;
  logic [8:0]  map_rd_addr;
  logic        map_rd_valid;
  logic [63:0] map_rd_data;
  logic        start = 1'b0;
  logic        pass = 1'b0;
  logic [1:0]  search_number = 2'd0;
  logic        overrun = 1'b0;
  logic [7:0]  window_length = 8'd1;
  logic [15:0] threshold = 16'd0;
  logic [15:0] sig_mask = 16'hffff;
  logic [26:0] floor_sum = 27'd0;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic [2:0]  det_count;
  logic [31:0] det_hyp;
  logic [15:0] det_sig;
  logic        done;

  energy_map u_map (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .wr_valid (wr_valid),
    .wr_macro (wr_macro),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_req   (map_rd_req),
    .rd_macro (map_rd_macro),
    .rd_addr  (map_rd_addr),
    .rd_valid (map_rd_valid),
    .rd_data  (map_rd_data)
  );

  peak_search u_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .pass          (pass),
    .search_number (search_number),
    .overrun       (overrun),
    .window_length (window_length),
    .threshold     (threshold),
    .sig_mask      (sig_mask),
    .floor_sum     (floor_sum),
    .map_rd_req    (map_rd_req),
    .map_rd_macro  (map_rd_macro),
    .map_rd_addr   (map_rd_addr),
    .map_rd_valid  (map_rd_valid),
    .map_rd_data   (map_rd_data),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .det_count     (det_count),
    .det_hyp       (det_hyp),
    .det_sig       (det_sig),
    .done          (done)
  );

  // REFERENCE MODEL
  int unsigned energy [256][16];
  int unsigned expect_energy [$];
  int unsigned expect_hyp [$];
  int unsigned expect_sig [$];
  int          errors = 0;
  int          searches = 0;
  int          detections = 0;
  int          worst_margin = 1000000;
  int          forced_sum = -1;

  function automatic void reference(input int length, input int unsigned scale, input logic [15:0] mask,
                                    input int unsigned sum);
    longint unsigned floor_value;
    longint unsigned product;
    int unsigned     value;
    bit              local_max;
    int              position;

    expect_energy.delete();
    expect_hyp.delete();
    expect_sig.delete();
    floor_value = longint'(sum) / (32 * length);
    product = longint'(scale) * floor_value;

    for (int h = 0; h < 2 * length; h++) begin
      for (int s = 0; s < 16; s++) begin
        value = energy[h][s];
        local_max = ((h == 0) || (value > energy[h - 1][s]))
                  && ((h + 1 == 2 * length) || (value >= energy[h + 1][s]));
        if ((256 * longint'(value) > product) && local_max && mask[s]) begin
          position = 0;
          while ((position < expect_energy.size()) && (expect_energy[position] >= value)) begin
            position++;
          end
          if (position < 4) begin
            expect_energy.insert(position, value);
            expect_hyp.insert(position, h);
            expect_sig.insert(position, s);
            if (expect_energy.size() > 4) begin
              void'(expect_energy.pop_back());
              void'(expect_hyp.pop_back());
              void'(expect_sig.pop_back());
            end
          end
        end
      end
    end
  endfunction

  // MAP LOADING
  task automatic write_row(input int h);
    for (int quad = 0; quad < 4; quad++) begin
      @(negedge clk);
      wr_valid = 1'b1;
      wr_macro = h[0];
      wr_addr = 9'(4 * (h >> 1) + quad);
      for (int field = 0; field < 4; field++) begin
        wr_data[16 * field +: 16] = 16'(energy[h][4 * quad + field]);
      end
    end
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  function automatic int unsigned pick(input int pattern);
    case (pattern)
      0: return $urandom_range(65535, 0);
      1: return $urandom_range(7, 0);
      2: return $urandom_range(99, 0);
      3: return 65535;
      4: return 0;
      default: return $urandom_range(3000, 0);
    endcase
  endfunction

  // Sparse peaks of a few repeated energies, with plateaus and peaks on the
  // first and last hypothesis. The last row holds a peak under a higher one on
  // signature 15, so a last row compared with its own words loses it.
  task automatic add_peaks(input int length);
    int h;
    int s;
    int unsigned value;

    for (int k = 0; k < 12; k++) begin
      h = $urandom_range(2 * length - 1, 0);
      s = $urandom_range(15, 0);
      value = 500 + 100 * $urandom_range(2, 0);
      energy[h][s] = value;
      if (($urandom_range(3, 0) == 0) && (h + 1 < 2 * length)) begin
        energy[h + 1][s] = value;
      end
    end
    energy[0][$urandom_range(15, 0)] = 700;
    energy[2 * length - 1][4 * $urandom_range(2, 0) + 3] = 900;
    energy[2 * length - 1][15] = 950;
  endtask

  // MAP CONTENTS
  task automatic prepare_map(input int length, input int pattern);
    for (int h = 0; h < 256; h++) begin
      for (int s = 0; s < 16; s++) begin
        energy[h][s] = pick(pattern);
      end
    end
    if (pattern == 2) begin
      add_peaks(length);
    end

    // The row past the window holds the largest energy, so that reading it
    // as a neighbour would hide last-row peaks.
    if (2 * length < 256) begin
      for (int s = 0; s < 16; s++) begin
        energy[2 * length][s] = 65535;
      end
    end
    for (int h = 0; h < 2 * length + 1 && h < 256; h++) begin
      write_row(h);
    end
  endtask

  // SEARCH RUN
  task automatic search(input int length, input int unsigned scale, input logic [15:0] mask,
                        input bit random_sum, input bit after_reset);
    longint unsigned total;
    int unsigned     sum;
    int              cycles;
    int              records;
    bit              finished;
    logic [31:0]     record;
    logic [27:0]     body;
    logic            search_pass;
    logic [1:0]      search_id;
    logic [2:0]      held_count;
    logic [31:0]     held_hyp;
    logic [15:0]     held_sig;

    total = 0;
    for (int h = 0; h < 2 * length; h++) begin
      for (int s = 0; s < 16; s++) begin
        total += energy[h][s];
      end
    end
    sum = random_sum ? $urandom_range(27'h7ffffff, 0) : int'(total & 64'h7ffffff);
    if (forced_sum >= 0) begin
      sum = forced_sum;
      forced_sum = -1;
    end
    reference(length, scale, mask, sum);

    search_pass = 1'($urandom_range(1, 0));
    search_id = 2'($urandom_range(3, 0));

    if (!after_reset) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    window_length = 8'(length);
    threshold = 16'(scale);
    sig_mask = mask;
    floor_sum = 27'(sum);
    pass = search_pass;
    search_number = search_id;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    cycles = 1;
    records = 0;
    finished = 1'b0;
    while (!finished && (cycles < 32 * length + 400)) begin
      if (rec_valid) begin
        record = rec_data;
        body = record[27:0];
        if (record[31] !== overrun || record[30:29] !== search_id || record[28] !== search_pass) begin
          $error("record %0d header %h, overrun %b search %0d pass %b", records, record, overrun, search_id,
                 search_pass);
          errors++;
        end
        if (records < expect_energy.size()) begin
          if (body !== {4'(expect_sig[records]), 8'(expect_hyp[records]), 16'(expect_energy[records])}) begin
            $error("record %0d is %h, expected s %0d h %0d E %0d", records, body, expect_sig[records],
                   expect_hyp[records], expect_energy[records]);
            errors++;
          end
          if (done) begin
            $error("done with detection record %0d", records);
            errors++;
          end
        end else begin
          if (body !== {4'd0, 8'(expect_energy.size()), 16'd0}) begin
            $error("end record is %h, expected count %0d", body, expect_energy.size());
            errors++;
          end
          if (!done) begin
            $error("end record without done");
            errors++;
          end
        end
        records++;
      end else if (done) begin
        $error("done without a record");
        errors++;
      end
      if (done) begin
        finished = 1'b1;
      end else begin
        overrun = 1'($urandom_range(1, 0));
        @(negedge clk);
        cycles++;
      end
    end

    if (!finished) begin
      $error("no done after %0d cycles, L %0d", cycles, length);
      errors++;
    end
    if (records != expect_energy.size() + 1) begin
      $error("%0d records, expected %0d", records, expect_energy.size() + 1);
      errors++;
    end
    if (cycles > 32 * length + 150) begin
      $error("search of L %0d took %0d cycles", length, cycles);
      errors++;
    end
    if (32 * length + 150 - cycles < worst_margin) begin
      worst_margin = 32 * length + 150 - cycles;
    end

    // Detection outputs hold until the next start.
    held_count = det_count;
    held_hyp = det_hyp;
    held_sig = det_sig;
    if (det_count !== 3'(expect_energy.size())) begin
      $error("det_count %0d, expected %0d", det_count, expect_energy.size());
      errors++;
    end
    for (int r = 0; r < expect_energy.size(); r++) begin
      if (det_hyp[8 * r +: 8] !== 8'(expect_hyp[r]) || det_sig[4 * r +: 4] !== 4'(expect_sig[r])) begin
        $error("det rank %0d is h %0d s %0d", r, det_hyp[8 * r +: 8], det_sig[4 * r +: 4]);
        errors++;
      end
    end
    repeat ($urandom_range(20, 2)) @(negedge clk);
    if (det_count !== held_count) begin
      $error("det_count changed before the next start");
      errors++;
    end
    for (int r = 0; r < held_count; r++) begin
      if (det_hyp[8 * r +: 8] !== held_hyp[8 * r +: 8] || det_sig[4 * r +: 4] !== held_sig[4 * r +: 4]) begin
        $error("detection %0d changed before the next start", r);
        errors++;
      end
    end
    if (rec_valid || done || map_rd_req) begin
      $error("activity after done");
      errors++;
    end

    searches++;
    detections += expect_energy.size();
  endtask

  task automatic run_search(input int length, input int pattern, input int unsigned scale,
                            input logic [15:0] mask, input bit random_sum);
    prepare_map(length, pattern);
    search(length, scale, mask, random_sum, 1'b0);
  endtask

  // READ ADDRESS CHECK
  always @(posedge clk) begin
    if (rst_n && map_rd_req) begin
      if ((2 * (map_rd_addr >> 2) + map_rd_macro) >= 2 * window_length) begin
        $error("map read of row %0d with L %0d", 2 * (map_rd_addr >> 2) + map_rd_macro, window_length);
        errors++;
      end
    end
  end

  // SEQUENCE
  int lengths [9] = '{1, 2, 3, 5, 17, 64, 100, 127, 128};

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if ($isunknown({rec_valid, done, map_rd_req, det_count, map_rd_valid})) begin
      $error("control outputs unknown after reset");
      errors++;
    end

    // Typical threshold over every pattern and several lengths
    for (int i = 0; i < 9; i++) begin
      run_search(lengths[i], i % 5 == 3 ? 2 : i % 5, 16'h0200, 16'hffff, 1'b0);
    end

    // Ties, zero threshold and masks
    run_search(4, 1, 16'h0000, 16'hffff, 1'b0);
    run_search(9, 1, 16'h0000, 16'ha5c3, 1'b0);
    run_search(2, 3, 16'h0000, 16'hffff, 1'b0);
    run_search(6, 3, 16'h0100, 16'h0ff0, 1'b0);
    run_search(8, 4, 16'h0000, 16'hffff, 1'b0);
    run_search(12, 2, 16'h0180, 16'h0000, 1'b0);
    run_search(30, 2, 16'hffff, 16'hffff, 1'b0);

    // Threshold levels at the edges of the energy range
    forced_sum = 32 * 65636;
    run_search(1, 0, 16'h0100, 16'hffff, 1'b0);
    forced_sum = 32 * 2 * 65534;
    run_search(2, 3, 16'h0100, 16'hffff, 1'b0);
    forced_sum = 32 * 3 * 65535;
    run_search(3, 3, 16'h0100, 16'hffff, 1'b0);
    forced_sum = 27'h7ffffff;
    run_search(1, 0, 16'h0001, 16'hffff, 1'b0);

    // Random floor sums, thresholds and masks
    for (int i = 0; i < 10; i++) begin
      run_search($urandom_range(40, 1), $urandom_range(5, 0), $urandom_range(16'hffff, 0),
                 16'($urandom_range(16'hffff, 0)) | 16'h8001, 1'b1);
    end
    for (int i = 0; i < 6; i++) begin
      run_search($urandom_range(128, 1), 2, $urandom_range(16'h0400, 16'h0100), 16'hffff, 1'b0);
    end

    // Reset in mid-scan, then a search from the first cycle after it
    prepare_map(20, 2);
    @(negedge clk);
    window_length = 8'd20;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (rec_valid || done || map_rd_req || det_count != 3'd0 || map_rd_valid) begin
      $error("outputs active in reset");
      errors++;
    end
    @(negedge clk);
    search(20, 16'h0200, 16'hffff, 1'b0, 1'b1);

    $display("peak_search_tb: %0d searches, %0d detections, least cycle margin %0d, %0d errors", searches,
             detections, worst_margin, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
