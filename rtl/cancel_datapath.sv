// Regenerate, round with error feedback and subtract for eight chips of both antennas and phases.
module cancel_datapath (
  input  logic [255:0] old_data,       // eight chips, 32 bits each
  input  logic [159:0] operand,        // [phase][antenna][pair] x {difference, sum}
  input  logic [63:0]  select,         // [chip][phase][component] x 2
  input  logic [7:0]   mask,
  input  logic [31:0]  feedback_in,    // [antenna][phase][component] x 4
  output logic [255:0] new_data,
  output logic [31:0]  feedback_out
);

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    for (genvar phase = 0; phase < 2; phase++) begin : g_phase
      for (genvar component = 0; component < 2; component++) begin : g_component

        localparam int Chain = 4*antenna + 2*phase + component;
        localparam int Group = 4*phase + 2*antenna;
        localparam int Field = 8*(2*antenna + phase) + 4*component;

        logic [19:0] operand_even;
        logic [19:0] operand_odd;
        logic [15:0] chain_select;
        logic [31:0] old_value;
        logic [31:0] new_value;

        // Even chips use the pair of their own component and odd chips the other.
        assign operand_even = operand[20*(Group + component) +: 20];
        assign operand_odd = operand[20*(Group + 1 - component) +: 20];

        for (genvar chip = 0; chip < 8; chip++) begin : g_chip
          assign chain_select[2*chip +: 2] = select[8*chip + 4*phase + 2*component +: 2];
          assign old_value[4*chip +: 4] = old_data[32*chip + Field +: 4];
          assign new_data[32*chip + Field +: 4] = new_value[4*chip +: 4];
        end

        cancel_chain u_chain (
          .operand_even (operand_even),
          .operand_odd  (operand_odd),
          .select       (chain_select),
          .mask         (mask),
          .old_value    (old_value),
          .feedback_in  (feedback_in[4*Chain +: 4]),
          .new_value    (new_value),
          .feedback_out (feedback_out[4*Chain +: 4])
        );

      end
    end
  end

endmodule
