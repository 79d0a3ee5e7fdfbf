// Slot records, search steps and event counts of the detector.
module sequencer #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               slot_strobe,
  input  logic               enable,
  input  logic [15:0]        threshold,
  input  logic [12:0]        window_offset,
  input  logic [7:0]         window_length,
  input  logic [12:0]        code_number,
  input  logic [15:0]        sig_mask,

  input  logic [12:0]        chip_count,
  input  logic               chip_pulse,
  input  logic               cap_wr_valid,
  input  logic [2:0]         cap_wr_macro,
  input  logic [8:0]         cap_wr_addr,
  input  logic               overrun,
  output logic               search_armed,
  output logic [8:0]         search_block,
  output logic               search_overrun,

  output logic               rd_req,
  output logic [8:0]         rd_addr,
  output logic [7:0]         rd_tag,
  input  logic               rd_grant,
  output logic [LANES*8-1:0] cfg_hyp,
  output logic [LANES*5-1:0] cfg_shift,
  output logic [LANES-1:0]   cfg_active,

  output logic [12:0]        code_number_active,
  output logic               mode_gain,
  output logic [3:0]         gain_sig,
  output logic               pass_start,
  input  logic               transform_busy,

  output logic               peak_start,
  output logic               peak_pass,
  output logic [1:0]         search_number,
  output logic [7:0]         window_length_active,
  output logic [15:0]        threshold_active,
  output logic [15:0]        sig_mask_active,
  input  logic               peak_done,
  input  logic [2:0]         det_count,
  input  logic [31:0]        det_hyp,
  input  logic [15:0]        det_sig,

  output logic               gain_clear,
  output logic [7:0]         det_hyp_sel,
  output logic [3:0]         det_sig_sel,
  output logic               cancel_start,
  output logic [12:0]        window_start,
  input  logic               cancel_done,

  output logic               inc_searches,
  output logic [2:0]         inc_det1,
  output logic [2:0]         inc_det2,
  output logic               inc_dropped_strobe,
  output logic               inc_overrun,

  output logic               status_active,
  output logic [1:0]         status_slots,
  output logic [1:0]         status_next_search
);

  localparam logic [12:0] LAST_CHIP = 13'd4222;

  // Readiness is decided by the capture write of the pair that holds the
  // window's last chip. A window can end more than 8,192 chips after its
  // strobe, so that write is only looked for once a chip countdown has run to
  // six chips short of the pair, which excludes the write of the previous lap.
  localparam logic [13:0] WAIT_CHIPS = 14'd4216;

  // A run's last read reaches the transform's busy flag through the read
  // pipeline, the lane and the snapshot, so busy is sampled only this many
  // cycles after that read.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  // STROBE INPUT
  logic strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= slot_strobe;
    end
  end

  // SLOT RECORDS
  logic [2:0]  head;          // one-hot
  logic [2:0]  tail;          // one-hot
  logic [2:0]  in_use;
  logic [2:0]  ready;
  logic [2:0]  record_alloc;
  logic [12:0] record_last [3];
  logic [2:0]  record_overrun;
  logic [12:0] head_last;
  logic [12:0] last_chip;
  logic [13:0] wait_chips;
  logic        strobe_take;
  logic        alloc;
  logic        search_end;
  logic        head_ready;
  logic        head_overrun;

  assign strobe_take = strobe_q & enable;
  assign alloc       = strobe_take & ~|(in_use & tail);
  assign last_chip   = chip_count + window_offset + LAST_CHIP;
  assign wait_chips  = {1'b0, window_offset} + WAIT_CHIPS;

  for (genvar r = 0; r < 3; r++) begin : record
    logic [12:0] last_q;
    logic [13:0] wait_q;
    logic        wait_done;
    logic        pair_written;
    logic        last_clk;
    logic        wait_clk;

    assign record_alloc[r] = alloc & tail[r];
    assign wait_done       = (wait_q == '0);
    assign pair_written    = cap_wr_valid & (cap_wr_macro == last_q[3:1]) & (cap_wr_addr == last_q[12:4]);

    clock_gate u_last_gate (
      .clk         (clk),
      .enable      (record_alloc[r]),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk or negedge rst_n) begin
      if (!rst_n) begin
        last_q <= '0;
      end else begin
        last_q <= last_chip;
      end
    end

    clock_gate u_wait_gate (
      .clk         (clk),
      .enable      (record_alloc[r] | (chip_pulse & ~wait_done)),
      .test_enable (scan_en),
      .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_q <= '0;
      end else if (record_alloc[r]) begin
        wait_q <= wait_chips;
      end else begin
        wait_q <= wait_q - 14'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready[r] <= 1'b0;
      end else if (record_alloc[r]) begin
        ready[r] <= 1'b0;
      end else if (wait_done & pair_written) begin
        ready[r] <= 1'b1;
      end
    end

    // Once the window is ready, the next capture write to the block short of
    // the window is an overwrite, so a record that waits behind another
    // search keeps its own check from then on.
    logic [12:0] first_chip;
    logic [8:0]  guard_block;

    assign first_chip  = last_q - LAST_CHIP;
    assign guard_block = first_chip[12:4] - 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_overrun[r] <= 1'b0;
      end else if (record_alloc[r]) begin
        record_overrun[r] <= 1'b0;
      end else if (ready[r] & cap_wr_valid & (cap_wr_addr == guard_block)) begin
        record_overrun[r] <= 1'b1;
      end
    end

    assign record_last[r] = last_q;
  end

  assign head_ready   = |(in_use & ready & head);
  assign head_overrun = |(record_overrun & head);

  always_comb begin
    head_last = '0;
    for (int r = 0; r < 3; r++) begin
      head_last = head_last | (record_last[r] & {13{head[r]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head   <= 3'b001;
      tail   <= 3'b001;
      in_use <= '0;
    end else begin
      if (alloc) begin
        tail <= {tail[1:0], tail[2]};
      end
      if (search_end) begin
        head <= {head[1:0], head[2]};
      end
      in_use <= (in_use & ~(head & {3{search_end}})) | record_alloc;
    end
  end

  // SEARCH STEPS
  typedef enum logic [2:0] {
    IDLE,
    RUN,
    SETTLE,
    DRAIN,
    PEAK,
    SELECT,
    CANCEL
  } step_t;

  step_t       step;
  logic        search_begin;
  logic        pass_begin;
  logic        more_detections;
  logic [1:0]  det_index;
  logic [2:0]  det_total;
  logic [3:0]  settle_count;
  logic [1:0]  next_search;
  logic [7:0]  select_hyp;
  logic        run_start;
  logic [8:0]  run_first;
  logic [8:0]  run_end;
  logic        run_done;

  assign search_begin    = (step == IDLE) & head_ready;
  assign search_end      = (step == PEAK) & peak_done & peak_pass;
  assign more_detections = (3'(det_index) + 3'd1) < det_total;
  assign pass_begin      = ((step == PEAK) & peak_done & ~peak_pass & (det_count == 3'd0)) |
                           ((step == CANCEL) & cancel_done & ~more_detections);
  assign select_hyp      = det_hyp[det_index*8 +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= IDLE;
      status_active <= 1'b0;
      search_armed  <= 1'b0;
      peak_pass     <= 1'b0;
      mode_gain     <= 1'b0;
      search_number <= '0;
      next_search   <= '0;
      det_index     <= '0;
      det_total     <= '0;
      settle_count  <= '0;
      run_start     <= 1'b0;
      pass_start    <= 1'b0;
      peak_start    <= 1'b0;
      gain_clear    <= 1'b0;
      cancel_start  <= 1'b0;
    end else begin
      run_start    <= search_begin | pass_begin | (step == SELECT);
      pass_start   <= search_begin | pass_begin;
      gain_clear   <= (step == SELECT);
      peak_start   <= 1'b0;
      cancel_start <= 1'b0;

      case (step)
        IDLE: begin
          if (search_begin) begin
            step          <= RUN;
            status_active <= 1'b1;
            search_armed  <= 1'b1;
            peak_pass     <= 1'b0;
            mode_gain     <= 1'b0;
            search_number <= next_search;
            next_search   <= next_search + 2'd1;
          end
        end

        RUN: begin
          if (run_done) begin
            step         <= SETTLE;
            settle_count <= SETTLE_CYCLES;
            if (peak_pass & ~mode_gain) begin
              search_armed <= 1'b0;
            end
          end
        end

        SETTLE: begin
          settle_count <= settle_count - 4'd1;
          if (settle_count == 4'd0) begin
            step <= DRAIN;
          end
        end

        DRAIN: begin
          if (!transform_busy) begin
            if (mode_gain) begin
              step         <= CANCEL;
              cancel_start <= 1'b1;
            end else begin
              step       <= PEAK;
              peak_start <= 1'b1;
            end
          end
        end

        PEAK: begin
          if (peak_done) begin
            if (peak_pass) begin
              step          <= IDLE;
              status_active <= 1'b0;
            end else if (det_count == 3'd0) begin
              step      <= RUN;
              peak_pass <= 1'b1;
            end else begin
              step      <= SELECT;
              det_index <= '0;
              det_total <= det_count;
            end
          end
        end

        SELECT: begin
          step      <= RUN;
          mode_gain <= 1'b1;
        end

        CANCEL: begin
          if (cancel_done) begin
            if (more_detections) begin
              step      <= SELECT;
              det_index <= det_index + 2'd1;
            end else begin
              step      <= RUN;
              peak_pass <= 1'b1;
              mode_gain <= 1'b0;
            end
          end
        end

        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // RUN BOUNDS
  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (search_begin | pass_begin | (step == SELECT)),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_first <= '0;
      run_end   <= '0;
    end else if (step == SELECT) begin
      run_first <= (select_hyp == 8'd0) ? 9'd0 : {1'b0, select_hyp} - 9'd1;
      run_end   <= (select_hyp == 8'd255) ? 9'd256 : {1'b0, select_hyp} + 9'd2;
    end else begin
      run_first <= '0;
      run_end   <= search_begin ? {window_length, 1'b0} : {window_length_active, 1'b0};
    end
  end

  // DETECTION SELECT
  logic select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (step == SELECT),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_hyp_sel <= '0;
      det_sig_sel <= '0;
    end else begin
      det_hyp_sel <= select_hyp;
      det_sig_sel <= det_sig[det_index*4 +: 4];
    end
  end

  assign gain_sig = det_sig_sel;

  // CONFIGURATION SNAPSHOT
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (search_begin),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_active     <= '0;
      window_length_active <= '0;
      code_number_active   <= '0;
      sig_mask_active      <= '0;
      window_start         <= '0;
    end else begin
      threshold_active     <= threshold;
      window_length_active <= window_length;
      code_number_active   <= code_number;
      sig_mask_active      <= sig_mask;
      window_start         <= head_last - LAST_CHIP;
    end
  end

  assign search_block = window_start[12:4];

  // GROUP READS
  group_control #(
    .LANES (LANES)
  ) u_group (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run_start    (run_start),
    .run_first    (run_first),
    .run_end      (run_end),
    .window_start (window_start),
    .run_done     (run_done),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_tag       (rd_tag),
    .rd_grant     (rd_grant),
    .cfg_hyp      (cfg_hyp),
    .cfg_shift    (cfg_shift),
    .cfg_active   (cfg_active)
  );

  // OVERRUN STATE
  logic overrun_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= 1'b0;
    end else if (search_begin) begin
      overrun_q <= head_overrun;
    end else if (overrun & status_active) begin
      overrun_q <= 1'b1;
    end
  end

  assign search_overrun = overrun_q | overrun;

  // EVENT COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_searches       <= 1'b0;
      inc_det1           <= '0;
      inc_det2           <= '0;
      inc_dropped_strobe <= 1'b0;
      inc_overrun        <= 1'b0;
    end else begin
      inc_searches       <= search_end;
      inc_det1           <= ((step == PEAK) & peak_done & ~peak_pass) ? det_count : 3'd0;
      inc_det2           <= search_end ? det_count : 3'd0;
      inc_dropped_strobe <= strobe_take & |(in_use & tail);
      inc_overrun        <= (search_begin & head_overrun) | (overrun & status_active & ~overrun_q);
    end
  end

  // STATUS
  assign status_slots       = 2'(in_use[0]) + 2'(in_use[1]) + 2'(in_use[2]);
  assign status_next_search = next_search;

endmodule
