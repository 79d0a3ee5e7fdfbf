// Saturating subtraction of the rounded regeneration for eight chips of both antennas and phases.
module cancel_datapath (
  input  logic [255:0] old_data,       // eight chips, 32 bits each
  input  logic [71:0]  high,           // [antenna][pair] x {difference, base of phase 1, base of phase 0}, bits 9:4
  input  logic [63:0]  select,         // [chip][phase][component] x {negate, difference}
  input  logic [63:0]  wrap,           // [antenna][phase][component] x chip, bit 4 of the running sum
  output logic [255:0] new_data
);

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    for (genvar phase = 0; phase < 2; phase++) begin : g_phase
      for (genvar component = 0; component < 2; component++) begin : g_component

        localparam int Chain = 4*antenna + 2*phase + component;
        localparam int Field = 8*(2*antenna + phase) + 4*component;

        for (genvar chip = 0; chip < 8; chip++) begin : g_chip

          // Even chips use the pair of their own component and odd chips the other.
          localparam int Pair = chip % 2 == 0 ? 2*antenna + component : 2*antenna + 1 - component;

          logic        carry;
          logic [11:0] operand;
          logic [1:0]  chip_select;
          logic [5:0]  regenerated;
          logic [3:0]  old_chip;
          logic [5:0]  difference;
          logic [3:0]  new_chip;

          // A chip carries when its running sum passes a multiple of 16 that the one before
          // did not. The feedback is below 16, so chip 0 compares with zero.
          if (chip == 0) begin : g_first
            assign carry = wrap[8*Chain];
          end else begin : g_later
            assign carry = wrap[8*Chain + chip] ^ wrap[8*Chain + chip - 1];
          end

          assign operand = {high[18*Pair+12 +: 6], high[18*Pair+6*phase +: 6]};
          assign chip_select = select[8*chip + 4*phase + 2*component +: 2];
          assign regenerated = (chip_select[0] ? operand[11:6] : operand[5:0]) ^ {6{chip_select[1]}};
          assign old_chip = old_data[32*chip + Field +: 4];
          assign difference = {{2{old_chip[3]}}, old_chip} - regenerated - {5'd0, carry};

          always_comb begin
            if (!difference[5] && difference[4:3] != 2'b00) begin
              new_chip = 4'd7;
            end else if (difference[5] && difference[4:3] != 2'b11) begin
              new_chip = 4'd8;
            end else begin
              new_chip = difference[3:0];
            end
          end

          assign new_data[32*chip + Field +: 4] = new_chip;

        end

      end
    end
  end

endmodule
