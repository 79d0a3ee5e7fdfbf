// PRACH preamble detector with successive cancellation for one sector.
module prach_detector #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,

  input  logic [31:0] sample_data,
  input  logic        sample_valid,
  input  logic        slot_strobe,

  output logic [31:0] result_data,
  output logic        result_valid,
  input  logic        result_ready,

  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst_clk_n;
  logic rst_ring_n;
  logic core_reset;
  logic core_reset_q;
  logic core_rst_n;

  reset_sync u_rst_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_clk_n)
  );

  reset_sync u_rst_ring (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_ring_n)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      core_reset_q <= 1'b0;
    end else begin
      core_reset_q <= core_reset;
    end
  end

  assign core_rst_n = test_mode ? rst_n : (rst_clk_n & ~core_reset_q);

  // CAPTURE
  logic        cap_wr_valid;
  logic [2:0]  cap_wr_macro;
  logic [8:0]  cap_wr_addr;
  logic [63:0] cap_wr_data;
  logic [12:0] chip_count;
  logic        chip_pulse;
  logic        overrun;
  logic        search_armed;
  logic [8:0]  search_block;

  sample_capture u_capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .search_armed (search_armed),
    .search_block (search_block),
    .cap_wr_valid (cap_wr_valid),
    .cap_wr_macro (cap_wr_macro),
    .cap_wr_addr  (cap_wr_addr),
    .cap_wr_data  (cap_wr_data),
    .chip_count   (chip_count),
    .chip_pulse   (chip_pulse),
    .overrun      (overrun)
  );

  // BUFFER REQUESTS
  logic         seq_rd_req;
  logic [8:0]   seq_rd_addr;
  logic [7:0]   seq_rd_tag;
  logic         cancel_rd_req;
  logic [8:0]   cancel_rd_addr;
  logic [7:0]   cancel_rd_tag;
  logic         cancel_wr_req;
  logic [8:0]   cancel_wr_addr;
  logic [511:0] cancel_wr_data;
  logic [7:0]   cancel_wr_keep;
  logic         buf_rd_req;
  logic [8:0]   buf_rd_addr;
  logic [7:0]   buf_rd_tag;
  logic         buf_rd_grant;
  logic         buf_wr_grant;
  logic         blk_valid;
  logic [7:0]   blk_tag;
  logic [511:0] blk_data;

  // The search reads and the cancellation never request together, because
  // the sequencer waits for the cancellation to finish before its next run.
  assign buf_rd_req  = seq_rd_req | cancel_rd_req;
  assign buf_rd_addr = seq_rd_req ? seq_rd_addr : cancel_rd_addr;
  assign buf_rd_tag  = seq_rd_req ? seq_rd_tag : cancel_rd_tag;

  sample_buffer u_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cap_wr_valid  (cap_wr_valid),
    .cap_wr_macro  (cap_wr_macro),
    .cap_wr_addr   (cap_wr_addr),
    .cap_wr_data   (cap_wr_data),
    .wr_req        (cancel_wr_req),
    .wr_addr       (cancel_wr_addr),
    .wr_data       (cancel_wr_data),
    .wr_keep       (cancel_wr_keep),
    .wr_grant      (buf_wr_grant),
    .rd_req        (buf_rd_req),
    .rd_addr       (buf_rd_addr),
    .rd_tag        (buf_rd_tag),
    .rd_grant      (buf_rd_grant),
    .rd_valid      (blk_valid),
    .rd_return_tag (blk_tag),
    .rd_data       (blk_data)
  );

  // CODE GENERATOR
  logic [12:0] code_number_active;
  logic [15:0] code_bits;
  logic [15:0] code_ahead;

  code_generator u_code (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .code_number (code_number_active),
    .load        (blk_valid & blk_tag[0]),
    .step        (blk_valid & blk_tag[1]),
    .code_bits   (code_bits),
    .code_ahead  (code_ahead)
  );

  // CORRELATOR LANES
  logic [LANES*8-1:0]   cfg_hyp;
  logic [LANES*5-1:0]   cfg_shift;
  logic [LANES-1:0]     cfg_active;
  logic [LANES-1:0]     snap_valid;
  logic [LANES*2-1:0]   snap_seg;
  logic [LANES*8-1:0]   snap_hyp;
  logic [LANES-1:0]     snap_active;
  logic [LANES*704-1:0] snap_data;

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    correlator_lane #(
      .INDEX (l)
    ) u_unit (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .blk_valid   (blk_valid),
      .blk_tag     (blk_tag),
      .blk_data    (blk_data),
      .code_bits   (code_bits),
      .cfg_hyp     (cfg_hyp[l*8 +: 8]),
      .cfg_shift   (cfg_shift[l*5 +: 5]),
      .cfg_active  (cfg_active[l]),
      .snap_valid  (snap_valid[l]),
      .snap_seg    (snap_seg[l*2 +: 2]),
      .snap_hyp    (snap_hyp[l*8 +: 8]),
      .snap_active (snap_active[l]),
      .snap_data   (snap_data[l*704 +: 704])
    );
  end

  // TRANSFORM AND MAP
  logic        mode_gain;
  logic [3:0]  gain_sig;
  logic        pass_start;
  logic        transform_busy;
  logic        map_wr_valid;
  logic        map_wr_macro;
  logic [8:0]  map_wr_addr;
  logic [63:0] map_wr_data;
  logic [26:0] floor_sum;
  logic        gain_valid;
  logic [7:0]  gain_hyp;
  logic        gain_ant;
  logic [1:0]  gain_seg;
  logic [14:0] gain_i;
  logic [14:0] gain_q;

  transform_combine #(
    .LANES (LANES)
  ) u_transform (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .snap_valid   (snap_valid[0]),
    .snap_seg     (snap_seg[1:0]),
    .snap_data    (snap_data),
    .snap_hyp     (snap_hyp),
    .snap_active  (snap_active),
    .mode_gain    (mode_gain),
    .gain_sig     (gain_sig),
    .pass_start   (pass_start),
    .map_wr_valid (map_wr_valid),
    .map_wr_macro (map_wr_macro),
    .map_wr_addr  (map_wr_addr),
    .map_wr_data  (map_wr_data),
    .floor_sum    (floor_sum),
    .gain_valid   (gain_valid),
    .gain_hyp     (gain_hyp),
    .gain_ant     (gain_ant),
    .gain_seg     (gain_seg),
    .gain_i       (gain_i),
    .gain_q       (gain_q),
    .busy         (transform_busy)
  );

  logic        map_rd_req;
  logic        map_rd_macro;
  logic [8:0]  map_rd_addr;
  logic        map_rd_valid;
  logic [63:0] map_rd_data;

  energy_map u_map (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_valid (map_wr_valid),
    .wr_macro (map_wr_macro),
    .wr_addr  (map_wr_addr),
    .wr_data  (map_wr_data),
    .rd_req   (map_rd_req),
    .rd_macro (map_rd_macro),
    .rd_addr  (map_rd_addr),
    .rd_valid (map_rd_valid),
    .rd_data  (map_rd_data)
  );

  // PEAK SEARCH
  logic        peak_start;
  logic        peak_pass;
  logic [1:0]  search_number;
  logic        search_overrun;
  logic [7:0]  window_length_active;
  logic [15:0] threshold_active;
  logic [15:0] sig_mask_active;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic [2:0]  det_count;
  logic [31:0] det_hyp;
  logic [15:0] det_sig;
  logic        peak_done;

  peak_search u_peak (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (peak_start),
    .pass          (peak_pass),
    .search_number (search_number),
    .overrun       (search_overrun),
    .window_length (window_length_active),
    .threshold     (threshold_active),
    .sig_mask      (sig_mask_active),
    .floor_sum     (floor_sum),
    .map_rd_req    (map_rd_req),
    .map_rd_macro  (map_rd_macro),
    .map_rd_addr   (map_rd_addr),
    .map_rd_valid  (map_rd_valid),
    .map_rd_data   (map_rd_data),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .det_count     (det_count),
    .det_hyp       (det_hyp),
    .det_sig       (det_sig),
    .done          (peak_done)
  );

  // CANCELLATION
  logic        gain_clear;
  logic [7:0]  det_hyp_sel;
  logic [3:0]  det_sig_sel;
  logic        cancel_start;
  logic [12:0] window_start;
  logic        cancel_done;

  cancellation u_cancel (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .gain_clear   (gain_clear),
    .det_hyp      (det_hyp_sel),
    .det_sig      (det_sig_sel),
    .gain_valid   (gain_valid),
    .gain_hyp     (gain_hyp),
    .gain_ant     (gain_ant),
    .gain_seg     (gain_seg),
    .gain_i       (gain_i),
    .gain_q       (gain_q),
    .cancel_start (cancel_start),
    .window_start (window_start),
    .cap_wr_valid (cap_wr_valid),
    .cap_wr_pair  (cap_wr_macro),
    .cap_wr_addr  (cap_wr_addr),
    .rd_req       (cancel_rd_req),
    .rd_addr      (cancel_rd_addr),
    .rd_tag       (cancel_rd_tag),
    .rd_grant     (buf_rd_grant & ~seq_rd_req),
    .rd_valid     (blk_valid),
    .rd_return_tag (blk_tag),
    .rd_data      (blk_data),
    .wr_req       (cancel_wr_req),
    .wr_addr      (cancel_wr_addr),
    .wr_data      (cancel_wr_data),
    .wr_keep      (cancel_wr_keep),
    .wr_grant     (buf_wr_grant),
    .code_bits    (code_bits),
    .code_ahead   (code_ahead),
    .done         (cancel_done)
  );

  // SEQUENCER
  logic        enable;
  logic [15:0] threshold;
  logic [12:0] window_offset;
  logic [7:0]  window_length;
  logic [12:0] code_number;
  logic [15:0] sig_mask;
  logic        inc_searches;
  logic [2:0]  inc_det1;
  logic [2:0]  inc_det2;
  logic        inc_dropped_strobe;
  logic        inc_overrun;
  logic        status_active;
  logic [1:0]  status_slots;
  logic [1:0]  status_next_search;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .slot_strobe          (slot_strobe),
    .enable               (enable),
    .threshold            (threshold),
    .window_offset        (window_offset),
    .window_length        (window_length),
    .code_number          (code_number),
    .sig_mask             (sig_mask),
    .chip_count           (chip_count),
    .chip_pulse           (chip_pulse),
    .cap_wr_valid         (cap_wr_valid),
    .cap_wr_macro         (cap_wr_macro),
    .cap_wr_addr          (cap_wr_addr),
    .overrun              (overrun),
    .search_armed         (search_armed),
    .search_block         (search_block),
    .search_overrun       (search_overrun),
    .rd_req               (seq_rd_req),
    .rd_addr              (seq_rd_addr),
    .rd_tag               (seq_rd_tag),
    .rd_grant             (buf_rd_grant & seq_rd_req),
    .cfg_hyp              (cfg_hyp),
    .cfg_shift            (cfg_shift),
    .cfg_active           (cfg_active),
    .code_number_active   (code_number_active),
    .mode_gain            (mode_gain),
    .gain_sig             (gain_sig),
    .pass_start           (pass_start),
    .transform_busy       (transform_busy),
    .peak_start           (peak_start),
    .peak_pass            (peak_pass),
    .search_number        (search_number),
    .window_length_active (window_length_active),
    .threshold_active     (threshold_active),
    .sig_mask_active      (sig_mask_active),
    .peak_done            (peak_done),
    .det_count            (det_count),
    .det_hyp              (det_hyp),
    .det_sig              (det_sig),
    .gain_clear           (gain_clear),
    .det_hyp_sel          (det_hyp_sel),
    .det_sig_sel          (det_sig_sel),
    .cancel_start         (cancel_start),
    .window_start         (window_start),
    .cancel_done          (cancel_done),
    .inc_searches         (inc_searches),
    .inc_det1             (inc_det1),
    .inc_det2             (inc_det2),
    .inc_dropped_strobe   (inc_dropped_strobe),
    .inc_overrun          (inc_overrun),
    .status_active        (status_active),
    .status_slots         (status_slots),
    .status_next_search   (status_next_search)
  );

  // REGISTER RING
  logic drop_pulse;

  register_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (rst_ring_n),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .clk                (clk),
    .clk_rst_n          (rst_clk_n),
    .scan_en            (scan_en),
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
    .inc_dropped_record (drop_pulse),
    .status_active      (status_active),
    .status_slots       (status_slots),
    .status_core_reset  (core_reset_q),
    .status_next_search (status_next_search),
    .chip_count         (chip_count)
  );

  // RESULT PORT
  result_port u_result (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .result_ready (result_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .drop_pulse   (drop_pulse)
  );

  // SCAN
  // The chains are stitched into the netlist after placement, which drives
  // scan_out from their last flops.
  assign scan_out = 8'd0;

endmodule
