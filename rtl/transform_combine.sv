// Hadamard transform, magnitude and energy combining of the lane snapshots.
module transform_combine #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 snap_valid,
  input  logic [1:0]           snap_seg,
  input  logic [LANES*704-1:0] snap_data,
  input  logic [LANES*8-1:0]   snap_hyp,
  input  logic [LANES-1:0]     snap_active,
  input  logic                 mode_gain,
  input  logic [3:0]           gain_sig,
  input  logic                 pass_start,
  output logic                 map_wr_valid,
  output logic                 map_wr_macro,
  output logic [8:0]           map_wr_addr,
  output logic [63:0]          map_wr_data,
  output logic [26:0]          floor_sum,
  output logic                 gain_valid,
  output logic [7:0]           gain_hyp,
  output logic                 gain_ant,
  output logic [1:0]           gain_seg,
  output logic [14:0]          gain_i,
  output logic [14:0]          gain_q,
  output logic                 busy
);

  // SEQUENCE CONTROL
  // Every lane and antenna takes eight cycles, one for each signature pair
  // s and s + 8. The snapshots are read in place because the lanes hold them
  // for longer than the whole sequence takes.
  logic                 running;
  logic [1:0]           lane;
  logic                 antenna;
  logic [2:0]           pair;
  logic [2*LANES-1:0]   source;   // one-hot lane and antenna
  logic [1:0]           segment_q;
  logic                 gain_mode_q;
  logic [3:0]           gain_signature_q;
  logic                 issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      lane <= '0;
      antenna <= 1'b0;
      pair <= '0;
      source <= '0;
      segment_q <= '0;
      gain_mode_q <= 1'b0;
      gain_signature_q <= '0;
    end else if (snap_valid) begin
      running <= 1'b1;
      lane <= '0;
      antenna <= 1'b0;
      pair <= '0;
      source <= (2*LANES)'(1);
      segment_q <= snap_seg;
      gain_mode_q <= mode_gain;
      gain_signature_q <= gain_sig;
    end else if (running) begin
      pair <= pair + 3'd1;
      if (pair == 3'd7) begin
        antenna <= ~antenna;
        source <= {source[2*LANES-2:0], 1'b0};
        if (antenna) begin
          lane <= lane + 2'd1;
          if (lane == 2'(LANES - 1)) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    issue = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane == 2'(l)) begin
        issue = running & snap_active[l];
      end
    end
  end

  // SNAPSHOT SELECT
  logic [351:0] selected;

  always_comb begin
    selected = '0;
    for (int s = 0; s < 2*LANES; s++) begin
      selected = selected | (snap_data[352*s +: 352] & {352{source[s]}});
    end
  end

  // HALF SUMS
  // The pair s and s + 8 shares the signs of positions 0 to 7 and flips
  // those of positions 8 to 15, so each half of the positions is summed once
  // with the signs of s. Negated terms enter as their ones' complement, and
  // every pair but 0 negates exactly four terms of each half, so the four
  // first-level adders of a half each take one carry in.
  function automatic logic [11:0] signed_term(input logic [10:0] value, input logic negate);
    return {value[10], value} ^ {12{negate}};
  endfunction

  logic [7:0]  negate;
  logic        correction;
  logic [12:0] quarter [2][2][2];   // component, half, quarter

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      negate[q] = ^(pair & 3'(q));
    end
    correction = (pair != 3'd0);

    for (int component = 0; component < 2; component++) begin
      for (int half = 0; half < 2; half++) begin
        for (int part = 0; part < 2; part++) begin
          logic [11:0] level1 [2];
          for (int i = 0; i < 2; i++) begin
            int q;
            q = 4 * part + 2 * i;
            level1[i] = signed_term(selected[22*(8*half+q)+11*component +: 11], negate[q])
                      + signed_term(selected[22*(8*half+q+1)+11*component +: 11], negate[q+1])
                      + {11'd0, correction};
          end
          quarter[component][half][part] = {level1[0][11], level1[0]} + {level1[1][11], level1[1]};
        end
      end
    end
  end

  // QUARTER REGISTER
  logic        valid_stage1;
  logic [1:0]  lane_stage1;
  logic        antenna_stage1;
  logic [2:0]  pair_stage1;
  logic        quarter_clk;
  logic [12:0] quarter_q [2][2][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage1 <= 1'b0;
      lane_stage1 <= '0;
      antenna_stage1 <= 1'b0;
      pair_stage1 <= '0;
    end else begin
      valid_stage1 <= issue;
      lane_stage1 <= lane;
      antenna_stage1 <= antenna;
      pair_stage1 <= pair;
    end
  end

  clock_gate u_quarter_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    quarter_q <= quarter;
  end

  // TRANSFORM OUTPUTS
  logic [14:0] transform_low [2];
  logic [14:0] transform_high [2];

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      logic [13:0] half_sum [2];
      for (int half = 0; half < 2; half++) begin
        half_sum[half] = {quarter_q[component][half][0][12], quarter_q[component][half][0]}
                       + {quarter_q[component][half][1][12], quarter_q[component][half][1]};
      end
      transform_low[component] = {half_sum[0][13], half_sum[0]} + {half_sum[1][13], half_sum[1]};
      transform_high[component] = {half_sum[0][13], half_sum[0]} - {half_sum[1][13], half_sum[1]};
    end
  end

  // TRANSFORM REGISTER
  logic        valid_stage2;
  logic        update_stage2;
  logic [1:0]  lane_stage2;
  logic        antenna_stage2;
  logic [2:0]  pair_stage2;
  logic        transform_clk;
  logic [14:0] transform_low_q [2];
  logic [14:0] transform_high_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage2 <= 1'b0;
      update_stage2 <= 1'b0;
      gain_valid <= 1'b0;
      lane_stage2 <= '0;
      antenna_stage2 <= 1'b0;
      pair_stage2 <= '0;
    end else begin
      valid_stage2 <= valid_stage1;
      update_stage2 <= valid_stage1 & ~gain_mode_q;
      gain_valid <= valid_stage1 & gain_mode_q & (pair_stage1 == gain_signature_q[2:0]);
      lane_stage2 <= lane_stage1;
      antenna_stage2 <= antenna_stage1;
      pair_stage2 <= pair_stage1;
    end
  end

  clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (valid_stage1),
    .test_enable (scan_en),
    .gated_clk   (transform_clk)
  );

  always_ff @(posedge transform_clk) begin
    transform_low_q <= transform_low;
    transform_high_q <= transform_high;
  end

  // GAIN OUTPUTS
  always_comb begin
    gain_hyp = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_stage2 == 2'(l)) begin
        gain_hyp = snap_hyp[8*l +: 8];
      end
    end
  end

  assign gain_ant = antenna_stage2;
  assign gain_seg = segment_q;
  assign gain_i = gain_signature_q[3] ? transform_high_q[0] : transform_low_q[0];
  assign gain_q = gain_signature_q[3] ? transform_high_q[1] : transform_low_q[1];

  // MAGNITUDE ORDERING
  function automatic logic [13:0] magnitude_of(input logic [14:0] value);
    return value[14] ? 14'(-value) : value[13:0];
  endfunction

  logic        valid_stage3;
  logic        first_stage3;
  logic        last_stage3;
  logic [1:0]  lane_stage3;
  logic        ordering_clk;
  logic [13:0] larger [2];
  logic [12:0] half_smaller [2];
  logic [13:0] larger_q [2];
  logic [12:0] half_smaller_q [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [13:0] in_phase;
      logic [13:0] quadrature;
      in_phase = magnitude_of((half == 1) ? transform_high_q[0] : transform_low_q[0]);
      quadrature = magnitude_of((half == 1) ? transform_high_q[1] : transform_low_q[1]);
      if (in_phase >= quadrature) begin
        larger[half] = in_phase;
        half_smaller[half] = quadrature[13:1];
      end else begin
        larger[half] = quadrature;
        half_smaller[half] = in_phase[13:1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage3 <= 1'b0;
      first_stage3 <= 1'b0;
      last_stage3 <= 1'b0;
      lane_stage3 <= '0;
    end else begin
      valid_stage3 <= update_stage2;
      first_stage3 <= (segment_q == 2'd0) & ~antenna_stage2;
      last_stage3 <= (segment_q == 2'd3) & antenna_stage2 & (pair_stage2 == 3'd7);
      lane_stage3 <= lane_stage2;
    end
  end

  clock_gate u_ordering_gate (
    .clk         (clk),
    .enable      (update_stage2),
    .test_enable (scan_en),
    .gated_clk   (ordering_clk)
  );

  always_ff @(posedge ordering_clk) begin
    larger_q <= larger;
    half_smaller_q <= half_smaller;
  end

  // ENERGY SUMS
  // Each lane keeps its 16 sums in a ring of eight signature pairs, which
  // turns once per update, so after every antenna sweep pair p is back in
  // slot p. The sums saturate at every step, which gives the same result as
  // saturating the total because every magnitude is positive.
  logic [8*32-1:0] energy [LANES];
  logic [31:0]     head;
  logic [31:0]     updated;

  always_comb begin
    head = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_stage3 == 2'(l)) begin
        head = energy[l][31:0];
      end
    end
    for (int half = 0; half < 2; half++) begin
      logic [15:0] previous;
      logic [16:0] total;
      previous = first_stage3 ? 16'd0 : head[16*half +: 16];
      total = {1'b0, previous} + {3'd0, larger_q[half]} + {4'd0, half_smaller_q[half]};
      updated[16*half +: 16] = total[16] ? 16'hFFFF : total[15:0];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : ring
    logic            ring_clk;
    logic [8*32-1:0] slots;

    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (valid_stage3 & (lane_stage3 == 2'(l))),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      slots <= {updated, slots[8*32-1:32]};
    end

    assign energy[l] = slots;
  end

  // MAP WRITES
  // A lane's words go out while the next lane is still in the transform,
  // since its ring no longer turns after its last update.
  logic        write_pending;
  logic [1:0]  write_lane;
  logic [1:0]  word;
  logic [7:0]  write_hyp;
  logic [63:0] write_data;
  logic        map_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_lane <= '0;
      word <= '0;
    end else if (valid_stage3 & last_stage3) begin
      write_pending <= 1'b1;
      write_lane <= lane_stage3;
      word <= '0;
    end else if (write_pending) begin
      word <= word + 2'd1;
      if (word == 2'd3) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    write_hyp = '0;
    write_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (write_lane == 2'(l)) begin
        write_hyp = snap_hyp[8*l +: 8];
        for (int field = 0; field < 4; field++) begin
          write_data[16*field +: 16] = energy[l][32*(4*word[0]+field)+16*word[1] +: 16];
        end
      end
    end
  end

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (write_pending),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_wr_macro <= 1'b0;
      map_wr_addr <= '0;
    end else begin
      map_wr_macro <= write_hyp[0];
      map_wr_addr <= {write_hyp[7:1], word};
    end
  end

  always_ff @(posedge map_clk) begin
    map_wr_data <= write_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_wr_valid <= 1'b0;
    end else begin
      map_wr_valid <= write_pending;
    end
  end

  // FLOOR SUM
  logic        word_sum_valid;
  logic [17:0] word_sum;
  logic        floor_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum_valid <= 1'b0;
      word_sum <= '0;
    end else begin
      word_sum_valid <= map_wr_valid;
      word_sum <= ({2'd0, map_wr_data[15:0]} + {2'd0, map_wr_data[31:16]})
                + ({2'd0, map_wr_data[47:32]} + {2'd0, map_wr_data[63:48]});
    end
  end

  clock_gate u_floor_gate (
    .clk         (clk),
    .enable      (pass_start | word_sum_valid),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_sum <= '0;
    end else if (pass_start) begin
      floor_sum <= '0;
    end else begin
      floor_sum <= floor_sum + {9'd0, word_sum};
    end
  end

  // BUSY
  assign busy = snap_valid | running | valid_stage1 | valid_stage2 | valid_stage3
              | write_pending | map_wr_valid | word_sum_valid;

endmodule
