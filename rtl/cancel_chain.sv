// Error-feedback subtraction of one antenna, phase and component over eight chips.
module cancel_chain (
  input  logic [19:0] operand_even,   // sum and difference for even chips
  input  logic [19:0] operand_odd,    // sum and difference for odd chips
  input  logic [15:0] select,         // two bits a chip
  input  logic [7:0]  mask,
  input  logic [31:0] old_value,      // four bits a chip
  input  logic [3:0]  feedback_in,
  output logic [31:0] new_value,
  output logic [3:0]  feedback_out
);

  logic [9:0] chosen [8];
  logic [9:0] regenerated [8];
  logic       negate [8];
  logic [3:0] low_part [8];
  logic [5:0] high_part [8];
  logic [4:0] running [8];
  logic [3:0] feedback [9];
  logic [5:0] difference [8];

  assign feedback[0] = feedback_in;

  for (genvar chip = 0; chip < 8; chip++) begin : g_chip

    // REGENERATED VALUE
    // A negated value is carried as its complement, and the missing 1 enters the chain as a carry.
    logic [19:0] operand;

    assign operand = chip[0] ? operand_odd : operand_even;
    assign chosen[chip] = select[2*chip] ? operand[19:10] : operand[9:0];
    assign negate[chip] = select[2*chip+1];
    assign regenerated[chip] = chosen[chip] ^ {10{negate[chip]}};
    assign low_part[chip] = regenerated[chip][3:0] & {4{mask[chip]}};
    assign high_part[chip] = regenerated[chip][9:4];

    // FEEDBACK CHAIN
    assign running[chip] = {1'b0, feedback[chip]} + {1'b0, low_part[chip]} + {4'd0, negate[chip] & mask[chip]};
    assign feedback[chip+1] = running[chip][3:0];

    // SUBTRACT AND SATURATE
    logic [3:0] old_chip;
    logic [3:0] new_chip;

    assign old_chip = old_value[4*chip +: 4];
    assign difference[chip] = {{2{old_chip[3]}}, old_chip} - high_part[chip] - {5'd0, running[chip][4]};

    always_comb begin
      if (!difference[chip][5] && difference[chip][4:3] != 2'b00) begin
        new_chip = 4'd7;
      end else if (difference[chip][5] && difference[chip][4:3] != 2'b11) begin
        new_chip = 4'd8;
      end else begin
        new_chip = difference[chip][3:0];
      end
    end

    assign new_value[4*chip +: 4] = new_chip;

  end

  assign feedback_out = feedback[8];

endmodule
