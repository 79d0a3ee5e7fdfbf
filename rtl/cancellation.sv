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
  input  logic         wr_grant,
  input  logic [15:0]  code_bits,
  input  logic [15:0]  code_ahead,
  output logic         done
);

  localparam logic [8:0] BlockCount = 9'd257;

  // DETECTION
  logic [7:0] hypothesis_q;
  logic [3:0] signature_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis_q <= 8'd0;
      signature_q <= 4'd0;
    end else if (gain_clear) begin
      hypothesis_q <= det_hyp;
      signature_q <= det_sig;
    end
  end

  logic       own_phase;
  logic [6:0] delay_min;
  logic [7:0] delay_next;
  logic [2:0] delay_step;

  assign own_phase = hypothesis_q[0];
  assign delay_min = hypothesis_q == 8'd0 ? 7'd0 : hypothesis_q[7:1] - {6'd0, !hypothesis_q[0]};
  assign delay_next = {1'b0, hypothesis_q[7:1]} + {7'd0, hypothesis_q[0]};
  assign delay_step[0] = 1'b0;
  assign delay_step[1] = hypothesis_q[7:1] != delay_min;
  assign delay_step[2] = delay_next != {1'b0, delay_min};

  // START
  logic [12:0] window_base;
  logic [3:0]  offset_q;
  logic        active_q;

  assign window_base = window_start + {6'd0, delay_min};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= 4'd0;
    end else if (cancel_start) begin
      offset_q <= window_base[3:0];
    end
  end

  logic [2:0] shift_parity;

  assign shift_parity = {3{offset_q[0]}} ^ delay_step;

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
  logic       read_slot_q;
  logic [8:0] read_count_q;
  logic [8:0] write_count_q;
  logic       first_read_q;
  logic       read_grant;
  logic       write_grant;
  logic [8:0] read_next;
  logic [8:0] write_next;
  logic       read_room;
  logic       raise_read;
  logic       read_slot_next;

  assign read_grant = rd_req & rd_grant;
  assign write_grant = wr_req & wr_grant;
  assign read_next = read_count_q + {8'd0, read_grant};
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

    assign reads = read_count_q + {8'd0, Grants[1]};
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
      rd_addr <= rd_addr + {8'd0, read_grant};
    end
  end

  assign rd_tag = {2'b01, 4'b0000, !first_read_q, first_read_q};

  // PASS CONTROL
  logic       pass_valid_q;
  logic [8:0] pass_block_q;
  logic       pass_half_q;
  logic [1:0] pass_class_q;
  logic       pass_first_q;
  logic       pass_last_q;
  logic [8:0] finish_count_q;
  logic       write_full_q;
  logic       execute;
  logic       last_execute;
  logic [8:0] finish_next;

  assign execute = pass_valid_q & (!pass_first_q | !write_full_q | write_grant);
  assign last_execute = execute & pass_last_q;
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

  // RETURNS AND CAPTURE
  logic       own_return;
  logic [8:0] return_count_q;
  logic [8:0] return_next;
  logic [8:0] capture_count_q;
  logic       pending;
  logic       capture;
  logic [8:0] capture_next;

  assign own_return = rd_valid & rd_return_tag[7:6] == 2'b01;
  assign return_next = return_count_q + {8'd0, own_return};
  assign pending = capture_count_q != return_next;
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
  // The code generator shows the code of a returned block in the cycle after its return,
  // so the signs of each block are taken then and kept by block number.
  logic        control_valid_q;
  logic [8:0]  control_count_q;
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
  assign code_window = {code_ahead, control_count_q == 9'd0 ? 16'd0 : code_bits};
  assign signs = code_window ^ {signature_pattern, signature_pattern};
  assign shifted_signs = signs >> (4'd15 - offset_q);
  assign live_window = shifted_signs[16:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_valid_q <= 1'b0;
      control_count_q <= 9'd0;
    end else if (cancel_start) begin
      control_valid_q <= 1'b0;
      control_count_q <= 9'd0;
    end else begin
      control_valid_q <= own_return;
      control_count_q <= control_count_q + {8'd0, control_valid_q};
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_window

    logic        window_clk;
    logic [16:0] window_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (control_valid_q & control_count_q[1:0] == index),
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
  logic       window_ready;
  logic       data_ready;
  logic       candidate_valid;
  logic [7:0] candidate_mask;
  logic [16:0] candidate_window;
  logic [8:0] previous_block;
  logic       load_setup;

  assign continuing = pass_valid_q & !pass_last_q;
  assign candidate_block = continuing ? pass_block_q : finish_count_q + {8'd0, pass_valid_q};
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

  assign window_ready = candidate_block < control_count_q | (control_valid_q & candidate_block == control_count_q);
  assign data_ready = candidate_block < capture_count_q | (candidate_block == capture_count_q & pending);
  assign candidate_valid = continuing | (active_q & candidate_block < BlockCount & window_ready & data_ready);

  always_comb begin
    case (candidate_class)
      2'd0:    candidate_mask = candidate_half ? class_low[15:8] : class_low[7:0];
      2'd1:    candidate_mask = candidate_half ? class_middle[15:8] : class_middle[7:0];
      default: candidate_mask = candidate_boundary ? (candidate_half ? class_high[15:8] : class_high[7:0]) : 8'hFF;
    endcase
  end

  assign candidate_window = control_valid_q & candidate_block == control_count_q ? live_window : window_store[candidate_block[1:0]];
  assign previous_block = candidate_block - 9'd1;
  assign load_setup = execute | !pass_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid_q <= 1'b0;
      pass_block_q <= 9'd0;
      pass_half_q <= 1'b0;
      pass_class_q <= 2'd0;
      pass_first_q <= 1'b0;
      pass_last_q <= 1'b0;
      finish_count_q <= 9'd0;
    end else if (cancel_start) begin
      pass_valid_q <= 1'b0;
      finish_count_q <= 9'd0;
    end else begin
      finish_count_q <= finish_next;
      if (load_setup) begin
        pass_valid_q <= candidate_valid;
        pass_block_q <= candidate_block;
        pass_half_q <= candidate_half;
        pass_class_q <= candidate_class;
        pass_first_q <= !continuing;
        pass_last_q <= candidate_last;
      end
    end
  end

  // PASS SETUP
  logic [159:0] candidate_operand;
  logic [63:0]  candidate_select;
  logic [159:0] operand_q;
  logic [63:0]  select_q;
  logic [7:0]   mask_q;
  logic [1:0]   source_q;
  logic         setup_clk;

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
    .segment_lower (previous_block[7:6]),
    .segment_upper (candidate_block[7:6]),
    .zero_lower    (candidate_block == 9'd0),
    .zero_upper    (candidate_block == BlockCount - 9'd1),
    .chip_class    (candidate_boundary ? candidate_class : 2'd2),
    .delay_step    (delay_step),
    .shift_parity  (shift_parity),
    .own_phase     (own_phase),
    .operand       (candidate_operand)
  );

  cancel_signs u_signs (
    .sign_window (candidate_window),
    .half        (candidate_half),
    .offset      (offset_q[1:0]),
    .delay_step  (delay_step),
    .own_phase   (own_phase),
    .select      (candidate_select)
  );

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (load_setup),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    operand_q <= candidate_operand;
    select_q <= candidate_select;
    mask_q <= candidate_mask;
    source_q <= {candidate_block[0], candidate_half};
  end

  // DATAPATH
  logic [255:0] old_data;
  logic [255:0] new_data;
  logic [31:0]  feedback_q;
  logic [31:0]  feedback_next;

  always_comb begin
    case (source_q)
      2'd0:    old_data = entry_data[0][255:0];
      2'd1:    old_data = entry_data[0][511:256];
      2'd2:    old_data = entry_data[1][255:0];
      default: old_data = entry_data[1][511:256];
    endcase
  end

  cancel_datapath u_datapath (
    .old_data     (old_data),
    .operand      (operand_q),
    .select       (select_q),
    .mask         (mask_q),
    .feedback_in  (feedback_q),
    .new_data     (new_data),
    .feedback_out (feedback_next)
  );

  // ERROR FEEDBACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_q <= {8{4'd8}};
    end else if (cancel_start) begin
      feedback_q <= {8{4'd8}};
    end else if (execute) begin
      feedback_q <= feedback_next;
    end
  end

  // WRITE DATA
  for (genvar chip = 0; chip < 16; chip++) begin : g_write

    logic        chip_clk;
    logic [31:0] chip_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (execute & source_q[0] == chip[3] & mask_q[chip % 8]),
      .test_enable (scan_en),
      .gated_clk   (chip_clk)
    );

    always_ff @(posedge chip_clk) begin
      chip_q <= new_data[32*(chip % 8) +: 32];
    end

    assign wr_data[32*chip +: 32] = chip_q;

  end

endmodule
