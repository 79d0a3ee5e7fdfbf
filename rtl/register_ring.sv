// Register ring: frame shifter on ring_clk and register file on clk.
module register_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_en,
  output logic        enable,
  output logic [15:0] threshold,
  output logic [12:0] window_offset,
  output logic [7:0]  window_length,
  output logic [12:0] code_number,
  output logic [15:0] sig_mask,
  output logic        core_reset,
  input  logic        inc_searches,
  input  logic [2:0]  inc_det1,
  input  logic [2:0]  inc_det2,
  input  logic        inc_dropped_strobe,
  input  logic        inc_overrun,
  input  logic        inc_dropped_record,
  input  logic        status_active,
  input  logic [1:0]  status_slots,
  input  logic        status_core_reset,
  input  logic [1:0]  status_next_search,
  input  logic [12:0] chip_count
);

  // CROSSING SIGNALS
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        ack_toggle;
  logic [15:0] read_data;

  // RING_CLK HALF
  ring_shifter u_shifter (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack_toggle      (ack_toggle),
    .read_data       (read_data)
  );

  // CLK HALF
  register_file u_registers (
    .clk                (clk),
    .clk_rst_n          (clk_rst_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .ack_toggle         (ack_toggle),
    .read_data          (read_data),
    .enable             (enable),
    .threshold          (threshold),
    .window_offset      (window_offset),
    .window_length      (window_length),
    .code_number        (code_number),
    .sig_mask           (sig_mask),
    .core_reset         (core_reset),
    .inc_searches       (inc_searches),
    .inc_det1           (inc_det1),
    .inc_det2           (inc_det2),
    .inc_dropped_strobe (inc_dropped_strobe),
    .inc_overrun        (inc_overrun),
    .inc_dropped_record (inc_dropped_record),
    .status_active      (status_active),
    .status_slots       (status_slots),
    .status_core_reset  (status_core_reset),
    .status_next_search (status_next_search),
    .chip_count         (chip_count)
  );

endmodule
