// Operand selects of one half block from the half's descrambling signs.
module cancel_signs (
  input  logic [8:0]  sign_window,    // signs of chips t - 1 to t + 7 of the half, for delay step 0
  input  logic [1:0]  offset,         // chip offset modulo 4
  input  logic [2:0]  delay_step,
  input  logic        own_phase,
  output logic [63:0] select          // [chip][phase][component] x {negate, difference}
);

  for (genvar chip = 0; chip < 8; chip++) begin : g_chip

    logic [2:0] negate_i;
    logic [2:0] negate_q;

    for (genvar index = 0; index < 3; index++) begin : g_slot

      logic [3:0] window_index;
      logic       sign;
      logic [1:0] rotation;

      assign window_index = {1'b0, chip[2:0]} + 4'd1 - {3'd0, delay_step[index]};
      assign sign = sign_window[window_index];
      assign rotation = chip[1:0] - offset - {1'b0, delay_step[index]};
      assign negate_i[index] = sign ^ rotation[1] ^ rotation[0];
      assign negate_q[index] = sign ^ rotation[1];

    end

    for (genvar phase = 0; phase < 2; phase++) begin : g_phase

      logic own;

      assign own = phase == own_phase;
      assign select[8*chip + 4*phase +: 2] = own ? {negate_i[1], 1'b0} : {negate_i[0], negate_i[0] ^ negate_i[2]};
      assign select[8*chip + 4*phase + 2 +: 2] = own ? {negate_q[1], 1'b0} : {negate_q[0], negate_q[0] ^ negate_q[2]};

    end

  end

endmodule
