// Scan shift through every chain of the routed netlist.
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 2000;
  localparam int PATTERN = 64;
  localparam int SHOWN = 4;  // mismatches printed per chain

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
  int unsigned wrong [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  int netlist_flops = -1;
  int chained_flops = 0;
  int errors = 0;

  // scan_out is read 1 ns after the rising edge, after the flops' clock-to-output delay
  task automatic shift(input logic [7:0] value);
    @(negedge clk);
    scan_in = value;
    @(posedge clk);
    #1;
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
    // A single 1 enters every chain on the first shift. The shift that brings
    // it to scan_out is the chain's length in flops.
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    for (int count = 1; count <= LONGEST; count++) begin
      shift(count == 1 ? 8'hFF : 8'h00);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] === 1'b1 && length[chain] == 0) length[chain] = count;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $error("chain %0d never shows the marker", chain);
        errors++;
      end
      chained_flops += length[chain];
    end

    // PATTERN
    // Bit b enters on shift b + 1 and must leave on shift b + length. Both
    // counts start on the entering shift, because a count that starts one
    // shift later for the marker makes every chain look one shift late.
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom, $urandom};
      wrong[chain] = 0;
    end
    for (int count = 1; count <= PATTERN + LONGEST; count++) begin
      logic [7:0] value;
      for (int chain = 0; chain < CHAINS; chain++) value[chain] = count <= PATTERN ? pattern[chain][count - 1] : 1'b0;
      shift(value);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = count - int'(length[chain]);
        if (length[chain] != 0 && bit_index >= 0 && bit_index < PATTERN) begin
          if (scan_out[chain] !== pattern[chain][bit_index]) begin
            if (wrong[chain] < SHOWN) $error("chain %0d bit %0d: %b, expected %b", chain, bit_index, scan_out[chain],
                                             pattern[chain][bit_index]);
            wrong[chain]++;
            errors++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) $display("chain %0d: broken", chain);
      else $display("chain %0d: %0d flops, %0d of %0d pattern bits wrong", chain, length[chain], wrong[chain], PATTERN);
    end

    // FLOP COUNT
    // Every flop and latch outside the clock gates must sit on a chain. A flop
    // cut out of its chain, or caught in a loop of scan links, is seen nowhere
    // else, because the chain around it still shifts cleanly.
    if (!$value$plusargs("flops=%d", netlist_flops)) begin
      $error("no flop count of the netlist given (+flops=N)");
      errors++;
    end else if (chained_flops != netlist_flops) begin
      $error("%0d flops in the netlist, %0d on the chains", netlist_flops, chained_flops);
      errors++;
    end
    $display("chains hold %0d flops, the netlist %0d", chained_flops, netlist_flops);

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL with %0d errors", errors);
    $finish;
  end

endmodule
