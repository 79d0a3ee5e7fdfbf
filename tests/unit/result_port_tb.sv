// Unit testbench of result_port against a scoreboard of held records.
module result_port_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // DESIGN UNDER TEST
  logic        rec_valid = 1'b0;
  logic [31:0] rec_data = 32'd0;
  logic        result_ready = 1'b0;
  logic        result_valid;
  logic [31:0] result_data;
  logic        drop_pulse;

  result_port u_result (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .result_ready (result_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .drop_pulse   (drop_pulse)
  );

  // SCOREBOARD
  // The port holds at most ten records. A record offered while ten are held
  // is dropped, even if the controller takes one at the same edge.
  localparam int CAPACITY = 10;

  logic [31:0] pending [$];
  int          errors = 0;
  int          pushed = 0;
  int          dropped = 0;
  int          delivered = 0;
  int          drop_expected = 0;
  int          drop_seen = 0;
  logic        drop_due = 1'b0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [31:0] last_data = 32'd0;
  int          sequence_number = 0;
  int          held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending.delete();
      drop_due <= 1'b0;
      last_valid <= 1'b0;
      last_ready <= 1'b0;
    end else begin
      if (result_valid === 1'bx || drop_pulse === 1'bx) begin
        $error("unknown control output");
        errors++;
      end

      // A record shown and not taken stays on the pins unchanged.
      if (last_valid && !last_ready && (!result_valid || result_data !== last_data)) begin
        $error("record %h changed while result_ready was low", last_data);
        errors++;
      end

      if (drop_pulse !== drop_due) begin
        $error("drop_pulse %b, expected %b", drop_pulse, drop_due);
        errors++;
      end
      drop_seen += int'(drop_pulse === 1'b1);

      held = pending.size();
      drop_due <= rec_valid && (held == CAPACITY);

      if (result_valid && result_ready) begin
        if (held == 0) begin
          $error("record %h delivered that was never accepted", result_data);
          errors++;
        end else begin
          if (result_data !== pending[0]) begin
            $error("record %h delivered, expected %h", result_data, pending[0]);
            errors++;
          end
          void'(pending.pop_front());
        end
        delivered++;
      end

      if (rec_valid && (held == CAPACITY)) begin
        dropped++;
        drop_expected++;
      end else if (rec_valid) begin
        pending.push_back(rec_data);
        pushed++;
      end

      last_valid <= result_valid;
      last_ready <= result_ready;
      last_data <= result_data;
    end
  end

  // STIMULUS
  task automatic offer(input bit valid);
    rec_valid = valid;
    if (valid) begin
      rec_data = {8'($urandom_range(255, 0)), 24'(sequence_number)};
      sequence_number++;
    end
  endtask

  // A burst of records on consecutive cycles, as a pass queues them.
  task automatic burst(input int count, input int ready_percent);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      offer(1'b1);
      result_ready = ($urandom_range(99, 0) < ready_percent);
    end
    @(negedge clk);
    offer(1'b0);
  endtask

  task automatic drain(input int limit);
    int cycles;

    cycles = 0;
    result_ready = 1'b1;
    while ((pending.size() != 0 || result_valid) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    if (pending.size() != 0 || result_valid) begin
      $error("%0d records still held after %0d cycles of result_ready", pending.size(), limit);
      errors++;
    end
  endtask

  // With result_ready high, a burst leaves on consecutive cycles.
  task automatic check_streaming(input int count);
    int first;
    int last;
    int shown;
    int now;

    first = -1;
    last = -1;
    shown = 0;
    now = 0;
    result_ready = 1'b1;
    fork
      burst(count, 100);
      begin
        while (shown < count && now < count + 20) begin
          @(negedge clk);
          now++;
          if (result_valid) begin
            if (first < 0) begin
              first = now;
            end
            last = now;
            shown++;
          end
        end
      end
    join
    if (shown != count || last - first != count - 1 || first > 3) begin
      $error("burst of %0d left in cycles %0d to %0d", count, first, last);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (3) @(negedge clk);
    if (result_valid !== 1'b0 || drop_pulse !== 1'b0) begin
      $error("outputs active in reset");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);

    // Streaming with ready high
    check_streaming(10);
    drain(20);
    check_streaming(5);
    drain(20);

    // Ten records of one search with ready low, then two that must drop
    result_ready = 1'b0;
    burst(10, 0);
    repeat (5) @(negedge clk);
    burst(2, 0);
    if (drop_expected != 2) begin
      $error("ten records did not fill the port");
      errors++;
    end
    repeat (3) @(negedge clk);
    drain(40);

    // Ready falling and rising in every pattern over bursts and gaps
    for (int round = 0; round < 400; round++) begin
      int ready_percent;

      ready_percent = (round % 4 == 0) ? 10 : (round % 4 == 1) ? 50 : (round % 4 == 2) ? 90 : 0;
      burst($urandom_range(12, 1), ready_percent);
      repeat ($urandom_range(6, 0)) begin
        @(negedge clk);
        result_ready = ($urandom_range(99, 0) < ready_percent);
      end
    end
    drain(200);

    // Random offers and ready on every cycle
    for (int cycle = 0; cycle < 5000; cycle++) begin
      @(negedge clk);
      offer($urandom_range(2, 0) == 0);
      result_ready = ($urandom_range(3, 0) != 0) ^ (cycle / 500 % 2 == 1);
    end
    @(negedge clk);
    offer(1'b0);
    drain(200);

    // Reset with records held and ready low, then an offer in the first cycle
    // after it
    result_ready = 1'b0;
    burst(7, 0);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    if (result_valid !== 1'b0) begin
      $error("result_valid high in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    offer(1'b1);
    result_ready = 1'b1;
    @(negedge clk);
    offer(1'b0);
    drain(20);
    if (delivered == 0 || pending.size() != 0) begin
      $error("record after reset not delivered");
      errors++;
    end

    $display("result_port_tb: %0d accepted, %0d dropped, %0d delivered, %0d errors", pushed, dropped, delivered,
             errors);
    if (drop_seen != drop_expected) begin
      $error("%0d drop pulses, expected %0d", drop_seen, drop_expected);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
