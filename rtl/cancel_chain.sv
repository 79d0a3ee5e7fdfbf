// Running sums of the error-feedback rounding of one antenna, phase and component over eight chips.
module cancel_chain (
  input  logic [7:0]  operand_even,   // low bits of difference and base for even chips
  input  logic [7:0]  operand_odd,    // low bits of difference and base for odd chips
  input  logic [15:0] select,         // two bits a chip
  input  logic [7:0]  mask,
  input  logic [3:0]  feedback_in,
  output logic [7:0]  wrap,           // bit 4 of the running sum after each chip
  output logic [3:0]  total           // low parts of the pass, modulo 16
);

  // LOW PARTS
  // A negated value is carried as its complement, and the missing 1 enters the sums as a carry.
  logic [4:0] low_part [8];
  logic       negate [8];

  for (genvar chip = 0; chip < 8; chip++) begin : g_low

    logic [7:0] operand;
    logic [3:0] chosen;

    assign operand = chip[0] ? operand_odd : operand_even;
    assign chosen = select[2*chip] ? operand[7:4] : operand[3:0];
    assign negate[chip] = select[2*chip+1] & mask[chip];
    assign low_part[chip] = {1'b0, (chosen ^ {4{negate[chip]}}) & {4{mask[chip]}}};

  end

  // RUNNING SUMS
  // Each running sum is the feedback plus the low parts up to its chip, modulo 32, which is
  // enough to tell every carry. The tree keeps every sum within three adders.
  logic [4:0] running [8];
  logic [4:0] pair_23;
  logic [4:0] pair_45;
  logic [4:0] pair_67;
  logic [4:0] triple_46;
  logic [4:0] quad_47;

  assign running[0] = {1'b0, feedback_in} + low_part[0] + {4'd0, negate[0]};
  assign running[1] = {1'b0, feedback_in} + low_part[0] + low_part[1] + {4'd0, negate[0]} + {4'd0, negate[1]};
  assign pair_23 = low_part[2] + low_part[3] + {4'd0, negate[2]} + {4'd0, negate[3]};
  assign pair_45 = low_part[4] + low_part[5] + {4'd0, negate[4]} + {4'd0, negate[5]};
  assign pair_67 = low_part[6] + low_part[7] + {4'd0, negate[6]} + {4'd0, negate[7]};

  assign running[2] = running[1] + low_part[2] + {4'd0, negate[2]};
  assign running[3] = running[1] + pair_23;
  assign triple_46 = pair_45 + low_part[6] + {4'd0, negate[6]};
  assign quad_47 = pair_45 + pair_67;

  assign running[4] = running[3] + low_part[4] + {4'd0, negate[4]};
  assign running[5] = running[3] + pair_45;
  assign running[6] = running[3] + triple_46;
  assign running[7] = running[3] + quad_47;

  for (genvar chip = 0; chip < 8; chip++) begin : g_wrap
    assign wrap[chip] = running[chip][4];
  end

  // PASS TOTAL
  // The total leaves the feedback out, so that the feedback loop closes on a register.
  logic [3:0] pair_01;
  logic [3:0] quad_03;

  assign pair_01 = low_part[0][3:0] + low_part[1][3:0] + {3'd0, negate[0]} + {3'd0, negate[1]};
  assign quad_03 = pair_01 + pair_23[3:0];
  assign total = quad_03 + quad_47[3:0];

endmodule
