// Cancellation of one detection from the sample buffer by regeneration through its measured gains.
module cancellation (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gain_clear,
  input  logic [7:0]   det_hyp,
  input  logic [3:0]   det_sig,
  input  logic         gain_valid,
  input  logic [7:0]   gain_hyp,
  input  logic         gain_ant,
  input  logic [1:0]   gain_seg,
  input  logic [14:0]  gain_i,
  input  logic [14:0]  gain_q,
  input  logic         cancel_start,
  input  logic [12:0]  window_start,
  input  logic         cap_wr_valid,
  input  logic [2:0]   cap_wr_pair,
  input  logic [8:0]   cap_wr_addr,
  output logic         rd_req,
  output logic [8:0]   rd_addr,
  output logic [7:0]   rd_tag,
  input  logic         rd_grant,
  input  logic         rd_valid,
  input  logic [7:0]   rd_return_tag,
  input  logic [511:0] rd_data,
  output logic         wr_req,
  output logic [8:0]   wr_addr,
  output logic [511:0] wr_data,
  output logic [7:0]   wr_keep,
  input  logic         wr_grant,
  input  logic [15:0]  code_bits,
  input  logic [15:0]  code_ahead,
  output logic         done
);

  localparam logic [8:0] BlockCount = 9'd257;

  // DETECTION
  // Each of the three hypotheses h - 1, h, h + 1 is a slot, and its delay step is its chip delay
  // above the least one of the set. Slot 0 always has the least delay.
  logic [7:0] hypothesis_q;
  logic [3:0] signature_q;
  logic [2:1] delay_step_q;
  logic [2:0] delay_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis_q <= 8'd0;
      signature_q <= 4'd0;
      delay_step_q <= 2'd0;
    end else if (gain_clear) begin
      hypothesis_q <= det_hyp;
      signature_q <= det_sig;
      delay_step_q <= {det_hyp != 8'd0, det_hyp != 8'd0 & !det_hyp[0]};
    end
  end

  assign delay_step = {delay_step_q, 1'b0};

  logic       own_phase;
  logic [6:0] delay_min;

  assign own_phase = hypothesis_q[0];
  assign delay_min = hypothesis_q == 8'd0 ? 7'd0 : hypothesis_q[7:1] - {6'd0, !hypothesis_q[0]};

  // START
  logic [12:0] window_base;
  logic [3:0]  offset_q;
  logic [2:0]  shift_parity_q;          // per slot, parity of the chip shift
  logic        active_q;

  assign window_base = window_start + {6'd0, delay_min};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= 4'd0;
      shift_parity_q <= 3'd0;
    end else if (cancel_start) begin
      offset_q <= window_base[3:0];
      shift_parity_q <= {3{window_base[0]}} ^ delay_step;
    end
  end

  // Boundary blocks change gain segment inside the block and take one pass per chip class.
  logic [15:0] class_low;
  logic [15:0] class_middle;
  logic [15:0] class_high;
  logic [5:0]  boundary_passes;

  assign class_low = (16'd1 << offset_q) - 16'd1;
  assign class_middle = 16'd1 << offset_q;
  assign class_high = ~(class_low | class_middle);
  assign boundary_passes = {|class_high[15:8], |class_middle[15:8], |class_low[15:8],
                            |class_high[7:0], |class_middle[7:0], |class_low[7:0]};

  // READ REQUESTS
  // The first read only loads the code generator and is not a block of the range. It keeps
  // the code one block ahead, so that the signs of every block are known when it returns.
  logic       read_slot_q;
  logic [8:0] read_count_q;
  logic [8:0] write_count_q;
  logic       first_read_q;
  logic       read_grant;
  logic       block_grant;
  logic       write_grant;
  logic [8:0] read_next;
  logic [8:0] write_next;
  logic       read_room;
  logic       raise_read;
  logic       read_slot_next;

  assign read_grant = rd_req & rd_grant;
  assign block_grant = read_grant & !first_read_q;
  assign write_grant = wr_req & wr_grant;
  assign read_next = read_count_q + {8'd0, block_grant};
  assign write_next = write_count_q + {8'd0, write_grant};

  // With a boundary block in flight one fewer block is read ahead, so that its extra passes
  // can never leave a returned block without an entry. The room is worked out for every
  // outcome of this cycle's grants, which arrive late.
  logic [3:0] room_case;

  for (genvar outcome = 0; outcome < 4; outcome++) begin : g_room

    localparam logic [1:0] Grants = outcome;

    logic [8:0] reads;
    logic [8:0] writes;
    logic [8:0] credit;
    logic       near_boundary;

    assign reads = read_count_q + {8'd0, Grants[1] & !first_read_q};
    assign writes = write_count_q + {8'd0, Grants[0]};
    assign credit = reads - writes;
    assign near_boundary = reads[8:6] != writes[8:6] | writes[5:0] == 6'd0;
    assign room_case[outcome] = reads < BlockCount & (near_boundary ? credit < 9'd3 : credit < 9'd4);

  end

  assign read_room = room_case[{read_grant, write_grant}];
  assign read_slot_next = cancel_start | !read_slot_q;
  assign raise_read = active_q & read_slot_next & read_room & !(rd_req & !rd_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot_q <= 1'b0;
      read_count_q <= 9'd0;
      first_read_q <= 1'b0;
      rd_req <= 1'b0;
      rd_addr <= 9'd0;
    end else if (cancel_start) begin
      read_slot_q <= 1'b1;
      read_count_q <= 9'd0;
      first_read_q <= 1'b1;
      rd_req <= 1'b1;
      rd_addr <= window_base[12:4];
    end else begin
      read_slot_q <= read_slot_next;
      read_count_q <= read_next;
      first_read_q <= first_read_q & !read_grant;
      rd_req <= (rd_req & !rd_grant) | raise_read;
      rd_addr <= rd_addr + {8'd0, block_grant};
    end
  end

  assign rd_tag = {2'b01, 4'b0000, !first_read_q, first_read_q};

  // PASS CONTROL
  // A pass goes through three registers: the pass chosen next, its setup with operands and
  // signs, and its rounding with the running sums of its chips. It executes from the last.
  logic       pass_valid_q;
  logic [8:0] pass_block_q;
  logic       pass_half_q;
  logic [1:0] pass_class_q;
  logic       pass_first_q;
  logic       pass_last_q;
  logic       setup_valid_q;
  logic       setup_first_q;
  logic       setup_last_q;
  logic       round_valid_q;
  logic       round_first_q;
  logic       round_last_q;
  logic [8:0] finish_count_q;
  logic       write_full_q;
  logic       execute;
  logic       last_execute;
  logic       move_round;
  logic [8:0] finish_next;

  assign execute = round_valid_q & (!round_first_q | !write_full_q | write_grant);
  assign last_execute = execute & round_last_q;
  assign move_round = setup_valid_q & (!round_valid_q | execute);
  assign finish_next = finish_count_q + {8'd0, last_execute};

  // WRITE REQUESTS
  logic write_full_next;
  logic raise_write;
  logic done_next;

  assign write_full_next = (write_full_q & !write_grant) | last_execute;
  assign raise_write = !read_slot_next & write_full_next & !(wr_req & !wr_grant);
  assign done_next = write_grant & write_count_q == BlockCount - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count_q <= 9'd0;
      write_full_q <= 1'b0;
      wr_req <= 1'b0;
      wr_addr <= 9'd0;
      active_q <= 1'b0;
      done <= 1'b0;
    end else if (cancel_start) begin
      write_count_q <= 9'd0;
      write_full_q <= 1'b0;
      wr_req <= 1'b0;
      wr_addr <= window_base[12:4];
      active_q <= 1'b1;
      done <= 1'b0;
    end else begin
      write_count_q <= write_next;
      write_full_q <= write_full_next;
      wr_req <= (wr_req & !wr_grant) | raise_write;
      wr_addr <= wr_addr + {8'd0, write_grant};
      active_q <= active_q & !done_next;
      done <= done_next;
    end
  end

  // PAIRS CAPTURED SINCE THE READ
  // A pair that capture writes into a block after the block's read is newer than the copy
  // held here, so the block's write leaves that pair's word out. Capture and the grants never
  // share a cycle, so the counts show exactly the blocks read and not yet written. There are
  // at most four, and the low address bits tell them apart.
  logic [8:0] capture_distance;
  logic       capture_held;
  logic [7:0] captured_pairs [4];

  assign capture_distance = cap_wr_addr - wr_addr;
  assign capture_held = cap_wr_valid & capture_distance < read_count_q - write_count_q;

  for (genvar slot = 0; slot < 4; slot++) begin : g_captured

    logic [7:0] pairs_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pairs_q <= 8'd0;
      end else if (block_grant & rd_addr[1:0] == slot) begin
        pairs_q <= 8'd0;
      end else if (capture_held & cap_wr_addr[1:0] == slot) begin
        pairs_q <= pairs_q | (8'd1 << cap_wr_pair);
      end
    end

    assign captured_pairs[slot] = pairs_q;

  end

  assign wr_keep = ~captured_pairs[wr_addr[1:0]];

  // RETURNS AND CAPTURE
  logic       own_return;
  logic [8:0] return_count_q;
  logic [8:0] return_next;
  logic [8:0] capture_count_q;
  logic       pending;
  logic       capture;
  logic [8:0] capture_next;

  assign own_return = rd_valid & rd_return_tag[7:6] == 2'b01 & rd_return_tag[1];
  assign return_next = return_count_q + {8'd0, own_return};
  assign pending = capture_count_q != return_count_q | own_return;
  assign capture = pending & (capture_count_q < finish_count_q + 9'd2 | (capture_count_q == finish_count_q + 9'd2 & last_execute));
  assign capture_next = capture_count_q + {8'd0, capture};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_count_q <= 9'd0;
      capture_count_q <= 9'd0;
    end else if (cancel_start) begin
      return_count_q <= 9'd0;
      capture_count_q <= 9'd0;
    end else begin
      return_count_q <= return_next;
      capture_count_q <= capture_next;
    end
  end

  // Blocks alternate between two entries, so the returned block can wait in the read
  // register of the buffer while both are busy.
  logic [511:0] entry_data [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry

    logic         entry_clk;
    logic [511:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture & capture_count_q[0] == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= rd_data;
    end

    assign entry_data[entry] = data_q;

  end

  // SIGN WINDOWS
  // The signs of a block are taken in the cycle of its return and kept by block number.
  logic [15:0] signature_pattern;
  logic [31:0] code_window;
  logic [31:0] signs;
  logic [31:0] shifted_signs;
  logic [16:0] live_window;
  logic [16:0] window_store [4];

  for (genvar position = 0; position < 16; position++) begin : g_pattern
    assign signature_pattern[position] = ^(signature_q & position[3:0]);
  end

  // The first block has no previous code block, and its earlier chips carry no gain.
  assign code_window = {code_ahead, return_count_q == 9'd0 ? 16'd0 : code_bits};
  assign signs = code_window ^ {signature_pattern, signature_pattern};
  assign shifted_signs = signs >> (4'd15 - offset_q);
  assign live_window = shifted_signs[16:0];

  for (genvar index = 0; index < 4; index++) begin : g_window

    logic        window_clk;
    logic [16:0] window_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (own_return & return_count_q[1:0] == index),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window_q <= live_window;
    end

    assign window_store[index] = window_q;

  end

  // NEXT PASS
  logic       continuing;
  logic [8:0] candidate_block;
  logic       candidate_boundary;
  logic [5:0] candidate_passes;
  logic [5:0] later_passes;
  logic [5:0] chosen_pass;
  logic       candidate_half;
  logic [1:0] candidate_class;
  logic       candidate_last;
  logic       candidate_valid;
  logic       pass_ready;
  logic       advance;
  logic       load_pass;

  assign continuing = pass_valid_q & !pass_last_q;
  assign candidate_block = continuing ? pass_block_q : pass_block_q + {8'd0, pass_valid_q};
  assign candidate_boundary = candidate_block[5:0] == 6'd0;
  assign candidate_passes = candidate_boundary ? boundary_passes : 6'b100100;

  logic [2:0] current_pass;

  assign current_pass = (pass_half_q ? 3'd3 : 3'd0) + {1'b0, pass_class_q};

  always_comb begin
    later_passes = candidate_passes;
    if (continuing) begin
      later_passes = candidate_passes & ~((6'd2 << current_pass) - 6'd1);
    end
  end

  assign chosen_pass = later_passes & -later_passes;
  assign candidate_half = |chosen_pass[5:3];
  assign candidate_class = {chosen_pass[2] | chosen_pass[5], chosen_pass[1] | chosen_pass[4]};
  assign candidate_last = (later_passes & ~chosen_pass) == 6'd0;
  assign candidate_valid = continuing | (active_q & candidate_block < BlockCount);

  // A pass moves to setup once its block is captured or being captured, and so has returned
  // and has its signs.
  logic window_live;

  assign window_live = own_return & pass_block_q == return_count_q;
  assign pass_ready = pass_block_q < capture_count_q | (pass_block_q == capture_count_q & pending);
  assign advance = pass_valid_q & pass_ready & (!setup_valid_q | move_round);
  assign load_pass = advance | !pass_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid_q <= 1'b0;
      pass_block_q <= 9'd0;
      pass_half_q <= 1'b0;
      pass_class_q <= 2'd0;
      pass_first_q <= 1'b0;
      pass_last_q <= 1'b0;
      setup_valid_q <= 1'b0;
      setup_first_q <= 1'b0;
      setup_last_q <= 1'b0;
      round_valid_q <= 1'b0;
      round_first_q <= 1'b0;
      round_last_q <= 1'b0;
      finish_count_q <= 9'd0;
    end else if (cancel_start) begin
      pass_valid_q <= 1'b0;
      pass_block_q <= 9'd0;
      setup_valid_q <= 1'b0;
      round_valid_q <= 1'b0;
      finish_count_q <= 9'd0;
    end else begin
      finish_count_q <= finish_next;
      if (load_pass) begin
        pass_valid_q <= candidate_valid;
        pass_block_q <= candidate_block;
        pass_half_q <= candidate_half;
        pass_class_q <= candidate_class;
        pass_first_q <= !continuing;
        pass_last_q <= candidate_last;
      end
      if (advance) begin
        setup_valid_q <= 1'b1;
        setup_first_q <= pass_first_q;
        setup_last_q <= pass_last_q;
      end else if (move_round) begin
        setup_valid_q <= 1'b0;
      end
      if (move_round) begin
        round_valid_q <= 1'b1;
        round_first_q <= setup_first_q;
        round_last_q <= setup_last_q;
      end else if (execute) begin
        round_valid_q <= 1'b0;
      end
    end
  end

  // PASS SETUP
  logic        pass_boundary;
  logic [7:0]  pass_mask;
  logic [16:0] pass_window;
  logic [119:0] pass_operand;
  logic [119:0] operand_q;
  logic [63:0] setup_select;
  logic [63:0] select_q;
  logic [7:0]  mask_q;
  logic [1:0]  source_q;                // block parity and half
  logic        setup_clk;

  assign pass_boundary = pass_block_q[5:0] == 6'd0;

  always_comb begin
    case (pass_class_q)
      2'd0:    pass_mask = pass_half_q ? class_low[15:8] : class_low[7:0];
      2'd1:    pass_mask = pass_half_q ? class_middle[15:8] : class_middle[7:0];
      default: pass_mask = pass_boundary ? (pass_half_q ? class_high[15:8] : class_high[7:0]) : 8'hFF;
    endcase
  end

  assign pass_window = window_live ? live_window : window_store[pass_block_q[1:0]];

  // Outside boundary blocks every pass is of the class above the offset.
  cancel_gains u_gains (
    .clk           (clk),
    .scan_en       (scan_en),
    .gain_clear    (gain_clear),
    .hypothesis    (hypothesis_q),
    .gain_valid    (gain_valid),
    .gain_hyp      (gain_hyp),
    .gain_ant      (gain_ant),
    .gain_seg      (gain_seg),
    .gain_i        (gain_i),
    .gain_q        (gain_q),
    .segment_lower (pass_block_q[7:6] - 2'd1),
    .segment_upper (pass_block_q[7:6]),
    .zero_lower    (pass_block_q == 9'd0),
    .zero_upper    (pass_block_q == BlockCount - 9'd1),
    .chip_class    (pass_class_q),
    .delay_step    (delay_step),
    .shift_parity  (shift_parity_q),
    .own_phase     (own_phase),
    .operand       (pass_operand)
  );

  cancel_signs u_signs (
    .sign_window (pass_half_q ? pass_window[16:8] : pass_window[8:0]),
    .offset      (offset_q[1:0]),
    .delay_step  (delay_step),
    .own_phase   (own_phase),
    .select      (setup_select)
  );

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    operand_q <= pass_operand;
    select_q <= setup_select;
    mask_q <= pass_mask;
    source_q <= {pass_block_q[0], pass_half_q};
  end

  // ROUNDING
  // A pass starts from the feedback that its predecessor leaves. When the predecessor is
  // still in the rounding register, it executes in this same cycle and adds its total, which
  // is zero while that register is empty.
  logic [31:0] feedback_q;
  logic [31:0] feedback_next;
  logic [31:0] pass_total;
  logic [63:0] pass_wrap;
  logic [71:0] pass_high;
  logic [31:0] total_q;
  logic [63:0] wrap_q;
  logic [71:0] high_q;
  logic [63:0] round_select_q;
  logic [7:0]  round_mask_q;
  logic [1:0]  round_source_q;
  logic        round_clk;

  for (genvar chain = 0; chain < 8; chain++) begin : g_feedback
    assign feedback_next[4*chain +: 4] = feedback_q[4*chain +: 4] + total_q[4*chain +: 4];
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    for (genvar phase = 0; phase < 2; phase++) begin : g_phase
      for (genvar component = 0; component < 2; component++) begin : g_component

        localparam int Chain = 4*antenna + 2*phase + component;
        localparam int Even = 30*(2*antenna + component);
        localparam int Odd = 30*(2*antenna + 1 - component);

        logic [15:0] chain_select;

        for (genvar chip = 0; chip < 8; chip++) begin : g_chip
          assign chain_select[2*chip +: 2] = select_q[8*chip + 4*phase + 2*component +: 2];
        end

        // Even chips use the pair of their own component and odd chips the other.
        cancel_chain u_chain (
          .operand_even ({operand_q[Even+20 +: 4], operand_q[Even+10*phase +: 4]}),
          .operand_odd  ({operand_q[Odd+20 +: 4], operand_q[Odd+10*phase +: 4]}),
          .select       (chain_select),
          .mask         (mask_q),
          .feedback_in  (feedback_next[4*Chain +: 4]),
          .wrap         (pass_wrap[8*Chain +: 8]),
          .total        (pass_total[4*Chain +: 4])
        );

      end
    end
  end

  for (genvar field = 0; field < 12; field++) begin : g_high
    assign pass_high[6*field +: 6] = operand_q[10*field+4 +: 6];
  end

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      (move_round),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    wrap_q <= pass_wrap;
    high_q <= pass_high;
    round_select_q <= select_q;
    round_mask_q <= mask_q;
    round_source_q <= source_q;
  end

  // ERROR FEEDBACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_q <= {8{4'd8}};
      total_q <= 32'd0;
    end else if (cancel_start) begin
      feedback_q <= {8{4'd8}};
      total_q <= 32'd0;
    end else begin
      if (execute) begin
        feedback_q <= feedback_next;
      end
      if (move_round) begin
        total_q <= pass_total;
      end else if (execute) begin
        total_q <= 32'd0;
      end
    end
  end

  // DATAPATH
  logic [255:0] old_data;
  logic [255:0] new_data;

  always_comb begin
    case (round_source_q)
      2'd0:    old_data = entry_data[0][255:0];
      2'd1:    old_data = entry_data[0][511:256];
      2'd2:    old_data = entry_data[1][255:0];
      default: old_data = entry_data[1][511:256];
    endcase
  end

  cancel_datapath u_datapath (
    .old_data (old_data),
    .high     (high_q),
    .select   (round_select_q),
    .wrap     (wrap_q),
    .new_data (new_data)
  );

  // WRITE DATA
  for (genvar chip = 0; chip < 16; chip++) begin : g_write

    logic        chip_clk;
    logic [31:0] chip_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (execute & round_source_q[0] == chip[3] & round_mask_q[chip % 8]),
      .test_enable (scan_en),
      .gated_clk   (chip_clk)
    );

    always_ff @(posedge chip_clk) begin
      chip_q <= new_data[32*(chip % 8) +: 32];
    end

    assign wr_data[32*chip +: 32] = chip_q;

  end

endmodule
