// Register ring frame shifter on ring_clk, with the request side of the register handshake.
module ring_shifter (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,
  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  input  logic        ack_toggle,
  input  logic [15:0] read_data
);

  // INPUT REGISTER
  logic [8:0] ring_in_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_in_q <= '0;
    end else begin
      ring_in_q <= ring_in;
    end
  end

  // FRAME PARSER
  logic       first_byte;
  logic       in_frame_q;
  logic [3:0] byte_count_q;   // index of the byte in ring_in_q
  logic       last_byte;

  assign first_byte = ring_in_q[8];
  assign last_byte = in_frame_q & ~first_byte & (byte_count_q == 4'd9);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame_q   <= 1'b0;
      byte_count_q <= '0;
    end else if (first_byte) begin
      in_frame_q   <= 1'b1;
      byte_count_q <= 4'd1;
    end else if (last_byte) begin
      in_frame_q   <= 1'b0;
      byte_count_q <= '0;
    end else if (in_frame_q) begin
      byte_count_q <= byte_count_q + 4'd1;
    end
  end

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_synced;
  logic busy;

  sync_cell u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  assign busy = request_toggle ^ ack_synced;

  // HOP BYTE
  logic [7:0] hop;
  logic       served;
  logic       addressed;
  logic       accept;
  logic [7:0] hop_out;
  logic       target_q;

  // ACCESS WINDOW
  // An access counts as open for 5 cycles after its launch even when the
  // acknowledge is back sooner, so that a frame that comes too soon is
  // refused the same way whatever the clocks' phase.
  logic       launch;
  logic [2:0] since_launch_q;
  logic       open_access;

  assign open_access = busy | (since_launch_q != 3'd5);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      since_launch_q <= 3'd5;
    end else if (launch) begin
      since_launch_q <= 3'd1;
    end else if (since_launch_q != 3'd5) begin
      since_launch_q <= since_launch_q + 3'd1;
    end
  end

  assign hop = ring_in_q[7:0];
  assign served = hop[7];
  assign addressed = ~served & (hop[6:0] == 7'd0);
  assign accept = first_byte & addressed & ~open_access;

  always_comb begin
    if (served) begin
      hop_out = hop;
    end else if (addressed) begin
      hop_out = open_access ? 8'hC0 : 8'h80;
    end else begin
      hop_out = hop - 8'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      target_q <= 1'b0;
    end else if (first_byte) begin
      target_q <= accept;
    end else if (last_byte) begin
      target_q <= 1'b0;
    end
  end

  // COMMAND REGISTER
  logic command_byte;
  logic command_clk;

  assign command_byte = target_q & in_frame_q & ~first_byte & (byte_count_q == 4'd1);

  clock_gate u_command_gate (
    .clk         (ring_clk),
    .enable      (command_byte),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_write   <= 1'b0;
      request_address <= '0;
    end else begin
      request_write   <= ring_in_q[7];
      request_address <= ring_in_q[6:0];
    end
  end

  // WRITE DATA
  logic data_byte;
  logic write_byte;
  logic write_clk;

  assign data_byte = in_frame_q & ~first_byte & (byte_count_q >= 4'd6);
  assign write_byte = target_q & request_write & data_byte;

  clock_gate u_write_gate (
    .clk         (ring_clk),
    .enable      (write_byte),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_data <= '0;
    end else begin
      request_data <= {request_data[23:0], ring_in_q[7:0]};
    end
  end

  // REQUEST TOGGLE
  // A read is launched once the command byte is in, so that the data is back
  // before byte 6 passes. A write waits for its last data byte.
  logic launch_read;
  logic launch_write;

  assign launch_read = command_byte & ~ring_in_q[7];
  assign launch_write = write_byte & last_byte;
  assign launch = launch_read | launch_write;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  // READ DATA INSERTION
  // The decision is taken once at byte 6 and held for bytes 7 to 9, so an
  // acknowledge that lands within the data bytes never splits the word.
  logic       read_frame;
  logic       insert_first;
  logic       insert_q;
  logic       insert;
  logic [7:0] read_byte;

  assign read_frame = target_q & ~request_write;
  assign insert_first = read_frame & data_byte & (byte_count_q == 4'd6) & ~busy;
  assign insert = insert_first | (insert_q & data_byte);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      insert_q <= 1'b0;
    end else if (first_byte) begin
      insert_q <= 1'b0;
    end else if (data_byte & (byte_count_q == 4'd6)) begin
      insert_q <= insert_first;
    end
  end

  always_comb begin
    case (byte_count_q)
      4'd8:    read_byte = read_data[15:8];
      4'd9:    read_byte = read_data[7:0];
      default: read_byte = 8'd0;
    endcase
  end

  // OUTPUT REGISTER
  logic [7:0] out_byte;

  always_comb begin
    if (first_byte) begin
      out_byte = hop_out;
    end else if (insert) begin
      out_byte = read_byte;
    end else begin
      out_byte = ring_in_q[7:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= {ring_in_q[8], out_byte};
    end
  end

endmodule
