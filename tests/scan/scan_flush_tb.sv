// Scan shift through every chain of the routed netlist.
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 2000;
  localparam int PATTERN = 64;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] result_data;
  logic        result_valid;
  logic [8:0]  ring_out;

  prach_detector dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .sample_data  (32'd0),
    .sample_valid (1'b0),
    .slot_strobe  (1'b0),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (1'b0),
    .ring_in      (9'd0),
    .ring_out     (ring_out),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT CLOCKS
  // Both clock ports run at the tester's 40 ns in phase, as in the shift mode.
  always #20 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  int unsigned length [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  int errors = 0;

  task automatic shift(input logic [7:0] value);
    @(negedge clk);
    scan_in = value;
    @(posedge clk);
  endtask

  initial begin
    // FLUSH ZEROS
    repeat (LONGEST + 10) shift(8'h00);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        $error("chain %0d does not flush to 0 (%b)", chain, scan_out[chain]);
        errors++;
      end
    end

    // CHAIN LENGTHS
    // A single 1 enters every chain and its delay to scan_out is the length.
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    shift(8'hFF);
    for (int cycle = 1; cycle <= LONGEST; cycle++) begin
      shift(8'h00);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] === 1'b1 && length[chain] == 0) length[chain] = cycle;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: marker out after %0d shifts", chain, length[chain]);
      if (length[chain] == 0) begin
        $error("chain %0d never shows the marker", chain);
        errors++;
      end
    end

    // PATTERN
    // A random pattern must come out of each chain exactly length cycles later.
    for (int chain = 0; chain < CHAINS; chain++) pattern[chain] = {$urandom, $urandom};
    fork
      begin
        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
          logic [7:0] value;
          for (int chain = 0; chain < CHAINS; chain++) value[chain] = pattern[chain][bit_index];
          shift(value);
        end
        repeat (LONGEST) shift(8'h00);
      end
      begin
        for (int cycle = 0; cycle < PATTERN + LONGEST; cycle++) begin
          @(posedge clk);
          #1;
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] != 0 && cycle >= length[chain] - 1 && cycle < length[chain] - 1 + PATTERN) begin
              if (scan_out[chain] !== pattern[chain][cycle - (length[chain] - 1)]) begin
                if (errors < 20) $error("chain %0d bit %0d: %b, expected %b", chain, cycle - (length[chain] - 1),
                                        scan_out[chain], pattern[chain][cycle - (length[chain] - 1)]);
                errors++;
              end
            end
          end
        end
      end
    join

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL with %0d errors", errors);
    $finish;
  end

endmodule
