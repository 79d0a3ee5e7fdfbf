// Single-port 512x64 SRAM with its request and read data registered at the macro.
module sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req_men,
  input  logic        req_wen,
  input  logic        req_ren,
  input  logic [8:0]  req_addr,
  input  logic [63:0] req_din,
  output logic [63:0] dout
);

  // REQUEST REGISTERS
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;
  logic        read_q;
  logic [63:0] macro_dout;

  always_ff @(posedge clk) begin
    men_q  <= req_men;
    wen_q  <= req_wen;
    ren_q  <= req_ren;
    addr_q <= req_addr;
    din_q  <= req_din;
  end

  // MACRO
  // The enable is forced low during scan shift so that shifting patterns
  // never writes or reads the array.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q & ~scan_en),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ DATA REGISTER
  logic read_clk;

  always_ff @(posedge clk) begin
    read_q <= men_q & ren_q & ~wen_q;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    dout <= macro_dout;
  end

endmodule
