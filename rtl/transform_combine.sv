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
  // for longer than the whole sequence takes. The signs come from their own
  // register and the source select has four copies, which keeps the fanout
  // of every control flop in front of the half sums small.
  logic                     running;
  logic [1:0]               lane;
  logic                     antenna;
  logic [2:0]               pair;
  logic [2:0]               pair_next;
  logic [3:0][2*LANES-1:0]  source;       // one-hot lane and antenna, per component and half
  logic [7:1]               negate;       // position 0 is never negated
  logic                     correction;
  logic [1:0]               segment_q;
  logic                     gain_mode_q;
  logic [3:0]               gain_signature_q;
  logic                     issue;

  assign pair_next = pair + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      lane <= '0;
      antenna <= 1'b0;
      pair <= '0;
      source <= '0;
      negate <= '0;
      correction <= 1'b0;
      segment_q <= '0;
      gain_mode_q <= 1'b0;
      gain_signature_q <= '0;
    end else if (snap_valid) begin
      running <= 1'b1;
      lane <= '0;
      antenna <= 1'b0;
      pair <= '0;
      source <= {4{(2*LANES)'(1)}};
      negate <= '0;
      correction <= 1'b0;
      segment_q <= snap_seg;
      gain_mode_q <= mode_gain;
      gain_signature_q <= gain_sig;
    end else if (running) begin
      pair <= pair_next;
      for (int q = 1; q < 8; q++) begin
        negate[q] <= ^(pair_next & 3'(q));
      end
      correction <= (pair_next != 3'd0);
      if (pair == 3'd7) begin
        antenna <= ~antenna;
        for (int copy = 0; copy < 4; copy++) begin
          source[copy] <= {source[copy][2*LANES-2:0], 1'b0};
        end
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

  // HALF SUMS
  // The pair s and s + 8 shares the signs of positions 0 to 7 and flips
  // those of positions 8 to 15, so each half is summed once with the signs
  // of s, into a sum word and a carry word that the next stage adds.
  // Negated terms enter as their ones' complement, and the four ones that
  // every pair but 0 owes a half enter at free low bits of the carry words.
  // Each term also enters with its sign bit inverted, 1024 above its value,
  // and the next stage takes the 8192 off by inverting bit 13.
  function automatic logic [13:0] offset_term(input logic [10:0] value, input logic inverted);
    return {3'd0, ~(value[10] ^ inverted), value[9:0] ^ {10{inverted}}};
  endfunction

  function automatic logic [1:0][13:0] compress(input logic [13:0] a, input logic [13:0] b,
                                                input logic [13:0] c, input logic carry_in);
    logic [12:0] majority;
    majority = (a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]);
    return {majority, carry_in, a ^ b ^ c};
  endfunction

  logic [12:0] sum_word [2][2];     // component, half
  logic [12:1] carry_word [2][2];   // bit 0 is always 0

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      for (int half = 0; half < 2; half++) begin
        logic [13:0]      term [8];
        logic [1:0][13:0] first_left;
        logic [1:0][13:0] first_right;
        logic [1:0][13:0] second_left;
        logic [1:0][13:0] second_right;
        logic [1:0][13:0] third;
        logic [1:0][13:0] fourth;

        for (int q = 0; q < 8; q++) begin
          logic [10:0] value;
          value = '0;
          for (int s = 0; s < 2*LANES; s++) begin
            value = value | (snap_data[352*s+22*(8*half+q)+11*component +: 11]
                             & {11{source[2*component+half][s]}});
          end
          term[q] = offset_term(value, (q == 0) ? 1'b0 : negate[q]);
        end

        first_left = compress(term[0], term[1], term[2], correction);
        first_right = compress(term[3], term[4], term[5], correction);
        second_left = compress(first_left[0], first_left[1], first_right[0], correction);
        second_right = compress(first_right[1], term[6], term[7], correction);
        third = compress(second_left[0], second_left[1], second_right[0], 1'b0);
        fourth = compress(third[0], third[1], second_right[1], 1'b0);
        sum_word[component][half] = fourth[0][12:0];
        carry_word[component][half] = fourth[1][12:1];
      end
    end
  end

  // CARRY-SAVE REGISTER
  logic        valid_stage1;
  logic [1:0]  lane_stage1;
  logic        antenna_stage1;
  logic [2:0]  pair_stage1;
  logic        words_clk;
  logic [12:0] sum_word_q [2][2];
  logic [12:1] carry_word_q [2][2];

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

  clock_gate u_words_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    sum_word_q <= sum_word;
    carry_word_q <= carry_word;
  end

  // TRANSFORM OUTPUTS
  logic [14:0] transform_low [2];
  logic [14:0] transform_high [2];

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      logic [13:0] half_sum [2];
      for (int half = 0; half < 2; half++) begin
        half_sum[half] = {1'b0, sum_word_q[component][half]}
                       + {1'b0, carry_word_q[component][half], 1'b0};
        half_sum[half][13] = ~half_sum[half][13];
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

  logic             valid_stage3;
  logic             final_stage3;
  logic             last_stage3;
  logic [1:0]       lane_stage3;
  logic [LANES-1:0] head_current;     // one-hot lane, clear at its first update
  logic [LANES-1:0] head_following;   // the same, with its previous update in flight
  logic             ordering_clk;
  logic [13:0]      larger [2];
  logic [12:0]      half_smaller [2];
  logic [13:0]      larger_q [2];
  logic [12:0]      half_smaller_q [2];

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
      final_stage3 <= 1'b0;
      last_stage3 <= 1'b0;
      lane_stage3 <= '0;
      head_current <= '0;
      head_following <= '0;
    end else begin
      valid_stage3 <= update_stage2;
      final_stage3 <= (segment_q == 2'd3) & antenna_stage2;
      last_stage3 <= (segment_q == 2'd3) & antenna_stage2 & (pair_stage2 == 3'd7);
      lane_stage3 <= lane_stage2;
      for (int l = 0; l < LANES; l++) begin
        logic taken;
        logic following;
        taken = (lane_stage2 == 2'(l)) & ((segment_q != 2'd0) | antenna_stage2);
        following = valid_stage3 & (lane_stage3 == 2'(l));
        head_current[l] <= taken & ~following;
        head_following[l] <= taken & following;
      end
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
  // An update adds the low byte in one cycle and the high byte in the next,
  // and the ring turns at the end of the second, which halves the adder in
  // the loop. An update right behind one of its own lane therefore reads its
  // low byte from slot 1, and every high byte is read from slot 0.
  logic [8*32-1:0] energy [LANES];

  // LOW BYTES
  logic             valid_stage4;
  logic             final_stage4;
  logic             last_stage4;
  logic [1:0]       lane_stage4;
  logic [LANES-1:0] head_stage4;
  logic             low_clk;
  logic [7:0]       low_q [2];
  logic [1:0]       low_carry_q [2];
  logic [6:0]       magnitude_high_q [2];
  logic [9:0]       low [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [7:0] head;
      head = '0;
      for (int l = 0; l < LANES; l++) begin
        head = head | (energy[l][16*half +: 8] & {8{head_current[l]}})
                    | (energy[l][32+16*half +: 8] & {8{head_following[l]}});
      end
      low[half] = {2'd0, head} + {2'd0, larger_q[half][7:0]}
                + {2'd0, half_smaller_q[half][7:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage4 <= 1'b0;
      final_stage4 <= 1'b0;
      last_stage4 <= 1'b0;
      lane_stage4 <= '0;
      head_stage4 <= '0;
    end else begin
      valid_stage4 <= valid_stage3;
      final_stage4 <= valid_stage3 & final_stage3;
      last_stage4 <= valid_stage3 & last_stage3;
      lane_stage4 <= lane_stage3;
      head_stage4 <= head_current | head_following;
    end
  end

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (valid_stage3),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    for (int half = 0; half < 2; half++) begin
      low_q[half] <= low[half][7:0];
      low_carry_q[half] <= low[half][9:8];
      magnitude_high_q[half] <= {1'b0, larger_q[half][13:8]}
                              + {2'd0, half_smaller_q[half][12:8]};
    end
  end

  // HIGH BYTES
  logic [31:0] updated;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [7:0] head;
      logic [8:0] high;
      head = '0;
      for (int l = 0; l < LANES; l++) begin
        head = head | (energy[l][16*half+8 +: 8] & {8{head_stage4[l]}});
      end
      high = {1'b0, head} + {2'd0, magnitude_high_q[half]} + {7'd0, low_carry_q[half]};
      updated[16*half +: 16] = {high[7:0], low_q[half]} | {16{high[8]}};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : ring
    logic            ring_clk;
    logic [8*32-1:0] slots;

    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (valid_stage4 & (lane_stage4 == 2'(l))),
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
    end else if (last_stage4) begin
      write_pending <= 1'b1;
      write_lane <= lane_stage4;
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

  // MAP WRITE CHECK
  // Only an active lane may write the map, so a lane past the last hypothesis
  // never lands on a wrapped address.
  always_ff @(posedge clk) begin
    if (rst_n && write_pending) begin
      assert (snap_active[write_lane])
        else $error("map write from an idle lane %0d", write_lane);
    end
  end

  // FLOOR SUM
  // The last antenna sweep of segment 3 leaves the final energies of each
  // pair in the newest slot of the lane's ring, where the floor takes them.
  // The floor is held in three parts with registered carries between them,
  // which keeps every accumulation loop a byte long, and the last carries
  // settle two cycles after the last pair.
  logic [LANES-1:0] floor_take;   // one-hot lane whose newest slot is final
  logic             floor_clk;
  logic [7:0]       floor_low;
  logic [7:0]       floor_middle;
  logic [10:0]      floor_high;
  logic [1:0]       floor_low_carry;
  logic [1:0]       floor_middle_carry;
  logic             floor_pending;
  logic [31:0]      newest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_take <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        floor_take[l] <= final_stage4 & (lane_stage4 == 2'(l));
      end
    end
  end

  always_comb begin
    newest = '0;
    for (int l = 0; l < LANES; l++) begin
      newest = newest | (energy[l][8*32-1 -: 32] & {32{floor_take[l]}});
    end
  end

  assign floor_pending = (|floor_take) | (|floor_low_carry) | (|floor_middle_carry);

  clock_gate u_floor_gate (
    .clk         (clk),
    .enable      (pass_start | floor_pending),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_low <= '0;
      floor_middle <= '0;
      floor_high <= '0;
      floor_low_carry <= '0;
      floor_middle_carry <= '0;
    end else if (pass_start) begin
      floor_low <= '0;
      floor_middle <= '0;
      floor_high <= '0;
      floor_low_carry <= '0;
      floor_middle_carry <= '0;
    end else begin
      {floor_low_carry, floor_low} <= {2'd0, floor_low} + {2'd0, newest[7:0]}
                                    + {2'd0, newest[23:16]};
      {floor_middle_carry, floor_middle} <= {2'd0, floor_middle} + {2'd0, newest[15:8]}
                                          + {2'd0, newest[31:24]} + {8'd0, floor_low_carry};
      floor_high <= floor_high + {9'd0, floor_middle_carry};
    end
  end

  assign floor_sum = {floor_high, floor_middle, floor_low};

  // BUSY
  assign busy = snap_valid | running | valid_stage1 | valid_stage2 | valid_stage3 | valid_stage4
              | write_pending | map_wr_valid | floor_pending;

endmodule
