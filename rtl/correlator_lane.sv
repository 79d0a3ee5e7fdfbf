// Correlator lane that descrambles one hypothesis and accumulates its segment sums.
module correlator_lane #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         blk_valid,
  input  logic [7:0]   blk_tag,
  input  logic [511:0] blk_data,
  input  logic [15:0]  code_bits,
  input  logic [7:0]   cfg_hyp,
  input  logic [4:0]   cfg_shift,
  input  logic         cfg_active,
  output logic         snap_valid,
  output logic [1:0]   snap_seg,
  output logic [7:0]   snap_hyp,
  output logic         snap_active,
  output logic [703:0] snap_data
);

  // RETURNED READS
  logic returned;
  logic group_start;

  assign returned = blk_valid & (blk_tag[7:6] == 2'd0);
  assign group_start = returned & blk_tag[0];

  // GROUP SETTINGS
  logic            settings_clk;
  logic [1:0][4:0] shift_q;    // one copy for every eight chip positions
  logic [7:0]      hyp_q;
  logic            active_q;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (group_start),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
      hyp_q <= '0;
      active_q <= 1'b0;
    end else begin
      shift_q <= {2{cfg_shift}};
      hyp_q <= cfg_hyp;
      active_q <= cfg_active;
    end
  end

  // INPUT REGISTER
  // The phase comes from the port only with the first block of a group,
  // because the last blocks of the previous group can still return after the
  // settings have changed.
  logic         phase;
  logic [255:0] phase_data;
  logic [255:0] current_q;
  logic [255:0] previous_q;
  logic         valid_stage1;
  logic         first_stage1;
  logic         step_stage1;
  logic         end_stage1;
  logic [1:0]   segment_stage1;
  logic         previous_clk;

  assign phase = group_start ? cfg_hyp[0] : hyp_q[0];

  always_comb begin
    for (int chip = 0; chip < 16; chip++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        phase_data[16*chip+8*antenna +: 8] = phase ? blk_data[32*chip+16*antenna+8 +: 8]
                                                   : blk_data[32*chip+16*antenna +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    current_q <= phase_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage1 <= 1'b0;
      first_stage1 <= 1'b0;
      step_stage1 <= 1'b0;
      end_stage1 <= 1'b0;
      segment_stage1 <= '0;
    end else begin
      valid_stage1 <= returned;
      first_stage1 <= group_start;
      step_stage1 <= returned & blk_tag[1];
      end_stage1 <= returned & blk_tag[2];
      segment_stage1 <= blk_tag[5:4];
    end
  end

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (valid_stage1),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_q <= current_q;
  end

  // FUNNEL SHIFT
  // Each half of the block takes its own copy of the shift, which halves the
  // fanout of the shift register at the head of the accumulators' longest
  // path.
  logic [511:0] block_pair;
  logic [255:0] aligned;

  assign block_pair = {current_q, previous_q};

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic [511:0] shifted;
      shifted = block_pair >> (16 * shift_q[part][3:0]);
      aligned[128*part +: 128] = shift_q[part][4] ? current_q[128*part +: 128]
                                                  : shifted[128*part +: 128];
    end
  end

  // DESCRAMBLE AND ACCUMULATE
  // Position q of an aligned block has k mod 4 = q mod 4, which fixes its
  // quarter turn. Terms are accumulated with 8 added, so that the upper bits
  // only count up, and the 64 offsets of a segment come off at the snapshot.
  function automatic logic [10:0] add_sample(input logic [10:0] total,
                                             input logic [3:0]  sample,
                                             input logic        negate);
    logic [3:0] operand;
    operand = sample ^ {~negate, {3{negate}}};
    return total + {7'd0, operand} + {10'd0, negate};
  endfunction

  logic         accumulate_clk;
  logic [703:0] sums;
  logic [703:0] accumulators;

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int q = 0; q < 16; q++) begin
        logic [3:0] in_phase;
        logic [3:0] quadrature;
        logic       negate_in_phase;
        logic       negate_quadrature;
        int         base;

        in_phase = aligned[16*q+8*antenna +: 4];
        quadrature = aligned[16*q+8*antenna+4 +: 4];
        negate_in_phase = code_bits[q] ^ q[1];
        negate_quadrature = code_bits[q] ^ (q[1] ^ q[0]);
        base = 22 * (16 * antenna + q);

        if (q[0]) begin
          sums[base +: 11] = add_sample(accumulators[base +: 11], quadrature, negate_in_phase);
          sums[base+11 +: 11] = add_sample(accumulators[base+11 +: 11], in_phase, negate_quadrature);
        end else begin
          sums[base +: 11] = add_sample(accumulators[base +: 11], in_phase, negate_in_phase);
          sums[base+11 +: 11] = add_sample(accumulators[base+11 +: 11], quadrature, negate_quadrature);
        end
      end
    end
  end

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (first_stage1 | step_stage1),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (first_stage1 | end_stage1) begin
      accumulators <= '0;
    end else begin
      accumulators <= sums;
    end
  end

  // SNAPSHOT
  logic segment_end;
  logic snapshot_clk;

  assign segment_end = step_stage1 & end_stage1;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (segment_end),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int value = 0; value < 64; value++) begin
      snap_data[11*value +: 11] <= sums[11*value +: 11] - 11'd512;
    end
  end

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_seg <= '0;
      snap_hyp <= '0;
      snap_active <= 1'b0;
    end else begin
      snap_seg <= segment_stage1;
      snap_hyp <= hyp_q;
      snap_active <= active_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= segment_end;
    end
  end

endmodule
