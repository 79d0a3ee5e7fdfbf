// Gain store of one detection and the regeneration operands of a cancellation pass.
module cancel_gains (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         gain_clear,
  input  logic [7:0]   hypothesis,       // detected hypothesis h
  input  logic         gain_valid,
  input  logic [7:0]   gain_hyp,
  input  logic         gain_ant,
  input  logic [1:0]   gain_seg,
  input  logic [14:0]  gain_i,
  input  logic [14:0]  gain_q,
  input  logic [1:0]   segment_lower,
  input  logic [1:0]   segment_upper,
  input  logic         zero_lower,
  input  logic         zero_upper,
  input  logic [1:0]   chip_class,       // 0 below the offset, 1 at it, 2 above it
  input  logic [2:0]   delay_step,       // per slot, chip delay above the least one
  input  logic [2:0]   shift_parity,     // per slot, parity of the chip shift
  input  logic         own_phase,
  output logic [119:0] operand          // [antenna][pair] x {difference, base of phase 1, base of phase 0}
);

  // QUANTIZED GAIN
  logic [8:0] slot;
  logic [15:0] rounded_i;
  logic [15:0] rounded_q;
  logic [17:0] quantized;

  assign slot = {1'b0, gain_hyp} - {1'b0, hypothesis} + 9'd1;
  assign rounded_i = {gain_i[14], gain_i} + 16'd32;
  assign rounded_q = {gain_q[14], gain_q} + 16'd32;

  // Measured gains stay within 8192 in magnitude, so the quantized value fits 9 bits.
  assign quantized = gain_clear ? 18'd0 : {rounded_q[14:6], rounded_i[14:6]};

  // GAIN STORE
  logic [17:0] store [3][2][4];

  for (genvar index = 0; index < 3; index++) begin : g_slot
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      for (genvar segment = 0; segment < 4; segment++) begin : g_segment

        logic        write_enable;
        logic        bank_clk;
        logic [17:0] bank_q;

        assign write_enable = gain_clear | (gain_valid & slot == index & gain_ant == antenna & gain_seg == segment);

        clock_gate u_gate (
          .clk         (clk),
          .enable      (write_enable),
          .test_enable (scan_en),
          .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
          bank_q <= quantized;
        end

        assign store[index][antenna][segment] = bank_q;

      end
    end
  end

  // SEGMENT SELECTION
  logic [8:0] gain [3][2][2];          // [slot][antenna][pair]

  for (genvar index = 0; index < 3; index++) begin : g_select

    logic upper;
    logic [1:0] segment;
    logic zero;

    assign upper = chip_class == 2'd2 | (chip_class == 2'd1 & !delay_step[index]);
    assign segment = upper ? segment_upper : segment_lower;
    assign zero = upper ? zero_upper : zero_lower;

    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna

      logic [17:0] chosen;

      assign chosen = zero ? 18'd0 : store[index][antenna][segment];

      // Pair 0 serves the in-phase output of even chips. An odd chip shift swaps I and Q.
      assign gain[index][antenna][0] = shift_parity[index] ? chosen[17:9] : chosen[8:0];
      assign gain[index][antenna][1] = shift_parity[index] ? chosen[8:0] : chosen[17:9];

    end
  end

  // SUMS AND DIFFERENCES
  // The other phase takes the sum or difference of its two slots, and the own phase the gain of
  // its one slot as its base. The own phase never selects the difference, so both phases share
  // one difference field.
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna_sum
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair

      logic [9:0] first;
      logic [9:0] second;
      logic [9:0] sum;
      logic [9:0] difference;
      logic [9:0] single;

      assign first = {gain[0][antenna][pair][8], gain[0][antenna][pair]};
      assign second = {gain[2][antenna][pair][8], gain[2][antenna][pair]};
      assign sum = first + second;
      assign difference = first - second;
      assign single = {gain[1][antenna][pair][8], gain[1][antenna][pair]};

      assign operand[30*(2*antenna + pair) +: 30] = own_phase ? {difference, single, sum} : {difference, sum, single};

    end
  end

endmodule
