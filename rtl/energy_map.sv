// Energy map of 256 hypotheses by 16 signatures held in two SRAMs.
module energy_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic        wr_macro,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_req,
  input  logic        rd_macro,
  input  logic [8:0]  rd_addr,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  // REQUEST DECODE
  // A read in the same cycle as a write is dropped, whichever macro it names.
  logic        read_taken;
  logic [1:0]  write_select;
  logic [1:0]  read_select;
  logic [63:0] macro_data [2];

  assign read_taken = rd_req & ~wr_valid;

  // MACROS
  for (genvar m = 0; m < 2; m++) begin : sram
    assign write_select[m] = wr_valid & (wr_macro == 1'(m));
    assign read_select[m] = read_taken & (rd_macro == 1'(m));

    sram_512x64 u_ram (
      .clk      (clk),
      .scan_en  (scan_en),
      .req_men  (write_select[m] | read_select[m]),
      .req_wen  (write_select[m]),
      .req_ren  (read_select[m]),
      .req_addr (wr_valid ? wr_addr : rd_addr),
      .req_din  (wr_data),
      .dout     (macro_data[m])
    );
  end

  // READ PIPELINE
  logic [2:0] valid_q;
  logic [2:0] macro_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 3'b000;
    end else begin
      valid_q <= {valid_q[1:0], read_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      macro_q[0] <= rd_macro;
    end
    if (valid_q[0]) begin
      macro_q[1] <= macro_q[0];
    end
    if (valid_q[1]) begin
      macro_q[2] <= macro_q[1];
    end
  end

  assign rd_valid = valid_q[2];
  assign rd_data = macro_q[2] ? macro_data[1] : macro_data[0];

endmodule
