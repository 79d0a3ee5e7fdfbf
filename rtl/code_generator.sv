// Long scrambling code generator that advances sixteen chips a step.
module code_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [12:0] code_number,
  input  logic        load,
  input  logic        step,
  output logic [15:0] code_bits,
  output logic [15:0] code_ahead
);

  localparam int CHIPS = 16;

  // SIXTEEN-CHIP ADVANCE
  function automatic logic [24:0] advance_x(input logic [24:0] state);
    logic [24+CHIPS:0] chips;
    chips[24:0] = state;
    for (int i = 0; i < CHIPS; i++) begin
      chips[i+25] = chips[i+3] ^ chips[i];
    end
    return chips[24+CHIPS:CHIPS];
  endfunction

  function automatic logic [24:0] advance_y(input logic [24:0] state);
    logic [24+CHIPS:0] chips;
    chips[24:0] = state;
    for (int i = 0; i < CHIPS; i++) begin
      chips[i+25] = chips[i+3] ^ chips[i+2] ^ chips[i+1] ^ chips[i];
    end
    return chips[24+CHIPS:CHIPS];
  endfunction

  // STATE REGISTERS
  logic [24:0] x_q;
  logic [24:0] y_q;
  logic        state_clk;
  logic        bits_clk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
      y_q <= '0;
    end else if (load) begin
      x_q <= {1'b1, 11'd0, code_number};
      y_q <= '1;
    end else begin
      x_q <= advance_x(x_q);
      y_q <= advance_y(y_q);
    end
  end

  // CODE OUTPUTS
  assign code_ahead = x_q[15:0] ^ y_q[15:0];

  clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (step & ~load),
    .test_enable (scan_en),
    .gated_clk   (bits_clk)
  );

  always_ff @(posedge bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_bits <= '0;
    end else begin
      code_bits <= code_ahead;
    end
  end

endmodule
