// Register file and event counters on clk, serving ring requests through a toggle handshake.
module register_file (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [31:0] request_data,
  output logic        ack_toggle,
  output logic [15:0] read_data,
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

  localparam logic [6:0] CONTROL_ADDRESS          = 7'h00;
  localparam logic [6:0] THRESHOLD_ADDRESS        = 7'h01;
  localparam logic [6:0] WINDOW_OFFSET_ADDRESS    = 7'h02;
  localparam logic [6:0] WINDOW_LENGTH_ADDRESS    = 7'h03;
  localparam logic [6:0] CODE_NUMBER_ADDRESS      = 7'h04;
  localparam logic [6:0] SIGNATURE_MASK_ADDRESS   = 7'h05;
  localparam logic [6:0] STATUS_ADDRESS           = 7'h06;
  localparam logic [6:0] CHIP_COUNT_ADDRESS       = 7'h07;
  localparam logic [6:0] SEARCHES_ADDRESS         = 7'h08;
  localparam logic [6:0] DETECTIONS_1_ADDRESS     = 7'h09;
  localparam logic [6:0] DETECTIONS_2_ADDRESS     = 7'h0A;
  localparam logic [6:0] DROPPED_STROBES_ADDRESS  = 7'h0B;
  localparam logic [6:0] OVERRUNS_ADDRESS         = 7'h0C;
  localparam logic [6:0] DROPPED_RECORDS_ADDRESS  = 7'h0D;

  // REQUEST SYNCHRONIZER
  // The held request from ring_clk is read only in the cycle after the
  // synchronized toggle moves, when it has been stable for two clk edges.
  // The access is done at the edge that updates request_seen_q, so that
  // flop doubles as the acknowledge toggle.
  logic request_synced;
  logic request_seen_q;
  logic access;
  logic write_access;
  logic read_access;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_seen_q <= 1'b0;
    end else begin
      request_seen_q <= request_synced;
    end
  end

  assign ack_toggle = request_seen_q;
  assign access = request_synced ^ request_seen_q;
  assign write_access = access & request_write;
  assign read_access = access & ~request_write;

  // WRITE STROBES
  logic write_control;
  logic write_threshold;
  logic write_window_offset;
  logic write_window_length;
  logic write_code_number;
  logic write_sig_mask;

  assign write_control = write_access & (request_address == CONTROL_ADDRESS);
  assign write_threshold = write_access & (request_address == THRESHOLD_ADDRESS);
  assign write_window_offset = write_access & (request_address == WINDOW_OFFSET_ADDRESS);
  assign write_window_length = write_access & (request_address == WINDOW_LENGTH_ADDRESS);
  assign write_code_number = write_access & (request_address == CODE_NUMBER_ADDRESS);
  assign write_sig_mask = write_access & (request_address == SIGNATURE_MASK_ADDRESS);

  // CONTROL AND CORE RESET
  logic [1:0] core_reset_count;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      enable <= 1'b0;
    end else if (write_control) begin
      enable <= request_data[0];
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      core_reset       <= 1'b0;
      core_reset_count <= '0;
    end else if (write_control & request_data[1]) begin
      core_reset       <= 1'b1;
      core_reset_count <= 2'd3;
    end else if (core_reset_count != 2'd0) begin
      core_reset_count <= core_reset_count - 2'd1;
    end else begin
      core_reset <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  logic [12:0] offset_value;
  logic [7:0]  length_value;
  logic        threshold_clk;
  logic        offset_clk;
  logic        length_clk;
  logic        code_clk;
  logic        mask_clk;

  assign offset_value = (request_data > 32'd5119) ? 13'd5119 : request_data[12:0];

  always_comb begin
    if (request_data > 32'd128) begin
      length_value = 8'd128;
    end else if (request_data == 32'd0) begin
      length_value = 8'd1;
    end else begin
      length_value = request_data[7:0];
    end
  end

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (write_threshold),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (write_window_offset),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (write_window_length),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (write_code_number),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (write_sig_mask),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge threshold_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      threshold <= 16'h0200;
    end else begin
      threshold <= request_data[15:0];
    end
  end

  always_ff @(posedge offset_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      window_offset <= '0;
    end else begin
      window_offset <= offset_value;
    end
  end

  always_ff @(posedge length_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      window_length <= 8'd128;
    end else begin
      window_length <= length_value;
    end
  end

  always_ff @(posedge code_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      code_number <= '0;
    end else begin
      code_number <= request_data[12:0];
    end
  end

  always_ff @(posedge mask_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      sig_mask <= 16'hFFFF;
    end else begin
      sig_mask <= request_data[15:0];
    end
  end

  // EVENT COUNTERS
  logic [5:0][2:0]  increment;
  logic [5:0][15:0] counter_value;

  assign increment[0] = {2'b00, inc_searches};
  assign increment[1] = inc_det1;
  assign increment[2] = inc_det2;
  assign increment[3] = {2'b00, inc_dropped_strobe};
  assign increment[4] = {2'b00, inc_overrun};
  assign increment[5] = {2'b00, inc_dropped_record};

  for (genvar i = 0; i < 6; i++) begin : counter
    logic [15:0] count_q;
    logic        count_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (increment[i] != 3'd0),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + {13'd0, increment[i]};
      end
    end

    assign counter_value[i] = count_q;
  end

  // READ DATA
  // Every register fits in 16 bits, so only the low half crosses to ring_clk.
  logic [15:0] read_value;
  logic        read_clk;

  always_comb begin
    case (request_address)
      CONTROL_ADDRESS:         read_value = {15'd0, enable};
      THRESHOLD_ADDRESS:       read_value = threshold;
      WINDOW_OFFSET_ADDRESS:   read_value = {3'd0, window_offset};
      WINDOW_LENGTH_ADDRESS:   read_value = {8'd0, window_length};
      CODE_NUMBER_ADDRESS:     read_value = {3'd0, code_number};
      SIGNATURE_MASK_ADDRESS:  read_value = sig_mask;
      STATUS_ADDRESS:          read_value = {10'd0, status_next_search, status_core_reset, status_slots, status_active};
      CHIP_COUNT_ADDRESS:      read_value = {3'd0, chip_count};
      SEARCHES_ADDRESS:        read_value = counter_value[0];
      DETECTIONS_1_ADDRESS:    read_value = counter_value[1];
      DETECTIONS_2_ADDRESS:    read_value = counter_value[2];
      DROPPED_STROBES_ADDRESS: read_value = counter_value[3];
      OVERRUNS_ADDRESS:        read_value = counter_value[4];
      DROPPED_RECORDS_ADDRESS: read_value = counter_value[5];
      default:                 read_value = '0;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule
