// Unit testbench of the transform against Hadamard sums, magnitudes and energies computed directly.
module transform_combine_tb #(
  parameter int LANES = 2
);

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 snap_valid = 1'b0;
  logic [1:0]           snap_seg = '0;
  logic [LANES*704-1:0] snap_data = '0;
  logic [LANES*8-1:0]   snap_hyp = '0;
  logic [LANES-1:0]     snap_active = '0;
  logic                 mode_gain = 1'b0;
  logic [3:0]           gain_sig = '0;
  logic                 pass_start = 1'b0;
  logic                 map_wr_valid;
  logic                 map_wr_macro;
  logic [8:0]           map_wr_addr;
  logic [63:0]          map_wr_data;
  logic [26:0]          floor_sum;
  logic                 gain_valid;
  logic [7:0]           gain_hyp;
  logic                 gain_ant;
  logic [1:0]           gain_seg;
  logic [14:0]          gain_i;
  logic [14:0]          gain_q;
  logic                 busy;
  int                   errors = 0;

  always #5 clk = ~clk;

  transform_combine #(.LANES(LANES)) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .snap_valid   (snap_valid),
    .snap_seg     (snap_seg),
    .snap_data    (snap_data),
    .snap_hyp     (snap_hyp),
    .snap_active  (snap_active),
    .mode_gain    (mode_gain),
    .gain_sig     (gain_sig),
    .pass_start   (pass_start),
    .map_wr_valid (map_wr_valid),
    .map_wr_macro (map_wr_macro),
    .map_wr_addr  (map_wr_addr),
    .map_wr_data  (map_wr_data),
    .floor_sum    (floor_sum),
    .gain_valid   (gain_valid),
    .gain_hyp     (gain_hyp),
    .gain_ant     (gain_ant),
    .gain_seg     (gain_seg),
    .gain_i       (gain_i),
    .gain_q       (gain_q),
    .busy         (busy)
  );

  // REFERENCE ARITHMETIC
  int partial_i [LANES][2][16];
  int partial_q [LANES][2][16];
  int energy [LANES][16];
  longint floor_expected = 0;

  function automatic int sign_of(input int s, input int q);
    return ($countones(s & q) % 2) ? -1 : 1;
  endfunction

  function automatic int absolute(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int magnitude(input int in_phase, input int quadrature);
    int larger;
    int smaller;
    larger = (absolute(in_phase) > absolute(quadrature)) ? absolute(in_phase) : absolute(quadrature);
    smaller = (absolute(in_phase) > absolute(quadrature)) ? absolute(quadrature) : absolute(in_phase);
    return larger + (smaller >> 1);
  endfunction

  typedef struct {
    logic        macro;
    logic [8:0]  addr;
    logic [63:0] data;
  } write_t;

  typedef struct {
    logic [7:0]  hyp;
    logic        antenna;
    logic [1:0]  segment;
    logic [14:0] in_phase;
    logic [14:0] quadrature;
  } gain_t;

  write_t write_expected [$];
  gain_t  gain_expected [$];

  // SNAPSHOT STIMULUS
  // Partial sums of 64 chips of -8 to 8 lie in -512 to 512. The second kind
  // puts the largest transform on the same signature in every segment, so
  // that its energy saturates.
  task automatic make_partials(input int kind);
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 2; a++) begin
        int pattern;
        pattern = (5 * l + 1) % 16;
        for (int q = 0; q < 16; q++) begin
          case (kind)
            0: begin
              partial_i[l][a][q] = $urandom_range(0, 1024) - 512;
              partial_q[l][a][q] = $urandom_range(0, 1024) - 512;
            end
            1: begin
              partial_i[l][a][q] = 512 * sign_of(pattern, q);
              partial_q[l][a][q] = -512 * sign_of(pattern, q);
            end
            2: begin
              partial_i[l][a][q] = ($urandom_range(0, 1)) ? 512 : -512;
              partial_q[l][a][q] = ($urandom_range(0, 1)) ? 512 : -512;
            end
            default: begin
              partial_i[l][a][q] = $urandom_range(0, 40) - 20;
              partial_q[l][a][q] = $urandom_range(0, 40) - 20;
            end
          endcase
        end
      end
    end
  endtask

  task automatic present_snapshot(input int segment, input logic [LANES*8-1:0] hyps,
                                  input logic [LANES-1:0] active, input int kind, input int spacing);
    make_partials(kind);
    @(negedge clk);
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 2; a++) begin
        for (int q = 0; q < 16; q++) begin
          snap_data[704*l+22*(16*a+q) +: 11] = 11'(partial_i[l][a][q]);
          snap_data[704*l+22*(16*a+q)+11 +: 11] = 11'(partial_q[l][a][q]);
        end
      end
    end
    snap_hyp = hyps;
    snap_active = active;
    snap_seg = 2'(segment);
    snap_valid = 1'b1;
    @(negedge clk);
    snap_valid = 1'b0;
    snap_seg = 2'($urandom);

    for (int l = 0; l < LANES; l++) begin
      if (active[l]) begin
        for (int a = 0; a < 2; a++) begin
          for (int s = 0; s < 16; s++) begin
            int transform_i;
            int transform_q;
            transform_i = 0;
            transform_q = 0;
            for (int q = 0; q < 16; q++) begin
              transform_i += sign_of(s, q) * partial_i[l][a][q];
              transform_q += sign_of(s, q) * partial_q[l][a][q];
            end
            if (mode_gain) begin
              if (s == gain_sig) begin
                gain_t gain;
                gain.hyp = hyps[8*l +: 8];
                gain.antenna = 1'(a);
                gain.segment = 2'(segment);
                gain.in_phase = 15'(transform_i);
                gain.quadrature = 15'(transform_q);
                gain_expected.push_back(gain);
              end
            end else begin
              if (segment == 0 && a == 0) begin
                energy[l][s] = 0;
              end
              energy[l][s] += magnitude(transform_i, transform_q);
            end
          end
        end

        if (!mode_gain && segment == 3) begin
          for (int w = 0; w < 4; w++) begin
            write_t write;
            write.macro = hyps[8*l];
            write.addr = {hyps[8*l+1 +: 7], 2'(w)};
            for (int f = 0; f < 4; f++) begin
              int saturated;
              saturated = (energy[l][4*w+f] > 65535) ? 65535 : energy[l][4*w+f];
              write.data[16*f +: 16] = 16'(saturated);
              floor_expected += saturated;
            end
            write_expected.push_back(write);
          end
        end
      end
    end

    repeat (spacing - 1) @(negedge clk);
  endtask

  task automatic run_group(input logic [LANES*8-1:0] hyps, input logic [LANES-1:0] active,
                           input int kind);
    for (int segment = 0; segment < 4; segment++) begin
      present_snapshot(segment, hyps, active, kind, (segment == 3) ? 65 : 64 + $urandom_range(0, 6));
    end
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while (busy) begin
      @(negedge clk);
      cycles++;
      if (cycles > 100) begin
        errors++;
        $error("busy did not fall");
        break;
      end
    end
    if (write_expected.size() != 0 || gain_expected.size() != 0) begin
      errors++;
      $error("%0d map writes and %0d gains missing", write_expected.size(), gain_expected.size());
      write_expected.delete();
      gain_expected.delete();
    end
  endtask

  task automatic start_pass();
    @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    floor_expected = 0;
    if (floor_sum !== '0) begin
      errors++;
      $error("floor_sum %0d after pass_start", floor_sum);
    end
  endtask

  task automatic check_floor();
    if (floor_sum !== 27'(floor_expected)) begin
      errors++;
      $error("floor_sum %0d, expected %0d", floor_sum, floor_expected);
    end
  endtask

  // MONITOR
  int writes = 0;
  int gains = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (map_wr_valid) begin
        int found;
        found = -1;
        foreach (write_expected[i]) begin
          if (found < 0 && write_expected[i].macro === map_wr_macro
              && write_expected[i].addr === map_wr_addr) begin
            found = i;
          end
        end
        if (found < 0) begin
          errors++;
          $error("unexpected map write macro %0d address %0d", map_wr_macro, map_wr_addr);
        end else begin
          if (write_expected[found].data !== map_wr_data) begin
            errors++;
            $error("map write macro %0d address %0d: data %h, expected %h", map_wr_macro, map_wr_addr,
                   map_wr_data, write_expected[found].data);
          end
          write_expected.delete(found);
        end
        writes++;
      end

      if (gain_valid) begin
        int found;
        found = -1;
        foreach (gain_expected[i]) begin
          if (found < 0 && gain_expected[i].hyp === gain_hyp && gain_expected[i].antenna === gain_ant
              && gain_expected[i].segment === gain_seg) begin
            found = i;
          end
        end
        if (found < 0) begin
          errors++;
          $error("unexpected gain hyp %0d antenna %0d segment %0d", gain_hyp, gain_ant, gain_seg);
        end else begin
          if (gain_expected[found].in_phase !== gain_i || gain_expected[found].quadrature !== gain_q) begin
            errors++;
            $error("gain hyp %0d antenna %0d segment %0d: (%0d, %0d), expected (%0d, %0d)", gain_hyp,
                   gain_ant, gain_seg, $signed(gain_i), $signed(gain_q),
                   $signed(gain_expected[found].in_phase), $signed(gain_expected[found].quadrature));
          end
          gain_expected.delete(found);
        end
        gains++;
      end

      if ((map_wr_valid || gain_valid) && !busy) begin
        errors++;
        $error("output while busy is low");
      end
    end
  end

  // TESTS
  function automatic logic [LANES*8-1:0] group_hyps(input int group);
    logic [LANES*8-1:0] hyps;
    for (int l = 0; l < LANES; l++) begin
      hyps[8*l +: 8] = 8'(LANES * group + l);
    end
    return hyps;
  endfunction

  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy !== 1'b0 || map_wr_valid !== 1'b0 || gain_valid !== 1'b0 || floor_sum !== '0) begin
      errors++;
      $error("outputs not idle after reset");
    end

    // first pass: random sums, largest sums, a short last group
    start_pass();
    run_group(group_hyps(0), '1, 0);
    run_group(group_hyps(1), '1, 1);
    run_group(group_hyps(2), '1, 2);
    run_group(group_hyps(3), '1, 3);
    run_group(group_hyps(4), (LANES)'(1), 0);
    wait_idle();
    check_floor();

    // gain measurement on three hypotheses
    mode_gain = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      logic [LANES*8-1:0] hyps;
      gain_sig = 4'($urandom);
      hyps = group_hyps($urandom_range(0, 80));
      run_group(hyps, '1, trial % 3);
      run_group(hyps + {LANES{8'd1}}, (LANES)'(1), 0);
      wait_idle();
    end
    mode_gain = 1'b0;
    check_floor();

    // second pass with inactive lanes
    start_pass();
    for (int group = 0; group < 6; group++) begin
      run_group(group_hyps(group), (LANES)'($urandom_range(1, (1 << LANES) - 1)), group % 4);
    end
    wait_idle();
    check_floor();

    if (errors == 0) begin
      $display("PASS transform_combine_tb, LANES %0d, %0d map writes, %0d gains", LANES, writes, gains);
    end else begin
      $error("FAIL transform_combine_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
