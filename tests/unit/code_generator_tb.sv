// Unit testbench of the code generator against a chip-by-chip model of the recurrences.
module code_generator_tb;

  localparam int STEPS = 300;
  localparam int CHIPS = 16 * (STEPS + 2);

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [12:0] code_number = '0;
  logic        load = 1'b0;
  logic        step = 1'b0;
  logic [15:0] code_bits;
  logic [15:0] code_ahead;
  int          errors = 0;

  always #5 clk = ~clk;

  code_generator u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .code_number (code_number),
    .load        (load),
    .step        (step),
    .code_bits   (code_bits),
    .code_ahead  (code_ahead)
  );

  // REFERENCE SEQUENCE
  bit z [CHIPS];

  task automatic make_sequence(input int number);
    bit x [CHIPS + 25];
    bit y [CHIPS + 25];
    for (int i = 0; i < 25; i++) begin
      x[i] = (i < 13) ? number[i] : (i == 24);
      y[i] = 1'b1;
    end
    for (int i = 0; i < CHIPS; i++) begin
      x[i+25] = x[i+3] ^ x[i];
      y[i+25] = y[i+3] ^ y[i+2] ^ y[i+1] ^ y[i];
    end
    for (int i = 0; i < CHIPS; i++) begin
      z[i] = x[i] ^ y[i];
    end
  endtask

  function automatic logic [15:0] block_of(input int index);
    logic [15:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[i] = z[16*index+i];
    end
    return bits;
  endfunction

  task automatic check(input string what, input logic [15:0] seen, input logic [15:0] expected);
    if (seen !== expected) begin
      errors++;
      $error("%s: got %h, expected %h", what, seen, expected);
    end
  endtask

  // STIMULUS
  task automatic run_code(input int number);
    logic [15:0] held;

    make_sequence(number);
    @(negedge clk);
    code_number = 13'(number);
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    code_number = 13'($urandom);
    check($sformatf("code %0d ahead after load", number), code_ahead, block_of(0));

    for (int j = 0; j < STEPS; j++) begin
      repeat ($urandom_range(0, 2)) @(negedge clk);
      step = 1'b1;
      @(negedge clk);
      step = 1'b0;
      check($sformatf("code %0d bits of block %0d", number, j), code_bits, block_of(j));
      check($sformatf("code %0d ahead of block %0d", number, j + 1), code_ahead, block_of(j + 1));
    end

    // A load with a step must win, and the bits register must hold.
    held = code_bits;
    code_number = 13'(number);
    load = 1'b1;
    step = 1'b1;
    @(negedge clk);
    load = 1'b0;
    step = 1'b0;
    check($sformatf("code %0d bits after load with step", number), code_bits, held);
    check($sformatf("code %0d ahead after load with step", number), code_ahead, block_of(0));
  endtask

  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check("bits after reset", code_bits, '0);
    check("ahead after reset", code_ahead, '0);

    make_sequence(0);
    $display("code 0: z(31..0) = %h %h", block_of(1), block_of(0));
    make_sequence(5);
    $display("code 5: z(31..0) = %h %h", block_of(1), block_of(0));

    run_code(0);
    run_code(5);
    run_code(8191);
    for (int trial = 0; trial < 4; trial++) begin
      run_code($urandom_range(0, 8191));
    end

    if (errors == 0) begin
      $display("PASS code_generator_tb");
    end else begin
      $error("FAIL code_generator_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
