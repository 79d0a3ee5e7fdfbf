// Noise floor, threshold and top-four peak search over the energy map.
module peak_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        pass,
  input  logic [1:0]  search_number,
  input  logic        overrun,
  input  logic [7:0]  window_length,
  input  logic [15:0] threshold,
  input  logic [15:0] sig_mask,
  input  logic [26:0] floor_sum,
  output logic        map_rd_req,
  output logic        map_rd_macro,
  output logic [8:0]  map_rd_addr,
  input  logic        map_rd_valid,
  input  logic [63:0] map_rd_data,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  output logic [2:0]  det_count,
  output logic [31:0] det_hyp,
  output logic [15:0] det_sig,
  output logic        done
);

  // STATE
  logic        dividing;
  logic        multiplying;
  logic        scanning;
  logic        reporting;
  logic [12:0] step;
  logic [1:0]  phase;
  logic        arithmetic_last;
  logic        scan_last;
  logic        record_end;
  logic        stage_end;
  logic        busy;
  logic [2:0]  found_count;

  assign phase = step[1:0];
  assign arithmetic_last = (step[4:0] == 5'd21);
  assign scan_last = (step == {window_length, 5'd4});
  assign record_end = (step[2:0] == found_count);
  assign busy = dividing | multiplying | scanning | reporting;

  assign stage_end = (dividing & arithmetic_last)
                   | (multiplying & arithmetic_last)
                   | (scanning & scan_last)
                   | (reporting & record_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      multiplying <= 1'b0;
      scanning <= 1'b0;
      reporting <= 1'b0;
    end else if (start) begin
      dividing <= 1'b1;
      multiplying <= 1'b0;
      scanning <= 1'b0;
      reporting <= 1'b0;
    end else if (stage_end) begin
      dividing <= 1'b0;
      multiplying <= dividing;
      scanning <= multiplying;
      reporting <= scanning;
    end
  end

  // STEP COUNTER
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 13'd0;
    end else if (start | stage_end) begin
      step <= 13'd0;
    end else begin
      step <= step + 13'd1;
    end
  end

  // FLOOR DIVISION AND THRESHOLD PRODUCT
  // F = floor((S >> 5) / L) by restoring division, then THRESHOLD x F by
  // shift and add over all 22 quotient bits, so the product stays exact even
  // for a floor sum that the map could not produce.
  logic        arithmetic_clk;
  logic [15:0] accumulator;
  logic [21:0] quotient;
  logic [7:0]  shifted;
  logic [8:0]  difference;
  logic        take;
  logic [16:0] sum;
  logic        level_over;
  logic [15:0] level;

  assign shifted = {accumulator[6:0], quotient[21]};
  assign difference = {1'b0, shifted} - {1'b0, window_length};
  assign take = ~difference[8];
  assign sum = {1'b0, accumulator} + (quotient[0] ? {1'b0, threshold} : 17'd0);

  clock_gate u_arithmetic_gate (
    .clk         (clk),
    .enable      (start | dividing | multiplying),
    .test_enable (scan_en),
    .gated_clk   (arithmetic_clk)
  );

  always_ff @(posedge arithmetic_clk) begin
    if (start) begin
      accumulator <= 16'd0;
      quotient <= floor_sum[26:5];
    end else if (dividing) begin
      accumulator <= arithmetic_last ? 16'd0 : {9'd0, take ? difference[6:0] : shifted[6:0]};
      quotient <= {quotient[20:0], take};
    end else begin
      accumulator <= sum[16:1];
      quotient <= {sum[0], quotient[21:1]};
    end
  end

  // An entry passes when 256 E > THRESHOLD x F, that is when E exceeds the
  // product shifted down by 8.
  assign level_over = |accumulator[15:2];
  assign level = {accumulator[1:0], quotient[21:8]};

  // MAP READS
  // Each group of four signatures reads its own row and, except in the last
  // row, the next row from the other macro. The data returns three cycles
  // later, at phases 3 and 0.
  logic issue_active;
  logic issue_last_row;

  assign issue_active = (step[12:5] < window_length);
  assign issue_last_row = (step[12:5] == window_length - 8'd1) & step[4];

  assign map_rd_req = scanning & issue_active & ((phase == 2'd0) | ((phase == 2'd1) & ~issue_last_row));
  assign map_rd_macro = step[4] ^ phase[0];
  assign map_rd_addr = {step[11:5] + {6'd0, phase[0] & step[4]}, step[3:2]};

  // ROW WORDS
  logic        row_clk;
  logic        next_clk;
  logic [63:0] row_word;
  logic [63:0] next_word;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (scanning & map_rd_valid & (phase == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (scanning & map_rd_valid & (phase == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge row_clk) begin
    row_word <= map_rd_data;
  end

  always_ff @(posedge next_clk) begin
    next_word <= map_rd_data;
  end

  // GROUP IN PROCESS
  logic       group_clk;
  logic       group_valid;
  logic [7:0] group_hyp;
  logic [1:0] group_quad;
  logic       group_last_row;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (scanning & (phase == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_hyp <= step[11:4];
    group_quad <= step[3:2];
    group_last_row <= issue_last_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (start) begin
      group_valid <= 1'b0;
    end else if (scanning & (phase == 2'd3)) begin
      group_valid <= issue_active;
    end
  end

  // THRESHOLD STAGE
  logic [15:0] rising;
  logic [15:0] entry_energy;
  logic [3:0]  entry_sig;
  logic        entry_pass;

  assign entry_energy = row_word[16 * phase +: 16];
  assign entry_sig = {group_quad, phase};
  assign entry_pass = ~level_over & (entry_energy > level) & sig_mask[entry_sig] & rising[entry_sig];

  // NEIGHBOUR STAGE
  logic        pipe_clk;
  logic        check_valid;
  logic [15:0] check_energy;
  logic [7:0]  check_hyp;
  logic [3:0]  check_sig;
  logic        check_pass;
  logic        check_last_row;
  logic [15:0] next_energy;
  logic        not_below;
  logic        detect;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (start | scanning),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    check_energy <= entry_energy;
    check_hyp <= group_hyp;
    check_sig <= entry_sig;
    check_pass <= entry_pass;
    check_last_row <= group_last_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= scanning & group_valid & ~start;
    end
  end

  assign next_energy = next_word[16 * check_sig[1:0] +: 16];
  assign not_below = check_last_row | (check_energy >= next_energy);
  assign detect = check_valid & check_pass & not_below;

  // rising[s] tells whether E[h][s] > E[h - 1][s] for the row h that reaches
  // the threshold stage next.
  always_ff @(posedge pipe_clk) begin
    if (start) begin
      rising <= 16'hffff;
    end else if (check_valid) begin
      rising[check_sig] <= ~not_below;
    end
  end

  // TOP FOUR
  // Rank 0 is the highest. A later detection of equal energy stays below, so
  // the earlier one in scan order keeps its rank.
  logic [15:0] top_energy [4];
  logic [7:0]  top_hyp [4];
  logic [3:0]  top_sig [4];
  logic [3:0]  above;

  for (genvar r = 0; r < 4; r++) begin : rank
    logic        rank_clk;
    logic [15:0] energy_q;
    logic [7:0]  hyp_q;
    logic [3:0]  sig_q;
    logic [15:0] load_energy;
    logic [7:0]  load_hyp;
    logic [3:0]  load_sig;

    assign above[r] = (check_energy > top_energy[r]);

    if (r == 0) begin : first
      assign load_energy = check_energy;
      assign load_hyp = check_hyp;
      assign load_sig = check_sig;
    end else begin : other
      assign load_energy = above[r - 1] ? top_energy[r - 1] : check_energy;
      assign load_hyp = above[r - 1] ? top_hyp[r - 1] : check_hyp;
      assign load_sig = above[r - 1] ? top_sig[r - 1] : check_sig;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (start | (detect & above[r])),
      .test_enable (scan_en),
      .gated_clk   (rank_clk)
    );

    always_ff @(posedge rank_clk) begin
      energy_q <= start ? 16'd0 : load_energy;
      hyp_q <= load_hyp;
      sig_q <= load_sig;
    end

    assign top_energy[r] = energy_q;
    assign top_hyp[r] = hyp_q;
    assign top_sig[r] = sig_q;

    assign det_hyp[8 * r +: 8] = top_hyp[r];
    assign det_sig[4 * r +: 4] = top_sig[r];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_count <= 3'd0;
    end else if (start) begin
      found_count <= 3'd0;
    end else if (detect & (found_count != 3'd4)) begin
      found_count <= found_count + 3'd1;
    end
  end

  assign det_count = found_count;

  // RECORDS
  logic [1:0]  record_rank;
  logic [27:0] record_body;

  assign record_rank = step[1:0];

  always_comb begin
    if (record_end) begin
      record_body = {4'd0, 5'd0, found_count, 16'd0};
    end else begin
      record_body = {top_sig[record_rank], top_hyp[record_rank], top_energy[record_rank]};
    end
  end

  assign rec_valid = reporting;
  assign rec_data = {overrun, search_number, pass, record_body};
  assign done = reporting & record_end;

endmodule
