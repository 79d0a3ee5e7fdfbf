// Result record FIFO with a skid register and the east port flops.
module result_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  input  logic        result_ready,
  output logic        result_valid,
  output logic [31:0] result_data,
  output logic        drop_pulse
);

  // FIFO POINTERS
  // Eight entries here plus the skid and output registers hold ten records.
  // The port is full with eight entries held and the skid register loaded.
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       fifo_empty;
  logic       fifo_full;
  logic       push;
  logic       send;
  logic       skid_valid;
  logic       port_full;

  assign fifo_empty = (write_pointer == read_pointer);
  assign fifo_full = (write_pointer == {~read_pointer[3], read_pointer[2:0]});
  assign port_full = fifo_full & skid_valid;
  assign push = rec_valid & ~port_full;
  assign send = ~fifo_empty & ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      drop_pulse <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer <= read_pointer + {3'd0, send};
      drop_pulse <= rec_valid & port_full;
    end
  end

  // FIFO ENTRIES
  logic [31:0] entry [8];
  logic [31:0] head;

  for (genvar e = 0; e < 8; e++) begin : slot
    logic        entry_clk;
    logic [31:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= rec_data;
    end

    assign entry[e] = entry_q;
  end

  assign head = entry[read_pointer[2:0]];

  // PORT AND SKID REGISTERS
  // result_ready reaches the two load enables and the two valid flops
  // through a single gate. Nothing else sees the live pin, so the FIFO
  // decides each send from registered state alone.
  logic        output_open;
  logic        output_clk;
  logic        skid_clk;
  logic [31:0] skid_data;

  assign output_open = result_ready | ~result_valid;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_open & (skid_valid | send)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~result_ready & send & result_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= 32'd0;
    end else begin
      result_data <= skid_valid ? skid_data : head;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= head;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      result_valid <= output_open ? (skid_valid | send) : 1'b1;
      skid_valid <= ~result_ready & (skid_valid | (send & result_valid));
    end
  end

endmodule
