// Sample bus capture into chip pairs, with the capture pointer and the overrun check.
module sample_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] sample_data,
  input  logic        sample_valid,
  input  logic        search_armed,
  input  logic [8:0]  search_block,
  output logic        cap_wr_valid,
  output logic [2:0]  cap_wr_macro,
  output logic [8:0]  cap_wr_addr,
  output logic [63:0] cap_wr_data,
  output logic [12:0] chip_count,
  output logic        chip_pulse,
  output logic        overrun
);

  // INPUT REGISTERS
  // Reset by the core reset, so a valid sampled while the domain is still in
  // reset is never taken.
  logic [31:0] sample_data_q;
  logic        sample_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data_q  <= '0;
      sample_valid_q <= 1'b0;
    end else begin
      sample_data_q  <= sample_data;
      sample_valid_q <= sample_valid;
    end
  end

  // CAPTURE POINTER
  logic odd_chip;
  logic take_even;
  logic take_odd;
  logic pointer_clk;

  assign odd_chip = chip_count[0];
  assign take_even = sample_valid_q & ~odd_chip;
  assign take_odd = sample_valid_q & odd_chip;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (sample_valid_q),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
    end else begin
      chip_count <= chip_count + 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_pulse <= 1'b0;
    end else begin
      chip_pulse <= sample_valid_q;
    end
  end

  // PAIR REGISTER
  logic [31:0] even_chip_q;
  logic        even_clk;

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (take_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_chip_q <= '0;
    end else begin
      even_chip_q <= sample_data_q;
    end
  end

  // CAPTURE WRITE
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (take_odd),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_wr_data  <= '0;
      cap_wr_addr  <= '0;
      cap_wr_macro <= '0;
    end else begin
      cap_wr_data  <= {sample_data_q, even_chip_q};
      cap_wr_addr  <= chip_count[12:4];
      cap_wr_macro <= chip_count[3:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_wr_valid <= 1'b0;
    end else begin
      cap_wr_valid <= take_odd;
    end
  end

  // OVERRUN CHECK
  logic [8:0] guard_block;
  logic       guard_hit;

  assign guard_block = search_block - 9'd1;
  assign guard_hit = cap_wr_valid & (cap_wr_addr == guard_block);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= search_armed & (overrun | guard_hit);
    end
  end

endmodule
