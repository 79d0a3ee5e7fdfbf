// Eight-macro chip buffer with capture priority and the read return pipeline.
module sample_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cap_wr_valid,
  input  logic [2:0]   cap_wr_macro,
  input  logic [8:0]   cap_wr_addr,
  input  logic [63:0]  cap_wr_data,
  input  logic         wr_req,
  input  logic [8:0]   wr_addr,
  input  logic [511:0] wr_data,
  input  logic [7:0]   wr_keep,
  output logic         wr_grant,
  input  logic         rd_req,
  input  logic [8:0]   rd_addr,
  input  logic [7:0]   rd_tag,
  output logic         rd_grant,
  output logic         rd_valid,
  output logic [7:0]   rd_return_tag,
  output logic [511:0] rd_data
);

  // ARBITRATION
  assign wr_grant = wr_req & ~cap_wr_valid;
  assign rd_grant = rd_req & ~cap_wr_valid & ~wr_req;

  // MACROS
  for (genvar m = 0; m < 8; m++) begin : sram
    logic        capture_hit;
    logic        request_write;
    logic        request_enable;
    logic [8:0]  request_addr;
    logic [63:0] request_data;

    assign capture_hit = cap_wr_valid & (cap_wr_macro == m);
    assign request_write = capture_hit | (wr_grant & wr_keep[m]);
    assign request_enable = request_write | rd_grant;
    assign request_addr = cap_wr_valid ? cap_wr_addr : (wr_req ? wr_addr : rd_addr);
    assign request_data = cap_wr_valid ? cap_wr_data : wr_data[64*m +: 64];

    sram_512x64 u_ram (
      .clk      (clk),
      .scan_en  (scan_en),
      .req_men  (request_enable),
      .req_wen  (request_write),
      .req_ren  (rd_grant),
      .req_addr (request_addr),
      .req_din  (request_data),
      .dout     (rd_data[64*m +: 64])
    );
  end

  // READ RETURN PIPELINE
  logic       valid_stage1;
  logic       valid_stage2;
  logic [7:0] tag_stage1;
  logic [7:0] tag_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage1  <= 1'b0;
      valid_stage2  <= 1'b0;
      rd_valid      <= 1'b0;
      tag_stage1    <= '0;
      tag_stage2    <= '0;
      rd_return_tag <= '0;
    end else begin
      valid_stage1  <= rd_grant;
      valid_stage2  <= valid_stage1;
      rd_valid      <= valid_stage2;
      tag_stage1    <= rd_tag;
      tag_stage2    <= tag_stage1;
      rd_return_tag <= tag_stage2;
    end
  end

endmodule
